top-r17: release 1.1
====================

top-r17 is the build of release 1.1. A fresh clone of commit ``2ceba22``
with an empty build folder ran one ``make signoff SIGNOFF_FLAGS=--release``
at eight threads (``NUM_CORES`` and ``SIGNOFF_CORES`` at their defaults),
from 21:51 UTC. It built the tile and the top from their RTL to GDS, with
the top's ECO, clock trim and leakage recovery in the chain, signed off both
levels and ran every own check. The committed record in ``runs/signoff.csv``
comes from the ``--record`` run on the build of commit ``e92c2c5``, whose
flow is the same.

The clone stood in a folder without the locked limits beside it, so the
``lock`` check of both levels read N/A in that run. Each level's sign-off
was then run again with ``--release`` on the same build, with the locked
limits beside the clone (``build/signoff/fre_top_lock`` and
``build/signoff/fre_tile_lock``), and ``lock`` passed there.

Result
------

``make signoff`` built both levels and ran every check, and its recipe
ended with status 1 because two own checks fail. Both levels end SIGNOFF
PASS with ``--release``, which judges the record::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS fre_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fre_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

and again beside the locked limits, on the same build::

   PASS  lock         3 of 3 items passed, 0 s
   SIGNOFF PASS fre_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 1 s
   SIGNOFF PASS fre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Two own checks fail, as listed in the README, and the others pass::

   FAIL  hold slack -5.97 ps, TNS -534.3 ps
   flat func fast hold: WNS -5.97 ps, TNS -534.3 ps, across a tile edge 1.99 ps (data pins 1.99 ps), 0 unconstrained, 0 unannotated
   FAIL  hold slack -1.15 ps, TNS -8.2 ps
   flat shift fast hold: WNS -1.15 ps, TNS -8.2 ps, across a tile edge 6.81 ps (data pins 6.81 ps), 0 unconstrained, 0 unannotated
   FAIL  clock pins of tiles next to each other in the chain lie up to 19.2 ps apart at FF, more than 18 ps
   clock_figures: fre_top at fast, clk 1169 registers, spread 38.3 ps, 23.0 ps from the mean; hclk 253 registers, spread 4.9 ps, 2.8 ps from the mean
   hold_census: fre_tile, 164 hold buffers, report build/hold_census/fre_tile.rpt
   hold_census: fre_top, 2096 hold buffers, report build/hold_census/fre_top.rpt
   XCHECK PASS: 600 clk cycles with every control output known
   SCAN PASS: 4 chains shifted 1342 cycles
   SCAN PASS: 16 chains shifted 2815 cycles
   check_floorplan: 6_final.odb meets the floorplan and scan targets
   check_top_floorplan: 6_final.odb meets the floorplan targets

Flat setup meets at +10.27 ps in func and +376.63 ps in shift. The Vt mix
meets the plan at both levels. The sign-off report figures of both levels
equal those of the ``--record`` run's build, apart from the RTL
simulation's time.

The views repeat top-c5's and tile-c3's: the tile's and the top's DEF,
netlists, abstracts and Liberty views are equal byte for byte to those of
the build of ``e92c2c5``, and the top's SPEF differs only in its date, so
every figure below equals the one recorded for top-c5.

.. list-table:: Release 1.1 against release 1.0
   :header-rows: 1

   * - item
     - target
     - release 1.0 (top-r16)
     - release 1.1 (top-r17)
   * - tile TT leakage after recovery
     - at most 7 uW
     - 21.63 uW
     - 3.07 uW (3.64 before)
   * - top TT leakage after recovery, own cells
     - at most 12 uW
     - 30.08 uW
     - 28.11 uW (35.24 before), missed
   * - macro TT leakage, top and 12 tiles
     - at most 100 uW
     - 289.64 uW
     - 64.95 uW (78.92 before)
   * - tile hold buffers
     - at most 222
     - 444
     - 164
   * - top hold buffers
     - at most 2,000
     - 2,898
     - 2,096 (1,935 on the bus's inputs), missed
   * - tile clock power at the bench's activity
     - at most 3.0 mW
     - 3.94 of 14.01 mW
     - 1.60 of 11.56 mW
   * - top power at the bench's activity
     - at most 178 mW
     - 187.92 mW
     - 157.89 mW (clock group 4.86 of the top's own 19.12 mW)
   * - tile setup / hold, sign-off
     - at least +1.81 / +0.011 ps
     - +1.81 / +0.011
     - +5.06 / +6.92
   * - top setup / hold, sign-off
     - at least +12.17 / +6.69 ps
     - +12.17 / +6.69
     - +10.27 / +4.85, missed
   * - flat timing, setup / hold
     - no miss
     - +12.17 / +6.69
     - +10.27 / -5.97 (func), -1.15 (shift), missed; +1.99 across a tile
       edge
   * - top IR drop, VDD / VSS
     - 2.3%
     - 2.11% / 1.75%
     - 1.75% / 1.45%
   * - top port registers from the mean, SS / FF
     - at most 30 ps
     - 20.2 / 14.8
     - 23.6 / 23.0
   * - tiles next to each other in the chain, at FF
     - at most 18 ps
     - 25.3
     - 19.2 (``u_tile_2``, ``u_tile_3``), missed
   * - Vt mix after recovery, RVT / SLVT
     - at least 35% / at most 25%
     - tile 96.3% / 2.8%, top 96.7% / 3.1%
     - tile 97.8% / 0.0%, top 97.1% / 2.8%

Flat timing's hold misses lie on the input ports' paths, which flat timing
counts from a reference register that it picks among all registers, the
tiles' included, while the top's sign-off picks it among the top's own
registers. On the build of top-c5, which these databases repeat, a copy of
the flat timing script whose constraints took the reference among the top's
registers alone read hold +4.85 ps in func and in shift and +8.33 ps across
a tile edge. That copy is an experiment and not the committed check.

Wall times
----------

.. list-table::
   :header-rows: 1

   * - part
     - wall time
   * - tile from RTL to its views (synthesis 64 s, detailed route 575 s)
     - 33 min 12 s
   * - top from RTL to its views (synthesis 69 s, tree 589 s, global
       route 507 s, detailed route 3,988 s at 20.2 GB, ECO 4,906 s at
       21.2 GB)
     - 3 h 19 min 33 s
   * - sign-off and own checks, two at a time (top sign-off 3,922 s, scan
       flush of the top 2,109 s, flat timing 1,786 s, tile sign-off 668 s)
     - 1 h 22 min 59 s
   * - whole run, 21:51:27 to 03:07:11 UTC
     - 5 h 15 min 44 s

The sign-off runs beside the locked limits took 1,143 s (tile, four jobs)
and 3,623 s (top, eight jobs). They ran beside the release run's own
sign-off from 02:08, which made its top sign-off (3,922 s) slower than
top-c5's (2,569 s). The
tool lines and every stage's time are in
``runs/excerpts/top-r17_release.txt``.

The ECO stage's detailed route ran beside a four-thread run of top-c6's
ECO for most of its time, so its 4,906 s are longer than top-c5's 3,848 s.

Hand-off
--------

``make handoff`` on the release build took 4 min 05 s and exited with
status 0. ``build/handoff/MANIFEST.md5`` has 19 lines, one for each view
and none for itself, and ``md5sum -c`` passed on each of them. The
netlists, abstracts and the slow and fast Liberty views carry the same
checksums as the build of ``e92c2c5``.

Not checked
-----------

The drc deck ran on the command's sample of windows at both levels. ASAP7
has no LVS device deck and no antenna rules. The ECO's retry from the
guides was not needed and did not run.
