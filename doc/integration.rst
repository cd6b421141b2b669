Andermatt-FRE integration notes
===============================

``fre_top`` is the Andermatt-FRE field retrieval macro as a hard block for
ASAP7. It holds twelve instances of the stage tile ``fre_tile``
(``u_tile_0`` to ``u_tile_11``) under the top's logic, occupies M1 to M7 and
carries its power grid on M8 and M9. There is one supply pair (VDD,
VSS) and no memory. The core runs on ``clk`` at 1.0 GHz and the AHB-Lite
register block on ``hclk`` at 400 MHz, asynchronous to ``clk``. Function,
ports and registers are defined in the Andermatt-FRE specification and the
Andermatt-FRE interface.

Outline and pins
----------------

.. list-table:: Outlines (um)
   :header-rows: 1

   * - block
     - die
     - core
     - die area (um2)
     - run
   * - ``fre_top``
     - 508.24 x 163.88
     - 506.034 x 161.46
     - 83,290
     - top-r20
   * - ``fre_tile``
     - 68.04 x 68.04
     - 65.88 x 65.88
     - 4,629.4
     - top-r20

The outlines were fixed at RTL freeze, the top's derived from the tile side
(Andermatt-FRE specification, section Floorplan). The tiles stand in two
rows of six. Tiles 0 to 5 form the south row and are placed R0. Tiles 6 to
11 form the north row and are placed R180.

Signal pins lie on the west, east and south edges of ``fre_top``, and the
north edge has none. Each pin is a rectangle 0.24 um long and as wide as its
layer's wire, on a routing track clear of the supply straps.

.. list-table:: Pins of ``fre_top`` (um from the die's lower left corner)
   :header-rows: 1

   * - edge
     - layer
     - ports
     - position (run top-r20)
   * - west
     - M4
     - ``smp_valid``, ``smp_data[39:0]``
     - y = 13.79 to 80.17, beside the south row
   * - west
     - M4
     - ``fld_valid``, ``fld_re[44:0]``, ``fld_im[44:0]``
     - y = 93.28 to 160.52, beside the north row
   * - west
     - M6
     - ``pt_in_valid``, ``pt_in_data[511:0]``
     - y = 1.23 to 162.26
   * - east
     - M6
     - ``pt_out_valid``, ``pt_out_data[511:0]``
     - y = 1.23 to 162.26, each bit level with its input bit
   * - south
     - M5
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr``, ``htrans``,
       ``hwrite``, ``hsize``, ``hwdata``, ``hready``, ``hrdata``,
       ``hreadyout``, ``hresp``
     - x = 3.08 to 19.79, in that order, 0.192 um apart but for six
       steps of 0.048 to 0.432 um
   * - south
     - M5
     - ``scan_en``, ``clk``, ``rst_n``
     - x = 252.11, 254.08 and 256.09
   * - south
     - M5
     - ``scan_in[k]`` and ``scan_out[k]``, k = 0 to 15
     - x = 29.44 to 497.58, in pairs by chain
   * - over the die
     - M9
     - VDD, VSS
     - the grid's straps (see Power grid)

The tile's pins matter only to the top. Its inputs ``in_*`` are on M4 at the
west edge and its outputs ``out_*`` on M4 at the east edge, each output
level with its input. ``clk``, ``rst_n``, ``cfg_enable``, ``cfg_shift``,
``scan_en``, ``scan_in[3:0]`` and ``scan_out[3:0]`` are on M5 at the north
edge, which faces the middle channel in both rows. VDD and VSS are the
tile's M5 straps.

Power grid
----------

.. list-table:: Layers
   :header-rows: 1

   * - layer
     - ``fre_top``
     - ``fre_tile``
   * - M1, M2
     - cell rails 0.018 um wide, signal wires from M2
     - the same
   * - M3, M4
     - signal wires, west pins on M4
     - signal wires, west and east pins on M4
   * - M5
     - signal wires, supply straps, south pins
     - supply straps (the tile's VDD and VSS pins), north pins
   * - M6
     - signal wires (the pass-through bus), stack landings,
       ``pt_*`` pins
     - not used
   * - M7
     - signal wires, stack landings
     - not used
   * - M8
     - grid straps, horizontal
     - not used
   * - M9
     - grid straps, vertical, VDD and VSS pins
     - not used

The macro owns M1 to M7 over its whole die, and the tiles own M1 to M5 over
their outlines. Chip wiring may cross the macro only on M8 and M9, in the
1.6 um gaps between the straps.

.. list-table:: Supply straps
   :header-rows: 1

   * - layer
     - width (um)
     - pitch of a rail (um)
     - first centre (um, run top-r20)
     - straps of a rail (run top-r20)
   * - M9, vertical
     - 2.0
     - 7.2
     - VSS at x = 5.48, VDD at x = 9.08
     - 70
   * - M8, horizontal
     - 2.0
     - 7.2
     - VSS at y = 5.48, VDD at y = 9.08
     - 22
   * - M5, vertical
     - 0.12, the pair 0.072 apart
     - 5.4, offset 0.3
     -
     -

The M8 and M9 straps are generated with an offset of 4.4 um, and VDD lies
3.6 um from VSS, centre to centre. The M9 straps run from y = 1.07 to
162.55 um. Stacked vias join the M5 straps of the top and of each tile to
M8, landing on M6 and M7 with at most eight rows of cuts, and join M8 to M9.
Because ASAP7 gives M8 and M9 the sheet resistance of the lower layers, the
top grid's drop lies mostly in the M8 straps, the stacks and the M5 runs
(Andermatt-FRE specification, section Power grid and IR drop).

Supplies and IR drop
--------------------

The specification's limit is 3% static drop per rail. Because the drops of
the two levels add, it is shared out as 2.3% in the top grid and 0.7% inside
a tile. The top's analysis feeds the grid only at the chip's bumps, with
ideal supplies there, and counts each tile at the power of the tile's
sign-off run.

The bump plan has a 50 um pitch on each rail and a 16 um pad on the M9
straps. Pad columns are 50 um apart with VSS half a pitch off VDD, and rows
are 25 um apart and alternate between the rails. Each pad covers two or
three M9 straps of its rail, except the three VSS pads at the east edge,
which cover one. Under each pad a feed point lies every 2 um
along each of those straps, nine to a strap. The outer VSS pads reach past
the west and east edges of the die, while all feed points lie on straps
inside it.

.. list-table:: Bump plan of the IR analysis (um from the die's lower left corner, run top-r20)
   :header-rows: 1

   * - rail
     - pads
     - pad columns, centres
     - pad rows, centres
     - feed points
   * - VDD
     - 30
     - 10, x = 30.68 to 480.68
     - y = 19.31, 69.31, 119.31
     - 621
   * - VSS
     - 33
     - 11, x = 5.68 to 505.68
     - y = 44.31, 94.31, 144.31
     - 621

.. list-table:: Static IR drop
   :header-rows: 1

   * - level
     - share of the 3%
     - VDD
     - VSS
     - power drawn
     - run
   * - top grid
     - 2.3%
     - 1.75% (12.2 mV, at ``u_tile_7``)
     - 1.45% (10.1 mV, at ``u_tile_5``)
     - 157.9 mW, tiles at 11.56 mW each
     - top-r20
   * - tile
     - 0.7%
     - 0.20% (1.39 mV)
     - 0.20% (1.37 mV)
     - 11.56 mW
     - top-r20

The tile's analysis feeds each rail over its 13 M5 pin shapes.

.. list-table:: Power and leakage (run top-r20)
   :header-rows: 1

   * - figure
     - ``fre_top``, own cells
     - ``fre_tile``
     - whole macro
   * - power at TT on the workload, func
     - 19.1 mW
     - 11.56 mW
     - 157.9 mW
   * - TT leakage of the routed database, before the ECO, the clock trim
       and the Vt recovery
     - 34.23 uW
     - 3.64 uW
     - 77.91 uW
   * - TT leakage after the Vt recovery
     - 27.01 uW
     - 3.07 uW
     - 63.85 uW
   * - cells by threshold flavour after the Vt recovery (RVT, LVT, SLVT)
     - 97.1%, 0.1%, 2.8% of 23,761
     - 97.8%, 2.2%, 0.0% of 17,927
     - 97.7%, 2.0%, 0.3% of 238,885

Glitch power is not included, because the activity comes from a simulation
without cell delays. The whole macro's figures are those of the top's own
cells plus twelve tiles. The Vt recovery makes LVT and SLVT cells RVT where
the paths through them keep 10.5 ps of setup slack at the top and 10 ps in
the tile. Registers, clock gates, every cell on a clock net and the cells
that drive the tiles' inputs keep their flavour. The clock trees therefore
keep the flavours they were built with, LVT in the tile and SLVT at the top,
except for the delay buffers and group roots that the top's clock trim has
made LVT, or RVT for a tile's delay buffers, before the recovery
(Andermatt-FRE specification, section Vt plan).

Clocks
------

.. list-table:: Clock pins
   :header-rows: 1

   * - pin
     - func
     - shift
     - uncertainty, setup and hold
   * - ``clk``
     - 1.0 GHz, core
     - 100 MHz
     - 30 ps and 8 ps
   * - ``hclk``
     - 400 MHz, fabric, asynchronous to ``clk``
     - 100 MHz, still asynchronous to ``clk``
     - 75 ps and 8 ps in func, 30 ps and 8 ps in shift

``clk`` enters at the middle of the south edge and drives the top's tree,
whose sinks include each tile's clock pin. The top's tree is SLVT and has no
dummy loads. Its branches are balanced at SS against the tile's insertion
delay, so the tile registers are clocked close to the mean of the top
registers, and the tiles' clock pins are then evened out among themselves at
FF. The first stage of the pass-through bus is clocked ahead of the other
registers. After routing, a clock trim stage slows branches that arrive
early by making their delay buffers or group roots LVT, and a tile's delay
buffers may go on to RVT (Andermatt-FRE specification, section Clocking and
clock gating). The tile's tree is LVT throughout and has no dummy loads,
and each tile clock gate drives at most 24 registers directly (section
Tile clock tree). ``hclk`` enters at the west
end of the south edge and clocks only the register block and its side of the
crossings. Clock gates are ICG cells whose test enable is driven by
``scan_en``. The top's gates are ICGx1, and the tile's are sized from ICGx1
to ICGx4.

Hold between the tiles and the top is budgeted at FF from the mean clock
arrival at the tile's registers. A tile output changes no earlier than 38 ps
after that mean, and a tile takes its inputs, including those driven by top
registers, as changing no earlier than 20 ps after it. The 18 ps between
the two is how far apart the clock pins of two tiles next to each other in
the chain may lie (section Boundary hold budget).

The top's views and sign-off count the port budgets from the mean clock
arrival at the top's own registers, while flat timing counts them from the
mean over all registers of the macro. In run top-r20 the top's mean lies
2.6 ps after the flat mean at SS and 16.4 ps after it at FF. The chip's
clock tree should treat ``clk`` and ``hclk`` as sinks with the mean
insertion delays of the top's registers below.

.. list-table:: Insertion delay and port-register skew (ps, extracted, run top-r20)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - ``clk``, mean arrival at the top's 2,469 registers
     - 341.4
     - 275.4
     - 240.3
   * - ``clk``, mean arrival at all 33,141 registers of the macro, the
       tiles' 30,672 included (flat timing)
     - 338.8
     - not reported
     - 223.9
   * - ``clk``, earliest to latest at the top's registers
     - 305.3 to 390.7
     - not reported
     - 211.9 to 280.9
   * - ``clk``, latest arrival at the twelve tile clock pins
     - 189.4 to 226.7
     - not reported
     - 138.3 to 150.3
   * - ``clk``, tile clock pins next to each other in the chain, worst pair
       (limit 18 at FF)
     - 33.7 (``u_tile_7``, ``u_tile_8``)
     - not reported
     - 15.0 (``u_tile_7``, ``u_tile_8``)
   * - ``clk``, mean arrival at a tile's registers from its clock pin
     - 157.7
     - 114.8
     - 91.0
   * - ``clk``, port registers farthest from the mean, func
       (2,467 registers, limit 50)
     - 24.0
     - 22.9
     - 22.5
   * - ``clk``, port registers farthest from the mean, shift
       (1,169 registers, limit 500)
     - 24.0
     - 22.9
     - 22.5
   * - ``clk``, spread of the port registers without ``scan_en``'s loads
       (1,171 registers)
     - 36.4
     - not reported
     - 36.2
   * - ``hclk``, mean arrival at its 259 registers
     - 107.1
     - 80.1
     - 65.7
   * - ``hclk``, port registers farthest from the mean (252 registers,
       limit 125)
     - 4.5
     - 3.7
     - 3.2
   * - clock pin slew, worst (limit 60)
     - not reported
     - 23.8
     - not reported

In func, ``scan_en`` reaches all scan flops, which makes nearly all ``clk``
registers port registers. The rows of earliest and latest arrivals, tile
clock pins, tile pairs and spread come from ``make clock-figures``, which
leaves ``scan_en`` out, holds the port registers to 30 ps from the mean and
fails when tiles next to each other in the chain lie more than 18 ps apart
at FF. In run top-r20 the check passes, with ``u_tile_7`` and ``u_tile_8``
the worst pair at FF. The row over all the macro's registers comes from
flat timing, and the other rows from the sign-off.

Port timing
-----------

Each input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and each output
as loaded with 4 fF. Each delay below is the maximum input or output delay,
outside the macro, counted from the mean arrival of its clock at the
top's own registers (see Clocks). The minimum is 0 ps throughout. The sign-off
configurations hold the same budgets as the constraints. Each port has a
buffer between it and the logic (run top-r20).

.. list-table:: Port budgets (ps)
   :header-rows: 1

   * - ports
     - clock
     - func
     - shift
   * - ``smp_valid``, ``smp_data``
     - ``clk``
     - input 350
     - input 2,000
   * - ``fld_valid``, ``fld_re``, ``fld_im``
     - ``clk``
     - output 400
     - output 2,000
   * - ``pt_in_valid``, ``pt_in_data``
     - ``clk``
     - input 500
     - input 2,000
   * - ``pt_out_valid``, ``pt_out_data``
     - ``clk``
     - output 500
     - output 2,000
   * - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``,
       ``hsize``, ``hwdata``, ``hready``
     - ``hclk``
     - input 1,100
     - input 2,000
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - ``hclk``
     - output 1,100
     - output 2,000
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 500 each way
     - 2,000 each way
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``hclk``
     - 500 each way
     - 2,000 each way
   * - ``scan_en``
     - ``clk``
     - input 200
     - held at 1
   * - ``rst_n``
     - ``clk``
     - at most 1,000 to the reset synchroniser, no hold check
     - as in func

The AHB-Lite budgets leave 1.325 ns of the 2.5 ns cycle for the address
decode and for the read multiplexer. Paths between ``clk`` and ``hclk`` are
bounded to 1.0 ns in both directions with no hold check, because each
crossing goes through a handshake whose data is held until a two-flop
synchroniser has passed the request. The chip must declare the two clocks
asynchronous.

.. list-table:: Sign-off figures (slack and slew in ps, with 5% OCV)
   :header-rows: 1

   * - check
     - ``fre_top``
     - ``fre_tile``
     - run
   * - setup, worst over all modes and corners
     - +10.50 (func, SS)
     - +5.06 (func, SS)
     - top-r20
   * - hold, worst over all modes and corners
     - +7.30 (FF)
     - +6.92 (FF)
     - top-r20
   * - flat timing across the hierarchy
     - setup +10.50 (func, SS), hold +2.16 (func, FF) and +7.30 (shift,
       FF), hold across a tile edge +2.16 (func, FF)
     -
     - top-r20
   * - recovery of ``rst_n`` at the synchroniser
     - +913.5 (SS)
     -
     - top-r20
   * - worst slew at SS (limit 320)
     - 271
     - 289
     - top-r20
   * - drc, windows run by the deck
     - 174 of 867
     - 36 of 49
     - top-r20

The top's sign-off times each tile by its Liberty view. Flat timing reads
the top and all twelve tiles from their netlists and parasitics. Sign-off
takes the port budgets' reference register from the top's own registers
and flat timing from all the macro's registers, and the top's ECO stage
repairs the hold of the inputs on ``clk`` against both (Andermatt-FRE
specification, section Clocking and clock gating).

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - kind
     - minimum length
     - after release
   * - ``rst_n``
     - core reset, active low, asserted asynchronously, released through a
       two-flop synchroniser on ``clk`` and one reset register
     - 20 ns, with both clocks running at their nominal rates
     - samples are accepted from the fourth rising ``clk`` edge (fifth if
       the first synchroniser flop misses the release), pass-through words
       from the fifth or sixth
   * - ``hresetn``
     - fabric reset, active low, synchronous to ``hclk``
     - 4 ``hclk`` cycles, with both clocks running at their nominal rates
     - the register block accepts an address phase sampled at the first
       ``hclk`` edge that samples ``hresetn`` high

Both clocks must run during either reset, because the core registers
behind the synchroniser have synchronous resets and each reset also crosses
into the other domain. Either reset may be applied alone. Each domain's
reset, synchronised into the other domain, clears that domain's half of both
handshakes, and no phantom toggle follows. While the core is in reset,
samples are dropped and APPLY is refused, and pass-through words captured
from the third rising ``clk`` edge after ``rst_n`` falls are dropped until
the bus leaves reset. The lengths at other clock rates are given in the
Andermatt-FRE interface, section Resets.

Software must repeat the configuration after each core reset, because
``rst_n`` returns the working configuration to its reset values (all stages
disabled). STATUS.CORE_RESET_SEEN shows that this has happened. A core
reset that ends while ``hresetn`` is low can leave CORE_RESET_SEEN clear, so
software configures again after every fabric reset. What each reset clears
and keeps is listed in the Andermatt-FRE interface, section
Resets.

After the resets have been released, software waits until
STATUS.CORE_IN_RESET reads 0 before it writes APPLY, because an APPLY is
refused while it reads 1.

Scan
----

Every flip-flop is on a scan chain except the two flops of the ``rst_n``
synchroniser. The top has 16 chains. Chains 0 to 14 are on ``clk`` and run
through the tiles' chains, four in each tile. Chain 15 is on ``hclk`` and
holds the ``hclk`` flops alone. No chain mixes the clocks, and no chain ends
on the first flop of a synchroniser.

In shift both clocks run at 100 MHz with ``scan_en`` high. In func,
``scan_en`` is timed as a ``clk`` input with a 200 ps budget, which leaves
300 ps for its tree to the tiles. A bit shifted in leaves the chain after as
many shift cycles as the chain has flops, inverted on a chain of odd length.
In the RTL, ``scan_out`` is tied to 0. The chains exist only in the layout
and its netlist.

.. table:: Scan chains (run top-r20)

   ==========  =====  =====  ==============
   chain       clock  flops  ``scan_out``
   ==========  =====  =====  ==============
   0           clk    2,310  true
   1           clk    1,942  true
   2           clk    1,951  inverted
   3           clk    2,002  true
   4           clk    2,557  inverted
   5           clk    1,972  true
   6           clk    2,558  true
   7           clk    1,955  inverted
   8           clk    2,559  inverted
   9           clk    2,559  inverted
   10          clk    1,939  inverted
   11          clk    2,557  inverted
   12          clk    1,929  inverted
   13          clk    2,557  inverted
   14          clk    1,792  true
   15          hclk   259    inverted
   tile, each  clk    639    inside 0 to 14
   ==========  =====  =====  ==============

The flush simulation of the final netlists shifted all 16 chains without a
wrong bit (run top-r20).

Configuration
-------------

The register block is an AHB-Lite subordinate with 32-bit registers at word
addresses and no wait state on OKAY. A transfer that is not a word, not
aligned or not mapped gets the two-cycle ERROR response and has no effect.
The block decodes ``htrans`` from ``htrans[1]`` alone, and ``htrans[0]`` is
not read.

.. list-table:: Registers (Andermatt-FRE interface, section AHB-Lite transfers)
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - use
   * - 0x000
     - ID
     - RO
     - 0x4652_0C05
     - stage count 12, LANES 5
   * - 0x004
     - CONTROL
     - WO
     - 0
     - bit 0 APPLY
   * - 0x008
     - STATUS
     - RO, W1C
     - 0, CORE_IN_RESET aside
     - BUSY, REFUSED, CORE_RESET_SEEN, CORE_IN_RESET, RESULT_NEW,
       OVERRUNS
   * - 0x010
     - STAGE_ENABLE
     - RW
     - 0
     - enable of tile k in bit k
   * - 0x014, 0x018
     - STAGE_SHIFT_LO, STAGE_SHIFT_HI
     - RW
     - 0
     - step shift of each tile, 4 bits a tile
   * - 0x01C
     - MONITOR_CONTROL
     - RW
     - 0
     - bit 0 monitor enable
   * - 0x020
     - MONITOR_WINDOW
     - RW
     - 0x0400
     - window in ``clk`` cycles, 16 to 65535
   * - 0x030, 0x034
     - RESULT_LO, RESULT_HI
     - RO
     - 0
     - 53-bit monitor result, RESULT_HI latched by a read of RESULT_LO

A configuration is loaded as follows:

1. Write the shadows STAGE_ENABLE, STAGE_SHIFT_LO, STAGE_SHIFT_HI,
   MONITOR_CONTROL and MONITOR_WINDOW.
2. Write 1 to CONTROL.APPLY. The block copies all shadows into the transfer
   register, sets STATUS.BUSY and requests the core.
3. Poll STATUS until BUSY is 0, which takes at most 6 ``hclk`` cycles from
   the ``hclk`` edge that ends the APPLY data phase, with both clocks at
   their nominal rates. If REFUSED is set, the APPLY met BUSY or the core
   reset. Clear it by writing 1 and write APPLY again.

The core loads all working copies in one ``clk`` edge, and the new values
reach tile k two cycles plus its column number later. Samples in flight
during the change may see old values in some stages and new values in
later ones. The Andermatt-FRE interface, section Configuration timing,
gives the edge at which each tile changes over.

When the monitor is enabled, STATUS.RESULT_NEW is set each time a window's
sum arrives. Software reads RESULT_LO and then RESULT_HI. A window that ends
while the previous result is still held is lost and counted in
STATUS.OVERRUNS.

Latency
-------

.. list-table::
   :header-rows: 1

   * - path
     - latency (``clk`` cycles)
     - limit
     - measured
   * - ``smp_*`` to ``fld_*``, LANES = 5
     - 147 (1 + 1 + 12 x 12 + 1)
     - at most 180
     - 147, top bench (run top-r20)
   * - one tile
     - 12
     - at most 14
     - 12, tile bench (run top-r20)
   * - ``pt_in_*`` to ``pt_out_*``
     - 2
     -
     -

The macro latency does not depend on the data, the configuration or the
gaps between blocks. A sample captured at ``clk`` edge t is on ``fld_*``
right after edge t + 146, with ``fld_valid`` high. The stream splitter must
overlap blocks by at least 60 samples, because the first and last 60 samples
of a block are edge samples.

The pass-through bus is a separate path of exactly two register stages. A
word presented with ``pt_in_valid`` high in the cycle before edge t leaves on
``pt_out_data`` with ``pt_out_valid`` high right after edge t + 1, and the
receiver takes it at edge t + 2. ``pt_out_data`` holds the last valid word
while ``pt_out_valid`` is low.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/``. They are build
results and are not kept in the repository. The tile's views are delivered
with the top's, because the top's netlist and GDS rest on them.

.. list-table::
   :header-rows: 1

   * - view
     - ``fre_top``
     - ``fre_tile``
   * - layout
     - ``fre_top.gds``, with the twelve tiles' GDS merged in
     - ``fre_tile.gds``
   * - abstract
     - ``fre_top.lef``, with M1 to M7 obstructed over the whole die, the
       M9 straps as the VDD and VSS pins and the M8 straps as obstructions
     - ``fre_tile.lef``, with M1 to M5 obstructed over the whole outline
       and the M5 straps as the VDD and VSS pins
   * - timing
     - ``fre_top_slow.lib``, ``fre_top_typical.lib``,
       ``fre_top_fast.lib``
     - ``fre_tile_slow.lib``, ``fre_tile_typical.lib``,
       ``fre_tile_fast.lib``
   * - netlist
     - ``fre_top.v``, the final netlist, with the tiles as instances of
       ``fre_tile``
     - ``fre_tile.v``
   * - parasitics
     - ``fre_top.spef``
     - ``fre_tile.spef``
   * - constraints
     - ``fre_top_func.sdc``, ``fre_top_shift.sdc``
     - ``fre_tile_func.sdc``, ``fre_tile_shift.sdc``
   * - leakage
     - ``leakage.txt``, with TT leakage before and after the Vt recovery
       and cells by flavour, for each level and for the whole macro
     - in the same file

.. list-table:: Corners of the Liberty views
   :header-rows: 1

   * - view
     - corner
     - supply
     - temperature
   * - ``*_slow.lib``
     - SS
     - 0.63 V
     - 100 C
   * - ``*_typical.lib``
     - TT
     - 0.70 V
     - 25 C
   * - ``*_fast.lib``
     - FF
     - 0.77 V
     - 0 C

Each Liberty view is written in a separate session, because with both
corners loaded the fast view would take the slow clock-to-output and hide
hold misses. Each view models the routed block on its extracted
parasitics with the clock propagated, so its arcs include the insertion
delay. It is written from the func constraints without
``set_driving_cell``, so that the driver's delay is not added to each arc.
Shift timing is in the constraints only.

``write_timing_model`` alone sets the derates aside, takes every input at no
slew and keeps only the late clock-to-output arrival. The views of both
levels are corrected for all three. Each input's setup and hold are timed
again with the 5% derates at input slews of 5 to 320 ps, against the clock
that captures the input, and stand as tables over the pin's slew. The views
are written at a clock slew set for each level's clock pins: at the tile,
13, 11 and 9 ps at SS, TT and FF, taken from release 1.0's top tree, and
at the top, what the sign-off constraints' BUFx4 driver gives (16, 11 and 8
ps at ``clk`` and 49, 32 and 23 ps at ``hclk``, at SS, TT and FF). The fast
view's clock-to-output arcs are moved to the early arrival, so the shortest
paths to ``hrdata`` through the read multiplexer are in it. The arc of
``rst_n``, which is bounded by a maximum delay and has no hold check, stays
as the model writes it. On named paths at the top's ports the corrected
views read every input within 0.01 ps of flat timing and every output within
1.84 ps, where the stock model read up to 55.7 ps optimistic for setup and
177.8 ps for hold (``hrdata[31]``) (run top-v1).

The parasitics have one extraction corner. The sign-off's slow and fast
timing read the same parasitics with the corner's Liberty, because the ASAP7
platform ships one set of extraction rules (``rcx_patterns.rules``).

The committed constraints refer each port budget to the mean clock arrival
at the registers, which they compute from the clock tree when they are read.
The hand-off SDC of each mode is written by OpenSTA (``write_sdc``) from the
final database with its parasitics, so the budgets stand there as plain
delays against a reference register's clock pin, and a chip flow needs no
other file to read them.

Known weaknesses
----------------

- The top meets sign-off setup by 10.50 ps and hold by 7.30 ps (run
  top-r20), while release 1.0 met them by 12.17 and 6.69 ps. The worst
  setup paths lie inside the monitor, and the worst hold path runs from the
  pass-through bus, which is clocked early, into the monitor. The Vt
  recovery takes the top's setup slack at SS down to the 10.5 ps that it
  keeps.
- Flat timing meets hold because the top's ECO stage repairs the inputs on
  ``clk`` with their minimum delays 17 ps earlier than the constraints. That
  lead was measured on top-r18's clock tree and is a setting of the stage,
  not a figure that the flow derives, so it must be measured again when the
  tree changes.
- The top has 2,087 hold buffers (run top-r20) against the target of
  2,000, and 1,915 of them sit on the pass-through bus's inputs, three or
  four on each input but one. Each input path counts from the reference
  register's clock taken early against the capturing register's taken
  late, with no credit for the shared spine, and the bus's lead at SS, set
  on the placement estimate, was taken by the routed west half of the
  spine. The ECO stage's pass for flat timing inserts only 2 of them (run
  top-r20). It slows an input path that misses by making the BUFx2 hold
  buffers already on it HB2xp67 (471 of them), and inserts a buffer only
  where none is left.
- Tiles next to each other in the chain lie up to 15.0 ps apart at FF but
  33.7 ps at SS (``u_tile_7`` and ``u_tile_8``, run top-r20), where no budget
  counts them, because the clock trim slows a tile more at SS than at FF.
- The top's own cells leak 27.01 uW at TT after the Vt recovery (run
  top-r20), which misses the target of 12 uW. The top's tree stays SLVT,
  because an LVT tree put the registers' mean arrival 57 ps later at SS and
  missed setup after repair on the global routes (Andermatt-FRE
  specification, section Clocking and clock gating). The whole macro leaks
  63.85 uW.
- The tile's views are written at a clock slew of 13, 11 and 9 ps at SS, TT
  and FF, while the top's tree of top-r20 delivers 15.2 to 17.9 ps, 10.9 to
  13.6 ps and 9.7 to 12.8 ps at the tiles' clock pins. How far this moves the
  tiles' boundary arcs has not been measured.
- The top's views read the outputs on ``hclk`` up to 1.84 ps optimistic
  for setup against flat timing (run top-v1, on top-r18's views, not
  repeated on top-r20). Their clock slews at ``clk`` and ``hclk`` are
  settings measured on run top-r18, and ``rst_n`` keeps the stock arc of
  ``write_timing_model``.
- The top's VDD drop of 1.75% (run top-r20) holds only for the bump plan
  above. A chip whose bumps stand elsewhere must write the feed points
  again from its bump coordinates and repeat the IR analysis.
- The top's IR analysis counts each tile at the power of the tile's sign-off
  run. Without that run it reads the tiles at no power and a far lower drop.
- At the top, the drc deck has run on a sample of the die's windows only
  (table Sign-off figures). The other windows have not been checked.
- ASAP7 has no LVS deck and no antenna rules. lvs traced the GDS's metal and
  vias to the cells' pins and extracted no device, and no antenna check was
  judged.
- The platform's FF Liberty of the RVT SIMPLE cells carries a different
  date from the SS one, and OpenSTA warns (STA-1111) of XOR, XNOR and
  half-adder arcs that differ between the two.
- The reset synchroniser has no mutants. That the register block sees a
  core reset before the core's cleared toggles rests on the specification's
  timing argument alone. The opposite order has a probe test that skews
  only the rising fabric reset, on the RTL. Both orders hold only within
  the clock ratios that the specification derives.
- The top bench observes only the ``hclk`` scan chain end to end, because
  the tiles run as RTL in the final-netlist simulations. The equivalence
  checks compare the tiles' rewired scan inputs only at 0. The flush
  simulation covers all chains.
- The monitor's 53-bit sum has under one bit of margin at five lanes over
  the longest window.
- Synthesis removes 33 monitor registers that are only ever loaded with
  zero. A formal proof shows that this changes no monitor output after a
  reset in function mode. Scan mode is not covered, and the netlist's
  removal itself rests on Yosys.
