check-f2: the top floorplan check on a bad input
================================================

The top's floorplan check (``scripts/check_top_floorplan.tcl``, run in CI on
the stitched database) was given a copy of the placed top of run top-p4 in
which ``u_tile_0`` was turned from R0 to R180 in place, as an odb command
turns an instance about its origin. It failed on that tile and exited with
status 1:

.. code-block:: text

   ok    die 508.240 x 163.880 um from T = 68.040 um
   FAIL  u_tile_0 is R180, its row's is R0
   FAIL  u_tile_0 lies outside the core
   FAIL  u_tile_0 at -30.024 -55.080, column 0 of the plan is at 38.0 14.0
   ok    channels at most 12 um
   check_top_floorplan: 3 failures in bad_top.odb

The same check on the unchanged database passes every item. The bad copy
is not kept.
