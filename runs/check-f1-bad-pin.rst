check-f1: the tile floorplan check on a bad input
=================================================

The floorplan and scan check (``scripts/check_floorplan.tcl``, run by
``make ci``) was given a copy of the tile's stitched database
``3_2_scan_stitch.odb`` in which the pin of ``in_re[0]`` was moved from the
west edge to the east edge, on the same layer and row. It failed on that
pin alone and exited with status 1:

.. code-block:: text

   ok    starting utilization 59.85% in 2_2_scan_swap.odb
   FAIL  port in_re[0] is on the east edge in M4, the plan's is the west edge in M4
   ok    every out_ pin faces its in_ pin
   ok    4 chains of 541, 541, 541, 542 flops hold every flop
   check_floorplan: 1 failures in bad_pin.odb

The same check on the unchanged database passes every item. The bad copy
was written by a few odb commands (destroy the pin's box, create one at the
east edge) and is not kept. Not tried on a bad input yet: the top's check
``scripts/check_top_floorplan.tcl``.
