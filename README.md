# Andermatt-FRE

Andermatt-FRE is the field retrieval macro of a self-coherent direct-detection
receiver. It takes five 8-bit intensity samples per 1.0 GHz cycle and returns
five complex field estimates (9-bit real and imaginary, upper sideband only)
after 147 cycles, by twelve stages of gradient descent with a Hilbert
projection. It is hardened on ASAP7 in two levels: the stage tile `fre_tile`,
placed twelve times, under the top `fre_top`, which holds the AHB-Lite register
block, the initial-estimate tables, the residual monitor, the control fan-out
and a 513-bit pass-through bus.

<img src="runs/top-r20_route.png" width="640" alt="fre_top after detailed routing, run top-r20">

*fre_top after detailed routing (run top-r20, the current build): the
twelve tiles and the top's cells coloured by unit, over the top's routed
wires in light grey. Release 1.1's top (top-c5, top-r17) is drawn in
`runs/top-c5_route.png` and the routed tile in `runs/tile-c3_route.png`.*

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, and the
review table is `doc/design_review.rst`.

## Current build: run top-r20

The current build is run top-r20 (`runs/top-r20-hold-swap.rst`), and the
figures in this README and in the integration notes come from the build of
commit `7b705d2`. It is release 1.1's design with the register block's
fabric reset order of commit `3e3fd3a` (`make reset-skew`, record check-r1)
and the top's corrected timing views (record top-v1), laid out as run
top-r18 and then carried on from the top's ECO stage. The ECO stage repairs
the hold of the inputs on `clk` a second time, with their minimum delays
17 ps earlier, because flat timing takes the port budgets' reference
register among all the macro's registers and that register sat 16.5 ps
earlier at FF than the top's own on top-r18. That pass slows a path by
swapping the BUFx2 hold buffers already on it to HB2xp67, which has the
same footprint and about 11 ps more delay at FF, and inserts a buffer only
where none is left to swap. The clock trim may make a tile's delay buffers
RVT after LVT, and the top's leakage recovery keeps 10.5 ps of setup slack.

**top-r20 is not signed off.** Both levels end SIGNOFF PASS with
`--release` (the tile 28 checks, the top 30 with the record compared; the top's rows of
`runs/signoff.csv` were renewed by a run with `--record` before), and every
own check passes on the final databases: flat timing in both modes, clock
figures at both levels, the Vt mix, the four-state simulation, the scan
flush of both levels and both floorplan checks. These ran by their own
make targets and the command on a build that was restarted from the top's
ECO stage, not as one `make signoff` from a clean checkout, so the
specification's rule for a signed-off design is not met. `make handoff`
built the 19 views in 161 s, and `md5sum -c MANIFEST.md5` passed on every
line.

Open at top-r20, each listed with its cause:
- No single `make signoff` from a clean checkout ran on this build (record
  top-r20).
- The top has 2,087 hold buffers against 2,000, 1,915 of them on the bus's
  inputs, for the cause given under release 1.1. Each bus input carries
  three or four.
- The top's own cells leak 27.01 uW at TT against 12 uW, because the top's
  tree stays SLVT (release 1.1's list below gives the attempts, top-c2 and
  top-c6).
- The top's sign-off setup, +10.50 ps, is under release 1.0's
  +12.17 ps, because the leakage recovery leaves the monitor's worst paths
  at its 10.5 ps margin. Hold, +7.30 ps, meets release 1.0's +6.69 ps.
- The top's recovery margin is set in the Makefile
  (`TOP_RECOVERY_SETUP_MARGIN`), over the 10 ps that the top's settings
  still give.
- The ECO stage's 17 ps lead for flat timing is a setting measured on this
  clock tree, and must be measured again when the tree changes.
- The tile's routed skew is 32.1 ps at SS against 30 ps (tile-c3).
- The tile's views are written at clock slews of 13, 11 and 9 ps, while the
  top's tree delivers up to 17.9, 13.6 and 12.8 ps at the tiles' clock pins
  at SS, TT and FF. The effect on the tiles' arcs has not been measured.
- The top's views read the outputs on `hclk` up to 1.84 ps optimistic for
  setup (top-v1, on top-r18's views).

What top-r18 to top-r20 changed against release 1.1:
- the register block's fabric reset order (commit `3e3fd3a`): its clear
  starts at the second `hclk` edge after the registered fabric reset
  rises and still ends one cycle after `hresetn`, and an edge that
  samples `hresetn` low neither accepts an APPLY nor captures a result;
  `make reset-skew` (in `make ci`) holds the fabric reset synchroniser's
  first flop for one edge and fails 10 of 22 items on release 1.1's
  register block (check-r1);
- the minimum reset lengths derived with a 1 ns crossing path each way and
  one synchroniser miss, and the lengths and clock ratios at other rates
  (specification, Resets; interface, Resets);
- the top's timing views, corrected as the tile's (record top-v1);
- the top's ECO stage legalizes a cell that joining the fences moved
  (top-r18, DPL-0033), and repairs the inputs on `clk` a second time for
  flat timing's reference register, by swapping hold buffers to HB2xp67
  (top-r20: flat hold from -8.14 to +2.16 ps in func and from -2.06 to
  +7.30 ps in shift, with 2,087 hold buffers at the top; top-r19 had
  inserted 475 buffers for the same pass, which is in `top_eco.tcl` at
  commit `e3c7048`);
- the top's clock trim may make a tile's delay buffers RVT, which brought
  the worst pair of tiles next to each other in the chain from 18.4 to
  15.0 ps at FF (top-r19);
- the top's leakage recovery keeps 10.5 ps of setup slack instead of 10
  (top-r20: sign-off setup +10.50 ps against top-r19's +10.21 ps);
- ORFS runs one job at a time, because under `make -j 2` its two synthesis
  targets ran together and one read `mem.json` while the other wrote it,
  the cause of the CI failure at `0d021c3`;
- the hand-off's leakage report is made again when the databases that it
  reads change.

## Release 1.1

Release 1.1 is commit `2ceba22`, built and checked by run top-r17
(`runs/top-r17-release.rst`). It is not signed off by the specification's
rule, because two own checks failed on it (below). It recovers power and leakage in the clock
networks and sets the hold budgets at the boundary between the tiles and the
top, with the function, the RTL, the outlines and every target of the
specification as in release 1.0. A fresh clone with an empty build folder
ran one `make signoff SIGNOFF_FLAGS=--release` at eight threads in 5 h 16
min. Both levels ended SIGNOFF PASS with the `record` check judged. The
clone had no locked limits beside it, so `lock` read N/A there, and each
level's sign-off with `--release` was run again on the same build beside
the locked limits: SIGNOFF PASS, the tile 28 checks and the top 30, `lock`
included. Two own checks fail and stay listed: flat timing (hold on the
input ports' paths) and clock figures (one pair of tiles 19.2 ps apart at
FF). The Vt mix, the four-state simulation, the scan flush of both levels
and both floorplan checks pass. The views equal those of the build of
commit `e92c2c5` (tile-c3, top-c5) byte for byte, the SPEF but for its
date. Release 1.1 misses some of its own targets (marked below). They are
listed under Open with their causes, and runs top-c2 to top-c6 record the
attempts at them.

The table gives the current build's figures (run top-r20) beside release
1.1's (run top-r17) and release 1.0's (run top-r16), from the same scripts.

| target | required | top-r20 (this build) | release 1.1 (top-r17) | release 1.0 (top-r16) | from |
|---|---|---|---|---|---|
| tile latency | at most 14 cycles | 12 | 12 | 12 | tile bench, figure `bench_latency_cycles` |
| tile lane rate | 100% | 100% | 100% | 100% | tile bench, run `workload` |
| macro latency | at most 180 cycles | 147 | 147 | 147 | top bench, figure `bench_latency_cycles` |
| macro throughput | at least 4 samples per cycle | 5 | 5 (LANES = 5) | 5 | top bench, run `workload` |
| line and branch coverage | 90% at each level | 100% of lines and branches at both levels | 100% of lines and branches at both levels | the same | sign-off, coverage |
| bench mutants | 85% of 30, 70% of 20 | 30 of 30 and 20 of 20 at both levels | 30 of 30 and 20 of 20 at both levels | the same | sign-off, mutants |
| tile outline | 4,600 to 4,660 um2 | 4,629.4 um2 | 4,629.4 um2 (68.04 um square) | the same | sign-off goal `die_area_um2` |
| top outline | 83,000 to 83,600 um2 | 83,290 um2 (508.24 x 163.88 um) | 83,290 um2 (508.24 x 163.88 um) | the same | sign-off goal `die_area_um2` |
| tile setup (SS, 5% OCV, 30 ps) / hold (FF) | at least +1.81 / +0.011 ps | +5.06 / +6.92 ps | +5.06 / +6.92 ps | +1.81 / +0.011 ps | sign-off |
| top setup (SS, 5% OCV) / hold (FF) | at least +12.17 / +6.69 ps | +10.50 ps, missed, / +7.30 ps (both pass sign-off) | +10.27 / +4.85 ps, missed (both pass sign-off) | +12.17 / +6.69 ps | sign-off |
| flat timing across the hierarchy | no miss | setup +10.50 ps; hold +2.16 ps (func) and +7.30 ps (shift), the worst across a tile edge | setup +10.27 ps; hold -5.97 ps (func) and -1.15 ps (shift) on the input ports' paths, missed; +1.99 ps across a tile edge | setup +12.17, hold +6.69 ps | `make flat-timing` |
| tile routing, DRC, LVS | no marker | 0 router markers; drc and lvs pass | 0 router markers; drc and lvs pass | the same | sign-off |
| top routing, DRC, LVS | no marker | 0 router markers; drc and lvs pass (the command's sample of windows); worst slew 271 ps against 320 | 0 router markers; drc and lvs pass (the command's sample of windows); worst slew 270 ps against 320 | the same; worst slew 280 ps | sign-off |
| tile IR drop | 0.7% | 0.20% at 11.56 mW | 0.20% at 11.56 mW | 0.25% at 14.01 mW | sign-off |
| top IR drop | 2.3% in the top grid | 1.75% VDD, 1.45% VSS at 157.86 mW | 1.75% VDD, 1.45% VSS at 157.89 mW | 2.11% VDD, 1.75% VSS at 187.92 mW | sign-off |
| tile TT leakage | at most 7 uW | 3.07 uW (3.64) | 3.07 uW (3.64 before recovery) | 21.63 uW (22.20) | `make vt-mix` |
| top TT leakage, own cells | at most 12 uW | 27.01 uW (34.23 on the routed database), missed | 28.11 uW (35.24 before recovery), missed | 30.08 uW (37.09) | `make vt-mix` |
| macro TT leakage, top and 12 tiles | at most 100 uW | 63.85 uW (77.91) | 64.95 uW (78.92 before recovery) | 289.64 uW (303.49) | `make vt-mix` |
| Vt mix after recovery | RVT at least 35%, SLVT at most 25% at each level | tile 97.8%, 0.0%; top 97.1%, 2.8% | tile RVT 97.8%, SLVT 0.0%; top RVT 97.1%, SLVT 2.8% | tile 96.3%, 2.8%; top 96.7%, 3.1% | `make vt-mix` |
| tile hold buffers | at most 222 | 164 | 164 | 444 | `make hold-census` |
| top hold buffers | at most 2,000 | 2,087 (1,915 on the bus's inputs), missed | 2,096 (1,935 on the bus's inputs), missed | 2,898 | `make hold-census` |
| tile clock power at the bench's activity | at most 3.0 mW | 1.60 mW of 11.56 mW | 1.60 mW of 11.56 mW | 3.94 mW of 14.01 mW | sign-off, power |
| top power at the bench's activity | at most 178 mW | 157.86 mW (clock group 4.88 mW of the top's own 19.08 mW) | 157.89 mW (clock group 4.86 mW of the top's own 19.12 mW) | 187.92 mW (5.24 of 19.79) | sign-off, power |
| tile clock tree, routed | skew 30 ps at SS and 20 ps at FF; port registers within 10 ps of the mean | skew 32.1 ps at SS, missed; port registers 5.2 / 5.9 ps | skew 32.1 ps at SS, missed, and 17.7 ps at FF; port registers 5.2 / 5.9 ps | 72 ps skew at SS; port registers 33.9 ps | `make clock-figures CLOCK_LEVEL=fre_tile` |
| top clock figures | port registers within 30 ps of the mean; tiles next to each other in the chain within 18 ps at FF | 24.0 / 22.5 ps at SS / FF; 15.0 ps (`u_tile_7`, `u_tile_8`) | 23.6 / 23.0 ps at SS / FF; 19.2 ps (`u_tile_2`, `u_tile_3`), missed | 20.2 / 14.8 ps; 25.3 ps | `make clock-figures` |
| scan | every chain flushed | SCAN PASS: 4 tile chains, 16 top chains | SCAN PASS: 4 tile chains, 16 top chains | the same | `make scan-tile`, `make scan-top` |
| four-state simulation | no control output unknown after reset | XCHECK PASS, 600 cycles | XCHECK PASS, 600 cycles | the same | `make xcheck` |
| sign-off | SIGNOFF PASS at both levels | PASS with `--release`: tile 28 checks, top 30; not signed off (no single clean `make signoff`) | PASS: tile 28 checks, top 30, with `--release`; not signed off (two own checks fail) | PASS, every own check passing; signed off | sign-off |

Open in release 1.1, each listed with its cause:
- The top's own cells leak 28.11 uW at TT against 12 uW. The top's tree is
  SLVT, which carries most of it. An LVT tree (top-c2) missed setup after
  repair on the global routes. Run top-c6 (LVT below the spine, SLVT trunk,
  spine and tile drivers), carried to a final database at four threads but
  not signed off, reads 8.04 uW, 1,703 hold buffers, and setup +10.05 and
  hold +2.58 ps on the flow's extraction. It puts two pairs of tiles next to
  each other in the chain 26.3 and 27.6 ps apart at FF against 18 ps,
  because the 5% derates act on a longer uncommon part of an LVT tree, and
  the clock trim only slows SLVT branches (record top-c6).
- The top has 2,096 hold buffers against 2,000, 1,935 of them on the bus's
  inputs. An input path counts from the reference register's clock taken
  early against the capturing register's taken late, and the bus's 20 ps
  lead at SS, set on the placement estimate, was taken by the routed west
  half of the spine, whose delay over the estimate has no known cause.
- The top's sign-off setup and hold, +10.27 and +4.85 ps, are under release
  1.0's +12.17 and +6.69 ps. The worst setup paths lie inside the monitor,
  where the leakage recovery keeps 10 ps, and the worst hold path runs from
  the bus, which is clocked early, into the monitor.
- Flat timing misses hold on the input ports' paths by 5.97 ps (func) and
  1.15 ps (shift). It takes the port budgets' reference register from all
  registers, the tiles' included, while sign-off takes it from the top's
  own registers. The same databases with the reference taken from the
  top's own registers (an experiment on the build of top-c5, not the
  committed check) read hold +4.85 ps in both modes and +8.33 ps across a
  tile edge.
- The tiles `u_tile_2` and `u_tile_3`, next to each other in the chain, lie
  19.2 ps apart at FF against the 18 ps of the boundary hold budget, and
  the clock trim had no further move on `u_tile_3`.
- The tile's routed skew is 32.1 ps at SS against the specification's
  30 ps (tile-c3).

What release 1.1 changed against release 1.0:
- the tile's clock tree, planned in the specification (Tile clock tree):
  its 50 gates split into 173 gates of at most 24 registers that each drive
  their registers directly, LVT throughout, no dummy loads; 599 clock cells
  became 261 and the clock group's TT leakage 19.2 uW became 0.8 uW (records
  tile-c1 and tile-c3);
- the boundary hold budget (specification, Boundary hold budget): tile
  inputs at 20 ps after the tile's mean and outputs held to 38 ps, with the
  tile's hold margin set from the routed drift (8 ps); the change was
  reviewed (doc/design_review.rst, D1 to D6);
- the tile's timing views, whose setup and hold had left out the derates
  and the input slew and whose clock-to-output arcs counted the load twice,
  now read the named boundary paths within 0.6 ps of flat timing (record
  top-c1);
- the top's tree (top-c4, top-c5): SLVT without dummy loads, the bus's
  groups clocked ahead, the tiles evened out at FF, the tree's buffers fixed
  after the tree stage, the top's ECO stage in the chain to GDS, and a clock
  trim stage that slows early branches on the routed extraction by swaps to
  LVT; the change was reviewed (D7 to D18); port registers now lie within
  23.6 ps of the mean and the tiles' pins within 14.0 ps at FF (31.1 in
  top-c4);
- the top's boundary margins taken from release 1.0's routed figures and the
  corrected views, and a clock figures check that fails when tiles next to
  each other in the chain lie more than 18 ps apart at FF (release 1.0:
  25.3 ps);
- `make hold-census`, the census of each level's hold buffers by unit and
  path class, also run by `make signoff`;
- `make handoff` lists the views only in `MANIFEST.md5` (release 1.0's
  manifest has a line for itself with the checksum of an empty file).

## Release 1.0

Release 1.0 is commit `c974457`, signed off by run top-r16
(`runs/top-r16-release.rst`), and stays buildable from its commit with the
tools installed here:

    git clone <this repository> fre-1.0 && cd fre-1.0 && git checkout c974457
    make signoff SIGNOFF_FLAGS=--release    # empty build/, eight threads as pinned

Its figures stand in the table above beside release 1.1's. RTL freeze
stands at commit `9deb287`. The outlines are fixed with it and are the
specification's goals on `die_area_um2` at each level. `runs/index.rst`
lists every run.

## Status

Closed:
- the register block's fabric reset order and the top's corrected timing
  views, with the probe test `make reset-skew` (check-r1) and the views'
  comparison with flat timing (top-v1), laid out in runs top-r18 to
  top-r20;
- flat timing across the hierarchy and the clock figures on run top-r20:
  both pass, with SIGNOFF PASS at both levels and every other own check
  passing, each run by its own target (the build is not signed off, see
  Current build), and the top's hold buffers (2,087) and sign-off setup
  (+10.50 ps) back within the figures that release 1.1 listed;
- release 1.1 (commit `2ceba22`, run top-r17): one clean `make signoff`
  with `--release`, SIGNOFF PASS at both levels, the Vt mix, scan flush,
  four-state simulation and floorplan checks passing, flat timing and
  clock figures failing as listed above (so not signed off), and its views
  equal to those of the build of `e92c2c5` (top-c5, tile-c3);
- release 1.0 (commit `c974457`, run top-r16): one clean `make signoff`
  with `--release`, SIGNOFF PASS at both levels and every own check
  passing, and its views repeating those of earlier builds (repro-p2);
- the specification and interface, the review table (R1 to R12, and S1 to S3
  of the second review), the bit-exact model and its tests;
- the RTL of both levels, frozen at commit `9deb287`, with the outlines
  (tile die 68.04 um square, top die 508.24 x 163.88 um), and the register
  block's fabric reset order changed at `3e3fd3a`;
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
- CI: a local replica of `.ci/run` from a clean clone with an empty HOME
  passed in 1,292 s at commit `379303e` (top-r20's record; the next commit
  changes only this line); `.ci/run` passed in 1,487 s at `a3479dc`
  (top-r19) and in 1,996 s at commit `8459d43` (top-r18); it passed in 2,000 s at commit
  `c422f07`, and a local replica at `45a9cb6`, with `make reset-skew` and
  ORFS at one job, in 27 min; it passed in 1,419 s
  at commit `2ceba22`, release 1.1 (1,527 s at `e92c2c5`, 1,597 s at `801b677`, 1,700 s at `232b143`, 1,073 s at `7883030`, 1,043 s at
  `c974457`, the release); a run at `0d021c3` failed once in the top's synthesis, where ORFS's `mem_dump.py` read Yosys's `mem.json` as malformed JSON, a file that read whole and equal to the release build's afterwards.

Open:
- The databases (`.odb`) of two builds differ from global route on,
  most likely because `pin_access` at eight threads stores its access
  points in another order (record repro-p2). Their DEF and the views
  repeat, so two builds are compared by DEF and views, not by database.
- The ECO's retry from the guides (on DRT-1231) has never been needed, at
  either level, so it has not run.

Known weaknesses:
- In release 1.0 the tile meets hold at FF by 0.011 ps, so it has none of
  the 4 to 6 ps margin that flat timing has been seen to need inside a
  block. The tile's ECO raised it to 0.10 ps (eco-t1) but is not in the
  chain to GDS. Release 1.1's tile meets it by 6.92 ps (top-r17).
- In release 1.0 the leakage recovery gains little in the tile (2.6% of its
  TT leakage), because the stage leaves the SLVT clock tree, which holds 89%
  of it, alone. Release 1.1's LVT tile tree leaks 0.8 uW (tile-c3).
- The top's leakage recovery keeps a 10.5 ps setup margin, so the top's
  setup slack at SS falls from +32.04 to +10.50 ps (top-r20).
- The cells that drive a tile's inputs keep their flavour at the top,
  because release 1.0's tile view read the paths into a tile up to 37 ps
  better than flat timing did (top-r13, first start). The causes were found
  and the views corrected (top-c1), and release 1.1's top passed sign-off on
  the corrected views, but the rule has not been lifted and tried.
- The top's timing views read the outputs on `hclk` up to 1.84 ps
  optimistic for setup against flat timing, and their clock slews at `clk`
  and `hclk` are settings measured on top-r18 (top-v1). The comparison was
  not repeated on top-r20's views.
- On release 1.0, the net from `u_tile_5`'s `out_re[2]` up the east strip to
  `u_tile_6` reads 398 ps of slew in flat timing, over the 320 ps limit,
  while the top's timing, through the tile's view, kept it under. Neither
  sign-off nor an own check reads slew flat.
- The top's clock trim slows a tile more at SS than at FF, so tiles next to
  each other in the chain lie up to 33.7 ps apart at SS (`u_tile_7` and
  `u_tile_8`, top-r20; 43.1 ps in top-c5), where no budget counts them.
- Why the west half of the top's spine routes later than the placement
  estimate while the east half does not has not been found; the trim and
  the ECO work on its effects (top-c5).
- The top's ECO stage routes again over the whole die, as long as the first
  detailed route (3,848 s in top-c5), although it changed 6 cells.
- Where an M8 strap crosses a tile's south or north edge, the top's M5
  straps are cut back to the tile and the stacks across the edge are taken
  out (151 straps and 380 stack shapes), so those straps rest on the stacks
  and rails beside them.
- The flow's own shift-mode report of the tile reads hold 1.4 ps below
  zero at its inputs, while sign-off reads +0.011 ps.
- `repair_tie_fanout -max_fanout 16` gave every tied input its own tie cell
  (53 tie cells remain with the monitor flattened).
- The reset synchroniser has no mutants (top-m1). The order in which the
  register block sees a core reset before the core's cleared toggles rests
  on the specification's timing argument alone; the opposite order has the
  probe test of check-r1, which skews only the rising fabric reset, on the
  RTL alone.
- The reset orders hold only within the clock ratios that the
  specification derives (with `clk` at 1.0 GHz, `hclk` not slower than
  333 MHz); no test runs the clocks at other rates.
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
- A path from an input port counts from the mean-arrival register's clock,
  taken early, against the capturing register's, taken late, with no credit
  for the path the two share, so the 5% derates on the top's insertion
  delay cost each of the bus's 513 inputs two to three hold buffers
  (top-c1).
- The top's IR drop rests on the bump plan's feed points: a chip whose
  bumps stand elsewhere must write the sources again from its own
  coordinates.
- The long-net driver rule picks nets by their pins' span, not by their
  slew.
- At the top, drc runs the deck on 174 of the die's 867 windows, the
  command's sample; the other windows have not been run.
- In release 1.0 the tile's sign-off reads its port registers 33.9 ps from
  the mean, inside the sign-off's bound but above the 30 ps that the own
  check holds the top to; `make signoff` now runs that check on the tile too
  (tile-c3: 5.2 ps at SS).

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
  monitor proof with its self-test (`make monitor-proof monitor-proof-test`),
  and the fabric reset skew test of the top testbench (`make reset-skew`).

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
| `make tile-eco`, `make top-eco` | the ECO stage on the routed database, with its own extraction and reports in both modes (the top's is in the chain to GDS, before the clock trim; the tile's is not) |
| `make handoff` | the hand-off views of both levels in `build/handoff/` |
| `make flat-timing`, `make vt-mix`, `make clock-figures`, `make ir-sources` | flat timing across the hierarchy, threshold mix and TT leakage before and after recovery, clock insertion and port-register skew, IR feed points |
| `make scan-tile`, `make scan-top`, `make xcheck` | scan flush simulation of each level and four-state simulation, on the stage that `SCAN_STAGE` or `XCHECK_STAGE` names |
| `make reset-skew` | the top testbench's fabric reset skew test, on the RTL in `RESET_SKEW_RTL` |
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

`MANIFEST.md5` lists every view with its checksum, 19 lines (release
1.0's also had a line for itself, with the checksum of an empty file).
`make handoff` built them from the final databases of top-r20 in 161 s
(fre_top.gds 100 MB with the tiles merged in), and `md5sum -c
MANIFEST.md5` passed on every line (release 1.1's top-r17: 4 min 05 s).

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
