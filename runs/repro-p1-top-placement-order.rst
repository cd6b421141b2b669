repro-p1: the top's placement differs between two builds
==========================================================

The release start of top-r14 built the top again from the same commit's
inputs as top-r13, at the same eight threads. The tile's final database came
out the same byte for byte, and so did the top's netlist and every top
database up to ``2_5_pins.odb``. From ``3_1_global_place.odb`` on, the top's
databases differ.

Cause
-----

The cells of ``3_1_global_place.odb`` stand at the same places in both
builds. The DEF of the two databases differs only in its ``GROUPS`` section,
where the members of the column fences (``column_0`` to ``column_5``) are
listed in another order. ``flow/scripts/top_global_place.tcl`` takes the
members of each column fence through ``lsort -unique`` of the cells' object
handles, and a handle's text is its memory address, so the order changes
from session to session. The legalizer then walks the fence's cells in that
order, and in ``3_4_place.odb`` six flops of the control fan-out stand on each
other's sites::

   < u_control_fanout/tile_shift\[21\]$_DFF_P_ 428112 83970 PLACED SDFHx1_ASAP7_75t_R
   > u_control_fanout/tile_shift\[21\]$_DFF_P_ 428112 83430 PLACED SDFHx1_ASAP7_75t_R

From there the tree, the routes and every later figure differ a little
(top-r14 against top-r13).

Fix, tried in two builds
------------------------

The loop can drop repeated cells in the order in which ``column_cells``
returns them, which follows the database:

.. code-block:: tcl

   foreach cell [dict get $column_cells $column] {
     if {[$cell getGroup] eq "NULL" && $cell ni $cells} { lappend cells $cell }
   }

Two builds of the top with this change, each from top-r14's
``2_5_pins.odb`` at three threads, gave the same databases byte for byte
from ``3_1_global_place.odb`` to ``5_1_grt.odb`` (``5_1_grt.odb``
``87794c65``). Detailed route and the later stages were not run in these
builds.

Open
----

The change orders the column fences differently from top-r13 and top-r14,
so the top's placement changes with it. It is in the flow from commit
``4d4095b``, whose first build of the top is top-r15. A second clean build
of that flow, to show the whole chain repeating byte for byte, has not run.
