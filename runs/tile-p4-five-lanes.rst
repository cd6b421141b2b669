tile-p4: stage tile at five lanes through detailed placement
============================================================

LANES is now 5, as the first synthesis called for (run tile-s2). At 5
lanes the filter reaches exactly one cycle each way, so the history keeps
three rows instead of five and the window fills in one cycle. The tile
pipeline is 12 cycles and the macro 147. The tile was synthesised with the
same ORFS settings as before (RVT only, ``-noabc``, no adder map) and taken
through the project's stages to detailed placement at 4 threads, with ideal
clocks, 5% OCV and 30 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - item
     - tile-p1, 4 lanes
     - tile-p2, 5 lanes, 13 cycles
     - tile-p4, 5 lanes, 12 cycles
   * - synthesised cells
     - 14,351
     - 17,947
     - 17,662 (2,427.5 um2)
   * - flip-flops, clock gates
     - 2,127, 44
     -
     - 2,556, 50
   * - core side at 60% after scan swap
     - 59.67 um
     - 66.69 um
     - 65.88 um (utilization 60.22%)
   * - setup WNS, TNS after placement
     - -139.9 ps, -48,748 ps
     - -160.7 ps
     - -5.2 ps, -111.2 ps
   * - worst register-to-register path
     - +41 ps
     - +3.5 ps
     - +61.1 ps
   * - hold, ideal clocks
     - -1.0 ps
     -
     - -0.65 ps, TNS -0.77 ps (``scan_in`` to the first scan input)
   * - utilization after placement
     - 60.8%
     -
     - 60.5%

tile-p1 and tile-p2 ran before ``rst_n`` was registered at the pins and
before the port budgets charged uncertainty and setup to the wire between
tiles, so most of their misses are gone for that reason and not because of
the lane count. Data ports now meet (``in_*`` to ``valid[1]`` +12.7 ps,
``out_int[1]`` +7.4 ps).

The 31 endpoints that miss are all scan enables, fed from ``scan_en`` with
its half-cycle input delay through a buffer tree to 2,556 scan flops::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: g_lane[1].u_result.q[14]$_DFF_P_
   ... port buffer (BUFx10), eight BUFx16f, BUFx3
   arrival 906.44 ps, required 901.20 ps

The flow was not tuned for this run. Clock tree, routing and the top at 5
lanes were not run, so hold and the scan enable tree remain to be judged
with real clocks.
