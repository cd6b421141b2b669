xcheck-g1: four-state simulation of the synthesized netlists
============================================================

``make xcheck`` simulates the synthesized top netlist with the synthesized
tile netlist in its twelve places, in Icarus Verilog with the kit's four-state
cell models and no timing. Every flop starts unknown. ``rst_n`` is held low
for 20.2 ns and ``hresetn`` for 4 ``hclk`` cycles, the specification's
minimum lengths. Every data input (samples, pass-through words, AHB-Lite
address and data, scan inputs) stays unknown for the whole run, and the
valids go high for 200 cycles in the middle. From 40 ``clk`` cycles after the
release on, ``fld_valid`` and ``pt_out_valid`` are sampled at every falling
``clk`` edge and ``hreadyout`` and ``hresp`` at every falling ``hclk`` edge.

.. code-block:: text

   XCHECK PASS: 600 clk cycles with every control output known

The same run with ``+unknown_valid``, which drives ``smp_valid`` unknown
during the traffic, fails as it must, with the script's exit status 1:

.. code-block:: text

   unknown fld_valid at 427000 ps
   XCHECK FAIL: 200 unknown control outputs in 600 clk cycles

On the RTL the same bench passes even with ``smp_valid`` unknown, because an
``if`` on an unknown condition takes its else branch in simulation, so the
check is only run on netlists.

Not covered yet: the placed and routed netlists, which hold LVT and SLVT
cells whose models the kit gives only for TT RVT here, and the scan flops
swapped in after synthesis. Compile and run take about 70 s.
