# Andermatt-FRE

Andermatt-FRE is the field retrieval macro of a self-coherent direct-detection
receiver. It takes five 8-bit intensity samples per 1.0 GHz cycle and returns
five complex field estimates (9-bit real and imaginary, upper sideband only)
after 147 cycles, by twelve stages of gradient descent with a Hilbert
projection. It is hardened on ASAP7 in two levels: the stage tile `fre_tile`,
placed twelve times, under the top `fre_top`, which holds the AHB-Lite register
block, the initial-estimate tables, the residual monitor, the control fan-out
and a 513-bit pass-through bus.

<img src="runs/fre_tile_place.png" width="320" alt="fre_tile after detailed placement, run tile-p4: flops blue, clock gates red, logic grey, taps green">

*fre_tile after detailed placement (run tile-p4, LANES = 5): flops blue, clock gates
red, other cells grey, tap columns green. Inputs enter on the west edge and
outputs leave on the east edge.*

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the review table is `doc/design_review.rst`.

## Status

The design is **not signed off**: no level has been routed, and no full
`signoff run` has been made. Figures come from commit `d94cd7b` and the runs
named in the table. `runs/index.rst` lists every run.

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
| top setup after placement | WNS no worse than -50 ps | not legally placed yet | |
| top cells | about 12,000 (limit 24,000, synthesis at most 1.5 times that) | 23,737 synthesised, 17,233 of them in the monitor | `make top-synth` at this commit |
| constraints, early check | sdc, constrained, exceptions pass | pass at both levels (tile on its stitched placement, top on its netlist) | `make ci` |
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
- a four-state simulation of the synthesized netlists (run xcheck-g1);
- CI: `make ci` from a clean checkout with an empty HOME took 22 min 50 s
  at LANES = 5, with other runs beside it.

Open:
- The top placement. Global placement runs, but the west-strip units do not
  fit the 25 um strip, so detailed placement fails (DPL-0036) and timing is
  far from the target.
- The top's size. The monitor alone synthesises to 17,233 cells against the
  plan's 6,000, because its squares are kept at full width, so the top is
  about twice its estimate of 12,000.
- The top's floorplan check has not yet been seen to fail on a bad input
  (the tile's has, run check-f1).
- Clock trees, routing, GDS, hand-off views, full sign-off runs, gate-level
  simulation, the Vt recovery and RTL freeze.

Known weaknesses:
- The reset synchroniser has no mutants (top-m1), and two of the top's reset
  protections rest on a timing argument in the specification rather than on
  a failing test.
- Verilator's random start state may leave some flops unrandomised where
  modules are inlined, so the random-start runs cover R7 less fully than
  they appear to.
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

runs the model tests; the sign-off command's lock, design, bench, mutants and
coverage checks at both levels; the tile flow through global placement with its scan
stitch (failing on an unconstrained endpoint, a constraint that matches
nothing or an unconnected supply) and the floorplan and scan check of the
stitched tile; `signoff run --early` on the stitched tile; and, after the tile
is placed and its views written, `signoff run --early` on the top's
synthesized netlist. `make tile-place` takes the tile through detailed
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
