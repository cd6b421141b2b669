top-r15: the top's tree balanced on M7's wire figures
======================================================

top-r15 builds the top again with the two changes that followed top-r14
(commit ``4d4095b``): the tree stage estimates the clock wires with M7's
resistance and capacitance instead of M5's, and the column fences take their
cells in the database's order. It ran as ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` at eight threads in a clone of
that commit whose build folder held top-r14's tile and top netlist, which a
clean build reproduces byte for byte (record repro-p1), so the top was
rebuilt from its floorplan on. The build ran with an earlier wording of the
comment above ``clock_wire_layer`` in the top's settings, and with the same
code. Slack is in ps, setup at SS and hold at FF, on extracted parasitics.

Tree
----

With M7's figures the tree stage put 11 delay buffers in front of group 3
instead of 12, and the groups and tile pins stood within 353 to 372 ps of
each other on its estimate (top-r14: 388 to 406 ps). On the routed top the
port registers now lie within 20.2 ps of the registers' mean at SS, against
30.4 ps on top-r14::

   clock_figures: fre_top at slow, clk 1167 registers, spread 33.4 ps, 20.2 ps from the mean; hclk 253 registers, spread 4.1 ps, 2.2 ps from the mean
   clock_figures: fre_top at fast, clk 1167 registers, spread 23.3 ps, 14.8 ps from the mean; hclk 253 registers, spread 3.2 ps, 1.7 ps from the mean

The latest port register is ``u_control_fanout/column_1_shift[16]`` at 371.6
ps, and ``column_3_rst_n`` moved from 389.1 to 367.8 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top-r14
     - top-r15
   * - top setup / hold, flow before recovery
     - +34.55 / +6.67
     - +32.94 / +6.69
   * - top setup / hold, sign-off
     - +10.45 / +6.67
     - +12.17 / +6.69
   * - flat timing, func setup at SS / hold at FF
     - +10.45 / +1.91
     - +12.17 / +6.69
   * - hold across a tile edge, flat
     - +1.91
     - +6.95
   * - port registers from the mean, SS / FF
     - 30.4 / 16.2 ps
     - 20.2 / 14.8 ps
   * - pins over the slew limit before recovery
     - 0
     - 4 (2 registers made LVT, 0 after)
   * - top cells, RVT after recovery
     - 24,858, 96.6%
     - 24,695, 96.7%
   * - top TT leakage before / after recovery
     - 37.27 / 30.52 uW
     - 37.09 / 30.08 uW
   * - macro TT leakage before / after recovery
     - 303.67 / 290.08 uW
     - 303.49 / 289.64 uW
   * - top detailed route
     - 3,506 s, 0 markers
     - 3,536 s, 0 markers

Both levels end SIGNOFF PASS (``--record``, so the record check is not
judged)::

   SIGNOFF PASS fre_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

At the top, IR drop is 2.11% on VDD and 1.75% on VSS at 187.92 mW, the worst
slew 280 ps against the 320 ps limit, and the sign-off's port-register figure
20.7 ps. The own checks pass: flat timing, the Vt mix, clock figures, the
four-state simulation, the scan flush of both levels and both floorplan
checks (``runs/excerpts/top-r15_checks.txt``). The sign-off of the top took
1,599 s at 12 jobs.

Open
----

top-r15 is not a release start: its tile and top netlist came from
top-r14's build, and it ran with ``--record``, which renewed
``runs/signoff.csv`` from its figures. Release 1.0 needs one clean start of
``make signoff SIGNOFF_FLAGS=--release`` from a checkout of the flow of
``4d4095b`` or later.
