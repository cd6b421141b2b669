check-f3: top wiring inside the tiles
=====================================

The tile's abstract obstructed M1 to M5 only over the bounding box of the
tile's own shapes, which left its bottom 0.95 um open, and sign-off's LVS
traces the top's metal only to the tiles' pins. The top's floorplan check
(``scripts/check_top_floorplan.tcl``) now reads every top shape on M1 to
M5, wires, vias and the supply grid, and fails on any part of one inside a
tile's outline that does not lie within one of that tile's pin shapes on
the same net and layer.

Run on the routed top of run top-r12, built on the old abstract, it failed
with exit status 1:

.. code-block:: text

   FAIL  329 top shapes on M1, M2, M3, M4, M5 inside a tile off its pins, first result_hold\[20\] on M3 at (38.160 12.960) in u_tile_0
         result_hold\[20\] on M4 at (38.016 13.680) in u_tile_0
         result_hold\[20\] on M3 at (38.160 13.675) in u_tile_0

The 329 shapes were 102 signal shapes of the router in the tiles' bottom
band (1 on M1, 12 on M2, 32 on M3, 30 on M4, 28 on M5) and 227 of the
top's own grid on M5: the top's M5 straps
that pdngen stretches over an M8 strap crossing a tile's edge reached
0.337 um into each tile of the bottom row (``VSS`` from 1.057 to 13.297 um,
the tile starting at 12.960 um), and in the top row the straps and the M5
landings of the stacks under the M8 strap at 159.28 to 161.28 um reached
0.288 to 0.337 um into each tile. The top's grid script now cuts such
straps back to the outline and takes out each stack that crosses it (151
straps and 380 stack shapes on the same floorplan, probe on top-r12's
scan-stitched database). Run on that probe's database after the pin stage,
the check passed with 3,886,265 shapes read.

A copy of that database with one wire of ``clk`` added on M3 inside
``u_tile_3`` failed on that wire alone:

.. code-block:: text

   FAIL  1 top shapes on M1, M2, M3, M4, M5 inside a tile off its pins, first clk on M3 at (274.151 46.971) in u_tile_3
   check_top_floorplan: 1 failures in bad_wire.odb

Neither copy is kept. The check takes about two minutes on a routed top,
single-threaded.
