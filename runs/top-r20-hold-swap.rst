top-r20: flat hold by slower hold buffers, and the top's recovery margin
========================================================================

top-r20 is the build of commit ``7b705d2``. It is top-r19 with two changes
in the top's stages after routing: the ECO stage's pass for flat timing's
reference register swaps hold buffers already on the paths instead of
inserting new ones, and the top's leakage recovery keeps 10.5 ps of setup
slack instead of 10. Every input of the top's stages up to the routed
database and its extraction is as in top-r18, so ``make top-final`` started
again from the ECO stage on top-r18's ``5_2_route.odb`` and
``5_3_extract.spef``, at eight threads. The tile is top-r18's. Its recovery
stage ran again because its script changed, and wrote a database with the
same checksum, so nothing after it was rebuilt.

Cause
-----

top-r19 fixed flat hold on the input ports' paths with a second hold repair
whose minimum delays were 17 ps earlier, and that repair inserted 475
buffers for 464 endpoints, so the top ended with 2,560 hold buffers against
release 1.1's 2,096. Every bit of the bus already carried three or four
BUFx2 hold buffers from the tree and global route stages (the input counts
from the reference register's clock taken early against the capturing
register's taken late), and the endpoints that the second pass found needed
up to 14 ps more, about one buffer each.

The top's sign-off setup, +10.21 ps on top-r19, is the worst of the
monitor's paths after the leakage recovery, which makes cells RVT until the
paths through them keep 10 ps on the flow's extraction. Sign-off read
0.27, 0.33 and 0.21 ps over that margin on top-r17, top-r18 and top-r19.

Fix
---

The ECO's second pass now swaps, for each endpoint under its 1 ps margin,
the BUFx2 hold buffer nearest the endpoint to HB2xp67 and times the path
again, until the endpoint meets the margin or no BUFx2 is left on its path.
HB2xp67 has BUFx2's width, and its pins are BUFx2's with the input's
middle bar longer and the output's horizontal bars shorter. It gave 7.3 to
14.1 ps per swap at FF (mean 11.2 ps) in a trial on the same database. The platform bars every xp
cell from repair because the weaker ones have poor pin access, and this
swap is the only use of one. A swap that would take the endpoint's setup
below zero is undone. Repair then inserts buffers where no swap was left.

The top's leakage recovery keeps 10.5 ps of setup slack. The margin comes
from the Makefile (``RECOVERY_SETUP_MARGIN``), because the top's settings
file is an input of every top stage and a change there starts the top again
from floorplan. The tile keeps the 10 ps of its settings.

Run
---

The ECO stage::

   worst slack min 0.15
   [INFO RSZ-0032] Inserted 2 hold buffers.
   worst slack min -12.95
   eco: 464 endpoints under 1 ps of hold, 471 hold buffers made HB2xp67_ASAP7_75t_R
   worst slack min -8.60
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   eco: 477 cells added or resized, 6473 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

The two endpoints left to repair were ``u_passthrough_west/out_valid``
(-8.60 ps, no BUFx2 on its path) and the scan input of
``u_control_fanout/tile_shift[35]`` (-0.96 ps). The detailed route of the
6,473 nets started at 9,773 violations and ended at 0 in six iterations.
The clock trim made 14 moves and undid none, and the Vt recovery ended at
setup +10.50 ps and hold +7.30 ps on the flow's extraction::

   vt recovery: 1812 LVT and SLVT cells to try; kept 522 on clock nets, 113 registers and clock gates, 24 driving a block's inputs, 0 with no timed path through them
   vt recovery: 1782 cells made RVT, 30 left as they were
   vt recovery: after, setup 10.50 ps, hold 7.30 ps, 1782 cells RVT, 0 of them LVT again

The tile was signed off again with ``--release`` (``signoff run
signoff/fre_tile.toml -j 4 --release``) while the ECO ran, and its record
was compared. After the final stage the top's sign-off ran with
``--record``, which renewed the top's rows of ``runs/signoff.csv``, beside
flat timing, the top's views and the other own checks of ``make signoff``,
each by its own make target. The top's sign-off then ran again with
``--release``, which compares the figures with that record. A first start of
the top's sign-off with both flags was refused by the command, which wants
the record written in a run of its own (``runs/excerpts/top-r20_signoff.txt``)::

   SIGNOFF PASS fre_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat func fast hold: WNS 2.16 ps, TNS 0.0 ps, across a tile edge 2.16 ps (data pins 2.16 ps), 0 unconstrained, 0 unannotated
   flat shift fast hold: WNS 7.30 ps, TNS 0.0 ps, across a tile edge 7.94 ps (data pins 7.94 ps), 0 unconstrained, 0 unannotated
   hold_census: fre_top, 2087 hold buffers, report build/hold_census/fre_top.rpt

Every own check passes: flat timing in both modes at both corners, clock
figures at both levels, the Vt mix, the four-state simulation, the scan
flush of both levels and both floorplan checks. ``make handoff`` took
161 s, and ``md5sum -c`` passed on the 19 lines of ``MANIFEST.md5``.

.. list-table:: top-r20 against top-r19 and release 1.1
   :header-rows: 1

   * - item
     - target
     - release 1.1 (top-r17)
     - top-r19
     - top-r20
   * - top hold buffers (``make hold-census``)
     - at most 2,000
     - 2,096 (1,935 on the bus's inputs)
     - 2,560 (2,342)
     - 2,087 (1,915)
   * - top setup / hold, sign-off
     - at least +12.17 / +6.69 ps
     - +10.27 / +4.85
     - +10.21 / +7.11
     - +10.50 / +7.30
   * - flat setup, func (``make flat-timing``)
     - no miss
     - +10.27
     - +10.21
     - +10.50
   * - flat hold, func / shift
     - no miss
     - -5.97 / -1.15
     - +2.90 / +7.11
     - +2.16 / +7.30
   * - worst flat hold of an input port's path to a top register, func
     - no miss
     - -5.97
     - +4.37
     - +3.15
   * - tiles next to each other in the chain, at FF
     - at most 18 ps
     - 19.2
     - 15.0
     - 15.0 (``u_tile_7``, ``u_tile_8``)
   * - top port registers from the mean, SS / FF
     - at most 30 ps
     - 23.6 / 23.0
     - 24.7 / 23.2
     - 24.0 / 22.5
   * - top TT leakage after recovery, own cells
     - at most 12 uW
     - 28.11 uW
     - 27.05 uW
     - 27.01 uW
   * - macro TT leakage
     - at most 100 uW
     - 64.95 uW
     - 63.89 uW
     - 63.85 uW
   * - top power at the bench's activity
     - at most 178 mW
     - 157.89 mW
     - 158.09 mW
     - 157.86 mW
   * - top IR drop, VDD / VSS
     - 2.3%
     - 1.75% / 1.45%
     - 1.75% / 1.45%
     - 1.75% / 1.45%
   * - top worst slew at SS
     - at most 320 ps
     - 270
     - 291
     - 271

Flat hold inside the hierarchy is 0.74 ps lower than on top-r19 on the same
path, ``scan_in[2]`` into ``u_tile_0/g_lane[4].u_filter_rows.q[25]`` (SI),
which neither change touched. Flat timing's reference register moved from
``u_tile_10`` to ``u_tile_4`` with the trim's moves, and ``clk``'s mean
over the 33,141 registers at FF from 223.8 to 223.9 ps. The worst input
path to a top register lost 1.22 ps against top-r19, because the swaps
stop at the ECO's 1 ps margin where inserted buffers had overshot it.

Wall times
----------

.. list-table::
   :header-rows: 1

   * - part
     - wall time
   * - top ECO stage (5,431 s at 21.0 GB), extraction, clock trim
       (104 s), recovery (75 s), fill, GDS and final stage
     - 1 h 44 min
   * - tile sign-off with ``--release``, four jobs, beside the ECO
     - 1,001 s
   * - top sign-off with ``--record``, eight jobs
     - 2,301 s (drc the last check)
   * - top sign-off with ``--release``, eight jobs
     - 2,400 s
   * - flat timing, four sessions in turn
     - 1,143 s
   * - top views, three corners side by side at two threads
     - 855 s

Not checked
-----------

This build is not signed off by the specification's rule: its parts ran by
their own make targets and the command on a build restarted from the top's
ECO stage, not as one ``make signoff`` from a clean checkout. The top's
views were not compared with flat timing again (record top-v1 compared
top-r18's). The drc deck ran on the command's sample of windows, and ASAP7
has no LVS device deck and no antenna rules. How many of the earlier
stages' BUFx2 hold buffers on the bus could become HB2xp67 or larger hold
cells, so that fewer are needed, was not tried: that is a change of the
tree and global route stages and needs a new detailed route.

After the build, a comment in ``flow/scripts/top_eco.tcl`` was corrected
from four or five BUFx2 on each bus bit to three or four (the census of
top-r20). The stage's commands are those of ``7b705d2``, but the script's
checksum changed, so a later ``make`` on this build folder runs the top
again from the ECO stage.
