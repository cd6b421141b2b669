top-c1: the tile's timing view against flat timing, and the top's tree
======================================================================

top-c1 measured the tile's timing view against flat timing on named paths
of the release build (top-r16), changed how the views are written, and ran
the top's clock tree stage alone on top-r16's placement with the new tree
settings. Setup is at SS and hold at FF. Paths were timed in OpenSTA at four
threads on top-r16's netlists and extraction (``6_final.spef``), with the
top's functional and shift constraints, once with the tile's views and once
with twelve tile netlists, each with the tile's extraction. The sign-off
command's own extraction was not used.

Tile view
---------

The view read paths into a tile up to 42.6 ps optimistic for setup and the
paths between tiles 14.3 ps optimistic for hold. The error splits into four
parts:

* ``write_timing_model`` sets the derates aside. A view written without the
  two ``set_timing_derate`` lines is the same byte for byte. Each setup and
  hold value is the tile's data delay less its clock latency plus the
  register's check, so the 5% on both was lost: 10 to 12 ps of setup on the
  data inputs, 19 to 22 ps on ``scan_en``, and 6 to 10 ps of hold.
* Every check was one value taken at no input slew. ``cfg_enable`` of
  ``u_tile_4``, with 124 ps of slew from an INVx1 in the top, read 30.6 ps
  optimistic beyond the derates, and ``in_re[2]`` of ``u_tile_6``, with 398
  ps from ``u_tile_5``, 71.7 ps. For hold the slew works the other way, up to
  10.8 ps pessimistic.
* The views' copy of the constraints kept ``set_load 4`` on the outputs. The
  script timed the tile before writing the view, the view took its output
  arrivals with the 4 fF on and added the load again from its tables: 14.4
  ps at SS and 6.4 ps at FF on every clock-to-output arc. The view also
  keeps only the late arrival, which the top used for hold too.
* The view was written at no clock slew, where the top's tree gives 12.8 ps
  at SS and 9.1 ps at FF at the tiles' pins, about 2.5 ps.

The clock pin's load and arrival (0.1 to 0.25 ps), the uncertainty and CRPR,
and the port budgets' input delays were ruled out: views written without
the port delays carry the same checks.

``flow/scripts/abstract.tcl`` now leaves the loads and port delays out of
the views' constraints, sets the top's clock slew on ``clk``, finds every
input's setup and hold again with the derates at input slews of 5 to 320 ps
and writes them as tables over the pin's slew (``flow/scripts/view_checks.py``),
and moves the fast view's clock-to-output arcs to the early arrival. Error
is the view's slack less flat slack, so a positive error is optimistic:

.. list-table::
   :header-rows: 1

   * - path
     - check
     - flat (ps)
     - release 1.0 view error
     - corrected view error
   * - chain, ``u_tile_5`` to ``u_tile_6``
     - setup
     - 488.17
     - +71.74
     - -12.58
   * - ``cfg_enable`` of ``u_tile_4``
     - setup
     - 607.06
     - +42.61
     - +0.48
   * - ``scan_in`` in shift, ``u_tile_10``
     - setup
     - 7,658.76
     - +41.52
     - +0.49
   * - ``scan_en`` to a clock gate, ``u_tile_10``
     - setup
     - 95.03
     - +26.11
     - +0.55
   * - ``u_tile_11`` outputs to the top's registers
     - setup
     - 495.12
     - -11.61
     - +0.32
   * - chain, ``u_tile_10`` to ``u_tile_11``
     - hold
     - 27.96
     - +14.30
     - +0.36
   * - ``u_initial_estimate`` to ``u_tile_0``
     - hold
     - 47.98
     - +5.07
     - +0.60
   * - ``u_tile_11`` outputs to the top's registers
     - hold
     - 25.30
     - +8.72
     - +0.12
   * - ``scan_out`` into the top in shift, ``u_tile_9``
     - hold
     - 6.95
     - +8.42
     - +0.12

The one path left, 12.6 ps pessimistic, runs from ``u_tile_5`` up the east
strip to ``u_tile_6`` with 398 ps of slew at the pin, beyond the tables'
160 ps, and above the 320 ps slew limit in flat timing while the top's view
kept it under. The tables now reach 320 ps. A net over the slew limit
that only flat timing sees is listed in the README.

The project's flat timing script takes its reference register for the
port budgets from every register, the tiles' included, while sign-off
leaves the tiles out, so the two count the top's port paths from different
registers. The comparison above pinned both views to sign-off's register.

Top tree
--------

The top's tree stage was run alone on top-r16's placement with the tile's
release views, at four threads.

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - clock cells
     - insertion SS / FF (ps)
     - skew SS / FF (ps)
     - clock power (mW)
     - clock TT leakage (uW)
     - hold buffers (bus)
   * - top-r16
     - SLVT, dummy loads
     - 801, and 179 dummy loads
     - 361.7 / 245.5
     - 28.2 / 12.7
     - 4.01
     - 25.7
     - 2,692 (2,522)
   * - t1
     - LVT, no dummy loads, gates split as in the tile
     - not counted
     - not counted
     - not counted
     - not counted
     - not counted
     - 3,185 (3,039)
   * - t2
     - LVT, no dummy loads, gates whole
     - 637
     - 418.5 / 262.0
     - 32.1 / 29.7
     - 3.00
     - 2.33
     - 2,745 (2,573)
   * - t4
     - t2, fine pads at the tile drivers, inputs' extra hold margin 0 ps
       (data), 8 ps (scan, AHB-Lite), 8 ps behind the tiles
     - not counted
     - not counted
     - not counted
     - not counted
     - not counted
     - 2,076 at the stage's repair

Split, the top's gates put the pass-through's first stage later against the
registers' mean and cost 466 more hold buffers on the bus inputs, so the
top keeps its gates whole with their trees below them. The LVT tree puts
the tiles' clock pins 20.7 ps apart at SS on the estimate (top-r16: 17.2
ps), so the tile drivers now take fine pads of whichever size brings each
pin nearest the latest arrival: 13.2 ps apart on t4. A run with the fine pads
tried directly in the database (t3) came out different from one with the
same settings, so the trials now go through the resizer; t5, with that
change, gave t4's tree exactly.

The bus inputs carry most of the top's hold buffers because a path from an
input port counts from the mean-arrival register's clock, taken early,
against the capturing register's, taken late, and the timer gives no credit
for the path the two share. On t3, ``pt_in_data[100]`` counts from
``u_monitor/g_lane[2].u_lane.square_carry[2]`` at 248.3 ps and is captured by
``u_passthrough_west/g_group[6].data[4]`` at 276.3 ps at FF, both below the
same group root, with a reconvergence credit of 0.00 ps. Those 28 ps, almost
all derate, cost each of the 513 bus inputs two to three buffers. The
1,000 or so that the target of 2,000 asks for need a shorter insertion delay
at the west strip or a register nearer the bus inputs as the reference,
and neither was tried.

Not run
-------

The sign-off command's extraction and timing of the corrected views, the
typical view (its 11 ps clock slew lies between the two measured corners),
hold at SS and setup at FF.
