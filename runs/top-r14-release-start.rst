top-r14: the release start of commit b6c8c44
=============================================

top-r14 is the single clean start for release 1.0: a fresh clone of commit
``b6c8c44``, an empty build folder, and one run of ``make signoff
SIGNOFF_FLAGS=--release`` at eight threads, against the record committed
from top-r13's third start. The checkout had the locked limits beside it, so
the ``lock`` check compared them at both levels. Slack is in ps, setup at SS
and hold at FF, on extracted parasitics.

Result
------

Both levels end SIGNOFF PASS with ``--release``, the ``lock`` and
``record`` checks included (``runs/excerpts/top-r14_release_start.txt``)::

   SIGNOFF PASS fre_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check passes but one. ``make clock-figures`` fails at SS::

   FAIL  registers on clk port paths lie up to 30.4 ps from the mean, more than 30 ps

The start therefore ended with make's error status, and release 1.0 is not
made. The sign-off's own ``clocks`` check passed on the same figure
(``port_skew_ns`` 0.0304), since it reads its ASAP7 bound (5% of the period
or 30 ps) as 50 ps at 1.0 GHz. The project's check holds the port registers
to the tighter reading, 30 ps, and top-r13 had met it with nothing to spare
(30.0 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - top-r13 (third start)
     - top-r14
   * - tile setup / hold
     - +1.81 / +0.011
     - +1.81 / +0.011 (the same database)
   * - top setup / hold
     - +10.86 / +4.18
     - +10.45 / +6.67
   * - flat timing, func setup at SS / hold at FF
     - +10.86 / +2.79
     - +10.45 / +1.91
   * - top power, IR drop
     - 188.04 mW, 2.11%
     - 188.03 mW, 2.11%
   * - port registers from the mean, SS
     - 30.0 ps
     - 30.4 ps (fails the own check)
   * - top TT leakage before / after recovery
     - 37.27 / 30.54 uW
     - 37.27 / 30.52 uW
   * - macro TT leakage before / after recovery
     - 303.67 / 290.10 uW
     - 303.67 / 290.08 uW

XCHECK PASS, SCAN PASS (4 and 16 chains), the Vt mix and both floorplan
checks passed as on top-r13. The start took 2 h 55 min: 2 h 5 min to the
top's views (top detailed route 3,506 s, 20.2 GB), then the sign-off of both
levels beside the own checks (top sign-off 2,166 s at eight jobs).

Why the top differs from top-r13
--------------------------------

The tile's final database is the same byte for byte, and so is the top's up
to its pins. The top's placement differs from global placement on, because
the column fences take their cells in an order set by memory addresses
(record repro-p1). The figures above move within the sign-off record's
bounds, but the port-register figure crosses the own check's 30 ps.

Cause of the port-register figure
---------------------------------

The latest port register is ``u_control_fanout/column_3_rst_n`` at 389.1 ps
against a mean of 358.7 ps, and it was the latest on top-r13 too (390.0
against 360.0). It belongs to the tree group of spine point 3, whose 39
registers sit in the middle channel beside the spine and need 12 delay
buffers to reach the other groups. The tree stage balances the groups on
estimated wires, with M5's resistance and capacitance. On the routed top the
four largest groups came out 33 to 39 ps earlier than estimated, but the two
groups with the longest chains of delay buffers (2 and 3, 9 and 12 buffers,
whose delay lies mostly in the cells) only 16 and 19 ps earlier, so group 3
ended 29 ps after the registers' mean (``runs/excerpts/top-r14_clock_groups.txt``):

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - tree stage, M5 wires
     - tree stage, M7 wires
     - extracted
   * - 0_gates
     - 1,282
     - 392.4
     - 358.7
     - 356.5
   * - 6_gates
     - 512
     - 395.3
     - 364.6
     - 356.2
   * - 0_registers
     - 402
     - 398.2
     - 363.0
     - 362.4
   * - 2_registers
     - 60
     - 395.2
     - 378.1
     - 378.8
   * - 3_registers
     - 39
     - 406.8
     - 396.7
     - 387.6

Read again on the same tree with M7's resistance and capacitance, the
estimate lies within 13 ps of the extraction in every group. The top's clock
is routed on M4 to M7.

Open
----

Release 1.0 still needs a single clean start in which every check passes.
The fix under trial balances the top's tree on M7's wire figures and takes
the column fences' cells in the database's order (record top-r15).
