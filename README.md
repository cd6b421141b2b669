# Andermatt-FRE

Andermatt-FRE is the field retrieval macro of a self-coherent direct-detection
receiver. It takes five 8-bit intensity samples per 1.0 GHz cycle and returns
five complex field estimates (9-bit real and imaginary, upper sideband only)
after 147 cycles, by twelve stages of gradient descent with a Hilbert
projection. It is hardened on ASAP7 in two levels: the stage tile `fre_tile`,
placed twelve times, under the top `fre_top`, which holds the AHB-Lite register
block, the initial-estimate tables, the residual monitor, the control fan-out
and a 513-bit pass-through bus.

<img src="runs/top-p4_place.png" width="640" alt="fre_top after detailed placement, run top-p4: twelve tiles in grey, monitor red, tables green, pass-through stages blue and cyan, register block orange">

*fre_top after detailed placement (run top-p4, LANES = 5): the twelve tiles
in grey, the west strip with the monitor (red), the tables (green) and
pass-through stage 1 (blue), stage 2 in the east strip (cyan), the register
block in the south strip (orange), port and repair buffers black. The placed
tile is drawn in `runs/fre_tile_place.png`.*

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the review table is `doc/design_review.rst`.

## Status

The design is **not signed off**: no routed level is recorded, and no full
`signoff run` has been made. Figures come from the runs named in the table,
made at commit `487a624` (LANES = 5) unless the run says otherwise. `runs/index.rst` lists every run.

| target | required | measured | run |
|---|---|---|---|
| tile latency | at most 14 cycles | 12 | tile bench, figure `bench_latency_cycles` |
| tile lane rate | 100% | 100% | tile bench, run `workload` |
| macro latency | at most 180 cycles | 147 | top bench, figure `bench_latency_cycles` |
| macro throughput | at least 4 samples per cycle | 5 (LANES = 5) | top bench, run `workload` |
| macro lane rate | 100% | 100% | top bench, run `workload` |
| line and branch coverage | 90% at each level | tile 100% of 40 lines and 10 branches, top 100% of 294 lines and 97 branches | signoff `--only coverage` at this commit |
| bench mutants, tile | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | signoff `--only mutants`, tile |
| bench mutants, top | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 (reset synchroniser kept as written) | top-m1 |
| tile setup at 1.0 GHz after placement (SS, 5% OCV, 30 ps, ideal clocks) | WNS no worse than -50 ps | -5.2 ps, TNS -111 ps (scan_en tree) | tile-p4 |
| tile hold after placement (FF, ideal clocks) | no miss | -0.65 ps (scan inputs) | tile-p4 |
| tile starting utilization | 60% | 60.22% (core 65.88 um square, die 68.04 um) | tile-p4 |
| tile size | about 22,000 cells | 17,662 synthesised at LANES = 5 (14,469 at LANES = 4) | tile-p4, tile-s2 |
| top setup after placement (SS, 5% OCV, 30 ps, ideal clocks) | WNS no worse than -50 ps | -165.8 ps, TNS -29,876 ps at LANES = 5 (+28.1 ps, TNS 0 at LANES = 4, run top-p3) | top-p4 |
| top hold after placement (FF, ideal clocks) | no miss | +1.9 ps | top-p4 |
| top die | derived from the tile side | 508.2 x 163.9 um (3.10:1), west strip 38 um | top-p4 |
| top cells | about 12,000 (the specification's 24,000, synthesis at most 1.5 times that) | 23,737 synthesised (17,233 in the monitor), 24,331 placed | top-p4 |
| constraints, early check | sdc, constrained, exceptions pass | pass at both levels, each on its stitched placement | `make ci` |
| Vt mix, leakage, IR drop, DRC, LVS, routing | requirements 6 and 7 | not run | |

Closed:
- the specification and interface, the review table (R1 to R12, and S1 to S3
  of the second review), the bit-exact model and its tests;
- the tile RTL and bench, and the top RTL and bench (eleven runs), both
  passing the sign-off command's design, bench and mutants checks;
- the constraints of both levels by mode, with the tile's port budgets and
  the top's scan_en and shift budgets in the sign-off configurations;
- LANES = 5, set from the first synthesis count (runs tile-s2, tile-p4);
- the tile flow through detailed placement with scan swapped and stitched,
  within the placement target, and a scan shift simulation of its four
  chains (run scan-t1);
- the top floorplan with strips sized from their cells, legal placement and
  sixteen scan chains through the tiles (runs top-p1 to top-p4);
- a four-state simulation of the synthesized netlists (run xcheck-g1), and
  both floorplan checks seen to fail on a bad input (check-f1, check-f2);
- CI: `.ci/run` from a clean checkout with an empty HOME passed in 20 min
  35 s at commit `4e7c019`, with other runs beside it.

Open:
- The top's placed timing at LANES = 5 (run top-p4). The scan_en tree to
  the far tiles arrives 166 ps late, because each tile's own scan-enable tree
  grew with its 2,556 scan flops, and the monitor's lane squares miss by
  69 ps. At LANES = 4 the same flow met the target (+28.1 ps, run top-p3).
- The top's size. The monitor alone synthesises to 17,233 cells against the
  plan's 6,000, because its squares are kept at full width, so the top is
  about twice its estimate of 12,000.
- The tile's stages from clock tree to GDS are scripted (`make tile-final`:
  tree, global and detailed route, fill, extraction, stream, final reports
  at both corners), but no run of them at LANES = 5 is recorded yet, and the
  top has no stage after placement.
- Hand-off views from the routed databases, full sign-off runs, `make
  signoff`, gate-level simulation, the Vt recovery and RTL freeze.

Known weaknesses:
- The reset synchroniser has no mutants (top-m1), and two of the top's reset
  protections rest on a timing argument in the specification rather than on
  a failing test.
- Verilator's random start state may leave some flops unrandomised where
  modules are inlined, so the random-start runs cover R7 less fully than
  they appear to.
- The monitor's 53-bit sum has under one bit of margin at five lanes over
  the longest window.
- The four-state and scan shift simulations have run on the synthesized
  and placed netlists only, and the scan shift not yet on the top.
- The platform's fast-corner Liberty for the SIMPLE cells (RVT) carries a
  different date from the slow one, and OpenSTA warns (STA-1111) of arcs of
  XOR, XNOR and half-adder cells that differ between the two.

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

`make tile-place` and `make top-place` take each level through detailed
placement with its reports and picture.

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
