eco-t1: the ECO stages on the routed databases
==============================================

The tile's ECO stage (``flow/scripts/eco.tcl``, ``make tile-eco``) had stopped twice
in detailed routing on DRT-1231, a pin without an access point in the
router's window, on nets that it had not touched (tile-r2). The router takes
the access points that ``pin_access`` writes into the database, and the
first global route of each level runs it before ``global_route``. The ECO
ran its incremental global route without it, so the new and moved cells'
pins had no access points when their guides were made. The stage now runs
``pin_access`` after the new cells are legalised and before
``global_route -end_incremental``. Should the router still stop on DRT-1231,
the stage knows the error by its number, not by the message's wording, and
routes once more from the guides with every signal wire taken up.

The stage now acts when hold is below its own 10 ps margin rather than below
zero, because flat timing has read hold inside a block a few ps worse than
the block alone, and it writes its own extraction and reports in both modes.

Run on the routed tile of run top-r12 (the same figures as tile-r3), at
eight threads, with the extraction of that database:

.. code-block:: text

   worst slack max 1.98
   worst slack min 0.18
   [INFO RSZ-0046] Found 112 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 4 hold buffers.
   eco: 4 cells added, 150 nets rerouted
   [INFO DRT-0199]   Number of violations = 2971.
   [INFO DRT-0199]   Number of violations = 288.
   [INFO DRT-0199]   Number of violations = 112.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO ANT-0002] Found 0 net violations.

The incremental route ended with 0 markers, so the retry from the guides did
not run. Repair stopped at 4 buffers, since the 112 endpoints under 10 ps
sit on paths with under 2 ps of setup slack. The stage took 1,169 s and
7.96 GB, about 15 minutes of it in detailed routing.

.. list-table::
   :header-rows: 1

   * - timing
     - routed tile
     - after the ECO
   * - flow, func: setup / hold
     - +1.98 / +0.18 ps
     - +2.13 / +0.42 ps
   * - flow, shift: hold
     - -1.37 ps (scan and data inputs)
     - -1.36 ps
   * - sign-off ``--only timing``, both modes, SS and FF
     - +1.8 / +0.011 ps (tile-r3)
     - +1.76 / +0.10 ps, 8 of 8 timing checks pass

The sign-off figures of the ECO come from a scratch copy of the tile's
configuration that names the ECO's database, run with ``--only timing``; the
other checks were not run on it. The flow's own shift-mode report reads hold
1.4 ps worse at the inputs than sign-off does, before and after the ECO,
since the stage repairs the functional mode only.

The stage passes its test: 0 markers, and timing met in both modes at SS
and FF on sign-off's extraction. It stays out of the chain to GDS, because
the release build had started before this run ended and its gain in hold
is 0.09 ps.

The top
-------

The top's stage (``flow/scripts/top_eco.tcl``, ``make top-eco``) got the same
two changes. It also now leaves the routing as it is when repair adds,
removes or resizes no cell, as the tile's stage does when hold is met.
Run on the routed top of run top-r12 with that database's extraction, at six
threads, repair found nothing under its margins (slew 5%, hold 4 ps, setup
0), and the stage ended in 82 s with the routed database unchanged:

.. code-block:: text

   worst slack max 23.25
   worst slack min 4.88
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   eco: no cell added or resized, no change

Its reports on its own extraction read setup +23.25 ps and hold +4.88 ps in
func, and +483.92 and +10.69 ps in shift. The top's incremental detailed
route and the retry from the guides were therefore not exercised at the top.
A first start, before the no-change rule, began a detailed route of the
unchanged top and was stopped after the repair had found nothing to do.

A second run of the top's stage on top-r13's routed database, at six
threads, found the one slew miss of that database and two pins under its 5%
margin (``RSZ-0034 Found 2 slew violations``), inserted 2 buffers and took
up 6 nets (``eco: 2 cells added or resized, 6 nets routed again``). It had
finished pin access and started the detailed route's first iteration when it
was stopped, after 17 minutes, to free the cores for top-r13's third start,
so the top's incremental route has still not run to the end.
