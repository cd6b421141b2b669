Andermatt-FRE specification
===========================

Andermatt-FRE retrieves the optical field of a self-coherent single-sideband
signal from its detected intensity. It runs twelve iterations of gradient
descent on the estimate, one per stage tile, and projects every iterate onto
the upper sideband with a Hilbert filter. Each ``clk`` cycle the macro takes
five unsigned 8-bit intensity samples, one per lane, and returns five complex
estimates with 9-bit signed real and imaginary parts after a fixed latency
(see Pipeline and latency). At 1.0 GHz that is 5 GS/s. The process is ASAP7
with one supply pair (VDD, VSS) and no memories.

The macro is built in two levels. The stage tile ``fre_tile`` is hardened
once and placed twelve times as ``u_tile_0`` to ``u_tile_11``. The top
``fre_top`` holds the AHB-Lite register block, the initial-estimate unit,
the residual monitor, the control fan-out and the 513-bit pass-through bus.
Ports, registers and the outcome of colliding requests are given in the
Andermatt-FRE interface reference. The bit-exact reference model is
``model/fre_model.py``.

Function
--------

The measured intensity I of sample n is an integer from 0 to 255. The
estimate of sample n is re + j·im with 4 fraction bits.

Initial estimate
   re = round(16·sqrt(I)) saturated to 255 LSB, im = 0. The table is exact
   in integers: re is the integer nearest to sqrt(256·I), halves rounded up.

Descent step (tile k, sample n)
   P = re² + im², e = P - I, and

      re' = re - round(2^-(8+s)·e·re)

   with the update rounded half-up at 2^-10. s is the tile's step shift
   (``cfg_shift``, 0 to 15). With the tile disabled the update is zero and
   re' = re.

Projection onto the upper sideband
   The 11-tap Hilbert filter h has taps at offsets ±1, ±3 and ±5 with
   h(-j) = -h(j) and

      h(1) = 641/1024, h(3) = 188/1024, h(5) = 110/1024.

   For every sample m, in m's own lane,

      re_out(m) = re'(m)

      im_out(m) = Σ h(j)·re'(m - j)

   and both are rounded half-up to 4 fraction bits and saturated to
   [-256, 255] LSB. The intensity travels alongside, delayed to match, so
   int_out(m) = I(m).

The taps minimise the largest deviation of the filter's magnitude response
from 1 over 0.05 to 0.45 of the sample rate, on the grid of 2^-10. The
deviation there is at most 0.103. The filter has zero gain at DC, so the
carrier passes in re_out and adds nothing to im_out.

Because im_out is built from re' alone, every tile output is analytic within
the passband. An upper-sideband tone passes with the passband ripple, and a
lower-sideband tone appears as its upper-sideband image. The imaginary
update, im' = im - round(2^-(8+s)·e·im), would be discarded by this
projection, so it is not computed. The input im enters only through P.

Each tile output is bit-exact against the model. The model also shows
(``model/test_model.py``) that the intensity error falls over the twelve
stages on a synthetic single-sideband field.

Block edges
   A block is a run of valid cycles. Every register that mixes samples
   across cycles takes zero for a sample whose cycle is not valid, and is
   cleared by the core reset. Zeros outside a block reach 5 samples further
   into the block at every stage, so the first and last 60 samples of each
   block are edge samples. The stream splitter must overlap blocks by at
   least that much.

Number formats
--------------

Each width follows the worst-case error rule of *Scalable Accuracy-Guaranteed
Word-Length Optimisation*, section 4.1 (Range and Precision Reduction): the
error of a product is the sum of each operand's error times the other
operand's largest magnitude, plus the rounding of the result, and a sum
carries the sum of its operands' errors. The requirement on every tile is
that the error ahead of its final rounding stays below a quarter of the
output LSB, 2^-6.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - bits
     - range or largest magnitude
   * - intensity I
     - unsigned integer
     - 8
     - 0 to 255
   * - estimate re, im
     - signed, 4 fraction bits
     - 9
     - -16 to 15.9375
   * - P = re² + im²
     - unsigned, 8 fraction bits
     - 18
     - 0 to 2·256² LSB² = 2^17
   * - e = P - I
     - signed, 8 fraction bits
     - 19
     - -65,280 to 131,072 LSB
   * - e·re
     - signed, 12 fraction bits
     - 28
     - 2^25 LSB
   * - re'
     - signed, 10 fraction bits
     - 16
     - 17.4 for any input
   * - pre-added pair re'(m-j) - re'(m+j)
     - signed, 10 fraction bits
     - 17
     -
   * - filter sum
     - signed, 20 fraction bits
     - 29
     -
   * - re_out, im_out
     - signed, 4 fraction bits, saturated
     - 9
     - -16 to 15.9375

P, e and e·re are exact, since squares and products of exact operands keep
all their fraction bits, so they carry no error. The first rounding is the
update at 2^-10, which adds at most 2^-11 to re'. The filter taps are exact
constants, so the filter sum carries at most
2·(641 + 188 + 110)/1024 · 2^-11 = 1.83·2^-11, about 2^-10.1, and re_out
carries 2^-11. Both are far below 2^-6. Six fraction bits in re' would meet
the rule (1.83·2^-7 = 0.0143 < 0.0156); ten leave margin for the filter's
response at the band edges and cost two bits on four pre-adders per lane.

The range of re' holds for any input. Without rounding,
re' = re·(1 - 2^-(8+s)·e). Where e is positive it is at most 512 (re and
im at -16, I = 0), so the factor lies in [-1, 1] and \|re'\| ≤ 16. Where e is
negative the factor is at most 1 + (255 - re²)/256 at s = 0, and
\|re·(511 - re²)/256\| is largest at re² = 511/3, which gives 17.4 at I = 255
and im = 0. The 16-bit format of range [-32, 32) holds this with a bit to
spare. The step 2^-8 at s = 0 is also the largest for which the loop gain
1 - 2·step·I stays within [-1, 1] at I = 255.

Pipeline and latency
--------------------

.. list-table:: Tile pipeline
   :header-rows: 1

   * - cycle
     - work
   * - 1
     - input registers at the pins, ``cfg_enable`` and ``cfg_shift`` with
       each sample
   * - 2
     - re², im² and -I·2^8 in one carry-save tree
   * - 3
     - carry-propagate add, e
   * - 4
     - partial products of e·re and the rounding bit of the step,
       compressed to two rows
   * - 5
     - carry-propagate add, e·re with the bits below 2^-10 dropped
   * - 6
     - shift by s, the step
   * - 7
     - subtract, re' enters the newest row of the filter history
   * - 8
     - filter window fills with the five later samples (lane k needs lane k
       of the next cycle)
   * - 9
     - pre-adds of the antisymmetric pairs, re_out rounded and saturated
   * - 10
     - constant multiplies, compressed to two rows
   * - 11
     - carry-propagate sum, im_out rounded and saturated
   * - 12
     - output registers at the pins

The filter reaches 5 samples either side of its centre, which at 5 lanes is
exactly one cycle each way. The history therefore holds three cycles and the
window needs one cycle of fill. Every output leaves exactly 12 cycles after
its input, in its own lane, against the cap of 14. The macro adds one cycle
of input registers, one of square-root table and one of output registers, so
its latency is 1 + 1 + 12·12 + 1 = 147 cycles against the cap of 180. The latency does not
depend on the data, the configuration or the gaps between blocks.

Logic per cycle is budgeted at 650 ps in RVT cells at synthesis, so that
scan muxes, placement and the Vt recovery fit in the 1.0 ns cycle less the
30 ps setup uncertainty. Inside a tile, a path from an input pin to the
first register takes at most 100 ps and a path from the last register to an
output pin at most 150 ps, which leaves 750 ps for the wire between tiles.
The scan ports are timed in func too. A tile's ``scan_en`` and scan inputs
may arrive up to 500 ps after the clock, because ``scan_en`` is held low in
functional operation and a scan input is taken only while it is high, and
the top drives a tile's scan input from the next tile's ``scan_out`` within
150 ps. The top's own ``scan_en`` pin arrives 200 ps after the clock.

Top units
---------

Register block
   On ``hclk``. It holds the shadow configuration (per-tile enables and step
   shifts, monitor enable and window), STATUS and the monitor result. APPLY
   copies the shadows into a transfer register that has no reset and is held
   until the transfer ends. A toggle request, synchronised into ``clk``,
   makes the core load every working copy from the transfer register in one
   edge, and a toggle acknowledge returns. APPLY while a transfer is in
   flight, or while the fabric side sees the core reset, is refused and
   reported in STATUS.

Initial-estimate unit
   Registers ``smp_data`` and ``smp_valid``, looks up one square-root table
   per lane in the next cycle and feeds tile 0 with im = 0. Data of cycles
   that are not valid are forced to zero.

Tile chain
   Tiles 0 to 5 run east along the south row, tile 6 to 11 west along the
   north row. Estimates and intensities pass between tiles in the tiles'
   own port registers.

Residual monitor
   Forms (re² + im² - 256·I)² for every valid lane of the output registers
   and sums it over WINDOW cycles (16 to 65535). The window counter runs
   every cycle while the monitor is enabled. The counter and the sum are
   cleared while the monitor is disabled and when a transfer loads the
   working copies, so every window covers exactly WINDOW cycles of the
   current configuration. The held result crosses into ``hclk`` with a
   toggle handshake and stays held until it is acknowledged. Windows that
   end meanwhile are counted as overruns.

Control fan-out
   Synchronises ``rst_n`` (two flops, asynchronous assert, synchronous
   release) into one core reset register. From there a chain of column
   registers, one per tile column along the middle channel, carries the core
   reset and each tile's ``cfg_enable`` and ``cfg_shift``, so no control net
   spans more than two tile pitches. The timing of a configuration change at
   each tile is given in the interface reference, section Configuration
   timing.

Pass-through bus
   512 data bits and a valid, registered exactly twice on ``clk``. Stage 1
   sits beside the west pins and stage 2 beside the east pins. Each stage's
   data registers are clock-gated by the valid. Stage 1 takes its reset from
   a register fed by the core reset register, and stage 2 from stage 1's
   reset register through one more register, so stage 2 leaves reset one
   cycle after stage 1, as the data does.

Clock domain crossings
----------------------

Every crossing between ``clk`` and ``hclk`` goes through ``fre_sync``, a
wrapper of two flip-flops on the destination clock, or is data held stable by
a handshake.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
   * - APPLY request toggle
     - ``hclk``
     - ``clk``
     - synchroniser
   * - transfer register (77 bits)
     - ``hclk``
     - ``clk``
     - held stable while BUSY, loaded on the synchronised request
   * - APPLY acknowledge toggle
     - ``clk``
     - ``hclk``
     - synchroniser
   * - monitor result toggle
     - ``clk``
     - ``hclk``
     - synchroniser
   * - monitor result and overrun count (61 bits)
     - ``clk``
     - ``hclk``
     - held stable until acknowledged, captured on the synchronised toggle
   * - monitor acknowledge toggle
     - ``hclk``
     - ``clk``
     - synchroniser
   * - core reset level
     - ``clk``
     - ``hclk``
     - reset level, through a two-flop synchroniser
   * - fabric reset level
     - ``hclk``
     - ``clk``
     - reset level, through a two-flop synchroniser
   * - ``rst_n``
     - pin
     - ``clk``
     - reset synchroniser

The core reset register and the registered copy of ``hresetn`` (the
fabric reset) cross as reset levels. Each, synchronised into the other
domain, clears that domain's half of both handshakes as well as its own
reset does. Each domain clears its own half later than its reset level
leaves, so that the other domain sees the reset before any cleared toggle.
The core clears its toggles three ``clk`` cycles after the core reset
register falls. The register block clears its own from the second ``hclk``
edge after the fabric reset rises, and an edge that samples ``hresetn`` low
neither accepts an APPLY nor captures a result. Its clear ends in the edge
in which the fabric reset falls, one cycle after ``hresetn`` rises, so a
transfer in the first cycle after the reset is accepted. Both halves of a handshake are therefore cleared
together, and no phantom toggle follows a reset of one domain alone. Timing
bounds each crossing path to one core period with set_max_delay and no hold
check.

Resets
------

``rst_n`` is the core reset, asynchronous at the pin. Every other register
of the core domain has a synchronous reset, because ASAP7 has no scan flop
with an asynchronous reset. ``hresetn`` is the fabric reset, synchronous to
``hclk``. The minimum lengths are 20 ns for ``rst_n`` and 4 ``hclk`` cycles
for ``hresetn``, with both clocks running at their nominal rates. They are
derived with T the ``clk`` period, Th the ``hclk`` period, every crossing
path up to D = 1 ns, and one synchroniser miss (a first flop that takes a
changed level one edge late) anywhere in the exchange. The figures in
parentheses are the nominal ones.

* The core sees a fabric reset before the register block's cleared toggles
  while T + D ≤ 2 Th (2 ns against 5 ns). The register block sees a core
  reset before the core's cleared toggles while Th + D ≤ 4 T (3.5 ns
  against 4 ns).
* ``rst_n`` covers the synchroniser and the core reset register (4 cycles)
  and the seven registers of the column chain to the farthest tile, so that
  each tile sees at least 9 cycles of reset (20 T). It also holds the
  core's clear until the register block's cleared toggles have arrived,
  which takes 2 D + 4 Th - 2 T (10 ns), and the register block's clear
  until the core's cleared toggles have arrived, which takes
  3 T + D + 2 Th (9 ns).
* ``hresetn``, N ``hclk`` cycles long, holds the register block's clear
  until the core's cleared toggles have arrived. Because every ``hclk``
  edge lies a whole number of periods after the first edge that samples
  ``hresetn`` low, this needs N ≥ 1 + ⌈(2 D + 4 T) / Th⌉ and
  N ≥ 2 + ⌈(2 D + 3 T) / Th⌉ (4 and 4). The core's clear lasts until the
  register block's toggles, cleared two cycles late, have arrived while
  (N - 2) Th ≥ D + 2 T (5 ns against 3 ns).

At other rates the same terms give the lengths, and the first item bounds
the ratio of the clocks. With ``clk`` at 1.0 GHz, ``hclk`` must not be
slower than 333 MHz. Within that bound both of the ``rst_n`` terms for the
handshakes stay below 20 T. What each reset clears and keeps is tabled in the
interface reference, section Resets.

Every clock gate whose registers are cleared by a reset is also enabled by
that reset, because a register whose gate is held off never sees a
synchronous reset.

Clocking and clock gating
-------------------------

``clk`` enters at the middle of the south edge, crosses the south strip,
runs up the central column channel to the middle channel and splits east and
west, so the west and east strips sit at equal distance from the root. Each
tile's clock pin is a sink with the tile's own insertion delay, and the
top's tree is balanced against it. ``hclk`` enters at the west end of the
south edge and clocks only the register block and its side of the crossings.

The top's tree is built in three parts. A root buffer beside the pin drives
the trunk to a buffer in the middle channel at the central column channel,
and from there a spine of buffers runs along the middle channel, one in each
column channel and one in each strip. Every top register and clock gate
belongs to the nearest spine point, gates and registers apart, and each such
group has a root buffer below which the tree builder works on that group
alone. The registers behind a gate form a tree of their own below it. Each
tile's clock pin is driven by a buffer of its own beside it on the nearest
spine point. Delay buffers in front of the group roots and the tile drivers
then bring every group's mean arrival, and every tile pin's arrival plus the
tile's insertion delay, to the latest of them at SS, within half a buffer
level (15 ps). The tile's registers are then clocked at the top registers'
mean. The arrivals are estimated from placement with M7's resistance and
capacitance for the clock wires: with M5's, the estimate was 16 to 46 ps
late against the routed top's extraction, and least so for the groups made
mostly of delay buffers, which then ended up to 29 ps after the registers'
mean (top-r14).

The top's tree stays SLVT, without the builder's dummy loads. An LVT tree
put the registers' mean arrival 57 ps later at SS than in release 1.0, and
with only the trunk, the spine and the tiles' drivers SLVT still 29 ps
later. The scan enable's 1 ns bound into the ``hclk`` registers counts from
that mean, and with the bus's paths from stage 1 to stage 2 it missed by
29.6 ps and 17.8 ps after repair on the global routes (top-c2). A shorter
LVT tree is left open. The gates stay whole with their trees below them:
split as in the tile, they put the bus's first stage later against the mean
and cost 466 more hold buffers on its inputs (top-c1).

The pass-through's first stage (``u_passthrough_west``, the bus) forms
groups of its own, whose roots hang on the spine point before their own, and
which are padded only to 20 ps before the latest branch at SS, so that the
bus is clocked ahead of the other registers. Each of its 513 inputs counts
its minimum delay from the reference register's early arrival, with no
credit for the spine that the two clock paths share, and clocked with the
rest the bus took 2,008 hold buffers, about four an input (top-c4). Its
outputs run the length of the die to the second stage, where an earlier
launch is setup slack, and its inputs have 500 ps of setup budget. The bus's
registers stay within 30 ps of the mean. Routed, the west half of the spine
took most of the lead: the bus's groups arrive 2 ps before the registers'
mean at FF, and its inputs still take 1,935 hold buffers (top-c5).

The tiles' clock drivers are padded first by whole delay buffers to within
15 ps of the latest branch at SS and then, among the tiles, by one more
buffer of whichever size brings each tile's clock pin nearest the latest
tile's at FF, because tiles next to each other in the chain must lie within
18 ps of each other at FF (Boundary hold budget). From the end of the tree
stage the tree's buffers are fixed in place: the global route stage's
legalization moved the delay buffers of two tiles by 33 um, and those tiles'
pins then arrived 10 to 12 ps later at FF (top-c4).

Routed, the west half of the spine read 10 to 17 ps later at FF than the
placement estimate and the east half within 1 ps (top-c4), which neither
the placement estimate nor the global routes foresaw. The routed top is
therefore repaired and trimmed on its own wires before the leakage
recovery. The ECO stage repairs slew, setup and hold on the extraction of
the routed top (hold with 4 ps of margin) and routes what it changed, and
the tree is then trimmed on the ECO's extraction.

Flat timing takes the port budgets' reference register from all registers
of the macro, the tiles' included, and the tiles' registers are most of
them. On top-r18 that register's early arrival at FF lay 16.5 ps (func) and
10.5 ps (shift) before the top's own reference register, so 273 input paths
that met hold at the top missed it flat by up to 8.14 ps. After its own
repair the ECO stage therefore repairs the hold of the inputs on ``clk``
once more, with their minimum delays 17 ps earlier and 1 ps of margin. The
17 ps belongs to this clock tree and is measured again when the tree
changes. Each bus input already carries three or four BUFx2 hold buffers
from the earlier stages, so this pass slows the paths that miss by swapping
those buffers, one at a time from the endpoint back, to HB2xp67, which has
the footprint and nearly the pins of BUFx2 and about 11 ps more delay at
FF. It inserts a buffer only where no BUFx2 is left on the path. The
platform bars the xp cells from repair for the pin access of the weaker
ones, and this swap is the only use of one.

A tile whose clock pin arrives more than 3 ps before the latest tile's at
FF, or a group of top registers more than 12 ps before the registers' mean
at FF, has one of its delay buffers, or its group root, made slower by one
threshold flavour, one move at a time while a move brings it nearer. A swap
keeps every cell and wire where it is, but slows a cell more at SS than at
FF while a wire's error is the same at both. A group's moves therefore stop
at LVT. A tile's delay buffers may go on to RVT, because the tiles'
boundary budget is counted at FF and the paths between tiles have hundreds
of ps of setup slack at SS. A tile's driver keeps its flavour so that its
clock pin keeps the slew that the tile's views were written for. A
branch moves only as far as the paths into it keep 8 ps of hold slack at
either corner and the paths out of it 15 ps of setup slack at SS, and the
registers' mean may rise by 2 ps at most. The bus's groups and the group of
the port budgets' reference register are left as they are. The stage then
times every path, undoes all moves of a branch at either end of a path
below those floors (or more than 0.5 ps below the worst slack before the
trim, where that was lower), and stops with an error if a path is still
below them. The functional constraints leave ``scan_en`` free, so the scan
paths are among the paths timed.

``scan_en`` enters beside ``clk``. Two groups of its loads are short of time
once the tree is built. The tiles' ``scan_en`` pins are due one tile
insertion delay ahead of the top registers' mean, and the ``hclk`` registers
are bounded by the crossing's 1 ns, counted from the input's 200 ps after
that mean. The tiles are therefore fed by a spine of buffers along the
middle channel beside the clock's, and the ``hclk`` registers by a tree of
their own with repeaters along the south strip.

The core reset leaves the reset synchroniser at the middle of the south
strip for every unit of the top, most of its loads in the west strip. It is
distributed in the same way as ``scan_en``: a spine of buffers along the
middle channel, and below each spine point a tree to the loads nearest to
it, at most 24 loads a leaf buffer.

Tile clock tree
~~~~~~~~~~~~~~~

The tile's clock has 2,556 sinks in a 65.88 um core: 284 registers clocked
directly (the port registers among them) and 2,272 behind 50 clock gates
of 16 to 89 registers each. A sink's clock pin is 0.48 fF and a gate's
2.3 fF. The tree has two levels of its own. Below the clock pin a tree of
buffers reaches the gates and the leaf buffers of the ungated registers, and
each gate is the only driver of its own registers.

A gate drives its group directly only while the group is small and compact,
so the registers behind each gate are cut into groups of at most 24,
halving each group across the longer side of its box. The first group keeps
the RTL's gate, and every further group gets a copy of it, with the same
enable and test enable, at the group's centre. Each gate is sized to its
group (ICGx1 up to 8 registers, ICGx2 up to 12, ICGx3 up to 18, ICGx4 up
to 24), so that every gate's delay lies within a few ps of the others'. The
tree builder then sees the gates as sinks and leaves their nets alone. The
ungated registers form a register tree of their own, and delay buffers in
front of its root bring the port registers to the mean arrival of all
registers, because the tile's port budgets count from that mean.

.. list-table:: Tile clock tree targets, routed
   :header-rows: 1

   * - item
     - SS
     - FF
   * - mean insertion delay
     - at most 190 ps
     - at most 110 ps
   * - skew, earliest to latest register
     - at most 30 ps
     - at most 20 ps
   * - port registers from the mean
     - within 10 ps
     - within 10 ps
   * - clock pin slew at TT
     - at most 60 ps
     -

The release 1.0 tree was built by the tree builder below every gate as
well. The ICGx1 gate could not drive its group, so each gate got two levels
of buffers of its own (mostly BUFx12), and the builder added 199 dummy
loads to even out the loads of its leaf buffers. The gates sat in two groups
of levels, at 105 to 111 ps and at 128 to 135 ps at SS, and the register
tree was brought to them with delay buffers, so the registers spread from
146 to 197 ps on placement and 72 ps once routed (tile-r3). Of its 599
clock cells, 337 were buffers, 304 of them BUFx12.

The flavour of the tree is chosen from the comparison below, made on the
same placement with the structure above (record tile-c1, estimates at the
clock tree stage, power at the flow's default activity). A slower tree
costs its delay twice over under 5% OCV, because the uncommon part of a path
between two registers is most of the tree: about 10% of the insertion delay
is lost to setup and to hold. RVT would add 47 ps of insertion at SS and
5 ps of that loss to save 0.6 uW, about a tenth of a tile's leakage target,
so the tree is LVT throughout and SLVT stays out of it.

.. list-table:: Tile clock tree choices (tile-c1)
   :header-rows: 1

   * - tree
     - clock cells
     - insertion SS / FF
     - skew SS / FF
     - OCV loss
     - clock power
     - TT leakage
   * - release 1.0, SLVT, builder below the gates
     - 599 and 199 dummy loads
     - 180 / 111 ps
     - 50 / 33 ps
     - 18 ps
     - 2.55 mW
     - 19.2 uW
   * - split gates, LVT
     - 209
     - 174 / 98 ps
     - 40 / 23 ps
     - 17 ps
     - 1.22 mW
     - 0.69 uW
   * - split gates, RVT
     - 212
     - 221 / 114 ps
     - 54 / 30 ps
     - 22 ps
     - 1.18 mW
     - 0.07 uW

Clock gates are ICGx1 cells behind the wrapper ``fre_clock_gate``, with the
test enable driven by ``scan_en``. In the tile they are split and sized at
the clock tree stage, as above. In each tile the error and gradient
registers are gated by the carried valid and enable, and the filter history
by a valid sample anywhere in its window. The pass-through stages and the
monitor are gated by their valids.

Scan
----

Every flip-flop is on a scan chain except the two flops of the ``rst_n``
synchroniser. No chain mixes ``clk`` and ``hclk`` flops, and no chain ends
on the first flop of a synchroniser. The tile has 4 chains. The top has 16
chains of about equal length through the tile chains, with the ``hclk`` flops
on a chain of their own. In shift mode both clocks run at 100 MHz with
``scan_en`` high. Scan flops are swapped in and stitched by location in the
layout by the project's own database script.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - region
     - size
     - contents
   * - tile
     - square of side T, set for 60% starting utilization
     - one stage
   * - tile array
     - 6 columns by 2 rows, 10 um column channels, 9.8 um middle channel
     - twelve tiles, and the column registers of the control fan-out in
       the middle channel above their column
   * - west strip
     - 38 um wide at LANES = 5, full height
     - input registers, square-root tables, output registers, residual
       monitor, pass-through stage 1
   * - east strip
     - 12 um wide, full height
     - pass-through stage 2, the chain's turn
   * - south strip
     - 14 um tall, between the west and east strips
     - register block, crossings and working copies (west end, below
       column 0), reset synchroniser, clock entry, scan fan-in and fan-out
   * - north margin
     - 4 um
     -

The die is 38 + 6T + 5·10 + 12 = 6T + 100 um wide and 14 + 2T + 9.8 + 4 =
2T + 27.8 um tall. T is read from the tile's abstract, and at T = 68.04 um
(LANES = 5) the die is 508.2 by 163.9 um (3.10:1).

Strip sizes
~~~~~~~~~~~

A strip is sized from the cell area of its units after the scan swap, with
every flip-flop counted as its scan twin. The rows of a full-height strip
are the die height less the 1.08 um core margin at both ends, 161.5 um at
T = 68.04 um (150.1 um at T = 62.37 um), and a strip beside the tiles loses a further 0.54 um of tile
halo in width.

.. list-table:: Units by strip after the scan swap (LANES = 4)
   :header-rows: 1

   * - unit
     - strip
     - cells
     - area (um2)
   * - residual monitor
     - west
     - 14,021
     - 1,974.5
   * - pass-through stage 1
     - west
     - 1,061
     - 218.4
   * - initial-estimate unit
     - west
     - 1,352
     - 155.2
   * - output registers
     - west
     - 337
     - 56.1
   * - pass-through stage 2
     - east
     - 1,061
     - 218.4
   * - register block
     - south
     - 1,314
     - 187.3
   * - control fan-out, working copies and crossings
     - south
     - 437
     - 62.4
   * - reset synchroniser
     - south
     - 7
     - 1.4
   * - control fan-out, column registers
     - middle channel
     - 494
     - 92.7

At LANES = 5 the west strip holds 2,909.8 um2 and its rows are 161.5 um
tall. It is sized for a starting density of 50%, which leaves room for the
port buffers and the repair, which add about 8% of area in this strip, and
lets legalization stay inside it. That takes 2,909.8 / (0.5 · 161.5) =
36.0 um of rows, and with the core margin and the halo 37.6 um, which is
rounded up to 38 um. The strip then starts at 49.5%. A 25 um strip would
start near 70%, and such a strip could not be legalized once repair had
added its buffers. The floorplan stops if any strip starts above 55%,
which a larger netlist reaches first in the west strip. The table above
gives the units at LANES = 4, where the same rule gave 34 um.

The east strip keeps its 12 um. Stage 2 fills 14% of its rows, and the
width is set by the chain's turn from tile 5 to tile 6 and by the port
buffers of ``pt_out_*``. The south strip keeps its 14 um, which leaves
11.3 um of rows below column 0. The register block, the working copies,
the crossings into ``clk`` and the reset synchroniser start there at 35%
of 62.4 by 11.3 um. The column registers fill about 3% of the middle
channel.

The monitor reads the output registers, and tile 11 delivers its outputs
at the west edge of the north row, beside the ``fld_*`` pins. The output
registers are therefore placed in the north half of the west strip, and
the monitor below them, so that its pipeline runs from the output
registers south towards the accumulator and the crossing into the
register block at the south-west corner. The initial-estimate unit sits
beside tile 0 and the ``smp_*`` pins in the south half, and stage 1 of the
pass-through bus in a column along the west edge, beside its pins.

Tile placement grid
~~~~~~~~~~~~~~~~~~~

A tile's corner must lie on the placement grid (0.054 um by 0.27 um), and
the tile may only move by whole track pitches (0.048 um on M4 and M5) from
the spot where its pins are on the tracks. The corners that meet both lie
on a lattice of 0.432 um in x and 2.16 um in y. Each tile is placed at the
lattice point nearest its planned corner, so it stands at most 0.216 um
off in x and 1.08 um off in y. The south row is planned at y = 14 um and
lands at 12.96 um at T = 62.37 um. Two rows placed this way can widen the
middle channel by up to 2.16 um, so it is planned at 9.8 um to stay within
the limit of 12 um for every channel. It is 11.88 um at T = 68.04 um
(10.26 um at T = 62.37 um).

South-row tiles are placed R0 with inputs on the west edge and outputs on
the east edge. North-row tiles are placed R180, so their inputs face east.
Clock, reset, configuration and scan pins are on the tile edge that faces
the middle channel (north in R0). Tiles route M1 to M5 with pins on M4 at
the west and east edges and on M5 at the north edge. The top routes M1 to
M7, and M8 and M9 carry the grid.

.. list-table:: Macro pin edges
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``smp_*``, ``fld_*``, ``pt_in_*``
   * - east
     - ``pt_out_*``
   * - south
     - AHB-Lite, ``hclk`` and ``hresetn`` at the west end, ``clk``,
       ``rst_n`` and ``scan_en`` at the centre, ``scan_in*`` and
       ``scan_out*`` spread along the edge

The pass-through bus runs on M6 across both rows. Stage 1 to stage 2 is
about 474 um at T = 68.04 um. Each bit is driven out of the west strip by a
repeater at its east edge and passes one repeater in each of two banks, in
the column channels between columns 1 and 2 and between columns 3 and 4, so
no segment is longer than about 160 um. The flow places the banks by script
ahead of repair, because the wire buffers that repair strings on a 474 um
net land over tiles and cannot all be legalized into the channels. Every bit
keeps one height from the west strip's repeater to the second bank, and the
heights are spread evenly over the two tile rows in the order of the bits,
so each segment crosses the tiles straight on M6. Heights within 0.6 um of
a stack's M6 landing are left out, because the global router takes M6 as
closed in every routing cell that a stack touches, and each repeater is
fixed on a legal site of the row at its height. The
global router still takes about a third of the segments round the tiles on M2
or M4, at about twice the resistance, even when the bus is routed alone, so
the flow replaces the global route of every segment that leaves a repeater by
a guide on M6 along the driver's routing row, with a jog on M7 at the load's
column where the two rows differ. The tile
chain crosses the column channels on M4 and turns on M5 and M7 in the east
strip.

Power grid and IR drop
----------------------

Tiles carry M1 and M2 rails and M5 straps, and the M5 straps are their
supply pins. The top carries M8 and M9 straps, joined to the tile straps and
to its own M5 straps through stacked vias that land on M6 and M7. The 3%
static drop per rail is shared out as 0.7% inside a tile and 2.3% in the top
grid, because the two drops add. The chip feeds the macro from bumps on a
50 um pitch per rail, each landing on the M9 straps under a 16 um pad, and
the IR analysis uses those points as sources.

The M8 and M9 straps are 2.0 um wide, the most that the layers allow, each
rail's pair 3.6 um apart, and both layers run at a 7.2 um pitch, the least
for that width and spacing. ASAP7's M8 and M9 have the sheet resistance of
the lower layers (about 0.4 ohm per square), so the top grid's drop sits in
the M8 straps, the stacks, and the M5 runs and rails between them. With each
tile counted at its own 14 mW, M8 at 12.5 um and M9 at 25 um (1.6 um straps)
read 4.1% on VDD and 4.4% on VSS. Under each bump's 16 um pad lie two or
three M9 straps of its rail, and the IR analysis feeds each of them there.

A stack from an M5 strap to an M8 strap has at most eight rows of cuts at a
78 nm pitch, so its M6 landing is 600 nm tall, within the 640 nm that M6
allows across its direction. Where the V7 array of a stack has more rows
than the V6 array below it, the M7 landing is extended to 11 nm beyond the
outer V7 cuts, the deck's enclosure.

The tile owns M1 to M5 over its whole outline. pdngen stretches a top M5
strap over the full width of the M8 strap that it meets, so where an M8
strap crosses a tile's edge the strap reached 0.34 um into the tile, and in
the top row the stack under that M8 strap straddled the edge. Such a strap
is cut back to the tile's outline, and such a stack is taken out from M5 to
M8, so that the strap is fed by the stacks and rails beside it.

Abstracts
---------

Each level's LEF abstract obstructs every layer from M1 to its top routing
layer (M5 for the tile, M7 for the top) over the whole die, with the pins
inside the obstruction, where the router reaches them from outside the
outline. The top's abstract also writes its M8 straps as obstructions and
its M9 straps as the VDD and VSS pins, so that chip integration routes only
above and beside the grid. Because sign-off's LVS traces the top's metal only
to the tiles' pins, the top's floorplan check fails on any top shape on M1
to M5 inside a tile's outline that does not lie within one of that tile's
pin shapes on its own net and layer.

The tile's timing views are written by ``write_timing_model`` at each corner
in a session of its own, from the routed tile and its extraction, and then
corrected where the stock model differs from flat timing. The stock model
sets the derates aside and takes every input at no slew, so its setup and
hold values missed the 5% on the tile's own data and clock paths and the
slew that the top delivers. In release 1.0 the top read paths into a tile up
to 42.6 ps optimistic for setup (``cfg_enable`` of ``u_tile_4``, 124 ps of
slew from the top) and the paths between tiles 14.3 ps optimistic for hold.
It also kept only the late clock-to-output arrival, which the top took for
hold as well, and the views' copy of the constraints still held the output
load, which the model counted twice (14.4 ps at SS and 6.4 ps at FF on every
clock-to-output arc). The views are therefore timed without the port loads
and delays, with the top's clock slew at the tile's clock pin (13 ps at SS,
11 ps at TT, 9 ps at FF), and every input's setup and hold are found again
with the derates at input slews of 5, 20, 40, 80, 160 and 320 ps and written as
tables indexed by that slew. The fast view's clock-to-output arcs are moved
to the early arrival. On the release build the corrected views read the
named boundary paths within 0.6 ps of flat timing, except the path from
``u_tile_5`` to ``u_tile_6``, whose 398 ps of slew lies beyond the tables and
which reads 12.6 ps pessimistic (record top-c1).

The top's views are corrected in the same way, with each input timed against
the clock that captures it (``clk`` or ``hclk``) and with the clock slew
that the sign-off constraints' BUFx4 driver gives at ``clk`` and ``hclk``
(16, 11 and 8 ps at ``clk`` and 49, 32 and 23 ps at ``hclk``, at SS, TT and
FF). ``rst_n`` keeps the stock arc, because it is bounded by a maximum delay
from the pin and has no hold check. On named paths at the top's ports the
corrected views read every input within 0.01 ps of flat timing and every
output within 1.84 ps, where the stock model read up to 55.7 ps optimistic
for setup and 177.8 ps for hold (``hrdata[31]``) (record top-v1).

Timing targets
--------------

Timing is signed off at SS, 0.63 V, 100 C with 5% OCV on cells and nets, and
hold also at FF.

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - ``clk``
     - 1.0 GHz, setup uncertainty 30 ps, hold 8 ps
   * - ``hclk``
     - 400 MHz, asynchronous, setup uncertainty 75 ps, hold 8 ps
   * - shift mode
     - both clocks 100 MHz, ``scan_en`` = 1
   * - ``smp_*`` input delay
     - 350 ps
   * - ``fld_*`` output delay
     - 400 ps
   * - ``pt_*`` input and output delay
     - 500 ps each way
   * - AHB-Lite input and output delay
     - 1.1 ns each way, which leaves 2.5 - 1.1 - 0.075 = 1.325 ns for the
       address decode and for the read multiplexer
   * - crossings and ``rst_n``
     - at most 1.0 ns, no hold check
   * - static IR drop
     - 0.7% in a tile, 2.3% in the top grid

Boundary hold budget
~~~~~~~~~~~~~~~~~~~~

Every tile input is driven from a register, in the previous tile, in the
top's initial-estimate unit or in the control fan-out, except ``scan_en``,
which comes through the top's buffer tree. Each side of the boundary is held
to one minimum at the fast corner, counted like the port budgets from the
mean clock arrival of the tile's registers:

.. list-table::
   :header-rows: 1

   * - item
     - minimum
     - held by
   * - a tile output changes after the tile's mean
     - 38 ps: an output delay of 30 ps and 8 ps of hold uncertainty
     - the tile's output delays (``-min``)
   * - the top's clock pins of two tiles apart, with 5% OCV on the uncommon part
     - at most 18 ps
     - the top's clock tree
   * - a tile input changes after the tile's mean
     - 38 - 18 = 20 ps, as its input delay
     - the tile's input delays (``-min``)

Note that an output delay counts the other way from an input delay, so the
tile's outputs carry a minimum output delay of -30 ps. A data output leaves
its output register through an inverter and the pin buffer, and the last
register of a scan chain, placed by location, reaches ``scan_out`` through
a pin buffer. In release 1.0 every output changed at least 49 ps after the
mean at FF (41 ps of hold slack against a minimum of 0 and 8 ps of
uncertainty), so the 38 ps costs the outputs little, and any hold buffer it
does cost is counted in the run record. The source register's
clock-to-output delay alone is about 26 ps at FF, and the wires between
tiles are counted as zero. Until release 1.0 the inputs were taken at 0 ps,
so 180 of the tile's 444 hold buffers sat on the paths from ``in_*`` and
``cfg_*`` to the input registers.

The top's registers that drive tile inputs (the initial-estimate unit into
tile 0, the control fan-out's column registers into ``cfg_*`` and ``rst_n``,
the scan fan-in) and its ``scan_en`` tree are held to the same 20 ps after
the tile's mean. The top times every path into a tile through the tile's
timing view, whose arcs carry the tile's own clock tree and input paths, and
repairs hold there, so a path that the budget does not cover gets its hold
buffers in the top. Flat timing then checks the boundary again with the
tiles' netlists.

The top repairs hold with more margin at some input ports than the targets
give. Release 1.0, repaired to 21 ps on the global routes, read ``pt_in_*``
from 25.3 ps and ``smp_*`` from 29.2 ps once routed, but the AHB-Lite inputs
from 16.3 ps and ``scan_in`` from 20.0 ps. The data inputs are therefore
repaired at the targets with the repair's own 6 ps, and the AHB-Lite and scan
inputs are taken 8 ps earlier. Until release 1.0 every input was taken 15 ps
earlier, from a path that had read 21 ps worse once extracted (top-r7), and
the registers behind a tile's outputs got 18 ps of hold uncertainty because
the tile's timing view read those paths about 10 ps better than flat timing.
With the view corrected (Abstracts) they keep the 8 ps of the targets.
Sign-off and the hand-off views use the targets alone.

Every path from an input port to a register counts from the mean-arrival
register's clock, taken early, against the capturing register's, taken
late, and the timer gives no credit for the path that the two share. At FF
the 5% derates on a top insertion delay of about 260 ps therefore cost such
a path about 26 ps, which the pass-through bus's 513 inputs pay in hold
buffers (record top-c1).

Vt plan
-------

Timing is closed first with RVT, LVT and SLVT cells free. Leakage is then
recovered in every tile and in the top by swapping cells with slack to RVT,
until RVT is at least 35% of the cells and SLVT at most 25%, with setup and
hold still met. TT leakage is reported before and after the recovery. RVT
swaps are expected to reopen paths that were closed at the SLVT limit, and
those are repaired with LVT.

The recovery is a stage of its own on each level's routed database, timed
on that database's extraction at SS and FF in the functional mode. Every
LVT and SLVT cell with a timed path through it is tried, from the most
slack down, and is kept as RVT only if the paths through its outputs keep
10 ps of setup slack after the swap. The top keeps 10.5 ps, because the
recovery leaves its worst setup paths at the margin and sign-off has read
them only 0.2 to 0.3 ps above it. A path that still ends below the
lower of that margin and the slack before the recovery has its swapped
cells, and the swapped loads of its nets, made LVT. The stage leaves these
cells alone:

.. list-table::
   :header-rows: 1

   * - cells
     - reason
   * - clock buffers, clock gates and every cell on a clock net
     - the tree is balanced with them, and a slower clock buffer moves
       hold at every register it drives
   * - registers
     - a register's clock pin loads the tree, so its flavour is part of the
       tree's balance and of the port-register skew
   * - cells with no timed path through them in the functional mode
     - their slack cannot be judged; this also catches the top's trunk
       and spine buffers, whose nets the tree builder did not mark

A pin that is over its slew limit on the routed wires, before any swap,
has its driver made LVT, a register too, because a faster flavour of the
same footprint sharpens the edge without moving a wire.

Each swap keeps the cell's footprint, and the stage checks before every
swap that the two flavours have the same size and the same pin shapes, so
the routed wires stay on their pins. The filled, streamed, signed-off and
handed-over database is the recovered one. At the top the recovery starts
from the trimmed tree (Clocking and clock gating), whose swaps of clock
buffers from SLVT to LVT, and of a tile's delay buffers on to RVT, use the
same footprint check.

Size
----

The tile was planned at about 4,500 cells per lane plus 1,500, and the top
at about 14,000. LANES is 4 or 5, never 3, because nine macros at 3 GS/s
carry only 27 GS/s of a 32 GS/s stream. It is set to whichever lane count
comes nearer the planned 22,000 cells per tile at the first synthesis.

The first synthesis counted 14,351 to 14,469 cells at 4 lanes and 17,947 at
5 lanes (run record tile-s2). That is about 3,590 cells per lane, with a
shared part too small to separate, because the imaginary gradient
multiplier of the plan is not built (design review S1). Five lanes come
nearer 22,000, so LANES is 5. With the one-cycle filter window the tile
synthesises to 17,662 cells (2,427 um2), of which 2,556 are flip-flops and
50 clock gates.
