top-r19: flat hold on the input ports, and the tile pair
=========================================================

top-r19 is the build of commit ``e3c7048``. It is top-r18 (release 1.1's
design with the register block of ``3e3fd3a``) with two changes in the top's
stages after routing: the ECO stage repairs the hold of the inputs on
``clk`` once more for flat timing's reference register, and the clock trim
may make a tile's delay buffers RVT. Every input of the top's stages up to
the routed database and its extraction is as in top-r18, so ``make
top-final`` started again from the ECO stage on top-r18's ``5_2_route.odb``
and ``5_3_extract.spef``, at eight threads. The tile is top-r18's.

Cause
-----

Flat timing picks the port budgets' reference register among all 33,141
``clk`` registers of the macro, 30,672 of them in the tiles, and sign-off
picks it among the top's own 2,469. On top-r18 the flat reference
(``u_tile_1/g_lane[1].u_pair.q[33]``) reached its clock pin at 206.76 ps at
FF and the top's (``u_passthrough_east/g_group[15].data[12]``) at
223.3 ps, 16.5 ps later. In shift mode the flat reference
(``u_tile_8/input_intensity[8]``) reached it at 212.84 ps, 10.5 ps before the
top's. Every input path that sign-off met by less than that missed flat
hold. In func 273 endpoints missed, 247 of them in the bus's first stage,
26 in the initial-estimate unit and one in the control fan-out, down to
-8.14 ps at ``u_initial_estimate/input_intensity[1]`` (sign-off +8.4 ps on
the same path)::

   u_initial_estimate/input_intensity[1]$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_R)  285.11  276.98   -8.14 (VIOLATED)
   u_passthrough_west/g_group[11].data[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  262.03  254.89   -7.14 (VIOLATED)

No path between tiles or inside the top missed. Which paths top-r18 lost
the further 2.17 ps against release 1.1 on was not traced, because release
1.1's databases are no longer in the build and top-r18 laid the top out
again from synthesis.

Fix
---

After its own repair at 4 ps of margin, the ECO stage sets the minimum
delays of ``smp_*``, ``pt_in_*`` and the ``clk`` scan inputs 17 ps earlier
(16.5 ps rounded up) and repairs hold again at 1 ps of margin. The paths
that this second pass takes on already meet sign-off at the full margin.
The 17 ps is a figure of this tree and is written as a setting of the stage.

The clock trim left ``u_tile_3`` 7.5 ps under its target on top-r18, with
every delay buffer LVT, and ``u_tile_2`` and ``u_tile_3`` 18.4 ps apart at
FF. A tile's delay buffers may now go on from LVT to RVT. The tiles'
boundary budget is counted at FF, and the paths between tiles keep hundreds
of ps of setup slack at SS, where an RVT step slows a cell more. A group of
top registers still stops at LVT.

Run
---

The ECO stage::

   worst slack min 0.15
   [INFO RSZ-0032] Inserted 2 hold buffers.
   worst slack min -12.95
   [INFO RSZ-0046] Found 464 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 475 hold buffers.
   eco: 479 cells added or resized, 5954 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

A first start set the earlier minimum delays before the stage's one hold
repair at 4 ps of margin, which found 560 endpoints and inserted 605
buffers. It was stopped before routing, and the earlier delays got a pass
of their own at 1 ps. The detailed route of the
5,954 nets started at 9,944 violations and ended at 0 in five iterations.
The clock trim made 14 moves and undid none: seven delay buffers of six
tiles went from SLVT to LVT and on to RVT (``u_tile_3`` from 221.0 to
228.5 ps at FF). The Vt recovery
ended at setup +10.21 ps and hold +7.11 ps on the flow's extraction.

The tile was signed off again (``signoff run signoff/fre_tile.toml -j 4``)
while the ECO ran. After the final stage the top's sign-off ran with
``--record``, which renewed the top's rows of ``runs/signoff.csv``, beside
flat timing, the top's views and the other own checks of ``make signoff``,
each by its own make target (``runs/excerpts/top-r19_signoff.txt``)::

   SIGNOFF PASS fre_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat func fast hold: WNS 2.90 ps, TNS 0.0 ps, across a tile edge 2.90 ps (data pins 2.90 ps), 0 unconstrained, 0 unannotated
   flat shift fast hold: WNS 7.11 ps, TNS 0.0 ps, across a tile edge 9.11 ps (data pins 9.11 ps), 0 unconstrained, 0 unannotated
   tiles in the chain, worst pair 15.0 ps apart
   hold_census: fre_top, 2560 hold buffers, report build/hold_census/fre_top.rpt

Every own check passes: flat timing in both modes at both corners, clock
figures at both levels, the Vt mix, the four-state simulation, the scan
flush of both levels and both floorplan checks. The worst flat hold path is
now a scan path into ``u_tile_0`` (``g_lane[4].u_filter_rows.q[25]/SI``),
and the worst input path meets by 4.37 ps. Flat timing's reports now name
each clock's reference register and the mean arrival that it stands for. A
second start of ``make flat-timing`` with that change read the same slacks,
and ``clk``'s mean over the 33,141 registers at 338.7 ps at SS and 223.8 ps
at FF, against 341.0 and 240.0 ps over the top's own 2,469 registers.
``make handoff`` took 233 s,
and ``md5sum -c`` passed on the 19 lines of ``MANIFEST.md5``.

.. list-table:: top-r19 against top-r18 and release 1.1
   :header-rows: 1

   * - item
     - target
     - release 1.1 (top-r17)
     - top-r18
     - top-r19
   * - flat hold, func / shift
     - no miss
     - -5.97 / -1.15
     - -8.14 / -2.06
     - +2.90 / +7.11
   * - flat setup, func
     - no miss
     - +10.27
     - +10.33
     - +10.21
   * - tiles next to each other in the chain, at FF
     - at most 18 ps
     - 19.2
     - 18.4
     - 15.0 (``u_tile_7``, ``u_tile_8``)
   * - top setup / hold, sign-off
     - at least +12.17 / +6.69 ps
     - +10.27 / +4.85
     - +10.33 / +6.44
     - +10.21 / +7.11
   * - top hold buffers
     - at most 2,000
     - 2,096
     - 2,085
     - 2,560 (2,342 on the bus's inputs)
   * - top TT leakage after recovery, own cells
     - at most 12 uW
     - 28.11 uW
     - 26.99 uW
     - 27.05 uW
   * - macro TT leakage
     - at most 100 uW
     - 64.95 uW
     - 63.83 uW
     - 63.89 uW
   * - top power at the bench's activity
     - at most 178 mW
     - 157.89 mW
     - 157.92 mW
     - 158.09 mW
   * - top IR drop, VDD / VSS
     - 2.3%
     - 1.75% / 1.45%
     - 1.75% / 1.45%
     - 1.75% / 1.45%
   * - top worst slew at SS
     - at most 320 ps
     - 270
     - 281
     - 291
   * - top port registers from the mean, SS / FF
     - at most 30 ps
     - 23.6 / 23.0
     - 23.8 / 22.2
     - 24.7 / 23.2

The second pass costs 475 hold buffers, 428 of them on the bus's inputs,
for 273 paths that missed. The stage reads these paths a few ps worse than
the final database, after the trim and the Vt recovery, so it repairs more
than flat timing needs. The top's hold buffers are now over release 1.1's
count as well as the target.

Wall times
----------

.. list-table::
   :header-rows: 1

   * - part
     - wall time
   * - top ECO stage (6,428 s at 21.6 GB), extraction, clock trim
       (149 s), recovery (101 s), fill, GDS and final stage
     - 1 h 58 min
   * - tile sign-off, four jobs, beside the ECO
     - 1,176 s
   * - top sign-off with ``--record``, eight jobs
     - 2,867 s (drc the last check)
   * - flat timing, four sessions in turn
     - 1,447 s
   * - top views, three corners side by side at two threads
     - 1,201 s

Not checked
-----------

This build is not signed off by the specification's rule: its parts ran by
their own make targets on a build restarted from the top's ECO stage, not as
one ``make signoff`` from a clean checkout, and no ``--release`` sign-off
ran. The top's views were not compared with flat timing again (record
top-v1 compared top-r18's). The drc deck ran on the command's sample of
windows, and ASAP7 has no LVS device deck and no antenna rules.
