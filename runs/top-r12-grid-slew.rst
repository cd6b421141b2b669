top-r12: the 7.2 um grid, bus heights and long-net drivers
===========================================================

top-r12 is the first run of both levels from an empty build in one
session: ``make tile-final tile-views``, then ``make signoff`` at eight
threads, which built the top from synthesis to GDS and its views and ran
the sign-off of both levels and the own checks. The top's flow is that of
commit ``d45d79b``. Two stops at the global route stage were fixed on the
way (below), and ``make`` restarted from that stage. Slack is in ps, setup
at SS and hold at FF, on extracted parasitics unless a row says otherwise.

Grid
----

top-r10's sign-off read 4.09% of static drop on VDD and 4.42% on VSS
against the top grid's 2.3%, with each tile at its own 14.02 mW. The
probes of ``top-r9-grid-hold.rst`` put M8 and M9 straps of 2.0 um, M8 at
7.2 um and M9 at 12.5 um, at 2.25% on VDD. top-r12 runs both layers at
7.2 um, the least pitch for 2.0 um straps 1.6 um apart, at an offset of
4.4 um (at 5.0 um pdngen left the tiles' north M5 straps unjoined on
top-r11, PDN-0179). M9 at 7.2 um adds metal beside the bumps and puts two
or three straps of a rail under each 16 um pad, and the feed points now
lie on each of them (``check-i1-ir-sources.rst``): 621 points a rail
against 270 and 297 before. pdngen extended 4,440 M7 landings over their
V7 end cuts, as on top-r11.

Bus heights
-----------

top-r11 stopped in the repair stage because the bus bits kept 0.6 um off
every M8 strap, and straps of both rails every 7.2 um left them almost no
free height::

   Error: top_repair.tcl, 14 no site for bus_bank0_510240 at 36476 14443

The bits now keep 0.6 um off the stacks' M6 landings instead, which the
bank script reads from the supply nets' vias (``supply_spans`` in
``flow/scripts/top_bus.tcl``). The landings are 0.6 um tall and stand
every 3.6 um, so half of each tile row's height stays open, about as much
as the M8 straps of top-r10 left. All 513 bits were banked in the two
channels, and the global route stage guided 1,539 segments straight on
M6, 24 of them moved off a closed routing row.

Long-net drivers
----------------

top-r10's six slew misses (up to 344 ps) sat on nets of the configuration
fan-out driven by an INVx1 over about 78 um of M7, which the global route
estimate read under repair's aim. Before the global route, each signal net
whose pins span 50 um or more (half-perimeter) and whose driver is a one-
or two-fold gate now gets the same gate at four-fold drive
(``flow/scripts/top_drivers.tcl``). On top-r12 that was 109 drivers: 90
INVx1 (60 of the ``working_enable`` and ``working_shift`` nets and 10 of
the column 0 nets among them), 18 BUFx2 and one INVx2. Registers are left
alone.

The first two starts of the global route stage stopped on this script. A
port has no average pin place, so it read the port's box instead, and
resized after the estimate, the drivers left the parasitics inconsistent::

   [ERROR EST-0104] inconsistent parasitics state

so the sizing moved ahead of the global route.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - top-r10
     - top-r12
   * - tree stage, setup and hold (estimates)
     - +32.3, +6.3 (top-r9)
     - +30.4, +6.4; 3,024 hold buffers
   * - global route, before and after repair (estimates)
     - after: +29.5, +3.1, 0 overflow
     - -95.6 before, +16.4 and +7.1 after, 0 overflow; 154 buffers in 83 nets, 35 hold buffers
   * - detailed route
     - 4,040 s, 18.1 GB, 0 markers, 0 antenna
     - 4,634 s, 20.3 GB, 0 markers, 0 antenna (10,156 markers after the first iteration)
   * - wire on M2, M4, M6, M7, and in all
     - 48.5, 44.2, 237.8, not recorded, 403.3 mm
     - 47.1, 45.0, 238.0, 13.1, 402.1 mm
   * - final report, setup func, hold func, hold shift
     - +39.0, +1.4, +10.6
     - +23.3, +4.9, +10.7
   * - cells and cell area
     - 24,933, 3,420.1 um2
     - 24,840, 3,413.6 um2

Setup is 16 ps below top-r10's, on the monitor's square sums, and still
met. The stage times of the top, in seconds at eight threads: synthesis
115, floorplan to pins 196, global placement 225, scan stitch 31, repair
and bank placement 175, detailed placement 65, clock tree 358, global
route 549, detailed route 4,634, fill 44, final database 57, GDS 17. The
tile took 2,045 s from synthesis to GDS, 1,398 of them in detailed route.

Sign-off
--------

The sign-off of the first ``make signoff`` passed the tile (SIGNOFF PASS
in 634 s at eight jobs). The top's run was stopped after its electrical
check, which failed only because nothing failed under the slew row of the
pending list any more::

   FAIL  electrical   13 of 14 items passed, 277 s
           fail pending/slew/*: nothing fails under the pending row fre_top:electrical:slew/*: remove the row

A run of the ir check alone on the final database (a scratch copy of the
configuration with the tiles at 14.02 mW, the tile's own figure) read
2.12% on VDD (14.8 mV at ``u_tile_7``) and 1.76% on VSS (12.3 mV at
``u_tile_5``) at the new feed points::

   PASS  ir           2 of 2 items passed, 913 s
           note: static, with ideal supplies: VDD at the 621 points of power.sources; VSS at the 621 points of power.sources

Both rows were then taken off the pending list, and ``make signoff
SIGNOFF_FLAGS=--record`` ran the sign-off of both levels and the own
checks again on the same databases.

That run ended SIGNOFF PASS at both levels (``runs/excerpts/top-r12_signoff.txt``,
``runs/excerpts/top-r12_tile_signoff.txt``)::

   PASS  slack        36 of 36 items passed, 182 s
   PASS  electrical   13 of 13 items passed, 179 s
   PASS  ir           2 of 2 items passed, 970 s
   PASS  drc          3 of 3 items passed, 2435 s
           note: the deck ran on 174 of the die's 867 windows; --seed draws others
   SIGNOFF PASS fre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS fre_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - sign-off item
     - top-r10
     - top-r12
   * - setup, worst of every mode and corner
     - +39.0
     - +23.2 (func at SS, ``square_sum[26]`` of the monitor's lane 1)
   * - hold, worst of every mode and corner
     - +4.7
     - +4.9 (func and shift at FF)
   * - slew at SS
     - 6 pins over 320 ps, up to 344 ps
     - none over, worst 278 ps (``u_passthrough_east`` stage 2 data)
   * - static drop, VDD and VSS
     - 4.09%, 4.42%
     - 2.12% (14.8 mV at ``u_tile_7``), 1.76% (12.3 mV at ``u_tile_5``)
   * - drc markers judged
     - 0
     - 0 (65,620 in the 17 rules that stock blocks break too)
   * - power at TT, workload
     - 188.2 mW
     - 188.2 mW
   * - wall time at the top
     - 3,348 s at six jobs
     - 2,446 s at eight jobs (tile 590 s)

The own checks of ``make signoff`` on the same databases:

.. list-table::
   :header-rows: 1

   * - check
     - top-r12
   * - flat timing (``make flat-timing``)
     - setup +23.25 func at SS, +483.92 shift; hold +3.43 in func and shift at FF
   * - Vt mix and TT leakage (``make vt-mix``)
     - tile RVT 93.1%, SLVT 2.8%, 22.20 uW; top RVT 89.3%, SLVT 4.6% of 24,840 cells, 37.72 uW
   * - clock figures (``make clock-figures``)
     - registers' mean 366.4 ps at SS; port registers 27.8 ps from the mean at SS, 17.2 at FF
   * - four-state simulation (``make xcheck``, final netlists)
     - XCHECK PASS, 600 clk cycles with every control output known
   * - scan flush, tile
     - SCAN PASS, 4 chains shifted 1,342 cycles
   * - scan flush, top (``make scan-top``, final netlists)
     - SCAN PASS, 16 chains shifted 2,814 cycles
   * - floorplan checks on both final databases
     - the tile meets the floorplan and scan targets, the top the floorplan targets

``make signoff SIGNOFF_FLAGS=--record`` ended with status 0. Its wall
times, in seconds: tile sign-off 590, IR feed points 5, top sign-off
2,446, flat timing 1,208, Vt mix 61, clock figures 77, four-state
simulation 120, tile scan flush 41, top scan flush 1,324.

Unchecked
---------

The build stages were made by ``make tile-final tile-views`` and by three
earlier starts of ``make signoff``. The fourth found them all up to date,
so no single start of ``make signoff`` ran from a clean checkout. At the
top, drc ran on the command's 174 of the die's 867 windows. The cause of
the 16 ps of setup lost against top-r10 was not traced. The Vt recovery
was not run.
