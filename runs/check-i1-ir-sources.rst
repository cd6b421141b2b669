check-i1: IR feed points of the top under its bumps
===================================================

The top's grid has pins on every M9 strap, so without sources the drop
analysis would feed each strap over its whole length and read far less drop
than the chip will see. ``make ir-sources`` reads the M9 straps of VDD and
VSS from the top's database, lays the chip's bump plan over them (a 50 um
pitch on each rail, 16 um pads on the M9 straps) and writes the points under
the pads as ``sources.VDD`` and ``sources.VSS`` in the ``[power]`` block at
the end of ``signoff/fre_top.toml``. The block's first line says that it is
generated, and by what. The script rewrites only that block, stops if the
file holds a ``[power]`` block it did not write, and the target then runs
``signoff validate`` on the file. The locked limits are not touched.

The pads are placed as follows:

- Each rail's pads sit on every second strap of that rail, 50 um apart,
  since the straps of a rail are 25 um apart. VDD takes the half whose middle
  lies nearest the die's, and VSS the half that lies farthest from the VDD
  columns, so that the rails alternate across the die.
- Rows are 25 um apart, alternate between VDD and VSS, and are centred on the
  straps' common length with every pad inside it, so that each rail's rows
  are 50 um apart and the VSS rows lie a half pitch off the VDD rows.
- Under each pad there is a feed point every 2 um along the strap's centre
  line, nine in all over the pad's 16 um.

The script fails if a rail has fewer than two M9 straps, if the straps of
VDD are not half a bump pitch apart, if two rows of pads do not fit, or if a
file is missing. Its only input is ``IR_DB`` (default
``build/fre_top/6_final.odb``).

Run
---

The grid is built at the floorplan and not changed by the later stages, so
the block was written from the placed top of run top-p4 (LANES = 5). These
are the design's feed points until the routed top exists, when the target is
run again on ``6_final.odb``.

.. code-block:: text

   make ir-sources NUM_CORES=1 IR_DB=<top-p4>/3_4_place.odb
   VDD: 30 pads in 10 columns and 3 rows, 270 feed points
   VSS: 33 pads in 11 columns and 3 rows, 297 feed points
   ir_sources: wrote the [power] block of signoff/fre_top.toml
   The keys, types and limits are valid. No check was run.

.. list-table:: M9 straps and pads of the top (um)
   :header-rows: 1

   * - rail
     - straps, 1.6 um wide
     - pad columns
     - pad rows
   * - VDD
     - 20, x = 9.28 to 484.28
     - 10, x = 34.28 to 484.28
     - y = 19.31, 69.31, 119.31
   * - VSS
     - 21, x = 6.08 to 506.08
     - 11, x = 6.08 to 506.08
     - y = 44.31, 94.31, 144.31

The straps run from y = 1.07 to 162.55 um. The pads of the outer VSS columns
reach 1.9 um past the west edge and 5.8 um past the east edge of the die,
which is left to the chip's bump plan, and every feed point lies on a strap
inside the die. A second run on the same database left the file unchanged.

Bad input
---------

Given the tile's database, which has no M9, the script stopped before it
wrote anything, and make stopped with status 2::

   FAIL  VDD has 0 straps on M9 in 6_final.odb

Denser straps (top-r12)
-----------------------

From top-r12 on, the M9 straps of a rail are 7.2 um apart, so a 16 um pad
covers two or three of them. The pads keep their places on the bump plan:
VDD columns 50 um apart, centred on a VDD strap and chosen as before so
that their middle lies nearest the die's, and VSS columns 25 um either side
of each VDD column wherever a VSS strap lies under the pad. Each pad then
has a feed point every 2 um along every strap of its rail whose centre
lies under it. With straps 25 um apart this gives exactly the pads and
points of the first rule, since each pad then covers one strap of its
rail. The script fails if the straps of VDD are more than half a bump
pitch apart, or if a pad has no strap of its rail under it.

On top-r12's grid database (``2_3_pdn.odb``) it wrote 621 feed points for
each rail (VDD 30 pads in 10 columns and 3 rows, VSS 33 pads in 11 columns
and 3 rows). The tile's database stopped it as before, and so did a copy
of top-r12's grid database with four of every five VDD straps on M9
removed, with the configuration unchanged both times::

   FAIL  VDD has 0 straps on M9 in 6_final.odb
   FAIL  VDD straps on M9 are 36.00 um apart, more than the 25.0 um that puts a strap under every pad

Open
----

- The drop itself is not computed here. The ``ir`` check of ``signoff run``
  on the routed top will be the first to read these sources.
- The pads' positions follow the macro's straps. The chip's bump plan must
  put its bumps there, or the block must be written again from the chip's
  coordinates.
