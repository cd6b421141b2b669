Run records
===========

.. list-table::
   :header-rows: 1

   * - run
     - subject
     - outcome
   * - tile-p1
     - first placement of the stage tile
     - WNS -139.9 ps, every miss on a port path, fixed by registering
       ``rst_n`` at the pin and budgeting the port delays
   * - tile-s2
     - lane count from the first synthesis
     - LANES = 5 comes nearer the tile's cell target, left open until the
       ports, testbenches and vectors follow
   * - top-p1
     - strip sizes and the tile grid
     - west strip 34 um for a 49% start, tiles on the lattice point nearest
       the plan, middle channel 9.8 um, repair WNS -79.2 ps
   * - top-p2
     - fences that legalize
     - repair of placement virtual, unfenced cells joined by their nets,
       column fences after placement, detailed placement legal
   * - top-p3
     - scan chains at the top and placed timing
     - 16 chains stitched, CI passing, repair margin 30 ps, placed func WNS
       +28.1 ps, hold +3.1 ps
