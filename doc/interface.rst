Andermatt-FRE interface
=======================

The macro ``fre_top`` has a core domain on ``clk`` (1.0 GHz) and a fabric
domain on ``hclk`` (400 MHz). The two clocks are asynchronous. The sample
stream, the field output and the pass-through bus are on ``clk``. The
AHB-Lite register block is on ``hclk``. The stage tile ``fre_tile`` has only
``clk``.

LANES is 5. Lane k of a bus holds the sample of index 5c + k of cycle c, so
lane 0 is the earliest sample of a cycle. The tile latency L and the macro
latency D are given in the Andermatt-FRE specification, section Pipeline and
latency, and are used below in edge numbers.

Macro ports
-----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously, released through a
       two-flop synchroniser
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 400 MHz
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - fabric reset, active low, synchronous
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - the five samples of this cycle are valid
   * - ``smp_data``
     - in
     - 40
     - ``clk``
     - intensity samples, lane k in bits [8k+7:8k], unsigned
   * - ``fld_valid``
     - out
     - 1
     - ``clk``
     - the five field estimates of this cycle are valid
   * - ``fld_re``
     - out
     - 45
     - ``clk``
     - real parts, lane k in bits [9k+8:9k], signed, 4 fraction bits
   * - ``fld_im``
     - out
     - 45
     - ``clk``
     - imaginary parts, same format
   * - ``pt_in_valid``
     - in
     - 1
     - ``clk``
     - pass-through word valid
   * - ``pt_in_data``
     - in
     - 512
     - ``clk``
     - pass-through word
   * - ``pt_out_valid``
     - out
     - 1
     - ``clk``
     - pass-through word valid, two cycles after ``pt_in_valid``
   * - ``pt_out_data``
     - out
     - 512
     - ``clk``
     - pass-through word
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite subordinate inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite subordinate outputs
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs, 0 in the RTL, driven by the chains in the layout

Sample stream
-------------

A cycle in which ``smp_valid`` is high and the core domain is out of reset
is accepted. Its five results leave on ``fld_re``, ``fld_im`` with
``fld_valid`` high exactly D cycles later, so a sample captured at clock
edge t is on the outputs right after edge t + D - 1. The latency does not
depend on the data, on the configuration or on gaps between blocks. In
every cycle in which ``fld_valid`` is low, ``fld_re`` and ``fld_im`` are
zero.

A block is a run of valid cycles. Samples before and after a block, and in
cycles with ``smp_valid`` low, count as zero for every filter in the macro.
Each sample of a block is computed bit-exactly as the reference model gives
it, with the configuration that each stage applies to it (see Configuration
timing below). The first and last 60 samples of a block are edge samples,
because zeros outside the block reach 5 samples further in at every stage.

Pass-through bus
----------------

A word presented with ``pt_in_valid`` high in the cycle before edge t leaves
on ``pt_out_data`` with ``pt_out_valid`` high right after edge t + 1, so it
is seen by the receiver at edge t + 2. There are exactly two register stages.
``pt_out_data`` holds the last valid word while ``pt_out_valid`` is low.
Words captured from the third rising ``clk`` edge after ``rst_n`` falls are
dropped until the bus leaves reset. The two before are still delivered. The
bus and the sample stream share no logic.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``in_valid``
     - in
     - 1
     - input cycle valid
   * - ``in_re``, ``in_im``
     - in
     - 45 each
     - estimate, lane k in bits [9k+8:9k], signed, 4 fraction bits
   * - ``in_int``
     - in
     - 40
     - measured intensity, lane k in bits [8k+7:8k], unsigned
   * - ``out_valid``, ``out_re``, ``out_im``, ``out_int``
     - out
     - as the inputs
     - the stage's result, L cycles after its input
   * - ``cfg_enable``
     - in
     - 1
     - stage enable
   * - ``cfg_shift``
     - in
     - 4
     - step shift s, step 2^-(8+s)
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     -
     - scan, as for the macro

The tile captures its inputs, ``cfg_enable`` and ``cfg_shift`` included, at
the same clock edge. The configuration captured with a sample is applied to
that sample. Outputs are zero in every cycle in which ``out_valid`` is low.
While ``rst_n`` is low the tile accepts nothing. The tile registers
``rst_n`` at its pin, so the pipeline clears one edge after the first edge
that samples it low. A sample captured at edge t leaves at edge t + L - 1
unless ``rst_n`` is sampled low at an edge from t to t + L - 2, and
``out_valid`` is low from the second edge that samples ``rst_n`` low. One
cycle of reset clears the tile.

AHB-Lite transfers
------------------

The register block is an AHB-Lite subordinate with 32-bit registers at
word addresses. A transfer is selected when ``hsel`` is high, ``htrans`` is
NONSEQ or SEQ and ``hready`` is high. Every OKAY transfer has no wait state.
A transfer gets the two-cycle ERROR response and has no effect when
``hsize`` is not a word (3'b010), when ``haddr[1:0]`` is not zero, or when
the address is not in the table below. IDLE and BUSY transfers get OKAY with
no effect. Outside the two ERROR cycles, ``hreadyout`` is high and ``hresp``
is OKAY. Writes to read-only fields are ignored. Reserved bits read 0.

.. list-table:: Register map
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4652_0C05
     - [31:16] 0x4652, [15:8] stage count (12), [7:0] LANES (5)
   * - 0x004
     - CONTROL
     - WO
     - 0
     - [0] APPLY, write 1 to request a transfer of the shadows to the core;
       reads 0
   * - 0x008
     - STATUS
     - RO, W1C
     - 0, CORE_IN_RESET aside
     - see STATUS fields
   * - 0x010
     - STAGE_ENABLE
     - RW
     - 0
     - [11:0] shadow enable of tile k in bit k
   * - 0x014
     - STAGE_SHIFT_LO
     - RW
     - 0
     - [4k+3:4k] shadow shift of tile k, k = 0 to 7
   * - 0x018
     - STAGE_SHIFT_HI
     - RW
     - 0
     - [4k-29:4k-32] shadow shift of tile k, k = 8 to 11 ([15:0])
   * - 0x01C
     - MONITOR_CONTROL
     - RW
     - 0
     - [0] shadow monitor enable
   * - 0x020
     - MONITOR_WINDOW
     - RW
     - 0x0400
     - [15:0] shadow window length in ``clk`` cycles; a write whose bits
       [15:0] are below 16 stores 16
   * - 0x030
     - RESULT_LO
     - RO
     - 0
     - [31:0] bits [31:0] of the latest monitor result; a read latches
       RESULT_HI and clears STATUS.RESULT_NEW
   * - 0x034
     - RESULT_HI
     - RO
     - 0
     - [20:0] bits [52:32] of the result as latched by the last read of
       RESULT_LO

.. list-table:: STATUS fields
   :header-rows: 1

   * - bit
     - name
     - access
     - meaning
   * - 0
     - BUSY
     - RO
     - a transfer is in flight
   * - 1
     - REFUSED
     - W1C
     - an APPLY was refused because BUSY or CORE_IN_RESET was 1
   * - 2
     - CORE_RESET_SEEN
     - W1C
     - set while the fabric side sees the core reset, so software knows that
       the working configuration has returned to its reset values
   * - 3
     - CORE_IN_RESET
     - RO
     - the core reset as seen in the fabric domain, not cleared by
       ``hresetn``
   * - 4
     - RESULT_NEW
     - RO
     - a monitor result has arrived since the last read of RESULT_LO
   * - [31:24]
     - OVERRUNS
     - RO
     - windows lost before the latest result because the one before it was
       still held, saturating at 255

The shadow registers read back what was written. The working copies in the
core domain cannot be read.

Configuration transfer
----------------------

Software writes the shadows (STAGE_ENABLE, STAGE_SHIFT_LO, STAGE_SHIFT_HI,
MONITOR_CONTROL, MONITOR_WINDOW) and then writes CONTROL.APPLY = 1. An
accepted APPLY copies all five shadows into a transfer register in the same
``hclk`` edge, sets BUSY and sends a request to the core. The core loads all
working copies from the transfer register in one ``clk`` edge and returns an
acknowledge, which clears BUSY. The transfer register has no reset and does
not change while BUSY is set. With both clocks at their nominal rates, a
transfer takes at most 6 ``hclk`` cycles from the ``hclk`` edge that ends the
APPLY data phase to BUSY clear.

The outcome wherever requests meet:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - APPLY while BUSY is 1
     - refused: no transfer starts, REFUSED is set, the transfer in flight
       completes with the values it carried
   * - APPLY while CORE_IN_RESET is 1
     - refused as above, because the core half of the handshake is held
       cleared
   * - APPLY in the same data phase as the acknowledge that clears BUSY
     - judged by BUSY before that edge, so refused
   * - shadow write while BUSY is 1
     - accepted into the shadow only; it reaches the core with the next
       APPLY
   * - shadow write in the same cycle as an APPLY
     - not possible on AHB-Lite, since transfers are sequential
   * - ``hresetn`` during a transfer
     - an APPLY whose data phase ends in the first edge that samples
       ``hresetn`` low is not accepted. The fabric side clears BUSY, the
       shadows and the request, and the core either has loaded the whole
       transfer register or loads nothing, so the working copies are all old
       or all new
   * - ``rst_n`` during a transfer
     - the working copies return to their reset values, BUSY clears once
       the fabric side sees the core reset, and CORE_RESET_SEEN is set
       unless the core reset ends while ``hresetn`` is low
   * - a read of RESULT_LO while a new result arrives
     - RESULT_LO returns the value before that edge, RESULT_HI returns the
       high word of the same result, because the read of RESULT_LO latches
       it, and RESULT_NEW stays set for the arriving result
   * - a W1C write to STATUS in the same edge as a new REFUSED or
       CORE_RESET_SEEN event
     - the event wins and the bit stays set

Working configuration reset values: every stage disabled, every shift 0,
monitor disabled, window 1024.

Configuration timing
--------------------

Tile k is in column c(k) = k for k = 0 to 5 and c(k) = 11 - k for k = 6
to 11. The working copies feed a chain of column registers, one per column,
and tile k takes its ``cfg_enable`` and ``cfg_shift`` from the register of
its column. A working copy loaded at edge w is captured by tile k at edge
w + 2 + c(k). The sample captured on ``smp_data`` at edge t reaches the
input registers of tile k at edge t + 2 + L·k. So tile k applies the new
value to the samples captured at edge t >= w + c(k) - L·k and the old value
to earlier ones. Edge w itself lies 2 to 3 ``clk`` cycles after the
request's ``hclk`` edge, and is not observable at the ports.

Residual monitor
----------------

The monitor reads the output registers. In each ``clk`` cycle it adds, for
every lane of a cycle with ``fld_valid`` high,

   (fld_re² + fld_im² - 256·I)²

where fld_re and fld_im are integers in units of 2^-4, I is the intensity
that travelled with the sample, and the sum is in units of 2^-16 and
exact (53 bits). A term is at most 2^34 (fld_re = fld_im = -256, I = 0),
so a window of 65,535 cycles of five lanes sums to less than 2^53 and
RESULT_LO with RESULT_HI holds every sum. While the working monitor enable is 1, a window counter
runs every cycle, valid or not. At the end of every WINDOW cycles the sum of
that window is held and sent to the fabric domain, and the next window
starts from zero in the next cycle. While the monitor is disabled, and in
the edge w in which a transfer loads the working copies (see Configuration
timing), the counter and the sum are cleared, so the first window after the
load covers the outputs shown after edges w + 1 to w + WINDOW. A load
discards the window in progress without counting it. A window that ends
with the output of edge w is complete.

A window's sum is held 7 ``clk`` cycles after its last output and is
captured into RESULT_LO 2 to 3 ``hclk`` cycles later. It stays held until the
acknowledge returns, 2 to 3 ``clk`` cycles after the capture. A window that
ends while a result is still held is lost and counted, and that count
travels with the next result into STATUS.OVERRUNS. At the minimum WINDOW of
16 no window is lost while both clocks run at their nominal rates.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n`` low
     - 20 ns with both clocks running
     - pipeline valids, FIR histories, the monitor, the working
       configuration, the pass-through valids and the core halves of both
       handshakes; the fabric halves once synchronised
     - the register block, the shadows, RESULT_LO and RESULT_HI
   * - ``hresetn`` low
     - 4 ``hclk`` cycles with both clocks running
     - the register block, the shadows, STATUS (CORE_IN_RESET aside), the
       results and the fabric halves of both handshakes; the core halves
       once synchronised
     - the datapath, which keeps running on its working copies, and the
       working copies themselves

While the core domain is in reset, samples are dropped and APPLY is
refused. After ``rst_n`` falls, ``fld_valid`` is low from the second rising
edge of ``clk`` and ``pt_out_valid`` from the fourth, until words accepted
after the release arrive.
The core reset passes a two-flop synchroniser and one reset register, so
the first sample accepted after ``rst_n`` rises is captured at the fourth
rising edge of ``clk`` after the release, or at the fifth where the first
synchroniser flop misses the release. That sample is computed as in any
other block. The pass-through stage 1 takes its reset through one more
register and accepts from the fifth or sixth edge, and stage 2 trails it by
one register, so no accepted word is dropped at stage 2. The register block
accepts an address phase sampled at the first ``hclk`` edge that samples
``hresetn`` high.

The minimum lengths hold with both clocks at their nominal rates. At other
rates, with Tclk and Thclk the clock periods, each domain sees the other's
reset before its cleared toggles only while Thclk ≤ 4 Tclk - 1 ns and
Tclk ≤ 2 Thclk - 1 ns, so with ``clk`` at 1.0 GHz ``hclk`` must not be
slower than 333 MHz. Within those bounds ``rst_n`` must last at least 20
``clk`` cycles, and ``hresetn`` at least 2 + ⌈(2 ns + 3 Tclk) / Thclk⌉ and
1 + ⌈(2 ns + 4 Tclk) / Thclk⌉ ``hclk`` cycles.
