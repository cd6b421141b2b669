top-r7 and top-r8: the bus on guides, the M8 straps at half pitch
==================================================================

Both runs start from top-r6's netlist and tree stage database with
``make NUM_CORES=8`` and eight threads. top-r7 starts at global route and
changes only how the bus is routed. top-r8 starts at the grid and also
halves the pitch of the M8 straps. Slack is in ps, setup at SS and hold at
FF, in func, on extracted parasitics unless a row says otherwise.

Why the bus left M6
-------------------

Global-route probes on top-r6's tree stage database, in scratch sessions of
four threads that are not part of the flow. A segment counts as routed
round when more than 20 um of its global route lies on M2 to M5.

.. list-table::
   :header-rows: 1

   * - probe
     - nets routed
     - congestion iterations
     - segments routed round, of 1,539
   * - four segments alone
     - 4
     - 30
     - 0
   * - the bus alone
     - 1,539
     - 30
     - 896
   * - every net (as top-r6)
     - 25,928
     - 30
     - 884
   * - the bus alone
     - 1,539
     - 0
     - 758
   * - the bus alone, M6 blocked under the M8 straps
     - 1,539
     - 0
     - 604
   * - as above, stage 2 flops moved to their bits' heights
     - 1,539
     - 0
     - 540
   * - every net, M6 blocked under the straps, flops moved
     - 25,928
     - 30
     - 513

A segment routed alone runs straight on M6. Routed together, the segments
push each other off their rows even with no overflow left on those rows:
with the bus alone and M6 blocked under the straps, the only overflow left
was 241 routing cells of one strap row in the east strip, where stage 2
flops stand, and still 604 segments went round. They leave their row for a
row under a strap, for the open bottom edge of a tile row (the tile's LEF
leaves its lowest 0.95 um free on M1 to M5), for the middle channel or for
the south strip, and run there on M2 or M4. For example, ``bus_bank0_net2010372``
at 17.8 um ran 150 um on M4 at 13.1 um, along the bottom edge of the south
row of tiles. Neither the router's congestion report nor the probes above
show why; M6 over a tile has 8 tracks a routing cell, and the bus needs
two or three of them.

Fix
---

The global route stage now replaces the route of every segment that leaves
a repeater (``bus_bank*_net*``) with guides of its own
(``flow/scripts/top_bus_guides.tcl``): the via stack at the driver's
routing cell, M6 along the driver's row to the load's column, a jog on M7
in that column where the load stands in another row, and the stack down at
the load. A driver row that the strap stacks close moves to the nearest
open row (18 of 1,539 segments). The detailed router follows the guides.
The segment from each stage 1 flop to its first repeater stays inside the
west strip and keeps the global router's route. The repairs and the timing
reports of the global route stage still read the global router's own
routes, so their bus figures are pessimistic.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - top-r6
     - top-r7
   * - global route after repair, setup and hold (estimates)
     - +20.8, +5.5
     - +20.8, +5.5
   * - detailed route
     - 3,906 s, 18.4 GB, 0 markers, 0 antenna
     - 4,122 s, 17.9 GB, 0 markers, 0 antenna
   * - wire on M2, M4, M6
     - 94.3, 76.1, 159.2 mm
     - 47.7, 44.3, 237.5 mm
   * - total wire
     - 423.1 mm
     - 401.1 mm
   * - setup, func, SS (sign-off)
     - -73.7, TNS -136.9, 5 bus endpoints
     - met (final report: +32.8 in func)
   * - hold, func, FF (sign-off)
     - -8.1, one endpoint
     - -8.4, the same endpoint (``scan_in[0]``)
   * - pins over the 320 ps slew limit, SS (sign-off)
     - 231, up to 510 ps, all on the bus
     - 19, up to 358 ps, none on the bus

The remaining slew misses are the configuration fan-out's nets to column 0
(``u_control_fanout/column_0_shift[7]``, 358 ps). The hold miss is the
path from ``scan_in[0]`` through its input buffer to a stage 1 flop's scan
input, whose clock arrives 44 ps after the registers' mean.

Static IR drop
--------------

The drop was first measured once the bench ran on the final netlist (top-r6,
configuration runs before top-r7): 3.50% on VDD and 2.48% on VSS against
the top grid's 2.3%. top-r7's sign-off reads the same::

   FAIL  ir           0 of 2 items passed, 1747 s
           fail drop/VDD: 3.4561 % (at most 2.3), 24.2 mV at clkbuf_2_1__f_u_monitor/g_lane[3].u_lane.g_gate[0].u_gate.gated_clk (4.482, 119.07)
           fail drop/VSS: 2.4267 % (at most 2.3), 17 mV at clkbuf_2_2__f_clk_group_0_registers_out (32.616, 118.8)

The worst drops are in the west strip (15 to 24 mV), the east strip reads
up to 8 mV and the channels a few mV. Sign-off's current file, summed by
layer over the west strip, puts the largest voltage steps on the M9 and M8
straps (up to 5.2 and 2.7 mV a segment) and 1 mV on an M5 strap between
two M8 straps. The bump plan cannot change, so the grid must. Scratch
sessions of OpenROAD's own analysis on top-r6's placed database, with the
grid rebuilt and sign-off's cell powers, compare grid variants; their
absolute figures are about twice sign-off's and only the ratios count:

.. list-table::
   :header-rows: 1

   * - grid
     - worst VDD drop
   * - as built: M8 and M9 1.6 um at 25 um
     - 55.8 mV
   * - M9 at 12.5 um
     - 53.8 mV
   * - M8 and M9 2.0 um wide
     - 39.1 mV
   * - M8 at 12.5 um
     - 23.0 mV
   * - M8 and M9 at 12.5 um and 2.0 um wide
     - 17.1 mV

Halving the M8 pitch alone cuts the drop to 41%, which would put top-r7's
24.2 mV at about 10 mV (1.4%). It also doubles the stacks that close M6
under the straps, which the bus's heights and guides avoid by the same
rule.

top-r8 took this grid from the floorplan on, with the bus guides of
top-r7. The bus kept its 513 bits between the straps, the tree stage read
+32.2 and +6.1, global route after repair +15.9 and +4.4 with no overflow
(M6 17.7% used), and 17 of 1,539 segments moved off a closed row. Its
detailed route was killed by the kernel for memory in its third iteration
(1,044 markers after the second), while top-r7's ECO and sign-off ran
beside it::

   Out of memory: Killed process 20710 (openroad.bin) total-vm:18381620kB, anon-rss:17409308kB

The grid change is therefore not in the flow, and IR drop stays open. Two
detailed routes of the top (16 to 18 GB each) do not fit in 48 GB beside a
sign-off run.

Sign-off of top-r7
------------------

``signoff run signoff/fre_top.toml -j 4`` on top-r7, with the configuration
that now lists the top's crossings, allows ``htrans[0]``, holds the tiles'
rewired scan inputs at 0, and a bench that judges ``scan_out`` by what
drives it (``runs/excerpts/top-r7_signoff.txt``). 24 checks pass, among
them structure, equiv, rtl, crossings, bench, gatesim, power (18.8 mW),
mutants (3 of 3, 4,478 s), lvs, routing, clocks and parasitics. It fails:

- slack: hold only, -8.4 ps at FF on ``scan_in[0]``; setup passes in every
  mode and corner;
- electrical: 19 slew pins off the bus;
- ir: as above;
- drc, on 174 of the die's 867 windows in 6,146 s: 300 markers of M6.W.2
  (the M6 landings of the grid's stacks from M5 to M8 are 1.6 um tall, over
  M6's 640 nm across its direction) and 85 of V7.M7.EN.1 on the same
  stacks. Rules that stock blocks break too (63,410 markers in 18 rules)
  are not judged;
- levels: the build held no sign-off run of the tile (its folder was left
  out when the build was copied from top-r6's). The tile's own run on the
  same GDS then ended SIGNOFF PASS again (28 checks, 1,222 s at four jobs),
  and ``--only levels`` on top-r7 passed after it;
- record: no row for fre_top in ``runs/signoff.csv``, because the run was
  started without ``--record``.

ECO on top-r7
-------------

The ECO stage now keeps the bus's nets out of repair and pads each new
cell by a site on each side. On top-r7 at four threads it changed 19 cells
and routed 386 nets again, and its detailed route stopped as on top-r6, on
the same pin::

   [ERROR DRT-1231] Pin u_passthrough_west/g_group\[17\].data\[15\]$_DFF_P_/SI does not have access point

The padding did not help. A scratch session that repeated the stage up to
its detailed route shows that the flop stands 63 um or more from every
changed cell (the nearest is a hold buffer at 16.6, 36.7 um), keeps its
placement, and that all its nets keep their wires. The router thus loses
the access to a pin that nothing near it changed, most likely because its
pin access is computed again with the routed wires of the neighbouring
nets in place. That is not proved, and the stage stays out of the chain to
GDS.

Own checks on top-r7
--------------------

- ``make flat-timing`` first failed on 2,572 unannotated drivers, all of them
  the clock trees' dummy loads (``clkload*``), whose outputs drive nothing.
  The check now leaves out drivers of no load, and still fails on a SPEF
  with 20 nets removed (4 drivers without parasitics, 16 partial). Setup
  is met (+32.8 ps, +159.2 ps across a tile edge); hold misses by 13.0 ps
  in func and 13.4 ps in shift at FF, on the ``scan_in[0]`` endpoint, and
  by 4.4 ps on a path from a tile into ``u_control_fanout/tile_shift[35]``.
- ``make clock-figures``: at SS the registers on ``clk`` port paths lie up
  to 31.8 ps from the mean, over the plan's 30 ps (spread 42.8 ps); at FF
  17.3 ps. ``hclk`` is within 3.1 ps.
- ``make top-views`` wrote the top's LEF and its Liberty at SS, TT and FF
  from top-r7's final database, one corner a session.

- ``make xcheck XCHECK_STAGE=6_final``: the four-state simulation of
  top-r7's final netlist with the final tile's in all twelve places passed
  (``XCHECK PASS: 600 clk cycles with every control output known``).

- ``make scan-top SCAN_STAGE=6_final``: the flush pattern shifted through
  all 16 chains of top-r7's final netlist with the final tile's
  (``SCAN PASS: 16 chains shifted 2815 cycles``, 0 bits wrong, in about
  30 minutes).

Not run on top-r7: the Vt mix and ``make signoff`` end to end.
