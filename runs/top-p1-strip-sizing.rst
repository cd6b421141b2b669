top-p1: strip sizes and the tile grid
=====================================

The top was floorplanned from the placed tile's abstract (T = 62.37 um at
LANES = 4) and taken through global placement and repair at 6 threads,
with scan flops swapped in, 5% OCV, 30 ps setup uncertainty and ideal
clocks. The run before it, with the same scripts and the first plan's
25 um west strip, had ended at -2,061 ps after repair and failed detailed
placement with DPL-0036.

The four west units hold 2,404.1 um2 after the scan swap, of which the
monitor alone has 1,974.5. A 25 um strip has 23.4 by 152.6 um of rows, so
it started at 67% and had no room for the port and repair buffers. The
strip is now sized for a 50% start, which gives 34 um (derivation in the
specification, section Floorplan, Strip sizes). The floorplan stage prints
each strip's starting density with the scan twins counted and stops above
55%::

   tile side T 62.370 um, die 470.220 x 152.540 um
   west strip 32.5 x 150.1 um, 2404.1 um2 of cells with scan, density 49.3%
   east strip 10.4 x 150.1 um, 218.4 um2 of cells with scan, density 14.0%

The floorplan check had found the south-row tiles 1.12 um off their planned
y of 14 um. The check is right: tile corners lie on a 2.16 um lattice in y
(row height 0.27 um against the 0.048 um M4 pitch), so a corner within
1.08 um of the plan always exists. The floorplan script searched outward
from the spot that place_macro had chosen (14.064 um) instead of from the
planned corner, and the first lattice point it met was 15.12 um. It now
takes the lattice point nearest the planned corner, 12.96 um. That moved
the south row down while the north row stayed, and the middle channel grew
to 12.42 um, over the 12 um channel limit. The plan's 12 um middle channel
could therefore not hold with both rows within tolerance, so it is planned
at 9.8 um, 12 um less one lattice step, and comes out at 10.26 um.

.. list-table::
   :header-rows: 1

   * - item
     - 25 um west strip
     - 34 um west strip
   * - die
     - 461.2 by 154.7 um
     - 470.2 by 152.5 um
   * - west strip start
     - 67.2%
     - 49.3%
   * - south-row tile y, offset
     - 15.12 um, 1.12 um
     - 12.96 um, 1.04 um
   * - middle channel
     - 10.26 um (planned 12)
     - 10.26 um (planned 9.8)
   * - WNS after global placement, repair_design, repair_timing
     - -2,061 ps (earlier run)
     - -1,339.5, -898.2, -79.2 ps
   * - TNS after repair
     - not recorded
     - -172.8 ps, 4 endpoints

The remaining misses were all inside the monitor, and the worst path
crossed the die::

   Startpoint: u_monitor/g_lane[2].u_lane/error[18]$_DFF_P_
   Endpoint: u_monitor/g_lane[2].u_lane/square_carry[20]$_DFF_P_
   .../u_error_square/wire8049/Y (BUFx16f_ASAP7_75t_SL)   73.99
   .../u_error_square/place4723/Y (BUFx12f_ASAP7_75t_SL)  83.75
   .../u_error_square/wire7960/Y (BUFx16f_ASAP7_75t_SL)  148.16
   -79.21   slack (VIOLATED)

``place4723`` stood at x = 283 um in the middle channel, far from every cell
of its lane. It is one of 1,753 buffers that timing-driven global placement
kept from an early iteration. Such buffers join no fence, so the placer
put them outside the strips. That is the subject of run top-p2.

Detailed placement was not run on this database.
