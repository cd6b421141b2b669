# Andermatt-FRE

Andermatt-FRE is the field retrieval macro of a self-coherent direct-detection
receiver. It takes five 8-bit intensity samples per 1.0 GHz cycle and returns
five complex field estimates (9-bit real and imaginary, upper sideband only)
after 147 cycles, by twelve stages of gradient descent with a Hilbert
projection. It is hardened on ASAP7 in two levels: the stage tile `fre_tile`,
placed twelve times, under the top `fre_top`, which holds the AHB-Lite register
block, the initial-estimate tables, the residual monitor, the control fan-out
and a 513-bit pass-through bus.

<img src="runs/top-r3_route.png" width="640" alt="fre_top after detailed routing, run top-r3">

*fre_top after detailed routing (run top-r3, LANES = 5): the twelve routed
tiles under the top's own wiring on M2 to M7. The routed, signed-off tile
is drawn in `runs/tile-r3_route.png`.*

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the review table is `doc/design_review.rst`.

## Status

`fre_tile` is signed off: `signoff run signoff/fre_tile.toml` ends SIGNOFF
PASS on its routed database and GDS (run tile-r3). `fre_top` is routed to
GDS with 0 router markers (run top-r3) but misses setup by 20.4 ps and hold
by 24.2 ps on its extracted parasitics, and its sign-off run stops on the
written netlist, so the macro is **not signed off**. Figures come from the
runs named in the table. The tile's were made at commit `a479abd`, top-r3's
at commit `6cd23fe` (whose clock tree names some nets like their cells,
which the sign-off's netlist reader refuses; fixed after it), and top-p6's
at `a321173`. `runs/index.rst` lists every run.

RTL freeze is declared at commit `9deb287`, the last change of `rtl/`.
Later RTL changes need a reason from a report, a review or a failing test.
The outlines are fixed with it: the tile core is 65.88 um square at 60%
starting utilization (die 68.04 um square, 4,629.4 um2), and the top die is
508.2 x 163.9 um (83,294 um2), derived from the tile side.

| target | required | measured | run |
|---|---|---|---|
| tile latency | at most 14 cycles | 12 | tile bench, figure `bench_latency_cycles` (tile-r3 sign-off) |
| tile lane rate | 100% | 100% | tile bench, run `workload` |
| macro latency | at most 180 cycles | 147 | top bench, figure `bench_latency_cycles` |
| macro throughput | at least 4 samples per cycle | 5 (LANES = 5) | top bench, run `workload` |
| line and branch coverage | 90% at each level | 100% of lines and branches at both levels | signoff `--only coverage`, tile-r3 sign-off |
| bench mutants | 85% of 30, 70% of 20 | 30 of 30 and 20 of 20 at both levels | tile-r3 sign-off, top-m1 |
| tile setup after routing (SS, 5% OCV, 30 ps) | no miss | +1.8 ps (TT +42.5, FF +65.2) | tile-r3 |
| tile hold after routing (FF) | no miss | +0.011 ps in func and shift | tile-r3 |
| tile starting utilization | 60% | 60.22% (core 65.88 um square, die 68.04 um), 63.9% routed | tile-p4, tile-r3 |
| tile routing, DRC, LVS | no marker | 0 router markers, drc and lvs pass (metal traced to the cells' pins, no device deck) | tile-r3 |
| tile IR drop | 0.7% | 0.25% (1.7 mV) at 14.0 mW | tile-r3 |
| tile Vt mix | RVT at least 35%, SLVT at most 25% | RVT 93.1%, LVT 4.1%, SLVT 2.8% of 18,535 cells; TT leakage 22.2 uW | tile-r3 (`make vt-mix`) |
| tile clock | | mean arrival 164.5 ps SS, skew 49.9 ps, port registers 10.2 ps from the mean | tile-r3 (sign-off, `make clock-figures`) |
| tile size | about 22,000 cells | 17,662 synthesised, 18,537 placed | tile-r3 |
| top setup after placement (SS, ideal clocks) | WNS no worse than -50 ps | +8.6 ps with the top-p5 netlist; +31.3 ps with the monitor flattened | top-r3, top-p6 |
| top hold after placement (FF, ideal clocks) | no miss | +3.2 ps; +3.6 ps | top-r3, top-p6 |
| top die | derived from the tile side | 508.2 x 163.9 um, west strip 38 um | top-p5 |
| top cells | 24,000 planned (synthesis at most 1.5 times) | 27,079 placed with clock, hold and repair buffers (top-r3, top-p5 netlist); 20,890 and 53 tie cells placed with the monitor flattened (top-p6) | top-r3, top-p6 |
| top clock tree | balanced against the tiles' insertion delay | registers 383.7 to 418.9 ps at SS, tile pins -10.7 to +5.9 ps of target on placement estimates; extracted, the tile pins are 9.8 to 70.2 ps late and column registers 80 ps late | top-r3 |
| top setup after routing (SS, 5% OCV) | no miss | -20.4 ps, TNS -500.0 ps (reset synchroniser to the output registers) | top-r3 |
| top hold after routing | no miss | -24.2 ps func, -15.2 ps shift | top-r3 |
| top routing, DRC | no marker | 0 router markers, 0 antenna violations; 263 pins over the 320 ps slew limit | top-r3 |
| top IR drop, GDS | requirement 7 | GDS streamed with the tile's; IR drop not measured | top-r3 |
| top sign-off | SIGNOFF PASS | not ended at landing; slack, electrical, clocks (port skew 75.3 ps) and parasitics fail, the netlist reader stops on nets named like cells; lock, size, design, bench, coverage, corners, placement, grid, macros, routing, exceptions, constrained, sdc and lvs pass | top-r3 |

Closed:
- the specification and interface, the review table (R1 to R12, and S1 to S3
  of the second review), the bit-exact model and its tests;
- the RTL and benches of both levels, with the sign-off command's design,
  bench, mutants and coverage checks passing at both levels;
- the constraints of both levels by mode, with the sign-off configurations'
  port budgets;
- LANES = 5, set from the first synthesis count (runs tile-s2, tile-p4);
- the tile from synthesis to GDS with `make tile-final`, signed off in
  full (tile-r3), with hand-off views (LEF, Liberty at SS, TT and FF, one
  corner a session, from an SDC without `set_driving_cell`) written by
  `make tile-views` from the routed database;
- the top placed within the target at five lanes (top-p5): the scan enable
  tree rebuilt in the tile, the pass-through bus banked in the column
  channels by script, tie cells split;
- scan: sixteen top chains and four tile chains stitched by location, each
  flushed in simulation (scan-t2 on the placed top, scan-t1 and tile-r3 on
  the placed and the final tile);
- the four-state simulation of the synthesized and the placed netlists
  (xcheck-g1, xcheck-g2), and of the final tile under the placed top
  (tile-r3);
- the project's own checks, each seen to fail once on a bad input: tile
  and top floorplan checks (check-f1, check-f2), flat timing (check-t1), Vt
  mix and leakage (check-v1), clock figures (check-c1), IR feed points under
  the bumps written into the top's sign-off configuration (check-i1);
- CI: `.ci/run` from a clean checkout with an empty HOME passed in 23 min
  15 s at commit `e4161da` (see Test).

Open:
- The top's closure. Run top-r3 routed the top with the hand-built clock
  spine and the rebuilt scan enable, but was balanced on placement
  estimates: extracted, it misses setup by 20.4 ps (a chain of long-wire
  buffers on the core reset to the west strip) and hold by 24.2 ps (column
  registers 80 ps late), with 263 slew misses on the bus's second segments
  and long-wire buffers. The next run balances the tree on global-route
  estimates, gives the core reset a tree of its own, and repairs slew after
  routing by an ECO stage.
- The flattened monitor (top-p6) is merged but not yet routed; top-r3 used
  top-p5's netlist. Synthesis now drops 33 monitor registers that are only
  ever loaded with zero; the argument that they are read only after a load
  is not proved.
- No top sign-off has run to its end: on top-r3 the netlist reader stopped
  on nets that had the names of their driving cells (fixed in the tree
  stage, not rerun). The top's hand-off views, flat timing, the clock
  figures, IR drop and the scan and four-state simulations have not run on
  a final top netlist, and `make signoff` has not run end to end.
- The Vt recovery has not been run; both levels are far above the RVT floor.
- The tile's hold ECO stage stopped twice in detailed routing on DRT-1231
  (tile-r2) and is kept out of the chain to GDS (`make tile-eco`).

Known weaknesses:
- The tile meets hold at FF by 0.011 ps, so it has none of the 4 to 6 ps
  margin that flat timing has been seen to need inside a block.
- `repair_tie_fanout -max_fanout 16` gave every tied input its own tie cell
  (53 tie cells remain with the monitor flattened).
- The reset synchroniser has no mutants (top-m1), and two of the top's reset
  protections rest on a timing argument in the specification rather than on
  a failing test.
- Verilator's random start state may leave some flops unrandomised where
  modules are inlined, so the random-start runs cover R7 less fully than
  they appear to.
- The monitor's 53-bit sum has under one bit of margin at five lanes over
  the longest window.
- The project's flop models used by the four-state check take data on a
  clock behind a gate with an unknown enable as on a real edge (xcheck-g2).
- The platform's fast-corner Liberty for the SIMPLE cells (RVT) carries a
  different date from the slow one, and OpenSTA warns (STA-1111) of arcs of
  XOR, XNOR and half-adder cells that differ between the two.
- The tile's LEF leaves its bottom 1.06 um open on M1 to M5, and nothing
  checks the top's wires against the tile's there (top-r1).

## Tools

The project needs the installed `signoff` command (the sign-off of every
level; only SIGNOFF PASS counts), OpenROAD and OpenROAD-flow-scripts with its
ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout's
Python module (for the layout pictures), GNU make and Python 3 with NumPy.

## Test

    make ci

runs, two jobs at a time:
- the model tests;
- the sign-off command's lock, design, bench, mutants and coverage checks
  at both levels;
- the tile flow through global placement and its scan stitch, and the top
  flow through its own, each failing on an unconstrained endpoint, a
  constraint that matches nothing, an illegal macro or an unconnected
  supply, with the floorplan and scan check of each level;
- `signoff run --early` on both stitched databases;
- the four-state simulation of the synthesized netlists (`make xcheck`) and
  the scan shift simulation of the placed tile (`make scan-tile`).

The tile's placed views feed the top in CI, which stops short of routing.

Other targets, each at the pinned eight threads:

| target | what it makes |
|---|---|
| `make tile-place`, `make top-place` | each level through detailed placement, with reports and picture |
| `make tile-final` | the tile to GDS: tree, global and detailed route, fill, extraction, stream, final reports and picture |
| `make tile-views` | the tile's LEF and Liberty at SS, TT and FF from its routed database, for the top |
| `make top-final`, `make top-views` | the top to GDS, and its views for chip integration |
| `make signoff` | both levels to GDS, the full sign-off of each, and the own checks, with wall times |
| `make flat-timing`, `make vt-mix`, `make clock-figures`, `make ir-sources` | flat timing across the hierarchy, threshold mix and TT leakage, clock insertion and port-register skew, IR feed points |
| `make scan-tile`, `make scan-top`, `make xcheck` | scan flush simulation of each level and four-state simulation, on the stage that `SCAN_STAGE` or `XCHECK_STAGE` names |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| model/ | bit-exact Python model, its tests, and the vector generators |
| tb/ | self-checking testbenches |
| tests/cases/ | generated vectors (see the first line of each file) |
| constraints/ | SDC by level and mode |
| flow/ | ORFS synthesis settings and the Tcl stages of each level |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration and locked limits |
| doc/ | specification, interface, review |
| runs/ | run table, run records, report excerpts, pictures |
