top-m1: mutants of the top, reset synchroniser kept as written
==============================================================

The first mutants run on the top failed before any mutant was drawn. The
check simulates the RTL as Yosys reads it, and with no mutant on, run
``core_reset`` of the top bench failed:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 105 s
   run test=core_reset,hclk_phase_ps=830 of fre_top_tb does not pass on the
   RTL as Yosys reads it: BENCH FAIL pt_out_valid after edge 404 is 1,
   expected 0 (word of edge 403)

``rst_n`` falls between edges 400 and 401, and the specification drops every
pass-through word sampled from edge 403 on. The same run passes on the RTL
itself, from zero and from random start states (seeds 1 to 3). The
flattened netlist has the same logic on that path (the synchroniser's flops
on ``posedge clk, negedge rst_n``, then the core reset register and the two
stage resets), so the difference is in how the simulator schedules the
asynchronous assertion in the written netlist: it takes effect at the next
``clk`` edge, one cycle late.

``fre_reset_sync`` is therefore simulated as written, under
``[[mutants.keep]]`` in the top's sign-off configuration, with its reason.
Its two synchroniser flops and the core reset register get no mutants. The
rest of the top is drawn as before.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - runs passing with no mutant on
     - 10 of 11
     - 11 of 11
   * - mutants caught, all modules
     - not drawn
     - 30 of 30 (3 more proved equivalent)
   * - mutants caught, control logic
     - not drawn
     - 20 of 20 (2 more proved equivalent)
   * - wall time at 4 jobs
     - 105 s
     - 551 s

Not covered by this check: mutants inside the reset synchroniser. Its
behaviour is exercised by the bench runs ``core_reset`` and ``resets`` on the
RTL, which check the first dropped and the first accepted word after every
core reset.
