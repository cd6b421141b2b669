scan-t1: scan shift simulation of the placed tile
=================================================

``make scan-tile`` writes the netlist of the placed tile (physical cells
left out), maps every LVT and SLVT cell to the RVT model of the same
function, and simulates it in Icarus Verilog at the 100 MHz shift clock with
``scan_en`` high. The combinational cells use the kit's models. The flops
and clock gates use zero-delay models of the project's own
(``tb/fre_sequential_cells.v``) that update with nonblocking assignments, so
that flops behind different clock gates shift without a race. Each chain
takes a flush pattern (0011 repeated) and then random bits, and every bit
must leave its chain exactly as many cycles later as the stitch's listing
gives flops, inverted for a chain of odd length, because each scan flop
passes its QN on.

The first run failed on chain 0:

.. code-block:: text

   chain 0: bit 0 came out as x, sent 0
   chain 0: bit 1 came out as x, sent 0
   chain 0: bit 4 came out as x, sent 0
   SCAN FAIL: 317 bits wrong

Every bit that should have left as 1 came out unknown. Synthesis had used the
tie cell that held ``scan_out[0]`` low as the constant 0 of eight flop data
inputs too. The stitch moved the port to the chain's last flop but left the
tie net with the port's name, so the written netlist joined the two and the
tie cell fought the chain at the port. The layout itself was not shorted, but
every netlist written from it was wrong. The stitch now renames such a tie net
(``scan_tie_0``), and the same simulation passes:

.. code-block:: text

   SCAN PASS: 4 chains shifted 1148 cycles

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - chains shifting
     - 3 of 4
     - 4 of 4
   * - placed setup WNS, LANES = 4
     - -12.94 ps
     - -12.94 ps (unchanged)

The failing run is the check's bad input. Not simulated yet: the top's
chains, and the routed netlists.
