# Andermatt-FRE

Andermatt-FRE is the field retrieval macro of a self-coherent direct-detection
receiver. It takes five 8-bit intensity samples per 1.0 GHz cycle and returns
five complex field estimates (9-bit real and imaginary, upper sideband only)
after 147 cycles, by twelve stages of gradient descent with a Hilbert
projection. It is hardened on ASAP7 in two levels: the stage tile `fre_tile`,
placed twelve times, under the top `fre_top`, which holds the AHB-Lite register
block, the initial-estimate tables, the residual monitor, the control fan-out
and a 513-bit pass-through bus.

<img src="runs/top-r15_route.png" width="640" alt="fre_top after detailed routing, run top-r15">

*fre_top after detailed routing (run top-r15, whose layout release 1.0's
top-r16 repeats): the twelve tiles and the top's cells coloured by unit, over
the top's routed wires in light grey. The routed tile is drawn in
`runs/tile-r3_route.png`.*

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, and the
review table is `doc/design_review.rst`.

## Release 1.0

Release 1.0 is commit `c974457`, signed off by run top-r16
(`runs/top-r16-release.rst`). A fresh clone with an empty build folder ran
one `make signoff SIGNOFF_FLAGS=--release` at eight threads in 3 h 03 min.
Both levels ended SIGNOFF PASS with the `lock` and `record` checks judged
(the tile 28 checks, the top 30), and every own check passed: flat timing,
the Vt mix, clock figures, the four-state simulation, the scan flush of both
levels and both floorplan checks. The table below comes from top-r16.

The commits after `c974457` change records and documents only. The
release's tile views match those of top-r14 and its top views those of
top-r15, earlier builds of the same flow (record repro-p2): the netlists,
DEF, abstracts, Liberty and SDC byte for byte, the SPEF and GDS but for
their dates. The databases themselves differ from global route on, while
the DEF written from each stage's database repeats.

RTL freeze stands at commit `9deb287`. The outlines are fixed with it and
are now the specification's goals on `die_area_um2` at each level.
`runs/index.rst` lists every run.

| target | required | measured | run |
|---|---|---|---|
| tile latency | at most 14 cycles | 12 | tile bench, figure `bench_latency_cycles` |
| tile lane rate | 100% | 100% | tile bench, run `workload` |
| macro latency | at most 180 cycles | 147 | top bench, figure `bench_latency_cycles` |
| macro throughput | at least 4 samples per cycle | 5 (LANES = 5) | top bench, run `workload` |
| line and branch coverage | 90% at each level | 100% of lines and branches at both levels | sign-off, coverage |
| bench mutants | 85% of 30, 70% of 20 | 30 of 30 and 20 of 20 at both levels | sign-off, mutants |
| tile outline | 4,600 to 4,660 um2 | 4,629.4 um2 (68.04 um square, core 65.88 um at 60.2% starting utilization) | sign-off goal `die_area_um2` |
| tile setup (SS, 5% OCV, 30 ps) | no miss | +1.81 ps (TT +42.5, FF +65.2) | sign-off |
| tile hold (FF) | no miss | +0.011 ps in func and shift | sign-off |
| tile routing, DRC, LVS | no marker | 0 router markers; drc and lvs pass (metal traced to the cells' pins, ASAP7 has no device deck) | sign-off |
| tile IR drop | 0.7% | 0.25% (1.72 mV) at 14.01 mW | sign-off |
| tile Vt mix after recovery | RVT at least 35%, SLVT at most 25% | RVT 96.3%, LVT 0.9%, SLVT 2.8% of 18,535 cells (93.1%, 4.1%, 2.8% before); TT leakage 22.20 to 21.63 uW | `make vt-mix` |
| tile size | about 22,000 cells | 17,662 synthesised, 18,537 placed | sign-off |
| top outline | 83,000 to 83,600 um2 | 83,290 um2 (508.24 x 163.88 um) | sign-off goal `die_area_um2` |
| top setup (SS, 5% OCV) | no miss | +12.17 ps in func (TT +137.7, FF +194.7); +32.94 ps on the flow's extraction before the leakage recovery | sign-off |
| top hold (FF) | no miss | +6.69 ps in func and shift | sign-off |
| flat timing across the hierarchy | no miss | setup +12.17 ps func at SS, +371.30 ps shift; hold +6.69 ps in func and shift at FF, +6.95 ps across a tile edge | `make flat-timing` |
| top routing, DRC, LVS | no marker | 0 router markers; drc and lvs pass (the command's sample of the die's windows); no pin over the 320 ps slew limit (worst 280 ps) | sign-off |
| top IR drop | 2.3% in the top grid | 2.11% VDD (14.8 mV at `u_tile_7`), 1.75% VSS at 187.92 mW, fed under the bumps' 16 um pads | sign-off |
| top Vt mix after recovery | RVT at least 35%, SLVT at most 25% | RVT 96.7%, LVT 0.2%, SLVT 3.1% of 24,695 cells (89.6%, 6.1%, 4.3% before); TT leakage 37.09 to 30.08 uW | `make vt-mix` |
| macro TT leakage (top and twelve tiles) | reported before and after recovery | 303.49 uW before, 289.64 uW after (RVT 92.7% to 96.3%) | `make vt-mix` |
| top clock | port registers within 30 ps of the mean | 20.2 ps from the mean at SS, 14.8 ps at FF | `make clock-figures` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS: 30 checks with `--release` (2,287 s at 8 jobs) | sign-off |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks with `--release` (389 s) | sign-off |
| scan | every chain flushed | SCAN PASS: the tile's 4 chains and the top's 16 chains (2,816 cycles) on the final netlists | `make scan-tile`, `make scan-top` |
| four-state simulation | no control output unknown after reset | XCHECK PASS on the final netlists, 600 cycles | `make xcheck` |

Closed:
- release 1.0 (commit `c974457`, run top-r16): one clean `make signoff`
  with `--release`, SIGNOFF PASS at both levels and every own check
  passing, and its views repeating those of earlier builds (repro-p2);
- the specification and interface, the review table (R1 to R12, and S1 to S3
  of the second review), the bit-exact model and its tests;
- the RTL of both levels, frozen at commit `9deb287`, with the outlines
  (tile die 68.04 um square, top die 508.24 x 163.88 um);
- the benches of both levels, with the sign-off command's design, bench,
  mutants and coverage checks passing at both levels;
- the constraints of both levels by mode, and the sign-off configurations'
  port budgets;
- both levels from synthesis to GDS by the project's own Tcl stages, with
  scan stitched by location (16 top chains, 4 tile chains), the top's clock
  tree balanced against the tile's insertion delay, the 513-bit bus banked
  and guided on M6, and the grid of 2.0 um M8 and M9 straps every 7.2 um;
- the leakage recovery, a stage of each level in the chain to GDS
  (`flow/scripts/vt_recovery.tcl`); what it leaves alone, and why, is in the
  specification's Vt plan;
- abstracts that obstruct M1 to each level's top routing layer over the
  whole die, with the top's M8 straps as obstructions and its M9 straps as
  the supply pins, and a top floorplan check that fails on any top shape on
  M1 to M5 inside a tile off that tile's pins (record `check-f3`);
- the ECO stages of both levels (`make tile-eco`, `make top-eco`), each run
  on its level's routed database (records `eco-t1` and `eco-t2`); at the
  top the stage added 2 slew buffers and routed to 0 markers in 73 minutes;
- the own checks, each seen to fail once on a bad input: floorplan checks
  (check-f1, check-f2, check-f3), flat timing (check-t1), Vt mix and
  leakage (check-v1), clock figures (check-c1), IR feed points (check-i1),
  scan flush (scan-t1, scan-t2), four-state simulation (xcheck-g1,
  xcheck-g2);
- the proof that the 33 monitor registers which synthesis ties to zero
  change no monitor output after a reset in function mode (`make
  monitor-proof`, k-induction in SymbiYosys, record `proof-m1`; scan mode
  and the netlist itself are not covered), with its self-test failing on a
  copy whose stage 2 tag is a stage early;
- the hand-off views, built by `make handoff` from the final databases
  (see below), and the integration notes;
- CI: `.ci/run` from a clean checkout with an empty HOME passed in 1,073 s
  at commit `7883030` (and in 1,043 s at `c974457`, the release); a run at `0d021c3` failed once in the top's synthesis, where ORFS's `mem_dump.py` read Yosys's `mem.json` as malformed JSON, a file that read whole and equal to the release build's afterwards.

Open:
- The databases (`.odb`) of two builds differ from global route on,
  most likely because `pin_access` at eight threads stores its access
  points in another order (record repro-p2). Their DEF and the views
  repeat, so two builds are compared by DEF and views, not by database.
- The ECO's retry from the guides (on DRT-1231) has never been needed, at
  either level, so it has not run.

Known weaknesses:
- The tile meets hold at FF by 0.011 ps, so it has none of the 4 to 6 ps
  margin that flat timing has been seen to need inside a block. The tile's
  ECO raised it to 0.10 ps (eco-t1) but is not in the chain to GDS.
- The leakage recovery gains little in the tile (2.6% of its TT leakage), because
  the tile was already 93% RVT and the stage leaves its 486 SLVT clock
  buffers and its registers alone.
- The top's leakage recovery uses a 10 ps setup margin, so the top's
  setup slack at SS falls from about 33 ps to about 12 ps (top-r16).
- The cells that drive a tile's inputs keep their flavour at the top,
  because the tile's timing model read the paths into a tile up to 37 ps
  better than flat timing did (top-r13, first start). The model's error on
  those paths is not otherwise explained.
- Where an M8 strap crosses a tile's south or north edge, the top's M5
  straps are cut back to the tile and the stacks across the edge are taken
  out (151 straps and 380 stack shapes), so those straps rest on the stacks
  and rails beside them.
- The flow's own shift-mode report of the tile reads hold 1.4 ps below
  zero at its inputs, while sign-off reads +0.011 ps.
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
- The global route stage's repairs and reports still read the global
  router's own routes of the bus, not its guides, so their bus figures are
  pessimistic.
- The top bench sees only the `hclk` scan chain end to end in its scan
  probe, because the tiles run as RTL in the final-netlist simulations;
  equiv and rtl compare the tiles' rewired scan inputs only at 0.
- The top's sign-off counts each tile at the power of the tile's own run
  in `build/signoff/fre_tile`; a top run without it reads the tiles at no
  power and a far lower IR drop (top-r7).
- The boundary hold margins cost about 900 more hold buffers at the tree
  stage (3,056 on top-r9 against 2,179 on top-r7).
- The top's IR drop rests on the bump plan's feed points: a chip whose
  bumps stand elsewhere must write the sources again from its own
  coordinates.
- The long-net driver rule picks nets by their pins' span, not by their
  slew.
- At the top, drc runs the deck on 174 of the die's 867 windows, the
  command's sample; the other windows have not been run.
- The own port-register check (`make clock-figures`) runs at the top only.
  The tile's sign-off reads its port registers 33.9 ps from the mean, inside
  the sign-off's bound but above the 30 ps that the own check holds the top
  to.

## Tools

The project needs the installed `signoff` command (the sign-off of every
level; only SIGNOFF PASS counts), OpenROAD and OpenROAD-flow-scripts with its
ASAP7 platform, Yosys with read_slang, SymbiYosys with the Yices solver (the
monitor proof), Verilator, Icarus Verilog, KLayout's Python module (for the
layout pictures), GNU make and Python 3 with NumPy.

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
- the four-state simulation of the synthesized netlists (`make xcheck`),
  the scan shift simulation of the placed tile (`make scan-tile`), and the
  monitor proof with its self-test (`make monitor-proof monitor-proof-test`).

The tile's placed views feed the top in CI, which stops short of routing.

## Sign-off and release

`make signoff` builds both levels from the committed files to GDS at eight
threads, runs the sign-off of each level, and beside them the own checks:
flat timing, Vt mix and leakage, clock figures, the four-state simulation,
the scan flush of both levels and both floorplan checks. Every stage is
redone when the content of its inputs changes. After a change that moves
the main figures, `make signoff SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`; a release start takes `SIGNOFF_FLAGS=--release` and
compares with that record, so the record must come from a run of the same
build (the command refuses the two flags together).

| target | what it makes |
|---|---|
| `make tile-place`, `make top-place` | each level through detailed placement, with reports and picture |
| `make tile-final`, `make top-final` | each level to GDS: tree, global and detailed route, extraction, leakage recovery, fill, stream, final reports and picture |
| `make tile-views`, `make top-views` | LEF and Liberty at SS, TT and FF from the final database, one corner a session |
| `make tile-eco`, `make top-eco` | the ECO stage on the routed database, with its own extraction and reports in both modes (not in the chain to GDS) |
| `make handoff` | the hand-off views of both levels in `build/handoff/` |
| `make flat-timing`, `make vt-mix`, `make clock-figures`, `make ir-sources` | flat timing across the hierarchy, threshold mix and TT leakage before and after recovery, clock insertion and port-register skew, IR feed points |
| `make scan-tile`, `make scan-top`, `make xcheck` | scan flush simulation of each level and four-state simulation, on the stage that `SCAN_STAGE` or `XCHECK_STAGE` names |
| `make tile-check`, `make top-check` | the floorplan check of a level on the stage that `CHECK_STAGE` names |

## Hand-off views

`make handoff` copies and writes, from the final databases, into
`build/handoff/fre_top/` and `build/handoff/fre_tile/` (not committed):

| view | file | corner | made by |
|---|---|---|---|
| layout | `fre_top.gds` (the twelve tiles merged in), `fre_tile.gds` | | final stage and stream |
| abstract | `fre_top.lef`, `fre_tile.lef` | SS database | `flow/scripts/abstract.tcl` |
| timing | `*_slow.lib`, `*_typical.lib`, `*_fast.lib` | SS 0.63 V 100 C, TT, FF | `flow/scripts/abstract.tcl`, one corner a session |
| netlist | `fre_top.v`, `fre_tile.v` | | final stage |
| parasitics | `fre_top.spef`, `fre_tile.spef` | the platform's one extraction corner | final stage |
| constraints | `*_func.sdc`, `*_shift.sdc` | both modes, budgets resolved | `flow/scripts/write_sdc.tcl` |
| leakage | `leakage.txt` | TT, before and after recovery, per level and macro | `make vt-mix` |

`MANIFEST.md5` lists every file. `make handoff` built them from the final
databases of the release build top-r16 in about 3 minutes (fre_top.gds
101 MB with the tiles merged in).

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
| doc/ | specification, interface, integration notes, review |
| runs/ | run table, run records, report excerpts, pictures |
