top-r13: leakage recovery, full-outline abstracts and the release build
=======================================================================

top-r13 built both levels from an empty build in a clean checkout of commit
``86e4ebe`` with one start of ``make signoff SIGNOFF_FLAGS='--release
--record'`` at eight threads. It is the first build with the leakage
recovery stage in the chain to GDS, the abstracts that obstruct each
level's whole die, and the top's M5 straps cut back at the tiles. Slack is
in ps, setup at SS and hold at FF, on extracted parasitics.

First start
-----------

The flow ran from synthesis to the top's views in one start, in 2 h 16 min
(15:50 to 18:06): the tile with its views in 32 minutes, 1,136 s of it in detailed route,
and the top in 1 h 44 min, 4,053 s of it in detailed route (0 markers, 0
antenna violations, 20.2 GB). Both sign-off runs then stopped at once,
because the command refuses the two flags together::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The own checks ran beside them, and flat timing failed in func at SS::

   flat func slow setup: WNS -27.02 ps, TNS -3154.0 ps, across a tile edge -27.02 ps (data pins 159.29 ps)

The failing paths ran from ``scan_en`` through the top's spine into a tile,
to its clock gates' and flops' scan enables (``u_tile_11``'s clock gate at
-27.02, its flops at -22.3; ``runs/excerpts/top-r13_flat_first_start.txt``).
The top's leakage recovery had made the spine's BUFx16f RVT while its view
of those paths, through the tile's timing model, kept 10 ps. The model read
them at least 32 ps better than flat timing once the tile itself was
recovered. The recovery now keeps the cells in the fan-in of a hardened
block's inputs (24 at the top) at their flavour (commit ``d82a651``). On
the same routed top, flat func setup at SS then read +10.86 ps.

The start was stopped after flat timing. The Makefile now says that a
release start takes ``--release`` alone, against a record written by a run
of the same build.

Second start
------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` in the same build
found the tile up to date (its recovery stage, run again with the new
script, wrote a database identical byte for byte) and rebuilt the top from
its recovery stage in 1 h 14 min, the sign-off runs and checks included.

Leakage recovery
----------------

.. list-table::
   :header-rows: 1

   * - 
     - fre_tile
     - fre_top
   * - cells tried (LVT and SLVT, timed)
     - 742
     - 1,751
   * - kept: clock nets, registers and gates, feeding a tile
     - 486, 52, 0
     - 675, 115, 24
   * - made RVT / left as they were
     - 591 / 151
     - 1,725 / 26
   * - paths reopened, made LVT again
     - none
     - none
   * - flow setup before / after
     - +1.98 / +1.98
     - +32.41 / +10.86
   * - flow hold before / after
     - +0.18 / +0.18
     - +4.18 / +4.18

``make vt-mix`` (``runs/excerpts/top-r13_vt_mix.txt``), TT leakage of each
level's own cells and of the macro (the top and twelve tiles):

.. list-table::
   :header-rows: 1

   * - 
     - RVT, LVT, SLVT before
     - after
     - TT leakage before
     - after
   * - fre_tile (18,535 cells)
     - 93.1%, 4.1%, 2.8%
     - 96.3%, 0.9%, 2.8%
     - 22.20 uW
     - 21.63 uW
   * - fre_top (24,862 cells)
     - 89.7%, 6.0%, 4.3%
     - 96.6%, 0.2%, 3.1%
     - 37.27 uW
     - 30.54 uW
   * - macro (247,282 cells)
     - 92.8%, 4.3%, 3.0%
     - 96.3%, 0.8%, 2.9%
     - 303.67 uW
     - 290.10 uW

The figures are the third start's (one more LVT cell at the top than the
second start's, the register made LVT for slew). The tile gains 2.6% and
the top 18%. The SLVT that is left is the clock
tree (486 cells in the tile) and the registers and gates, which the stage
leaves alone. No swap reopened a path, so no cell went to LVT for timing. The wires
stayed as routed: every swap was checked for the same footprint and pin
shapes, and drc, lvs and routing passed at both levels on the recovered
databases.

Sign-off of the second start
----------------------------

fre_tile passed (26 checks with ``--record``, 419 s at 12 jobs; then 27 with
``--release``, the record check included, ``runs/excerpts/top-r13_tile_release.txt``):
setup +1.81 ps (TT +42.5, FF +65.2), hold +0.011 ps, IR drop 0.25%, 14.01 mW,
the same timing as tile-r3.

fre_top ended SIGNOFF FAIL on one item (1,980 s at 12 jobs)::

   FAIL  electrical   11 of 13 items passed, 280 s
           fail slew/func/SS: 1 pins over; worst u_control_fanout/column_0_enable[10]$_DFF_P_/SI 0.3243 ns (at most 0.32)
   SIGNOFF FAIL fre_top (not signed off): 27 passed; failed: electrical

That scan input hangs on the QN net of ``working_enable[3]`` (an SDFHx1),
which also drives the four-fold inverter of a long column 0 net. The routed
database read 324.26 ps there before the recovery, so the miss comes from
routing, not from the swaps. top-r12 had no pin over 278 ps. It stood in
``signoff/pending`` until the third start. Every other check passed: setup +10.86 ps, hold
+4.18 ps in func and shift, 0 router markers, drc (deck clean beyond the
stock rules), lvs, IR drop 2.11% on VDD (14.8 mV at ``u_tile_7``) and 1.75%
on VSS (12.3 mV at ``u_tile_5``) against 2.3%, power 188.04 mW, both outline
goals.

Third start
-----------

The one slew miss sat on the QN net of ``working_enable[3]``, an SDFHx1
that also drives the four-fold inverter of a long column 0 net, and the
routed database read it (324.26 ps) before any swap. The recovery stage now
makes the driver of each pin over its slew limit LVT, a register too, since
the flavour keeps footprint and pins (commit ``2ee67db``). A third start,
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12``, found the tile up
to date again (its recovery database byte for byte the same) and rebuilt
the top from its recovery stage::

   vt recovery: u_control_fanout/working_enable\[3\]$_SDFFE_PN0P_ made LVT for a pin over its slew limit
   vt recovery: 0 pins over their slew limit, 1 before
   vt recovery: after, setup 10.86 ps, hold 4.18 ps, 1725 cells RVT, 0 of them LVT again

Both sign-off runs of the third start passed: fre_tile 26 checks in 293 s
and fre_top 28 checks in 1,566 s at 12 jobs (``runs/excerpts/top-r13_signoff.txt``).
The top's worst slew at SS is now 306.2 ps, at ``u_control_fanout/_0774_/A``.
Setup (+10.86 ps), hold (+4.18 ps), IR drop (2.11% and 1.75%) and power
(188.04 mW) read as in the second start. The start ended with status 0 after
3,960 s, and ``make handoff`` then wrote the hand-off views from its
databases. A following run with ``--release`` against that record passed
29 checks, the record check included, in 1673 s at 12 jobs
(``runs/excerpts/top-r13_top_release.txt``).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - top-r13
   * - flat timing
     - setup +10.86 func at SS, +374.99 shift; hold +2.79 in func and shift at FF
   * - clock figures
     - port registers 30.0 ps from the mean at SS, 19.3 at FF (plan 30)
   * - four-state simulation, final netlists
     - XCHECK PASS, 600 cycles
   * - scan flush
     - SCAN PASS, tile 4 chains, top 16 chains (2,816 cycles)
   * - floorplan checks
     - both pass; 4,834,897 top shapes read, none on M1 to M5 inside a tile off its pins

The own checks of the third start read the same figures (``runs/excerpts/top-r13_checks.txt``).
Wall times of its sign-off runs and checks, in seconds: tile sign-off 293,
top sign-off 1,566, flat timing 1,178, vt mix 117, clock figures 79,
four-state 125, scan tile 29, scan top 1,400, floorplan checks 140. The second start's were tile 419,
top 1,980, flat timing 1,547, scan top 1,388.

Not done
--------

A single clean start with ``--release`` against a committed record has not
run: top-r13 took three starts. The sign-off runs ran in a checkout without the lock folder beside
it, so ``lock`` reads not applicable there.
