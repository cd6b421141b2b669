top-r9 and top-r10: grid stacks, boundary hold margins, the tiles' power
==========================================================================

top-r9 runs the top from the floorplan with ``make`` at eight threads, with
the M8 straps at 12.5 um, the stack and M7 landing change to the grid and
the hold margins of the boundary paths (commits ``9c6383a`` and ``80c71a5``).
top-r10 starts from top-r9's tree stage database and changes only the M7
capacitance that the global route stage repairs with. Slack is in ps,
setup at SS and hold at FF, on extracted parasitics unless a row says
otherwise.

Grid stacks
-----------

top-r7's deck found 300 M6.W.2 and 85 V7.M7.EN.1 markers on the stacks from
the M5 straps to the M8 straps. pdngen gave every stack one column of 20
cuts as tall as the 1.6 um M8 strap, so the M6 landing was 1.514 um tall
against the 640 nm that M6 allows across its direction, and the V7 array,
one row longer than the V6 array, ended flush with its M7 landing.

The grid now limits a stack to eight rows (``add_pdn_connect -max_rows``),
which gives 600 nm M6 landings, and after pdngen extends each M7 landing to
11 nm beyond its outer V7 cuts (2,651 landings on top-r9). The via
definitions of top-r9's grid read M6 -300 to +300 nm and V7 cuts to
+/-289 nm under M7 to +/-300 nm for a full stack.

Boundary hold
-------------

top-r7 missed hold by 8.4 ps on ``scan_in[0]`` into a stage 1 flop whose
clock arrives 44 ps after the registers' mean. The path read +13.0 ps at
global route and -7.8 ps once extracted. Flat timing also read -4.4 ps on
``u_control_fanout/tile_shift[35]``, a scan path from a tile's
``scan_out``, which the top reads on the tile's timing view. The tree and
global route stages now repair hold with the data inputs' minimum delays
15 ps earlier and with 18 ps of hold uncertainty on the 159 registers
behind a tile's outputs (``flow/scripts/top_hold.tcl``). The tree stage
then inserted 3,056 hold buffers (top-r7: 2,179).

.. list-table::
   :header-rows: 1

   * - item
     - top-r7
     - top-r9
     - top-r10
   * - tree stage, setup and hold (estimates, margins in force from top-r9)
     - not recorded
     - +32.3, +6.3
     - as top-r9
   * - global route after repair (estimates, margins in force from top-r9)
     - +20.8, +5.5
     - +29.3, +5.1, 0 overflow
     - +29.5, +3.1, 0 overflow
   * - detailed route
     - 4,122 s, 17.9 GB, 0 markers, 0 antenna
     - 3,930 s, 18.4 GB, 0 markers, 0 antenna
     - 4,040 s, 18.1 GB, 0 markers, 0 antenna
   * - wire on M2, M4, M6, and in all
     - 47.7, 44.3, 237.5, 401.1 mm
     - 48.1, 44.3, 237.8, 403.0 mm
     - 48.5, 44.2, 237.8, 403.3 mm
   * - final report, setup func, hold func, hold shift
     - +32.8, -7.8, not recorded
     - +39.2, +1.6, +9.8
     - +39.0, +1.4, +10.6
   * - sign-off hold
     - -8.4 (``scan_in[0]``)
     - met in every mode and corner (+2.1)
     - met in every mode and corner (+4.7)
   * - flat timing, hold func and shift at FF (``make flat-timing``)
     - -13.0, -13.4
     - +1.67, +2.33
     - +3.46, +2.35
   * - flat timing, setup func at SS
     - met
     - +39.2
     - +39.0
   * - port registers from the registers' mean at SS (``make clock-figures``)
     - 31.8
     - 27.4
     - 27.8
   * - pins over the 320 ps slew limit (sign-off)
     - 19, up to 358 ps
     - 15, up to 360 ps
     - 6, up to 344 ps

The global route log of top-r9 was overwritten by a stage that a later
``make`` in the same build started and that was stopped before it saved;
its figures above were read from the log before that.

Slew on the column 0 nets
-------------------------

The remaining slew misses are the nets from the working configuration
registers in the south strip to the column 0 registers in the middle
channel, each driven by an INVx1. ``working_shift[38]`` runs 78 um up on
M7 over tile 0, between the bus on M6 and the M8 straps. Its extracted
capacitance is 21.7 fF, about 0.26 fF/um, where the platform's estimate
for M7 is 0.147 fF/um, and the global route stage read 228 ps of slew on
such a net where extraction gives 358 ps. top-r10's global route stage
repairs with M7 at 0.26 fF/um. It inserted 206 buffers in 120 nets (top-r9:
173 in 87) and left 6 pins over the limit in sign-off, up to 344 ps on
``column_0_enable[10]``, whose drivers are still INVx1: the global route
estimate of those nets stays under the repair's 256 ps aim. Sizing the
driver of every long net over a tile before repair, or the ECO on the
routed database, is the next step.

Static IR drop
--------------

top-r9's sign-off reads 4.09% on VDD and 4.42% on VSS, worst at the north
row's tiles. This is the first run whose build held the tile's own run,
so the command counted each tile at its own 14.02 mW (188 mW for the
macro); top-r7's run had no tile run beside it and counted the tiles at
none (18.8 mW), which is why its 3.46% was worst in the west strip.

Probes in scratch sessions of two threads, with sign-off's layer and via
resistances, sign-off's instance powers of top-r9 and feed points under
each bump's 16 um pad as ``scripts/ir_sources.tcl`` places them, on top-r9's
placed database. The first row is top-r9's grid as built, and it reads
within 0.1% of sign-off. The other rows rebuild the M8 and M9 straps and
the stacks; the M5 straps and rails stay as they are. Drops are in mV on
VDD (2.3% is 16.1 mV).

.. list-table::
   :header-rows: 1

   * - grid (M8 and M9 width, M8 pitch, M9 pitch, stack rows)
     - whole die
     - tiles
     - west strip
     - channels
   * - 1.6, 12.5, 25, 8 (top-r9)
     - 28.0 (4.01%)
     - 28.0
     - 25.8
     - 14.9
   * - as top-r9, tiles at no power
     - 24.3 (3.47%)
     - 11.1
     - 24.3
     - 6.0
   * - 1.6, 12.5, 12.5, 8
     - 27.6 (3.94%)
     - 27.6
     - 24.4
     - 12.0
   * - 1.6, 12.5, 25, 20
     - 25.2 (3.60%)
     - 25.2
     - 23.6
     - 16.9
   * - 1.6, 6.4, 25, 8
     - 16.3 (2.33%)
     - 16.1
     - 16.3
     - 10.5
   * - 2.0, 7.2, 25, 8
     - 18.4 (2.63%)
     - 18.4
     - 16.9
     - 9.9
   * - 2.0, 7.2, 12.5, 8
     - 15.8 (2.25%)
     - 15.3
     - 15.8
     - 6.7
   * - as above, VSS rail
     - 14.6 (2.09%)
     - 14.6
     - 13.4
     - 6.4
   * - as above, VDD, a second eight-row stack 0.7 um beside each
     - 14.8 (2.12%)
     - 12.7
     - 14.8
     - 6.6

The drop follows the number of stacks and the M8 metal: M8 at 6.4 or
7.2 um, with M9 at 12.5 um, brings both the tiles and the west strip to
the limit. 20 cut rows a stack gain about 2 mV on top-r9's grid, but a
second eight-row stack at each crossing gains only 1 mV on the denser
grid, where the west strip's own M5 straps and rails then hold most of the
drop. M8 and M9 allow straps of at most 2.0 um. The grid probe of top-r7's
record, which put the drop of M8 at 12.5 um at 41% of M8 at 25 um, is not
borne out: fed with sign-off's own powers, the west strip reads 24.3 mV
with M8 at 12.5 um, as top-r7's sign-off read with M8 at 25 um. The next
grid is M8 and M9 at 2.0 um, M8 at 7.2 um and M9 at 12.5 um, which the
probes put at 2.25% on VDD and 2.09% on VSS, close to the limit; the bus's
M6 rows under the extra stacks are to be judged at global route.

top-r11, the denser grid
------------------------

top-r11 (six threads) ran that grid from the floorplan, with
``mesh_width`` 2.0, ``mesh_pitch`` 12.5 and ``m8_pitch`` 7.2 in the top's
settings; the change is not in the flow. At an offset of 5.0 um pdngen left the tiles' M5 straps at
the north edge unjoined and stopped (PDN-0179); at 4.4 um the grid was
built, with 4,440 M7 landings extended. The run then stopped at the bus
banks in the repair stage::

   Error: top_repair.tcl, 14 no site for bus_bank0_510240 at 36476 14443

The bus bits keep 0.6 um off every M8 strap, because the global router
takes M6 as closed in each routing cell that a stack touches (top-r3). With
2.0 um straps of both rails every 7.2 um, 6.4 um of every 7.2 um is kept
clear, so the bits crowd onto the few free heights and a bank finds no
free site within its reach. The IR fix and the bus's M6 plan therefore
have to be settled together: denser M8 over the strips only, or bits under
the straps where no stack stands.

ECO stage
---------

The ECO stage (``make top-eco``, not in the chain to GDS) now catches
DRT-1231, takes up the wires of every net on the named pin's cell and
routes again, up to four attempts. On top-r7's routed database the first
attempt stopped again on ``u_passthrough_west/g_group[17].data[15]/SI``
after 65 minutes at six threads; the retry then failed to find the cell
because the name was unescaped, and the corrected stage's second test was
stopped for the CPU that top-r9's checks needed. The retry has not run.

Sign-off
--------

top-r9's full run with ``--record`` (four jobs, 5,866 s, 10.1 GB) passed
25 checks, setup, hold, structure, equiv, crossings, lvs, routing, bench,
gatesim, power, mutants (3 of 3), coverage and levels among them
(``runs/excerpts/top-r9_signoff.txt``)::

   OPEN  ir           0 of 2 items passed, 1361 s
           fail drop/VDD: 4.0864 % (at most 2.3), 28.6 mV at u_tile_7 (384.42, 126.9)
           fail drop/VSS: 4.4176 % (at most 2.3), 30.9 mV at u_tile_10 (150.468, 126.9)
   FAIL  drc          3 of 5 items passed, 5857 s
           fail pending/rule/M6.W.2: nothing fails under the pending row fre_top:drc:rule/M6.W.2: remove the row
   SIGNOFF FAIL fre_top (not signed off): 25 passed; failed: drc, slack, record; open: ir, electrical

drc, slack and record failed only on pending rows that nothing failed
under any more (the stacks' markers, the hold miss and the missing record),
which were then removed. top-r10's full run with ``--record`` (six jobs,
3,348 s, 10.6 GB) ends open on exactly the two pending rows
(``runs/excerpts/top-r10_signoff.txt``)::

   PASS  slack        36 of 36 items passed, 375 s
   PASS  drc          3 of 3 items passed, 3339 s
   OPEN  electrical   11 of 13 items passed, 374 s
           fail slew/func/SS: 6 pins over; worst u_control_fanout/column_0_enable[10]$_DFF_P_/D 0.3442 ns (at most 0.32)
   OPEN  ir           0 of 2 items passed, 1207 s
   SIGNOFF OPEN fre_top (not signed off): 27 passed; open: ir, electrical

The own checks on top-r10's final database: flat timing met (setup +39.0,
hold +3.46 in func and +2.35 in shift at FF), port registers 27.8 ps from
the mean at SS, Vt mix RVT 87.4% and SLVT 6.4% with 43.0 uW of TT leakage,
XCHECK PASS and SCAN PASS (16 chains). The hand-off views were written from
both databases.

Unchecked
---------

The VSS rail was probed only for the last grid. The probes' grids were
not routed, and their stacks were not checked by the deck. top-r9's drc
ran on 174 of the die's 867 windows, as every run does.
