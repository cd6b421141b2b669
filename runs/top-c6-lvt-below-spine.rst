top-c6: LVT below the spine, judged on the routed top
=====================================================

top-c6 is the third attempt at the top's leakage target. Its tree is LVT
below the spine (group roots, the builder's buffers, the delay buffers and
the clock gates) with the trunk, the spine and the tiles' drivers SLVT, as
in top-c2's second variant, but it was routed and judged on the routed
top's extraction rather than on the global routes. It ran the tree, global
route, detailed route and extraction stages alone at four threads in a
folder of its own on top-c4's placement, with the flow of commit
``e92c2c5`` and two changes: the tree settings above, and a tree stage that
pads the other branches to at least 30 ps after the bus's latest branch at
SS (``bus_lead`` 30) instead of padding the bus to 20 ps before the latest.
It stopped after extraction: the ECO, the clock trim, the leakage recovery
and sign-off were not run. The detailed route was held for about half an hour
while CI ran beside it, so its 8,543 s are no measure. Slack is in ps on the
flow's extraction, before the leakage recovery.

.. list-table::
   :header-rows: 1

   * - item
     - top-c5 (SLVT), same stage
     - top-c6
   * - latest branch at the tree stage, SS
     - 349.3
     - 398.4
   * - hold buffers, tree stage and global route stage
     - 1,713 + 427
     - 1,398 + 341
   * - setup after the global route stage's repair
     - -22.0
     - -22.1
   * - routed setup, before recovery
     - +40.58
     - +38.73
   * - routed hold, SS / FF
     - -3.93 (FF)
     - -4.43 / -0.15, ``scan_in[5]`` into ``u_control_fanout``
   * - top TT leakage before recovery (``scripts/vt_mix.tcl``)
     - 35.24 uW
     - 15.29 uW
   * - port registers from the mean, SS / FF
     - 23.6 / 23.0 (final)
     - 30.4 (fails) / 24.8
   * - tiles' clock pins at FF, late, spread
     - 14.0 (final)
     - 14.5
   * - tiles next to each other in the chain, apart at FF
     - 19.2 (final)
     - 27.6 (fails)

Setup on the scan enable's crossing bound, which missed by 17.8 ps on the
global routes in top-c2 and by 22.1 ps here, has 38.73 ps on the routed top,
so the global routes' estimate of that bound was the cause of top-c2's
verdict, not the LVT tree. The leakage recovery took 7.1 uW off top-c5, so
the same on top-c6 would leave about 8 uW against the 12 uW target; this is
an estimate, not a run. The hold misses are of the size that the ECO stage
repairs, and the bus's 30 ps lead at SS puts the port registers at the
30 ps bound.

Carried on to the final database
--------------------------------

The routed database of top-c6 then ran the rest of the chain in the same
folder, with the flow of commit ``2ceba22`` and the same tree settings, at
four threads: the ECO stage, its extraction, the clock trim, the leakage
recovery, fill and the final stage. The own checks below read its final
database with the tile of tile-c3. It has not been signed off, and its
views were not written.

The ECO added 4 hold buffers and routed 38 nets again (7,634 s at 20.0 GB,
beside the release run). The clock trim made no cell LVT, since the tree
below the spine is LVT already and the trim only swaps SLVT cells. The
leakage recovery made 1,765 cells RVT and took setup from +36.08 to
+10.05 ps, while hold stayed at +2.58 ps. A recovery run straight on the
routed database, without the ECO, read 8.03 uW with setup +10.35 ps and
hold +0.60 ps.

.. list-table::
   :header-rows: 1

   * - item
     - top-c5 (release 1.1's flow)
     - top-c6, final database
   * - top TT leakage after recovery (``scripts/vt_mix.tcl``)
     - 28.11 uW
     - 8.04 uW
   * - hold buffers (``make hold-census``)
     - 2,096, 1,935 on the bus
     - 1,703, 1,496 on the bus
   * - setup / hold on the flow's extraction
     - +10.27 / +4.85
     - +10.05 / +2.58
   * - flat timing, setup / hold (func), hold (shift)
     - +10.27 / -5.97, -1.15
     - +10.05 / -1.52 (``scan_in[7]`` into ``u_tile_9``), +2.58
   * - port registers from the mean, SS / FF (limit 30)
     - 23.6 / 23.0
     - 29.6 / 25.8
   * - tiles next to each other in the chain, worst pair at FF (limit 18)
     - 19.2 (``u_tile_2``, ``u_tile_3``)
     - 27.6 (``u_tile_8``, ``u_tile_9``), and 26.3 at ``u_tile_2``,
       ``u_tile_3``

top-c6 meets the top's leakage and hold-buffer targets that top-c5 misses,
but two pairs of tiles lie far over the boundary budget at FF. Their clock
pins spread 15.8 ps at FF (late arrivals 165.7 to 181.5 ps, 14.0 ps in
top-c5). At ``u_tile_8`` and ``u_tile_9`` the late arrivals differ by
14.3 ps, and the rest of the 27.6 ps comes from the 5% derates on the
uncommon part of the two branches, which is longer in an LVT tree. Meeting the pair budget with an LVT tree needs tiles
next to each other in the chain to share more of their branch, or a
smaller spread at FF, which the trim cannot give on an LVT tree.
