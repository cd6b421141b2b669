top-c4: the top on the rebuilt tile, SLVT tree without dummy loads
===================================================================

top-c4 rebuilt the top from synthesis with ``make top-final top-views`` at
eight threads in the main build folder, on tile-c3's views, with the top's
tree SLVT as in release 1.0 but without the builder's dummy loads and with
fine pads at the tile drivers, and the new boundary margins (commit
``801b677``). The own checks then ran on its final database, and sign-off
with ``signoff run signoff/fre_top.toml -j 6``. Slack is in ps, setup at SS
and hold at FF.

Flow
----

The tree stage's latest branch came out at 365.6 ps at SS (top-r16: 367.2),
with the tiles' clock pins within 361.0 to 372.7 ps on the estimate, and
its repair put in 1,944 hold buffers. The global route stage read -97.9 ps of
setup before repair and -15.6 ps after, at ``u_tile_5/scan_en`` on seven
endpoints, and added 192 hold buffers. Detailed route took 4,089 s and 20.4
GB and ended with 0 markers. On the flow's extraction the final top reads
setup +23.25 and hold +4.88; the leakage recovery made 1,739 cells RVT.

Clock figures
-------------

``make clock-figures`` failed at both corners::

   clock_figures: fre_top at slow, clk 1169 registers, spread 49.5 ps, 30.0 ps from the mean
   FAIL  registers on clk port paths lie up to 32.1 ps from the mean, more than 30 ps
   FAIL  clock pins of tiles next to each other in the chain lie up to 33.9 ps apart at FF, more than 18 ps

The tiles' clock pins lie 141.8 to 172.9 ps (late) at FF on the routed top,
31.1 ps apart, against 18.6 ps in release 1.0. The fine pads balance the
tiles at SS on the placement's estimate, and neither the FF corner nor the
routed wires are balanced. The worst pair, ``u_tile_7`` and ``u_tile_8``,
lies 33.9 ps apart, where the boundary budget counts on 18.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0 (top-r16)
     - top-c4
   * - hold buffers (``make hold-census``)
     - 2,898: 2,673 on the bus, 141 on ``smp_*``, 67 on scan paths, 17 on AHB-Lite
     - 2,136: 2,008 on the bus, 80 on ``smp_*``, 48 on scan paths
   * - top TT leakage before / after recovery
     - 37.09 / 30.08 uW
     - 34.89 / 28.12 uW
   * - macro TT leakage before / after recovery
     - 303.49 / 289.64 uW
     - 78.57 / 64.96 uW
   * - port registers from the mean, SS / FF
     - 20.2 / 14.8
     - 30.0 / 32.1 (fails)
   * - tiles next to each other in the chain, apart at FF
     - 25.3
     - 33.9 (fails)
   * - sign-off power at the bench's activity
     - 187.92 mW (168.13 in the tiles)
     - 157.9 mW: 19.13 in the top's cells (summed from the power check's
       instance table) and the tiles at 11.56 mW each (tile-c3)

The census tables are in ``runs/excerpts/top-r16_hold_census_fre_top.txt``
and ``runs/excerpts/top-c4_hold_census_fre_top.txt``.

Sign-off and flat timing
------------------------

``signoff run signoff/fre_top.toml`` failed ``slack`` on one endpoint in both
modes::

   fail hold/func/FF: -0.002929 ns (at least 0), pt_in_valid to u_passthrough_west/out_valid$_SDFF_PN0_/D; 1 of 9730 endpoints miss, by 0.002929 ns in all

The path counts from the reference register
``u_passthrough_west/g_group[22].data[11]``, whose clock arrives at 238.9 ps
(early), to ``out_valid``, an ungated register of the group below two delay
buffers, at 286.5 ps (late), so 47.6 ps of clock apart, and its data runs
through the port buffer, a wire buffer and an AND gate in 54.4 ps with no
hold buffer. The data inputs were repaired with the repair's own 6 ps of
margin on the global routes, which was too little for this path.

Sign-off's setup at SS is +10.7 ps in func (release 1.0: +12.17 ps) and its
hold +10.1 ps at SS and -2.9 ps at FF. It ended in 3,437 s::

   PASS  drc          3 of 3 items passed, 3436 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail fre_tile: build/signoff/fre_tile/report.json says FAIL
   FAIL  record       17 of 19 items passed, 0 s
           fail cell_area_um2: 3328.9, recorded as 3402.9 (within 68.1)
           fail power_mw: 157.9, recorded as 187.92 (within 3.76)
   SIGNOFF FAIL fre_top (not signed off): 27 passed; failed: slack, levels, record

Every other check passed, the clocks check included (its bound is wider
than the own check's 30 ps). ``levels`` fails because the tile's own run
fails its record, and ``record`` on the moved figures.

``make flat-timing`` met setup (func at SS +10.70 ps, 76.56 ps across a tile
edge) and failed hold at FF in func::

   flat func fast hold: WNS -23.10 ps, TNS -4880.8 ps, across a tile edge -6.80 ps (data pins -6.80 ps)

The worst path is the same ``pt_in_valid`` path, which flat timing counts
from a register inside a tile (see top-c1), and the worst across a tile
edge runs from ``scan_in[4]`` into ``u_tile_10``. In shift mode flat setup met
(+367.37 ps) and hold failed at FF (-16.93 ps, -0.63 ps across a tile edge).

The other own checks passed: XCHECK PASS (600 cycles) and SCAN PASS (16
chains, 2,815 cycles) on the final netlists, and the top's floorplan check.
