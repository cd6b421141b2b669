top-p6: the monitor synthesized without its constant rows
==========================================================

Run top-p6 is top-p5's flow on the same RTL and the same tile views
(run tile-r3), with one change in the top's synthesis settings. It ran
with ``make top-synth`` and ``make top-place`` at four threads. The die is
508.2 by 163.9 um as in top-p5.

Cause
-----

The top was synthesized with every module kept (SYNTH_HIERARCHICAL = 1,
SYNTH_MINIMUM_KEEP_SIZE = 0). Each square of the residual monitor builds
its partial-product rows padded with zeros, and those rows leave the
square through a kept output port into a kept carry-save tree, which
cannot see that the bits are constant. In the synthesized netlist of
top-p5, 195 of the 385 row bits of each lane's error square and 69 of the
114 bits of each real and imaginary square are driven by a tie cell, in
all 1,665 output bits of the 15 squares. With the constant LSB of every
tree level's carry and the fixed bits of the intensity row, 1,847 of the
10,027 row inputs of the 55 tree modules are constant. Each square holds
one TIELO, which reaches its rows through buffers:

.. code-block:: text

   === fre_monitor_square$fre_top.u_monitor.g_lane[0].u_lane.u_error_square ===
         631   56.031 cells
         220   16.038   BUFx2_ASAP7_75t_R
           1    0.044   TIELOx1_ASAP7_75t_R

The trees then spend full adders (XNOR2 and MAJ cells) on those inputs,
and repair gave each tie load its own cell after placement:

.. code-block:: text

   [INFO RSZ-0042] Inserted 3590 tie TIELOx1_ASAP7_75t_R instances.
   [INFO RSZ-0042] Inserted 48 tie TIEHIx1_ASAP7_75t_R instances.

Fix
---

The units and the six ``fre_sync`` synchronisers are now listed in
SYNTH_KEEP_MODULES, under the names that the slang frontend gives them
(one module per instance, such as ``fre_sync$fre_top.u_monitor.u_acknowledge_sync``),
and SYNTH_MINIMUM_KEEP_SIZE is 1000. With a threshold of 0 the flow marks
every module. With any other threshold, Yosys does not weigh the contents
of a module that already carries the mark, so everything below the
listed modules is flattened into them. The squares, the trees and the
lanes of the monitor, and the clock-gate wrappers everywhere, are
flattened, and the constants fold. The RTL is unchanged.

Cell names keep their unit as the first component and a '/' after it, so
the fences, the reports and the picture find every cell. Flattened names
keep the instance path with '.' (``u_monitor/g_lane[0].u_lane.g_gate[0].u_gate.u_icg``).
The synchronisers stay modules because the scan stitch finds their first
flops by ``sync/first``, and the reset synchroniser's two flops are still
the two that the scan swap leaves out. The 82 clock gates are found by
their cell, as before. The module ``fre_reset_sync`` of the
``[[mutants.keep]]`` entry is an RTL module, which this change does not
touch.

The '$' of the module names is written as ``\$$`` in the make file,
because the flow writes its settings into a Tcl script (``vars.tcl``),
where a bare '$' stops every later stage with ``can't read "fre_top": no
such variable``. That script is appended to at each run and never
cleared, so a build folder that held the bare form must have it removed
once.

Synthesis also drops 33 registers of the monitor that are loaded with a
constant zero and have no reset: bits 0 and 1 of each lane's
``error_carry``, bits 0, 1 and 3 of ``square_carry``, bit 1 of
``square_sum`` and bits 0 to 2 of ``lane_carry_rows``. They are read only
after a load, through the pipeline's tags.

Results
-------

Synthesized netlist, cells by unit with the tie cells included:

.. list-table::
   :header-rows: 1

   * - unit
     - top-p5
     - top-p6
   * - residual monitor
     - 17,233 (81 ties, 2,359.2 um2)
     - 12,582 (0 ties, 1,563.0 um2)
   * - initial-estimate unit
     - 1,700
     - 1,680
   * - register block
     - 1,318
     - 1,318
   * - control fan-out
     - 931
     - 931
   * - pass-through stages 1 and 2
     - 1,061 and 1,061
     - 1,061 and 1,061
   * - output registers
     - 421
     - 421
   * - reset synchroniser
     - 7
     - 7
   * - top level
     - 17
     - 17
   * - total, without the tiles
     - 23,749 (84 ties, 3,274.7 um2)
     - 19,078 (3 ties, 2,479.5 um2)

Placed top (``3_4_place_func.rpt`` and ``3_4_place_shift.rpt``):

.. list-table::
   :header-rows: 1

   * - item
     - top-p5
     - top-p6
   * - setup, func, SS (ideal clocks)
     - -8.1 ps, TNS -16.1 ps (2 endpoints)
     - +31.3 ps, TNS 0
   * - hold, func, FF
     - +3.2 ps
     - +3.6 ps
   * - setup and hold, shift
     - +685 and +14.2 ps
     - +658.1 and +14.1 ps
   * - slew and capacitance misses
     - 0
     - 0
   * - cells placed, without the tiles
     - 23,858 and 3,638 tie cells
     - 20,890 and 53 tie cells
   * - residual monitor, placed
     - 14,878 cells, 2,242.3 um2
     - 11,849 cells, 1,585.1 um2
   * - scan flops
     - 2,758
     - 2,725
   * - west strip, start and placed
     - 49.5%, 52.0%
     - 35.9%, 38.4%
   * - legalization, largest move
     - 48.8 um
     - 48.8 um

Every path class passes in func. The worst setup endpoints are now
register-block flops reached from ``scan_en``, and the worst
register-to-register path has +34.3 ps:

.. code-block:: text

   class         endpoints  setup_wns   setup_tns  failing   hold_wns    hold_tns  failing
   in_to_reg          3561       31.3         0.0        0        3.6         0.0        0
   in_to_tile           25       31.3         0.0        0      139.0         0.0        0
   reg_to_reg         6047       34.3         0.0        0       18.7         0.0        0

Of the 53 tie cells left, 50 are TIELO cells on the zero bits that the
initial-estimate unit gives tile 0 (the imaginary estimate and five bits
of the real one), and 3 are TIEHI. The floorplan check passes. The picture is ``runs/top-p6_place.png`` and the excerpts are in
``runs/excerpts/top-p6-*``.

Wall time at four threads: synthesis 86 s, floorplan to pins 157 s, global
placement 205 s, scan stitch 20 s, repair 129 s, detailed placement 45 s.

Sign-off
--------

The RTL groups of the sign-off (``--only lock,design,bench,mutants,coverage``)
and an early run on the placed database (``--early``) both end in SIGNOFF
PARTIAL, which is what a run with checks left out prints. Every check
that ran passed:

.. list-table::
   :header-rows: 1

   * - check
     - verdict
   * - lock, design
     - PASS (2 and 14 items)
   * - bench
     - PASS, 15 of 15 runs
   * - coverage
     - PASS, lines and branches 100%
   * - mutants
     - PASS, 30 of 30 and 20 of 20 caught, none inside ``fre_reset_sync``
   * - placement (early)
     - PASS, taps of all 20,943 cells
   * - constrained, exceptions, sdc (early)
     - PASS (19, 3 and 23 items)

The RTL checks read the sources, which this run leaves as they were, so
they show that the design's description still holds and say nothing of
the new netlist.

As a comparison of the two netlists, the bench was also built with
Verilator on the top's synthesized netlist, its cells modelled from the
TT Liberty files and the project's zero-delay flop and clock-gate models,
with the tiles as RTL. On top-p5's netlist this build fails 7 of the 11
runs of the bench (4 pass), so it is no test of function. The netlist of
top-p6 printed the same lines as top-p5's in every run.

Open
----

The monitor holds 11,849 placed cells against the plan's 6,000, so the
plan's figure or the monitor's arithmetic must still change. The west
strip keeps its 38 um, although the units now hold 2,112.1 um2 after the
scan swap, for which the sizing rule of the specification (section
Floorplan, Strip sizes) gives 28 um. Not run on this netlist: the clock
tree and later stages, the sign-off's gate-level simulation and
equivalence checks, and the four-state and scan shift simulations. The
33 registers that synthesis drops are argued above, not proved.
