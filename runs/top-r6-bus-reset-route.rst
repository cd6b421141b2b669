top-r4 to top-r6: the core reset tree, the bus on M6, and the routed top
=========================================================================

These runs start from the netlist with the monitor flattened (top-p6) and
the signed-off tile's views, with ``make NUM_CORES=8`` and eight threads
throughout. They take up the three causes that top-r3's extracted timing
pointed at. Slack is in ps, setup at the slow corner and hold at the fast
one, in func, on the placement or global-route estimates unless a row says
otherwise.

What top-r3's extraction really showed
--------------------------------------

top-r3's final report read the tree about 30% faster than the estimates
and its tile pins 10 to 70 ps late. That was not the tree. The tree stage
of top-r3 named 254 nets like the cells that drive them, so the SPEF's
nodes (``clk_spine_5:143``) matched no pin, and the report's own session
warned about it::

   [WARNING STA-1652] build/fre_top/6_final.spef line 591344, pin clk_spine_5:143 not found.

Those nets, the spine and every group root among them, were timed with no
wire at all. Sign-off's parasitics check failed on the same nets. The
branches whose delay is mostly wire (the strips and the tile drivers) came
out early, and those made of delay buffers came out late, which is the
skew and the hold misses that top-r3 recorded. The tree itself was not
rebalanced for these runs. Its nets now carry a suffix and are extracted.
On top-r3's own databases the registers' mean at SS read 404 ps on the
placement estimates, 413 ps on the global routes, and 286 ps in the broken
extraction.

Core reset
----------

``core_rst_n`` had reached the west strip's output registers through four
wire buffers of 43 to 85 loads each::

   57   42.7058    0.1052    0.0459    0.4794 ^ u_reset_sync/_5_/Y (INVx11_ASAP7_75t_R)
   54   48.6460    0.0455    0.1262    0.6056 ^ wire15331/Y (BUFx16f_ASAP7_75t_R)
   43   47.8920    0.0478    0.1547    0.7604 ^ wire15330/Y (BUFx16f_ASAP7_75t_R)
   50   44.7924    0.0467    0.1453    0.9057 ^ wire15329/Y (BUFx16f_ASAP7_75t_R)
   85   56.7323    0.0624    0.1637    1.0694 ^ u_output/wire15328/Y (BUFx16f_ASAP7_75t_R)
                                       -0.0204   slack (VIOLATED)

The tree stage now rebuilds it as it does ``scan_en``: a spine of BUFx16f
buffers along the middle channel one row below the clock's, and a tree of
at most 24 loads a leaf below each spine point::

   core_rst_n: 54 loads below spine point 1 in 2 levels
   core_rst_n: 232 loads below spine point 0 in 2 levels

Pass-through bus
----------------

top-r3's 263 slew misses were all on the bus's segments or on wire buffers
that repair had put into them. Each segment is about 155 um. Over a tile
only M6 runs horizontally, at 11.9 ohm/um, and a straight M6 segment
driven by a BUFx8 stays far below the 320 ps limit. The router had instead
taken most segments round through the strips and the middle channel on M2
(46 ohm/um) and M4 (20 ohm/um). One extracted segment of top-r3 ran 147 um
on M4 in the middle channel, with 4.4 kohm and 51 fF.

The runs, each stopped at global route once its figures were read:

- top-r4 placed the repeaters at heights spread evenly over the two tile
  rows, in the bits' order, and added a slew margin of 20% to the repair
  at global route. Repair then put 595 wire buffers on the bus, which were
  legalized into the middle channel and pulled the segments onto M2 there.
  Setup after repair was -75.2 ps, on two bus bits.
- top-r5 kept the bus's segments out of the repair at global route
  (``set_dont_touch`` on their nets), stopped derating M6 and M7, and kept
  the bits off the heights of the M8 straps, first by 0.2 um and then, in
  a second global route, by one routing cell. Setup +6.8 ps, hold +5.7 ps,
  but 528 of the 1,539 segments still ran mainly on M2 or M4, with 97 slew
  misses on the global-route estimates, up to 441 ps.
- top-r6 also puts every repeater on a legal site of its row and fixes it,
  because legalization had moved 57 of them onto a strap's height.

Global-route probes on those databases, in scratch sessions of four
threads that are not part of the flow:

.. list-table::
   :header-rows: 1

   * - probe
     - segments mainly on M6
     - worst setup before repair
   * - top-r4's tree database, M6 derated by 0.25 (stock)
     - 602 of 1,539
     - -126.2
   * - top-r4's, M6 and M7 not derated
     - 993
     - -22.2
   * - top-r4's, not derated, repeaters moved off the straps' heights
     - 1,023
     - -45.9
   * - top-r5's, not derated, ``global_route -resistance_aware``
     - 1,009
     - +1.1
   * - top-r6's, not derated, stage 2 flops moved to their bits' heights
     - 1,057
     - -33.1

With zero congestion iterations, every overflow the global router reports
lies in a routing cell (0.57 um) under an M8 strap, where the stacks from
the tiles' M5 straps up to M8 close M6 (capacity 0), and every net in them
is a bus segment: 119 on top-r5's database, 209 on top-r6's. On top-r5's
global route, a segment whose two repeaters stand at 40.5 um, in the middle
of the south row and clear of every strap, ran 28 um down into the south
strip and along it on M2. Why the rip-up sends segments with straight,
clear paths that far round is not found. The fixes above leave about a
third of the segments off M6, and the slew misses stay.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - top-r3
     - top-r6
   * - placement, setup and hold (ideal clocks)
     - +8.6, +3.2
     - +23.3 (repair), hold not read
   * - after the tree and repair, setup and hold
     - +29.9, +5.0 (2,242 hold buffers)
     - +34.5, +5.2 (2,179 hold buffers)
   * - global route after repair
     - -22.4 (TNS -57.7), +4.9
     - +20.8, +5.5
   * - bus segments mainly on M6 at global route
     - not read
     - 1,028 of 1,539
   * - bus slew misses at global route
     - 0 read by repair
     - 98, up to 438 ps
   * - overflow, wire
     - 0, 495.9 mm
     - 0, 468.5 mm

Wall time at eight threads: repair 114 s, detailed placement 37 s, tree
263 s, global route 554 s.

Detailed route and extraction
-----------------------------

top-r6's global route was routed in detail in 3,906 s at eight threads
and 18.4 GB, to 0 router markers and 0 antenna violations. Fill and the
final stage, with extraction, were run from the flow's stage scripts in a
session of four threads while the ECO below held the other eight, and the
stream, final reports and picture by ``make top-final``.

.. list-table::
   :header-rows: 1

   * - item
     - top-r3 (extraction without the tree's wires)
     - top-r6
   * - setup, func, SS
     - -20.4, TNS -500.0 (core reset)
     - -73.7, TNS -136.9, 5 endpoints (bus)
   * - hold, func, FF (sign-off)
     - -21.6
     - -8.1, one endpoint (``scan_in[0]``)
   * - setup and hold, shift
     - hold -15.2
     - +449.4, +6.8
   * - slew over 320 ps (sign-off, SS)
     - 263 pins, up to 490 ps
     - 231 pins, up to 510 ps, all on the bus
   * - registers' mean clock at SS
     - 286.1 (wires missing)
     - 359.9
   * - port-register skew (sign-off clocks)
     - 75.3 at SS, fail
     - pass

The worst setup path (``runs/excerpts/top-r6_final_func.txt``) crosses the
die in three segments of 270 to 280 ps each, where a straight M6 segment
takes well under 100 ps::

     1   39.67   27.51   68.88  600.66 ^ bus_bank0_21510973/Y (BUFx8_ASAP7_75t_R)
     1   38.98   47.47  279.20  879.86 ^ bus_bank1_21510974/Y (BUFx8_ASAP7_75t_R)
     1   39.44   49.36  270.49 1150.35 ^ bus_bank2_21510975/Y (BUFx8_ASAP7_75t_R)
                427.27  139.12 1289.47 ^ u_passthrough_east/g_group[13].data[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                -73.69   slack (VIOLATED)

The ECO stage read top-r6's extraction (setup -73.7, hold -8.4), added or
resized 22 cells for 11 slew misses off the bus, 5 setup endpoints and one
hold endpoint, and routed 363 nets again. Its detailed route stopped
after about half an hour::

   [ERROR DRT-1231] Pin u_passthrough_west/g_group\[17\].data\[15\]$_DFF_P_/SI does not have access point

so no ECO database was written, and the stage is kept out of the chain to
GDS (``make top-eco``). The tile's ECO stopped the same way (tile-r2). A first run of the stage on top-r3's routed database
reached its detailed route with 78 cells changed and 1,465 nets to route;
it was stopped after 50 minutes at four threads.

Sign-off
--------

``signoff run signoff/fre_top.toml -j 6`` on top-r6. It is the first top
sign-off whose netlist reader and extraction take the whole design, so
several checks ran on the top for the first time::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  design       14 of 14 items passed, 45 s
   FAIL  structure    5 of 6 items passed, 56 s
   PASS  placement    4 of 4 items passed, 202 s
   FAIL  equiv        5 of 6 items passed, 202 s
   PASS  bench        15 of 15 items passed, 301 s
   PASS  parasitics   3 of 3 items passed, 315 s
   FAIL  electrical   7 of 13 items passed, 316 s
   FAIL  slack        31 of 36 items passed, 322 s
   PASS  corners      11 of 11 items passed, 331 s
   PASS  grid         7 of 7 items passed, 342 s
   ERROR power        0 of 1 items passed, 475 s
   ERROR ir           0 of 1 items passed, 475 s
   PASS  macros       7 of 7 items passed, 476 s
   FAIL  crossings    1 of 2 items passed, 612 s
   PASS  routing      6 of 6 items passed, 644 s
   PASS  lvs          7 of 7 items passed, 684 s
   PASS  exceptions   3 of 3 items passed, 726 s
   PASS  clocks       16 of 16 items passed, 726 s
   PASS  constrained  19 of 19 items passed, 727 s
   PASS  coverage     3 of 3 items passed, 730 s
   PASS  sdc          23 of 23 items passed, 730 s
   FAIL  gatesim      11 of 22 items passed, 853 s
   FAIL  rtl          5 of 6 items passed, 964 s

The failures, each a row in ``signoff/pending``::

   error run: the workload test=workload,hclk_phase_ps=370 fails on the final netlist: BENCH FAIL scan_out is d48f, not 0 (time 1.000 ns, clk edge 1); see /var/cache/andermatt-fre/r6/signoff/fre_
   fail hold/func/FF: -0.00808 ns (at least 0), scan_in[0] to u_passthrough_west/g_group[14].data[1]$_DFF_P_/SI; 1 of 9730 endpoints miss, by 0.00808 ns in all
   fail macros: 48 of 1740 macro inputs differ from the RTL: u_tile_9/scan_in[0], u_tile_9/scan_in[1], u_tile_9/scan_in[2], u_tile_9/scan_in[3], u_tile_8/scan_in[0] and 43 more
   fail macros: 48 of 1740 macro inputs differ from the synthesised netlist: u_tile_9/scan_in[0], u_tile_9/scan_in[1], u_tile_9/scan_in[2], u_tile_9/scan_in[3], u_tile_8/scan_in[0] and 43 more
   fail setup/func/SS: -0.073688 ns (at least 0), u_passthrough_west/g_group[13].data[6]$_DFF_P_/QN to u_passthrough_east/g_group[13].data[6]$_DFF_P_/D; 5 of 9994 endpoints miss, by 0.1369 ns in 
   fail slew/func/SS: 231 pins over; worst bus_bank1_42911616/A 0.5099 ns (at most 0.32), bus_bank1_31911286/A 0.5071 ns (at most 0.32)
   fail unlisted/func: 146 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_sync.release_n[1] (clk), u_control_fanout.acknowledge (clk) to u_registers.u_acknowledge_sync.firs
   fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": htrans[0]

Later, ``PASS  mutants      3 of 3 items passed, 2646 s``. The run had not
ended when this record was written: drc was still running, and its line
is not recorded here. The setup and slew misses come from the
bus's routes; the one hold miss is an input path that the ECO's hold
repair takes up. The other failures concern the top's sign-off
configuration and bench, which these checks reach now for the first time.
Not run on this database: the top's hand-off views, flat timing, the
clock figures, and the scan and four-state simulations of its netlist.
