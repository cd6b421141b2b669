Runs
====

Every run that decided something, with its record. Figures are at the slow
corner for setup and the fast corner for hold, with ideal clocks before the
clock tree and extracted parasitics after routing. Overflow comes from
global routing and the DRC count from the detailed router and the sign-off
deck.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - tile-p1
     - fre_tile, LANES = 4
     - detailed placement
     - -139.9
     - -48,748
     - -1.0
     - not run
     - not run
     - core 59.67 um square, cells 2,135 um2
     - tile-p1-first-placement.rst
   * - tile-s2
     - fre_tile, LANES = 5
     - synthesis, then placement (tile-p2)
     - -160.7
     - -66,295
     - -0.8
     - not run
     - not run
     - 17,947 cells, 2,470 um2
     - tile-s2-lane-count.rst
   * - tile-p3
     - fre_tile, LANES = 4
     - detailed placement
     - -12.9
     - -221
     - -0.9
     - not run
     - not run
     - core 60.21 um square, cells 2,178 um2
     - tile-p3-registered-reset.rst
   * - top-m1
     - fre_top, LANES = 4
     - signoff ``--only mutants`` on the RTL
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 30 of 30 and 20 of 20 mutants caught
     - top-m1-mutants.rst
   * - check-f1
     - fre_tile, LANES = 4
     - floorplan check on a database with one pin moved
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - check failed on that pin, as it must
     - check-f1-bad-pin.rst
   * - xcheck-g1
     - fre_top with twelve fre_tile, synthesized netlists
     - four-state simulation
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - every control output known; fails on an unknown valid
     - xcheck-g1-synth.rst
   * - scan-t1
     - fre_tile, LANES = 4
     - scan shift simulation of the placed netlist
     - -12.9
     - -221
     - -0.9
     - not run
     - not run
     - 4 of 4 chains shift after the tie-net fix (3 of 4 before)
     - scan-t1-tile-shift.rst
   * - tile-p4
     - fre_tile, LANES = 5, 12 cycles
     - detailed placement
     - -5.2
     - -111
     - -0.7
     - not run
     - not run
     - core 65.88 um square, 17,662 cells synthesised, 2,428 um2
     - tile-p4-five-lanes.rst
   * - top-p1
     - fre_top, LANES = 4
     - global placement and repair
     - -79.2
     - not recorded
     - not recorded
     - not run
     - not run
     - die 470.2 x 152.5 um, west strip 34 um
     - top-p1-strip-sizing.rst
   * - top-p2
     - fre_top, LANES = 4
     - detailed placement, legal
     - -31.6
     - not recorded
     - not recorded
     - not run
     - not run
     - die 470.2 x 152.5 um
     - top-p2-fences.rst
   * - top-p3
     - fre_top, LANES = 4
     - detailed placement with the scan stitch
     - +28.1
     - 0
     - +3.1
     - not run
     - not run
     - die 470.2 x 152.5 um, 20,565 top cells
     - top-p3-scan-and-margin.rst
   * - top-p4
     - fre_top, LANES = 5
     - detailed placement with the scan stitch
     - -165.8
     - -29,876
     - +1.9
     - not run
     - not run
     - die 508.2 x 163.9 um, 24,331 top cells
     - top-p4-five-lanes.rst
   * - check-f2
     - fre_top, LANES = 5
     - top floorplan check on a database with one tile turned
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - check failed on that tile, as it must
     - check-f2-bad-tile.rst
   * - tile-r1
     - fre_tile, LANES = 4
     - GDS, full sign-off (goals and record on the pending list)
     - +4.6
     - 0
     - +1.2
     - 0
     - 0
     - core 60.21 um square, cells 2,272 um2, 63.2% utilized
     - tile-r1-route-signoff.rst
   * - xcheck-g2
     - fre_top with twelve fre_tile, placed netlists, LANES = 5
     - four-state simulation
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - every control output known with the kit's and the project's flop models; fails on an unknown valid
     - xcheck-g2-placed.rst
   * - scan-t2
     - fre_top with twelve fre_tile, LANES = 5
     - scan shift simulation of the placed netlists
     - -165.8
     - -29,876
     - +1.9
     - not run
     - not run
     - 16 of 16 chains shift; 15 of 16 with one link broken
     - scan-t2-top-shift.rst
   * - check-t1
     - fre_top with twelve fre_tile, placed netlists of top-p4 (test material)
     - flat timing script, four sessions
     - -198.0
     - -1,627,692
     - +1.9
     - not run
     - not run
     - fails on a wrong-lane SPEF and on missing netlists, as it must
     - check-t1-flat-timing.rst
   * - check-v1
     - both levels, tile-r1 and placed LANES = 5 databases (test material)
     - threshold mix and TT leakage script
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - fails on a wrong-lane SPEF and on an all-SLVT copy, as it must
     - check-v1-vt-mix.rst
   * - check-c1
     - fre_tile of tile-r1 (test material), placed top
     - clock insertion and port-register skew script
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - fails on the placed top, which has no tree, as it must
     - check-c1-clock-figures.rst
   * - check-i1
     - fre_top, grid of top-p4
     - IR feed points written into the sign-off configuration
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 270 VDD and 297 VSS points under 16 um pads; fails on a level without M9, as it must
     - check-i1-ir-sources.rst
   * - top-r1
     - fre_top, LANES = 5, on top-p4's placement
     - global route (detailed route not finished)
     - -331.9
     - -93,698
     - -13.5
     - 0
     - not run
     - die 508.2 x 163.9 um, 24,331 placed top cells and about 3,100 added
     - top-r1-route.rst
   * - tile-r2
     - fre_tile, LANES = 5
     - GDS; sign-off stopped after the timing groups
     - +5.3
     - 0
     - -5.3
     - 0
     - 0
     - 18,556 cells, 2,752 um2, 63.4% of the core
     - tile-r2-five-lanes-route.rst
   * - tile-r3
     - fre_tile, LANES = 5, scan inputs at half a cycle
     - GDS and full sign-off
     - +1.8
     - 0
     - +0.011
     - 0
     - 0
     - 18,537 cells, 2,752 um2, core 65.88 um square, 63.9%
     - tile-r3-signoff.rst
   * - top-p5
     - fre_top, LANES = 5, tile-r3's views
     - detailed placement, legal
     - -8.1
     - -16.1
     - +3.2
     - not run
     - not run
     - die 508.2 x 163.9 um, 23,858 cells and 3,638 tie cells
     - top-p5-bus-banks.rst
   * - top-r2
     - fre_top, LANES = 5, placement of top-p5
     - clock tree
     - -112.8
     - -23,923
     - -90.4
     - not run
     - not run
     - register skew 437 ps at SS, tile pins within -29 to +15 ps of target
     - top-r2-tree.rst
   * - top-p6
     - fre_top, LANES = 5, tile-r3's views, monitor flattened
     - detailed placement, legal
     - +31.3
     - 0
     - +3.6
     - not run
     - not run
     - die 508.2 x 163.9 um, 20,890 cells and 53 tie cells, monitor 11,849
     - top-p6-monitor-constants.rst
   * - top-r3
     - fre_top, LANES = 5, scan_en at the centre, clock spine and groups, netlist of top-p5
     - GDS, extracted timing
     - -20.4
     - -500.0
     - -24.2
     - 0
     - 0 router markers
     - 27,079 cells, 4,036.7 um2, registers' clock 383.7 to 418.9 ps at SS before routing
     - top-r3-tree-route.rst
   * - top-r4
     - fre_top, LANES = 5, netlist of top-p6, core reset tree, bus at tile-row heights, 20% slew margin at global route
     - global route, stopped
     - -75.2
     - -121.7
     - +3.1
     - 0
     - not run
     - 595 wire buffers put on the bus by repair
     - top-r6-bus-reset-route.rst
   * - top-r5
     - as top-r4, bus kept out of route repair, M6 and M7 not derated, bits off the M8 straps
     - global route, stopped
     - +6.8
     - 0
     - +5.7
     - 0
     - not run
     - 528 of 1,539 bus segments off M6, 97 slew misses
     - top-r6-bus-reset-route.rst
   * - top-r6
     - as top-r5, bus repeaters fixed on legal sites
     - GDS, extracted timing, sign-off
     - -73.7
     - -136.9
     - -8.1
     - 0
     - 0 router markers, 0 antenna
     - registers' mean clock 359.9 ps at SS, 231 slew misses on the bus
     - top-r6-bus-reset-route.rst
   * - top-r7
     - as top-r6, every bank segment of the bus on guides of its own (M6 along the driver's row, jogs on M7)
     - GDS, extracted timing, sign-off
     - +32.8 (sign-off: setup met)
     - 0
     - -8.4
     - 0
     - 0 router markers, 0 antenna
     - 19 slew misses off the bus (column 0 configuration nets); IR drop 3.46% VDD, 2.43% VSS
     - top-r7-bus-guides.rst
   * - top-r8
     - as top-r7, M8 straps at 12.5 um (IR drop)
     - detailed route, killed for memory in its third iteration
     - +15.9 (global route)
     - 0
     - +4.4 (global route)
     - 0
     - 1,044 router markers after two iterations
     - not measured
     - top-r7-bus-guides.rst
   * - top-r9
     - as top-r8, stacks of eight cut rows with extended M7 landings, hold margins on the boundary paths
     - GDS, extracted timing, sign-off, own checks
     - +39.2 (sign-off +39.2)
     - 0
     - +1.6 (sign-off +2.1)
     - 0
     - 0 router markers, 0 antenna; deck: none of top-r7's grid-stack markers
     - cells 3,412.9 um2; 15 slew misses; IR drop 4.09% VDD, 4.42% VSS with the tiles' power counted
     - top-r9-grid-hold.rst
   * - top-r10
     - as top-r9, global route repair with M7 at 0.26 fF/um
     - GDS, extracted timing, sign-off, own checks
     - +39.0 (sign-off +39.0)
     - 0
     - +1.4 (sign-off +4.7)
     - 0
     - 0 router markers, 0 antenna; deck clean
     - cells 3,420.1 um2; 6 slew misses; IR drop as top-r9; sign-off OPEN (ir, electrical)
     - top-r9-grid-hold.rst
   * - top-r11
     - as top-r10, M8 and M9 straps at 2.0 um, M8 at 7.2 um, M9 at 12.5 um
     - stopped in the repair stage: no site for a bus bank repeater
     - not measured
     - not measured
     - not measured
     - not run
     - not run
     - grid built (4,440 M7 landings extended)
     - top-r9-grid-hold.rst
   * - top-r12
     - both levels from an empty build; M8 and M9 straps of 2.0 um every 7.2 um, bus heights off the stacks' M6 landings, long-net drivers four-fold
     - GDS, sign-off of both levels (SIGNOFF PASS), own checks
     - +23.2 (sign-off)
     - 0
     - +4.9 (sign-off)
     - 0
     - 0 router markers, 0 antenna; deck clean
     - cells 3,416.0 um2; no slew miss; IR drop 2.12% VDD, 1.76% VSS
     - top-r12-grid-slew.rst
   * - eco-t1
     - both levels, routed databases of top-r12
     - ECO stage of each level: repair, incremental route, own extraction
     - tile +1.76 (sign-off ``--only timing``); top +23.25 (flow)
     - 0
     - tile +0.10 (sign-off); top +4.88 (flow)
     - not run
     - tile 0 router markers after 4 hold buffers; top unchanged, nothing to repair
     - tile 4 cells added
     - eco-t1-eco-stages.rst
   * - check-f3
     - fre_top, routed database of top-r12 and a placed probe
     - floorplan check of top shapes inside the tiles
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - failed on top-r12 (329 shapes) and on one added wire, as it must; passed on the probe with the grid cut back
     - check-f3-tile-wiring.rst
   * - top-r13
     - both levels from an empty build; leakage recovery in the chain, abstracts over the whole die, top M5 straps cut back at the tiles
     - GDS, sign-off of both levels (SIGNOFF PASS, third start; the second failed one slew pin), own checks
     - +10.86 (sign-off)
     - 0
     - +4.18 (sign-off)
     - 0
     - 0 router markers, 0 antenna; deck clean
     - cells 3,416.2 um2; IR drop 2.11% VDD, 1.75% VSS; TT leakage of the macro 303.67 to 290.10 uW
     - top-r13-release.rst
   * - proof-m1
     - fre_monitor RTL, LANES = 5, two copies on the same inputs
     - formal proof by k-induction (SymbiYosys), function mode after reset
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - outputs unchanged with the 33 tied registers; fails on a stage tag moved early, as it must
     - proof-m1-monitor-registers.rst
   * - eco-t2
     - fre_top, routed database of top-r13 before recovery
     - ECO stage to the end of its detailed route, own extraction and reports
     - +32.37 (flow)
     - 0
     - +5.61 (flow)
     - not run
     - 0 router markers, 0 antenna; 10,196 of 26,977 nets routed anew
     - 2 slew buffers
     - eco-t2-top-eco-route.rst
   * - top-r14
     - both levels from an empty build of commit b6c8c44, the release start
     - GDS, sign-off of both levels with --release (SIGNOFF PASS), own checks
     - +10.45 (sign-off)
     - 0
     - +6.67 (sign-off)
     - 0
     - 0 router markers; deck clean
     - port registers 30.4 ps from the mean, over the own check's 30 ps; TT leakage of the macro 303.67 to 290.08 uW
     - top-r14-release-start.rst
   * - repro-p1
     - fre_top, two builds from top-r14's pins with the fence order fixed
     - global route
     - not compared
     - not compared
     - not compared
     - not compared
     - not run
     - databases identical byte for byte through global route
     - repro-p1-top-placement-order.rst
   * - top-r15
     - fre_top from its floorplan on top-r14's tile and netlist; tree balanced on M7's wire figures
     - GDS, sign-off of both levels with --record (SIGNOFF PASS), own checks
     - +12.17 (sign-off)
     - 0
     - +6.69 (sign-off)
     - 0
     - 0 router markers; deck clean
     - port registers 20.2 ps from the mean; IR drop 2.11% VDD, 1.75% VSS; TT leakage of the macro 303.49 to 289.64 uW
     - top-r15-clock-balance.rst
   * - top-r16
     - both levels from an empty build of commit c974457, release 1.0
     - GDS, sign-off of both levels with --release (SIGNOFF PASS), own checks all passing
     - +12.17 (sign-off)
     - 0
     - +6.69 (sign-off)
     - 0
     - 0 router markers; deck clean
     - port registers 20.2 ps from the mean; IR drop 2.11% VDD, 1.75% VSS; TT leakage of the macro 303.49 to 289.64 uW; 3 h 03 min
     - top-r16-release.rst
   * - repro-p2
     - both levels, top-r16 against top-r14's tile and top-r15's top
     - GDS and views
     - not compared
     - not compared
     - not compared
     - not compared
     - not compared
     - netlists, abstracts, Liberty and views SDC identical; SPEF and GDS identical but for dates; databases differ from global route on, their DEF identical at every stage
     - repro-p2-whole-chain.rst
   * - tile-c1
     - fre_tile, the clock tree stage alone on top-r16's placement, tree structure and flavour
     - clock tree
     - not compared
     - not compared
     - not compared
     - not run
     - not run
     - 599 clock cells and 199 dummy loads down to 261 and none; clock TT leakage 19.2 to 0.8 uW (estimates)
     - tile-c1-clock-tree.rst
   * - tile-c2
     - fre_tile from its floorplan, split gates, boundary budget, hold margin 14 ps
     - views
     - +5.43
     - 0
     - +12.76
     - 0
     - 0 router markers
     - 389 hold buffers; hold drift from the tree stage to the routed tile measured
     - tile-c3-clock-tree-route.rst
   * - tile-c3
     - fre_tile from its floorplan, hold margin 8 ps, commit 53519f8
     - views, sign-off (all but record pass)
     - +5.06 (sign-off)
     - 0
     - +6.92 (sign-off)
     - 0
     - 0 router markers; deck clean
     - 164 hold buffers; TT leakage 3.07 uW; clock power 1.60 mW of 11.56; skew 32.1 ps at SS
     - tile-c3-clock-tree-route.rst
   * - top-c1
     - tile views against flat timing on top-r16; the top's tree stage alone on top-r16's placement
     - clock tree
     - not compared
     - not compared
     - not compared
     - not run
     - not run
     - view error on named paths from up to +71.7 ps to within 0.6 ps (one path -12.6 ps); top clock TT leakage 25.7 to 2.3 uW with LVT (estimate)
     - top-c1-tree-and-view.rst
   * - top-c2
     - fre_top on tile-c3's views, LVT tree
     - global route
     - -29.6 (after repair)
     - not recorded
     - +6.0
     - 0
     - not run
     - stopped: setup on the scan enable's crossing bound; first start stopped on DPL-0033
     - top-c2-lvt-tree.rst
   * - top-c4
     - fre_top from synthesis on tile-c3's views, SLVT tree without dummy loads, fine pads, new margins; commit 801b677
     - views, sign-off (fails hold), own checks
     - +23.25 (flow); flat +10.70
     - 0
     - -2.9 (sign-off)
     - 0
     - 0 router markers
     - 2,136 hold buffers; TT leakage of the top 28.12 uW, of the macro 64.96 uW; port registers 32.1 ps from the mean at FF; tiles in the chain up to 33.9 ps apart
     - top-c4-slvt-tree.rst
   * - top-c5
     - fre_top from its tree stage on top-c4's placement: the bus clocked ahead, tiles evened out at FF, the tree fixed after its stage, the ECO in the chain, the routed tree trimmed; commit e92c2c5
     - views, record run of sign-off, own checks
     - +10.27 (flow); +10.3 (sign-off); flat +10.27
     - 0
     - +4.85 (flow); +4.8 (sign-off); flat -5.97 on input ports
     - 0
     - 0 router markers, route and ECO route
     - 2,096 hold buffers; TT leakage of the top 28.11 uW, of the macro 64.95 uW; port registers 23.6 / 23.0 ps from the mean; tiles in the chain up to 19.2 ps apart at FF
     - top-c5-bus-lead-trim.rst
   * - top-c6
     - fre_top from its tree stage on top-c4's placement, LVT below the spine, bus lead 30 ps; flow of e92c2c5 with changed tree settings, four threads; carried on to the final database with the flow of 2ceba22
     - final database, own checks (not signed off)
     - +38.73 (routed, before recovery); +10.05 (final); flat +10.05
     - 0
     - -4.43 (SS), -0.15 (FF) routed; +2.58 final; flat -1.52 on scan_in[7]
     - 0
     - 0 router markers
     - 1,703 hold buffers; TT leakage of the top 15.29 uW before recovery, 8.04 uW after; port registers 29.6 / 25.8 ps from the mean; tiles in the chain up to 27.6 ps apart at FF
     - top-c6-lvt-below-spine.rst
   * - top-r17
     - both levels from an empty build of commit 2ceba22, release 1.1
     - GDS, sign-off of both levels with --release (SIGNOFF PASS), own checks; flat timing and clock figures fail
     - +10.27 (sign-off); flat +10.27
     - 0
     - +4.85 (sign-off); flat -5.97 on input ports
     - 0
     - 0 router markers; deck clean
     - views equal to top-c5's and tile-c3's; TT leakage of the macro 78.92 to 64.95 uW; 2,096 top hold buffers; tiles in the chain up to 19.2 ps apart at FF; 5 h 16 min
     - top-r17-release.rst
   * - check-r1
     - the top testbench's fabric reset skew test on the RTL of 2ceba22 and 3e3fd3a
     - RTL simulation, Verilator
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 10 of 22 items fail on release 1.1's register block, all 22 pass on 3e3fd3a, at three hclk phases
     - check-r1-fabric-reset-skew.rst
   * - top-r18
     - both levels from an empty build at eight threads, the register block of 3e3fd3a; tile as release 1.1
     - GDS, sign-off of the top with --record (SIGNOFF PASS) and of the tile (SIGNOFF PASS), own checks; flat timing and clock figures fail
     - +10.33 (sign-off); flat +10.33
     - 0
     - +6.44 (sign-off); flat -8.14 on input ports
     - 0
     - 0 router markers; deck clean
     - TT leakage of the macro 77.91 to 63.83 uW; 2,085 top hold buffers; tiles in the chain up to 18.4 ps apart at FF; the ECO stage stopped once on DPL-0033 and was fixed
     - top-r18-reset-order.rst
   * - top-r19
     - top-r18's routed top from the ECO stage on, with a second hold pass on the clk inputs for flat timing's reference register and RVT steps for the tiles' delay buffers in the clock trim
     - GDS, sign-off of the top with --record (SIGNOFF PASS) and of the tile (SIGNOFF PASS), every own check passing
     - +10.21 (sign-off); flat +10.21
     - 0
     - +7.11 (sign-off); flat +2.90 func, +7.11 shift
     - 0
     - 0 router markers; deck clean
     - 2,560 top hold buffers (475 from the new pass); tiles in the chain up to 15.0 ps apart at FF; macro TT leakage 63.89 uW
     - top-r19-flat-hold.rst
   * - top-r20
     - top-r18's routed top from the ECO stage on, with the flat-timing hold pass swapping BUFx2 hold buffers to HB2xp67 instead of inserting, and the top's recovery keeping 10.5 ps
     - GDS, sign-off of the top with --record and with --release and of the tile with --release (SIGNOFF PASS), every own check passing
     - +10.50 (sign-off); flat +10.50
     - 0
     - +7.30 (sign-off); flat +2.16 func, +7.30 shift
     - 0
     - 0 router markers; deck clean
     - 2,087 top hold buffers (471 made HB2xp67, 2 inserted by the pass); macro TT leakage 63.85 uW
     - top-r20-hold-swap.rst
   * - top-v1
     - the top's timing views of top-r18, corrected and stock, against flat timing on named port paths
     - views, OpenSTA
     - inputs within 0.01 ps of flat, outputs within 1.84 ps (stock up to +55.7)
     - not timed
     - inputs within 0.01 ps, outputs within 1.21 ps (stock up to +177.8 on hrdata[31])
     - not run
     - not run
     - clock slews at clk and hclk from the constraints' driver on top-r18
     - top-v1-top-views.rst
