top-r16: release 1.0
====================

top-r16 is the release build. A fresh clone of commit ``c974457``, with the
locked limits beside it and an empty build folder, ran one ``make signoff
SIGNOFF_FLAGS=--release`` at eight threads (``NUM_CORES`` and
``SIGNOFF_CORES`` at their defaults). It built the tile and the top from
their RTL to GDS, signed off both levels and ran every own check. The flow is
that of commit ``4d4095b``, and the commits since then change records,
documents and the Makefile's log names only.

Result
------

``make signoff`` exited with status 0. Both levels end SIGNOFF PASS with
``--release``, so the lock and the record are judged::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS fre_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks pass::

   flat func slow setup: WNS 12.17 ps, TNS 0.0 ps, across a tile edge 102.11 ps (data pins 167.72 ps), 0 unconstrained, 0 unannotated
   flat func fast hold: WNS 6.69 ps, TNS 0.0 ps, across a tile edge 6.95 ps (data pins 6.95 ps), 0 unconstrained, 0 unannotated
   clock_figures: fre_top at slow, clk 1167 registers, spread 33.4 ps, 20.2 ps from the mean; hclk 253 registers, spread 4.1 ps, 2.2 ps from the mean
   XCHECK PASS: 600 clk cycles with every control output known
   SCAN PASS: 4 chains shifted 1342 cycles
   SCAN PASS: 16 chains shifted 2816 cycles
   check_floorplan: 6_final.odb meets the floorplan and scan targets
   check_top_floorplan: 6_final.odb meets the floorplan targets

The Vt mix meets the plan at both levels (``make vt-mix``):

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - RVT, LVT, SLVT before recovery
     - RVT, LVT, SLVT after recovery
     - TT leakage before / after (uW)
   * - ``fre_tile``
     - 18,535
     - 93.1%, 4.1%, 2.8%
     - 96.3%, 0.9%, 2.8%
     - 22.20 / 21.63
   * - ``fre_top``, own cells
     - 24,695
     - 89.6%, 6.1%, 4.3%
     - 96.7%, 0.2%, 3.1%
     - 37.09 / 30.08
   * - macro, the top and twelve tiles
     - 247,115
     - 92.7%, 4.3%, 3.0%
     - 96.3%, 0.8%, 2.8%
     - 303.49 / 289.64

Sign-off figures of the top: setup +12.17 ps at SS, hold +6.69 ps at FF,
IR drop 2.11% on VDD (14.8 mV at ``u_tile_7``) and 1.75% on VSS at
187.92 mW, worst slew 280 ps against 320 ps, port registers 20.7 ps from
the mean at SS (limit 50 ps), 0 deck markers on the 174 windows that the
deck ran. The tile: setup +1.81 ps, hold +0.011 ps, 14.01 mW.

Every view matches top-r15's, and the tile's views match top-r14's (record
repro-p2), so the figures are those of top-r15 to the last digit.

Wall times
----------

.. list-table::
   :header-rows: 1

   * - part
     - wall time
   * - tile from RTL to its views (synthesis 65 s, detailed route 1,090 s)
     - 32 min 34 s
   * - top from RTL to its views (synthesis 76 s, global route 472 s,
       detailed route 3,689 s at 20.3 GB)
     - 1 h 38 min 03 s
   * - sign-off and own checks, two at a time (top sign-off 2,287 s, scan
       flush of the top 1,487 s, flat timing 1,170 s, tile sign-off 389 s)
     - 52 min 33 s
   * - whole run, 03:47:15 to 06:50:25 UTC
     - 3 h 03 min 10 s

The tool lines and every stage's time are in
``runs/excerpts/top-r16_release.txt``.

Not checked
-----------

The drc deck ran on 174 of the top's 867 windows and 36 of the tile's 49,
the command's sample. ASAP7 has no LVS device deck and no antenna rules.
The ECO stages are not in the chain and did not run.
