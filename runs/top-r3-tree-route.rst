top-r3: the top's clock tree along its spine, and routing
==========================================================

Run top-r3 rebuilds the top from its floorplan with ``scan_en`` moved to
the middle of the south edge beside ``clk``, builds the new clock tree, and
routes. It uses the views of the signed-off tile (tile-r3) and the netlist
of top-p5, with ``make NUM_CORES=8`` and eight threads throughout. Slack is
in ps, setup at the slow corner and hold at the fast one, in func, on the
placement or global-route estimates unless the row says otherwise.

Clock tree
----------

The stock tree of top-r2 spread the top's registers over 437 ps at SS. The
tree builder split the 82 clock gates into a tree of "macro" sinks across
the whole die, built one H-tree for the 675 registers on ``clk`` over all
three strips and the middle channel, and balanced the two with delay
buffers, so registers sat 12 to 16 buffers deep. The tree stage now builds
the structure of the specification as netlist edits, and gives the tree
builder only small, local nets:

- a root buffer beside the pin and a buffer in the middle channel at the
  central column channel (the trunk);
- a spine of BUFx24 buffers along the middle channel, one in each column
  channel and one in each strip, out both ways from the centre;
- one group for each spine point and kind (clock gates, registers), with a
  root buffer on the spine, whose net and the gated nets are the only ones
  passed to ``clock_tree_synthesis -clk_nets``;
- a BUFx24 beside each tile clock pin, on the nearest spine point;
- delay buffers (BUFx4) in front of each group root and tile driver, added
  one a round until every group's mean arrival, and every tile pin's arrival
  plus the tile's insertion delay (164.5 ps at SS), is within 15 ps of the
  latest of them.

The stage's own lines at SS (the latest, the gated registers of the west
strip, set the target of 404.4 ps)::

   branch 0_gates                   395.4 ps at slow against  404.4 ps, 0 delay buffers
   branch 0_registers               402.4 ps at slow against  404.4 ps, 2 delay buffers
   branch 3_registers               403.9 ps at slow against  404.4 ps, 12 delay buffers
   branch 6_gates                   394.9 ps at slow against  404.4 ps, 1 delay buffers
   branch clk_u_tile_8              409.7 ps at slow against  404.4 ps, 6 delay buffers
   branch clk_u_tile_1              393.6 ps at slow against  404.4 ps, 3 delay buffers

Measured on every register of the tree stage's database by a scratch
script that is not part of the flow (``runs/excerpts/top-r3_clock.txt``),
the registers lie within 383.7 to 418.9 ps at SS and the tile pins within
229.2 to 245.8 ps, against their target of 239.9 ps. The tree is deep: the gated registers sit 12 to 13 cells below
the pin, and the middle channel's registers, which are near the root, take
up to 12 delay buffers to wait for them.

Scan enable
-----------

Port budgets count from the mean clock arrival, so with the tree built two
groups of ``scan_en`` loads had too little time. The tiles' pins are due one
tile insertion delay ahead of that mean, and the tile's view asks for the
pin 188.6 ps before the clock. The ``hclk`` registers are bounded by the
crossing's 1 ns, which ignores the fabric clock's latency but starts from
the input's 200 ps after the core mean. repair_design had left every load
on chains of slew buffers from the pin in the south-west corner::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_tile_6 (rising edge-triggered flip-flop clocked by clk)
   ... 13 buffers ...
                               -103.59   slack (VIOLATED)

and, on the ``hclk`` registers' SE, five buffers in series at -205.8 ps.
The pin now stands beside ``clk`` at the centre of the south edge, and the
tree stage rebuilds the whole net. The tiles hang on a spine of BUFx16f
buffers beside the clock's, the ``hclk`` registers on repeaters along the
south strip and a tree among them, and every other load (flops and clock
gates) on a tree below its nearest spine point, 24 loads a leaf buffer. The
first global route of this run still had the old chain from the centre to
the west strip, which missed the clock gates' SE there by 43.8 ps; the
second one has the whole net rebuilt.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - top-r2 (top-p5 placed, stock tree)
     - top-r3
   * - placement, setup and hold (ideal clocks)
     - -8.1, +3.2
     - +8.6, +3.2
   * - registers' arrival at SS
     - 226 to 663 ps
     - 383.7 to 418.9 ps, mean 404 ps
   * - tile pins against target
     - -29 to +15 ps
     - -10.7 to +5.9 ps
   * - after the tree and repair, setup and hold
     - -112.8 (TNS -23,923), -90.4
     - +29.9, +5.0 (2,242 hold buffers)
   * - global route, after repair
     - not run
     - setup -22.4 (TNS -57.7), hold +4.9, no overflow, 495.9 mm of wire

Every path class passes after the tree on the placement estimates, in both
modes (worst func class in_to_reg at +59.0 ps setup and +8.1 ps hold,
shift hold +5.9 ps).

Wall time at eight threads: floorplan to placement 568 s, tree 405 s,
global route 737 s.

Detailed route and extraction
-----------------------------

The second global route (no overflow, 13.55% of the resources, 495.9 mm of
wire) was routed in detail with the tile's script in 4,106 s at eight
threads and 19.2 GB of memory, to 0 router markers and 0 antenna
violations. Fill took 36 s, the final stage with extraction 55 s and the
stream 17 s (155 cells, the routed tile's GDS merged). The routed picture
is ``runs/top-r3_route.png``.

On the extracted parasitics the top misses in both directions::

   worst slack max -20.38
   tns max -499.95
   worst slack min -24.22
   tns min -568.87

.. list-table::
   :header-rows: 1

   * - item
     - global route estimates
     - extracted, 6_final
   * - setup, func, SS
     - -22.4, TNS -57.7
     - -20.4, TNS -500.0 (u_reset_sync to u_output)
   * - hold, func
     - +4.9 (FF)
     - -24.2 at SS, TNS -568.9 (scan_in[5] to a column register)
   * - hold, shift
     - not read
     - -15.2, TNS -36.5
   * - registers' mean at SS
     - 404 ps (placement estimate)
     - 286.1 ps
   * - tile pins against the mean less 164.5 ps
     - -10.7 to +5.9 ps
     - +9.8 to +70.2 ps
   * - slew over 320 ps
     - 0 after repair
     - 263 pins, up to 490 ps (the bus's stage 2 segments and long-wire buffers)

Three causes stand out in the final report
(``runs/excerpts/top-r3_final_func.txt``):

- The tree was balanced on the placement estimates, with clock wires at
  M5's resistance. Extracted, the tree is about 30% faster, and the branches
  whose delay is mostly delay buffers (the middle channel's column
  registers, up to 12 in series) slow down less than those with long wires.
  The column registers of group 2 now sit about 80 ps after the mean, which
  is the hold miss from ``scan_in[5]``, and the tile pins come 10 to 70 ps
  later than their target. The balancing must be done on the global-route
  estimates or on the extracted tree, as an ECO on the routed database.
- ``u_reset_sync/core_rst_n`` reaches the output registers in the west
  strip through four long-wire buffers in series (126 to 164 ps each), the
  same kind of chain as the scan enable had. It needs a tree of its own.
- The bus's second segments and several long-wire buffers exceed the
  320 ps slew limit once routed (263 pins); the placement and global-route
  repairs had passed them.

Not run on this database: the hand-off views of the top (``make
top-views``), flat timing, the clock figures, the scan and four-state
simulations of the final netlist, IR drop outside sign-off, and an ECO for
the misses above. The top's sign-off run on it is recorded below if it
ended in time.

Sign-off
--------

``signoff run signoff/fre_top.toml -j 6`` on this database, from a
checkout of the run's commit, had not ended when this record was written.
Its lines until then agree with the final report::

   FAIL  slack        29 of 36 items passed, 210 s
           fail setup/func/SS: -0.020383 ns (at least 0), u_reset_sync/core_rst_n$_DFF_P_/QN to u_output/fld_re[8]$_SDFF_PP0_/D; 41 of 10067 endpoints miss, by 0.5 ns in all
           fail hold/func/SS: -0.024655 ns (at least 0), scan_in[5] to u_control_fanout/column_1_shift[30]$_DFF_P_/SI; 43 of 9803 endpoints miss, by 0.5876 ns in all
   FAIL  electrical   7 of 13 items passed, 209 s
           fail slew/func/SS: 263 pins over; worst wire17903/A 0.4904 ns (at most 0.32), wire17909/A 0.4768 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed, 719 s
           fail port_skew/func/SS/clk: 0.075346 ns (at most 0.05), u_control_fanout/column_3_enable[6]$_DFF_P_/CLK at 0.3615, mean 0.2861; 118 of 2500 port registers over
   FAIL  parasitics   0 of 3 items passed, 209 s
           fail SS: 254 of 32780 loaded nets have no or partial parasitics (unrouted or open?): clk_trunk_root, clk_spine_3, clk_spine_2, clk_spine_1, clk_spine_0 and 249 more

The parasitics failure and the netlist reader's stop (``Cannot add cell
`\clk_group_0_gates' because a signal with the same name was already
created``, in gatesim) share one cause: the tree stage gave its nets the
names of the cells that drive them. It is fixed in the stage, not rerun.
Passed by then: lock, size, design, bench, coverage, corners, placement,
grid, macros, routing, exceptions, constrained, sdc and lvs. Each miss
stands in ``signoff/pending``.

Later reading
-------------

The first of the three causes above is wrong. The extraction itself had
left the 254 nets that the tree stage named like their cells without
parasitics, in the flow's own report as in sign-off's (``pin
clk_spine_5:143 not found`` while the SPEF was read), so the tree's
extracted figures here are those of a tree without most of its wires. On
the global routes of this database the registers' mean at SS is 413 ps,
near the placement estimate. See the record of top-r4 to top-r6.
