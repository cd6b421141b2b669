proof-m1: the monitor's registers tied to zero change no output
================================================================

Since top-p6 the residual monitor is flattened in the top's synthesis, and
Yosys removes 33 of its registers. They have no reset and their next value is
a constant zero (low carry bits of the compressor trees and bits of the
squares that are always zero), so the netlist holds a constant 0 where the
RTL holds an unknown value until the register's first load. This run proves
with SymbiYosys that, after a reset and in function mode, the difference
never reaches ``result_toggle`` or ``result_hold``.

Registers
---------

The top's synthesis log (``1_2_yosys.log``) does not name the registers,
because the flow runs Yosys quietly. At steps 7.1.5 and 7.1.10 it reports
only ``Rerunning OPT passes. (Removed registers in this run.)``, and
``1_synth.log`` is OpenROAD reading the netlist and says nothing of
registers. The synthesized netlist (``1_2_yosys.v``) names every flop after
its RTL bit. Its module ``fre_monitor$fre_top.u_monitor`` holds 885 flops,
against 918 register bits in the RTL without the acknowledge synchroniser,
which stays a module of its own. Every register of the RTL is there, and the 33 bits that are missing lie
in four of them and are exactly those of top-p6:

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - instances
     - bits removed
   * - ``g_lane[0..4].u_lane.error_carry``
     - 0, 1
     - 5
     - 10
   * - ``g_lane[0..4].u_lane.square_carry``
     - 0, 1, 3
     - 5
     - 15
   * - ``g_lane[0..4].u_lane.square_sum``
     - 1
     - 5
     - 5
   * - ``lane_carry_rows``
     - 0, 1, 2
     - 1
     - 3

Formulation
-----------

The proof is a miter (``formal/fre_monitor_miter.sv``). Two instances of
``fre_monitor`` take the same inputs. In ``u_free`` the 33 bits start at any
value, in ``u_zero`` they start at zero, and every other register starts
alike in the two. The outputs of the two are asserted equal at every step.
The 33 bits of ``u_zero`` are also asserted zero at every step, so ``u_zero``
behaves as the synthesized netlist, and ``u_free`` is the RTL from any start
value of those bits. Equal outputs therefore mean that tying the registers to
zero changes no output.

A single instance with rules of the form "read only after loaded" was not
used, because such rules do not hold in the reset cycle. The tags are reset
at the first edge, so during that cycle any gate can open and a stage can take
a tied bit before its first load. The miter covers that case as it is, and
it takes the data flow from the RTL rather than from a list of readers.

Each clock phase is one solver step (``multiclock on``), and the clock gates
are the project's zero-delay model of ``ICGx1_ASAP7_75t_R`` from
``tb/fre_sequential_cells.v``, in which a latch takes ``ENA`` or ``SE`` while
``CLK`` is low and its output is ANDed with ``CLK``. The RTL files are read
unchanged with ``read_slang``.

The proof is by k-induction (smtbmc with yices) at depth 8, four clock cycles
in the base case. For the induction the miter also asserts that the copies
agree on every other register, and that a pipeline register may differ only
until the stage that reads it is due:

.. list-table::
   :header-rows: 1

   * - registers
     - equal in the two copies
   * - control, tags, accumulator, result, ``error_sum``, ``error_carry`` bits 2 to 18, gate latches
     - always
   * - ``error_carry``
     - when ``accumulate[1]`` is set
   * - ``error``
     - when ``accumulate[2]`` is set
   * - ``square_sum``, ``square_carry``
     - when ``accumulate[3]`` is set
   * - ``lane_sum_rows``, ``lane_carry_rows``
     - when ``accumulate[4]`` is set
   * - ``lane_sum``
     - when ``accumulate[5]`` is set

The conditional rows hold from the first edge on. With them the induction
closes in one step. Depth 8 is what the test below needs to reach its
counterexample in the same proof.

The stage 3 square is a multiplier, and the solver does not show that the
two copies' squares agree when their ``error`` registers are equal only under
a tag. The first run of the miter stopped after 30 minutes in the induction
without an answer, and the square alone under such a condition gave no
answer in 10 minutes. The miter therefore assumes, for each lane, that equal
``error`` registers give equal ``square_sum_next`` and ``square_carry_next``.
Task ``square`` proves this on two ``fre_monitor_lane`` instances
(``formal/fre_monitor_lane_pair.sv``) whose other inputs and state are all
free, in about a second. The assumption is true in every state, so it removes
no behaviour from the miter.

Assumptions
-----------

``core_rst_n`` is low in the first clock cycle and free afterwards, so longer
and later resets are included. ``scan_en`` is low at every step, so scan mode
is not covered: in shift the chains load every flop, the 33 included in the
RTL. All other inputs are free at every step.

Results
-------

``make monitor-proof`` runs tasks ``square`` and ``prove`` of
``formal/fre_monitor.sby``. ``make monitor-proof-test`` runs task ``early``
on a copy of ``rtl/fre_monitor.sv`` written to ``build/formal/early_rtl``, in
which the lanes' stage enables are ``{accumulate[2], accumulate[0],
accumulate[0]}`` in place of ``accumulate[2:0]``. Stage 2 then opens with
stage 1, so ``error`` takes ``error_carry`` before the sample's carry is loaded.
That target passes only if the proof fails with a counterexample. Every task
has a 600 s timeout, and any status other than the expected one (an unknown
induction, a timeout, an error or a missing tool) fails the target.

.. list-table::
   :header-rows: 1

   * - task
     - depth
     - result
     - wall time, one core
   * - ``square``
     - 1
     - PASS, proof by k-induction
     - 1.4 s
   * - ``prove``
     - 8
     - PASS, proof by k-induction
     - 35 to 38 s
   * - ``early``
     - 8
     - FAIL at step 7, as required
     - 26 to 40 s

The two targets took 65 to 77 s together, one solver at a time, with a peak
of 145 MB, so both are prerequisites of ``make ci``. The test's summary:

.. code-block:: text

   summary: engine_0 (smtbmc yices) returned FAIL for basecase
   summary: counterexample trace [basecase]: build/formal/early/engine_0/trace.vcd
   summary:   failed assertion fre_monitor_miter.\g_check[4].error_equal at fre_monitor_miter.sv:169.9-169.86 step 7
   DONE (FAIL, rc=0)

In the trace, bits 1 and 0 of lane 4's ``error_carry`` start at binary 10 in
``u_free``.
A sample is taken in the first cycle after reset, and at the third edge the
early gate loads ``error`` with 0x2972c in ``u_free`` and 0x2972a in ``u_zero``.
At step 7 ``accumulate[2]`` is set and the two still differ. Run once outside
make as a bounded check of 20 steps on the same copy, with the supporting
assertions left out, the difference reaches the output: at step 17
``result_hold`` is 0x143429bb36 in ``u_free`` and 0x14340c959e in ``u_zero``
(38 s). On an unchanged copy of the RTL, task ``early`` passes the proof and
exits with status 1, so the test cannot pass on a copy that the edit missed.
The target also checks that the edit changed exactly one line.

Not covered
-----------

Scan mode is not covered. The proof is on the RTL, and that the netlist
matches ``u_zero`` rests on Yosys's removal of the flops, since no equivalence
check was run on the netlist. The other registers without reset
(``result_hold``, ``error_sum`` and the pipeline registers) start alike in both
copies, so the proof says nothing about their start values. The clock gates
are modelled without delay, so their timing is not covered either.
