tile-p1: first placement of the stage tile
==========================================

The first full-size tile at LANES = 4 was synthesised with ORFS (RVT only,
``-noabc``, no adder map) and taken through the project's stages to
detailed placement at 8 threads, with scan flops swapped in, 44 clock gates,
5% OCV and 30 ps setup uncertainty, ideal clocks.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - synthesised cells
     - 14,351 (1,980.3 um2), 637 of them BUFx2
   * - flip-flops, clock gates
     - 2,127, 44
   * - core side at 60% after scan swap
     - 59.67 um (utilization 59.97%)
   * - setup at the slow corner after placement
     - WNS -139.9 ps, TNS -48,748 ps
   * - hold, ideal clocks
     - -1.0 ps (``scan_in`` to the first scan input)
   * - utilization after placement
     - 60.8%

Register-to-register paths met, the worst with +41 ps. Every miss was a
port path::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: g_history[0].g_newest.u_row.q[46]$_SDFF_PN0_
   ... 10 cells: port buffer, load buffers, NAND2, INV, BUF, AND3, AO221, OR3
   arrival 1078.7 ps, required 938.8 ps

``rst_n`` reached the synchronous reset of about 400 flops with no register
in between, against a budget of 100 ps from the pin. The output registers'
QN, the inverter that rebuilds Q and the port buffer took 142 ps against
the 120 ps that the constraint then left, because it charged the setup
uncertainty to the tile.

Fixes that followed: ``rst_n`` is registered at the tile's pins and only
the input valid takes the raw pin, and the tile's port delays count the
uncertainty and the capture flop's setup against the wire between tiles
(830 ps in, 820 ps out), which is what the plan's 100 ps and 150 ps budgets
mean. Neither change moves a port's cycle timing.
