top-p4: the top at five lanes
=============================

Run top-p4 is top-p3's flow on the design at LANES = 5, with eight threads,
from a clean build folder (tile synthesis, its stages to detailed
placement, its views, then the top). The tile side grows from 62.37 to
68.04 um. With the 34 um west strip of top-p3 the floorplan stopped, as it
must:

.. code-block:: text

   Error: floorplan.tcl, 136 the west strip starts at 55.4%, above 55%: widen it

The west strip's units hold 2,909.8 um2 after the scan swap at five lanes,
and the rows are 161.5 um tall, so a 50% start needs 36.0 um of rows, 37.6
um with the core margin and the tile halo, which is rounded up to 38 um.
The strip then starts at 49.5% and the die is 508.2 by 163.9 um.

.. list-table::
   :header-rows: 1

   * - item
     - top-p3 (LANES = 4)
     - top-p4 (LANES = 5)
   * - die
     - 470.2 x 152.5 um
     - 508.2 x 163.9 um
   * - west strip, start and placed
     - 34 um, 49.3%, 53.5%
     - 38 um, 49.5%, 55.6%
   * - top cells at placement, without the tiles
     - 20,565
     - 24,331
   * - setup WNS, TNS in func, slow corner
     - +28.1 ps, 0
     - -165.8 ps, -29,876 ps
   * - hold WNS in func, fast corner
     - +3.1 ps
     - +1.9 ps
   * - shift setup, hold
     - +654.5 ps, +13.5 ps
     - +674.0 ps, +14.1 ps

Detailed placement is legal and the floorplan check passes, but setup
misses the target of -50 ps. Two path classes fail:

.. code-block:: text

   class         endpoints  setup_wns   setup_tns  failing
   in_to_reg          3594     -165.8    -23934.1      461
   in_to_tile           24     -165.8     -1119.2       10
   reg_to_reg         6087      -68.8     -4454.6      153

The input misses all start at ``scan_en``. Its tree reaches ``u_tile_6``,
the tile farthest from the south-centre pin, after 443 ps of buffers, while
the tile's view asks for it 449 ps before the edge, because the tile's own
scan-enable tree now feeds 2,556 scan flops. From a 200 ps input delay the
path is 166 ps long. The register-to-register misses are in the monitor's
lane squares, where an INVx1 drives 19 loads at 264 ps of slew into a
carry-save tree of XNOR2 cells. Neither was fixed in this run. The
candidates are a scan-enable tree with a lower insertion delay in the tile
and at the top (or a registered scan enable per column, which the
specification would have to allow), and resizing or one more stage in the
monitor's square.

Not run: clock tree, routing and anything after at the top. Excerpts are in
``runs/excerpts/top-p4-*.txt`` and the picture is ``runs/top-p4_place.png``.
