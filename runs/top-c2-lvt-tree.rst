top-c2: the top with an LVT tree, stopped at global route
=========================================================

top-c2 rebuilt the top with ``make top-final top-views`` at eight threads in
the main build folder, on tile-c3's views, with the top's tree LVT
throughout, without dummy loads, with fine pads at the tile drivers and the
new boundary margins (commit ``232b143``). Slack is in ps, setup at SS and
hold at FF, on the flow's estimates.

The first start stopped in the global route stage, after repair::

   [WARNING DPL-0005] Overlap check failed (2).
   [ERROR DPL-0033] detailed placement checks failed.

Setup repair there had cloned two gates (RSZ-0049), which the fences left
no legal site. The stage's setup repair no longer clones. The second start
passed the stage but left setup failing, and was stopped before detailed
route:

.. list-table::
   :header-rows: 1

   * - figure
     - top-r16 (SLVT)
     - top-c2 (LVT)
     - t7 (LVT, trunk, spine and tile drivers SLVT)
   * - latest branch at the tree stage, SS
     - 367.2
     - 424.6
     - 396.3
   * - tile clock pins apart at SS, tree stage estimate
     - 17.2
     - 13.2
     - 15.8
   * - hold buffers from the tree stage's repair
     - 2,692
     - 2,113
     - 2,021
   * - setup on the global routes, before repair
     - -77.6 (62 endpoints)
     - -111.0 (332)
     - -107.6 (340)
   * - setup after the stage's repair
     - +15.6
     - -29.6 at ``u_registers/busy`` (SE), 267 endpoints
     - -17.8 at ``u_registers/shadow_enable[4]`` (SE), 267 endpoints

The worst endpoints after repair are the ``hclk`` registers' scan enables.
Their 1 ns bound counts from ``scan_en``'s input delay, which is 200 ps after
the core registers' mean clock arrival, so every ps that the tree adds to
that mean comes off the bound: at the tree stage the reference register's
clock arrived at 456.2 ps at SS on top-c2. The bus's stage 1 to stage 2
paths were the worst before repair on all three. t7 ran the tree and global
route stages alone at four threads on the same placement.

The top's tree therefore goes back to SLVT, without the dummy loads and
with the fine pads (top-c4). A tree that is both LVT and shorter, so that
the mean does not move, is left open.
