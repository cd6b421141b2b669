top-p3: scan chains at the top and placed timing
================================================

Flow of top-p2 from synthesis to detailed placement at 6 threads, rerun
from a clean build folder: scan flops swapped in, clock gates, 5% OCV,
30 ps setup uncertainty, ideal clocks, tiles from their placed views. Two
changes decided this run.

The top had no stitch stage, so the scan input of every top flop was left
open, and ``make ci-top`` failed on check_setup::

   Warning: There are 2578 unconstrained endpoints.
     u_control_fanout/acknowledge$_SDFFE_PP0P_/SI

The stage 3_2_scan_stitch now follows global placement, as in the tile.
The hclk flops of the register block make chain 15. The other 15 chains
walk the top's clk flops and the 48 tile chains (541 or 542 flops each)
in upright bands of 4 um, and the walk is cut where the longest chain is
shortest. Because a tile chain cannot be cut, 15 chains come out between
1,629 and 2,169 flops (three or four tile chains each), and chain 15 holds
258. No chain ends on the first flop of a synchroniser, and the stage
traces every chain from its scan_in to its scan_out port (28,558 flops).
CI now runs on the stitched database and passes in both modes. The chains
were not flushed in simulation.

Detailed placement took 5 to 44 ps of the slack that repair had left, on
the monitor's error square, where an INVx1 fans out to 19 gates at 277 ps
of slew once its loads are legalized apart. Repair now aims 30 ps above
zero (``setup_margin``). The path stays the worst one and meets::

   Startpoint: u_monitor/g_lane[2].u_lane/error[9]$_DFF_P_
   Endpoint: u_monitor/g_lane[2].u_lane/square_sum[17]$_DFF_P_
   899.40   data arrival time
   28.06   slack (MET)

.. list-table::
   :header-rows: 1

   * - run
     - WNS after repair
     - placed WNS, TNS (func)
     - placed hold (func, shift)
   * - fences legal, no scan stitch (top-p2)
     - +5.2 ps
     - -31.6 ps, -241.5 ps
     - +3.1 ps, +13.4 ps
   * - scan stitched
     - +2.3 ps
     - -41.9 ps, -374.1 ps
     - +3.1 ps, +13.4 ps
   * - gates with their column, 40 um reach
     - +0.1 ps
     - -5.1 ps, -8.5 ps
     - +3.1 ps, +13.5 ps
   * - repair margin 30 ps
     - +30.6 ps
     - +28.1 ps, 0
     - +3.1 ps, +13.5 ps

.. list-table:: Placed design
   :header-rows: 1

   * - item
     - value
   * - die, core
     - 470.22 by 152.54 um, 468.02 by 150.12 um
   * - strips
     - west 34 um, east 12 um, south 14 um, middle channel 10.26 um
   * - utilization
     - west strip 53.5%, east strip 22.1%, south strip (west end) 34.2%,
       column fences 1 to 5%
   * - cells
     - 20,565 without the tiles, 2,578 scan flops, 79 clock gates, 5,487
       buffers and inverters, 7,966 taps and end caps
   * - Vt
     - 19,198 RVT, 1,300 LVT, 67 SLVT
   * - setup, slow corner
     - func WNS +28.1 ps, TNS 0, shift WNS +654.5 ps
   * - hold, fast corner, ideal clocks
     - func +3.1 ps (``pt_in_data`` to stage 1), shift +13.5 ps
   * - port paths (func)
     - ``fld_*`` +248.0, ``smp_*`` +332.9, ``pt_in_*`` +194.0,
       ``pt_out_*`` +296.5, AHB-Lite outputs +632.5 ps
   * - run time
     - about 10 minutes from synthesis with CI, global placement 151 s

The cell counts per unit against the top's estimate are in the run's area
excerpt. The monitor has 12,124 cells against
the 6,000 of the estimate, at full function. The pass-through bus is
below its 3,200 because its repeaters and port buffers count at the top
level, with the other port buffers (2,877 cells there). No RTL changed, so
the testbench was not rerun. Clock tree, routing, hold repair and the Vt
recovery are not part of this flow, the wires are estimated from the
placement on the average of M2 and M3, and the pass-through bus has not
been checked on M6.
