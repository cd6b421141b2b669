# Andermatt-FRE

Andermatt-FRE is the field retrieval macro of a self-coherent direct-detection
receiver. It takes five 8-bit intensity samples per 1.0 GHz cycle and returns
five complex field estimates (9-bit real and imaginary, upper sideband only)
after 147 cycles, by twelve stages of gradient descent with a Hilbert
projection. It is hardened on ASAP7 in two levels: the stage tile `fre_tile`,
placed twelve times, under the top `fre_top`, which holds the AHB-Lite register
block, the initial-estimate tables, the residual monitor, the control fan-out
and a 513-bit pass-through bus.

<img src="runs/top-r12_route.png" width="640" alt="fre_top after detailed routing, run top-r12">

*fre_top after detailed routing (run top-r12, LANES = 5): the twelve routed
tiles under the top's own wiring on M2 to M7, the pass-through bus straight
on M6 across both rows between the stacks of the M8 straps. The routed,
signed-off tile is drawn in `runs/tile-r3_route.png`.*

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the review table is `doc/design_review.rst`.

## Status

Both levels are signed off on run top-r12, which built the tile and the
top from an empty build with `make tile-final tile-views` and `make
signoff` at eight threads: `signoff run` ends SIGNOFF PASS for `fre_tile`
(590 s at eight jobs, `runs/excerpts/top-r12_tile_signoff.txt`, the same
figures as tile-r3) and for `fre_top` (29 checks, 2,446 s at eight jobs,
`runs/excerpts/top-r12_signoff.txt`). Flat timing across the hierarchy,
the scan flush, the four-state simulation and the other own checks pass on
the same databases. top-r12's figures come from the flow of commit
`d45d79b` and the sign-off configuration of `d12b700`. The older figures
in the table name their runs: the tile's were made at commit `a479abd`,
top-p6's at `a321173` and top-r6's at `37bda63`.
`runs/index.rst` lists every run.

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
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS (tile-r3); again on top-r12's rebuild from an empty build, with the same figures: 27 checks pass and the record is renewed (590 s at eight jobs) | tile-r3, top-r12 |
| top setup after placement (SS, ideal clocks) | WNS no worse than -50 ps | +23.3 ps after repair (top-r6); +31.3 ps (top-p6) | top-r6, top-p6 |
| top hold after placement (FF, ideal clocks) | no miss | +3.6 ps | top-p6 |
| top die | derived from the tile side | 508.2 x 163.9 um, west strip 38 um | top-p5 |
| top cells | 24,000 planned (synthesis at most 1.5 times) | 20,890 and 53 tie cells placed with the monitor flattened (top-p6), before the tree and hold buffers | top-p6 |
| top clock tree | balanced against the tiles' insertion delay | registers' mean 366.4 ps at SS extracted; sign-off's clock checks pass; port registers up to 27.8 ps from the mean at SS, within the plan's 30 ps (`make clock-figures`) | top-r12 |
| top setup after routing (SS, 5% OCV) | no miss | met in every mode and corner (sign-off +23.2 ps, on the monitor's square sums); top-r6 missed by 73.7 ps | top-r12 |
| top hold after routing | no miss | met in every mode and corner (sign-off +4.9 ps at FF); top-r7 missed by 8.4 ps | top-r12 |
| flat timing across the hierarchy | no miss | setup +23.25 ps func at SS, hold +3.43 ps in func and shift at FF (`make flat-timing`); top-r7 missed hold by 13.4 ps | top-r12 |
| top routing, DRC | no marker | 0 router markers, 0 antenna violations; drc passes, its only markers of the rules that stock blocks break too (174 of 867 windows); no pin over the 320 ps slew limit (worst 278 ps; top-r10 had 6 up to 344 ps) | top-r12 |
| top IR drop, GDS | 2.3% in the top grid | 2.12% VDD (14.8 mV), 1.76% VSS (12.3 mV) at 188 mW with the tiles at 14.02 mW each, fed under the bumps' 16 um pads (top-r10 read 4.09% and 4.42% on the grid of 12.5 and 25 um); GDS streamed with the tile's | top-r12 |
| top Vt mix | RVT at least 35%, SLVT at most 25% | RVT 89.3%, LVT 6.1%, SLVT 4.6% of 24,840 cells; TT leakage 37.7 uW (`make vt-mix`) | top-r12 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass, none pending (2,446 s at eight jobs, `runs/excerpts/top-r12_signoff.txt`); top-r10 ended OPEN on ir and electrical | top-r12 |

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
- the top's core reset on a spine and trees of its own, and the tree
  stage's nets named apart from their cells, so that the final netlist and
  its parasitics are read whole (top-r6 sign-off: parasitics and clocks
  pass);
- the pass-through bus: every segment from a repeater is guided straight on
  M6 along its driver's row, which clears top-r6's 73.7 ps setup miss and
  all 231 slew misses on the bus (top-r7, record
  `runs/top-r7-bus-guides.rst`);
- the top's sign-off configuration and bench: `[[crossing]]` entries for
  every crossing (crossings pass), `htrans[0]` allowed as unread, the
  tiles' rewired scan inputs held at 0 (equiv and rtl pass), and a bench
  that judges `scan_out` by what drives it, with a scan probe at the end of
  every run (bench, gatesim and power pass on the final netlist, mutants 3
  of 3);
- the top's hand-off views: LEF and Liberty at SS, TT and FF written by
  `make top-views` from the final database (top-r9, top-r10, top-r12);
- the grid's stacks from M5 to M8 at eight cut rows, with M7 landings
  extended over the outer V7 cuts, which clears top-r7's 300 M6.W.2 and 85
  V7.M7.EN.1 markers (top-r9, record `runs/top-r9-grid-hold.rst`);
- hold at the top's boundary: repair takes the data inputs' minimum delays
  15 ps earlier and gives the registers behind a tile's outputs 18 ps of
  hold uncertainty, so sign-off hold, flat timing and the port-register
  skew are met (top-r9 on);
- static IR drop: M8 and M9 straps of 2.0 um, both every 7.2 um, and feed
  points on every strap of a rail under each bump's pad bring the drop to
  2.12% on VDD and 1.76% on VSS with the tiles' own power counted (top-r12,
  record `runs/top-r12-grid-slew.rst`; top-r10 read 4.09% and 4.42%). The
  bus bits keep off the stacks' M6 landings rather than off the whole M8
  strap, so all 513 still find heights;
- slew: the drivers of long nets are made four-fold before the global
  route, which clears top-r10's 6 misses on the column 0 configuration nets
  (top-r12: no pin over the limit, worst 278 ps);
- the sign-off of both levels: SIGNOFF PASS for `fre_tile` and `fre_top`
  on top-r12, with nothing pending, and their figures renewed in
  `runs/signoff.csv` with `--record`;
- `make signoff` on top-r12 from an empty build (wall times in
  `runs/top-r12-grid-slew.rst`). Its first two starts stopped at the top's
  global route stage on the new driver script, which was fixed, and make
  went on from that stage. The third start's top sign-off was stopped
  when its electrical check failed only on a pending row that nothing
  failed under any more. The fourth, `make signoff SIGNOFF_FLAGS=--record`,
  found every stage up to date and ran the sign-off of both levels and all
  the own checks;
- the own checks on top-r12's final databases: flat timing, the scan flush
  through the 16 top and 4 tile chains (SCAN PASS), the four-state
  simulation (XCHECK PASS), the Vt mix and leakage, the clock figures and
  both floorplan checks;
- CI: `.ci/run` from a clean checkout with an empty HOME passed in 16 min
  10 s at commit `e5f1698` (see Test); the commit after it changes only
  records and this file.

Open:
- The ECO stage (`make top-eco`, not in the chain to GDS) retries its
  detailed route after DRT-1231 with the failing cell's nets taken up; the
  retry has not yet run (a first test failed to find the cell by name, the
  second was stopped), and each attempt takes about an hour at the top.
- Synthesis drops 33 monitor registers that are only ever loaded with
  zero; the argument that they are read only after a load is not proved.
- The Vt recovery has not been run; both levels are far above the RVT
  floor, so the TT leakage before and after is one figure.
- The tile's hold ECO stage stopped twice in detailed routing on DRT-1231
  (tile-r2) and is kept out of the chain to GDS (`make tile-eco`).
- `make signoff` has not yet run in one start from a clean checkout.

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
  checks the top's wires against the tile's there (top-r1). The global
  router used that edge for bus segments (top-r7 probes).
- The global route stage's repairs and reports still read the global
  router's own routes of the bus, not its guides, so their bus figures are
  pessimistic.
- The top bench sees only the `hclk` scan chain end to end in its scan
  probe, because the tiles run as RTL in the final-netlist simulations;
  equiv and rtl compare the tiles' rewired scan inputs only at 0.
- The top's sign-off counts each tile at the power of the tile's own run
  in `build/signoff/fre_tile`; a top run without it reads the tiles at no
  power and a far lower IR drop (top-r7).
- The boundary hold margins cost 877 more hold buffers at the tree stage
  (3,056 on top-r9 against 2,179 on top-r7).
- The ECO stage's retry reads the failing pin from the router's own output
  (`tee -file`), so a change of that message's wording stops it.
- The top's IR drop on VDD is 0.18% under the top grid's share (top-r12),
  and it rests on the bump plan's feed points: a chip whose bumps stand
  elsewhere must write the sources again from its own coordinates.
- The long-net driver rule picks nets by their pins' span, not by their
  slew, and made 109 drivers four-fold on top-r12. Setup at sign-off fell
  from +39.0 ps (top-r10) to +23.2 ps on the monitor's square sums; the
  cause was not traced.
- At the top, drc runs the deck on 174 of the die's 867 windows, the
  command's sample; the other windows have not been run.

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
| `make signoff` | both levels to GDS, the full sign-off of each, and the own checks, with wall times; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` after a change that moves the figures |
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
