repro-p2: the whole chain built twice
=====================================

The release start top-r16 built both levels from an empty build folder at
eight threads. Its results were compared with two earlier builds of the same
inputs: the tile of top-r14 (commit ``b6c8c44``, whose tile flow, tile
settings and RTL are those of top-r16) and the top of top-r15, which ran
the top's flow of ``4d4095b`` from its floorplan on top-r14's tile and top
netlist. Files were compared by MD5 sum.

Views
-----

Every view that the chain hands on or signs off is the same in both builds:

.. list-table::
   :header-rows: 1

   * - file
     - ``fre_tile`` (top-r14, top-r16)
     - ``fre_top`` (top-r15, top-r16)
   * - synthesised netlist ``1_synth.v``
     - same
     - same
   * - final netlist ``6_final.v``
     - same
     - same
   * - final DEF ``6_final.def``
     - same
     - same
   * - abstract, Liberty at SS, TT and FF, views SDC
     - same
     - same
   * - parasitics ``6_final.spef``
     - same but for the ``*DATE`` line
     - same but for the ``*DATE`` line
   * - layout ``6_final.gds``
     - same with the library's and structures' dates set to zero
     - same with the library's and structures' dates set to zero

Databases
---------

The databases are the same byte for byte up to ``4_1_cts.odb`` at both
levels. From ``5_1_grt.odb`` on they differ, while a DEF written by
OpenROAD (``write_def``) from each pair is the same at every later stage:

.. list-table::
   :header-rows: 1

   * - stage
     - ``fre_tile``, DEF MD5
     - ``fre_top``, DEF MD5
   * - ``5_1_grt``
     - same (``369dc145``)
     - same
   * - ``5_2_route``
     - same (``d2042c6c``)
     - same (``79fef48d``)
   * - ``5_5_vt_recovery``
     - same (``5dc88356``)
     - same (``0c6b9331``)
   * - ``6_1_fill``, ``6_final``
     - same (``8e22add8``)
     - same (``6e7e344b``)

A DEF carries no global route guides, so the guides of ``5_1_grt`` were
compared only through the routes that the next stage laid on them.
The tile's two ``5_1_grt.log`` differ only in their times. The tile's two
``5_1_grt.odb`` have the same size, and their 878 differing bytes lie
between bytes 2,112,314 and 11,141,110, where they read as object numbers
shifted by three or four. The global route
stage starts with ``pin_access``, which ran at eight threads::

   [INFO DRT-0166] Complete pin access.
   [INFO DRT-0267] cpu time = 00:10:02, elapsed time = 00:01:17, memory = 870.13 (MB), peak = 872.51 (MB)

The likely cause, not traced in the tool's source, is that the access
points which it stores are numbered in the order in which its threads
finish. repro-p1 had seen ``5_1_grt.odb`` repeat at three threads. The later stages
compute their own access, and the routes, cells and views come out the
same.

Open
----

The databases from global route on still differ between builds, so a
comparison of two builds must compare views or DEF, not ``.odb`` files.
