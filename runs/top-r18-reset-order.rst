top-r18: the register block's reset order, and the top's views
================================================================

top-r18 is the build of commit ``6b00b2e`` (the landing commit builds the same). It is release 1.1's design
with two changes: the register block clears its halves of both handshakes
from the second ``hclk`` edge after the fabric reset rises, and holds off
APPLY and result capture in the edges that sample ``hresetn`` low (commit
``3e3fd3a``, record check-r1); and the top's timing views carry the
corrections of the tile's (record top-v1). Both levels were built from an
empty build folder at eight threads (``NUM_CORES`` at its default), from
09:52 UTC. The tile's flow and RTL are release 1.1's, and the top was built
again from synthesis.

Runs
----

The tile was built by ``make tile-final tile-views`` and signed off by
``signoff run signoff/fre_tile.toml -j 4`` while the top was being built.
The tile's views, written again after the views script changed, are equal
byte for byte to those that release 1.1's script writes from the same
database. The top was built by ``make top-final``. Its ECO stage stopped
once (DPL-0033): joining the fences moved an existing hold buffer,
``hold14697``, into the register block's fence, and the stage then locked
it at its new place over ``u_registers/result[30]``. The stage now counts
a moved cell as changed (commit ``866e65d``) and was run again from the
routed database. After the final stage, the top's sign-off ran with
``--record``, which renewed the top's rows of ``runs/signoff.csv``, beside
the own checks of ``make signoff``, each by its own make target, and the
top's views.

Result
------

Both levels end SIGNOFF PASS. The tile's run compared its record, and the
top's run with ``--record`` wrote the top's 17 figures instead::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS fre_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 2822 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's sign-off figures: setup +10.33 ps at SS and hold +6.44 ps at FF,
157.92 mW at the bench's activity (clock group 4.87 mW of the top's own
19.14 mW), IR drop 1.75% on VDD and 1.45% on VSS, worst slew 281 ps
against 320, 0 router markers and a clean deck on the command's sample of
windows.

The own checks on the final databases::

   FAIL  hold slack -8.14 ps, TNS -893.9 ps
   flat func fast hold: WNS -8.14 ps, TNS -893.9 ps, across a tile edge 1.40 ps (data pins 1.40 ps), 0 unconstrained, 0 unannotated
   FAIL  hold slack -2.06 ps, TNS -16.9 ps
   flat shift fast hold: WNS -2.06 ps, TNS -16.9 ps, across a tile edge 7.48 ps (data pins 7.48 ps), 0 unconstrained, 0 unannotated
   FAIL  clock pins of tiles next to each other in the chain lie up to 18.4 ps apart at FF, more than 18 ps
   clock_figures: fre_top at fast, clk 1171 registers, spread 36.0 ps, 22.2 ps from the mean; hclk 252 registers, spread 6.4 ps, 3.3 ps from the mean
   hold_census: fre_tile, 164 hold buffers, report build/hold_census/fre_tile.rpt
   hold_census: fre_top, 2085 hold buffers, report build/hold_census/fre_top.rpt
   XCHECK PASS: 600 clk cycles with every control output known
   SCAN PASS: 4 chains shifted 1342 cycles
   SCAN PASS: 16 chains shifted 2815 cycles
   check_floorplan: 6_final.odb meets the floorplan and scan targets
   check_top_floorplan: 6_final.odb meets the floorplan targets

Flat setup meets at +10.33 ps in func and +371.31 ps in shift. The Vt mix
meets the plan at both levels. The flat hold misses lie on the input ports'
paths, for the cause given in top-r17's record: flat timing takes the port
budgets' reference register among all registers, the tiles' included.

.. list-table:: top-r18 against release 1.1
   :header-rows: 1

   * - item
     - target
     - release 1.1 (top-r17)
     - top-r18
   * - top TT leakage after recovery, own cells
     - at most 12 uW
     - 28.11 uW (35.24 before)
     - 26.99 uW (34.23 before), missed
   * - macro TT leakage, top and 12 tiles
     - at most 100 uW
     - 64.95 uW (78.92 before)
     - 63.83 uW (77.91 before)
   * - top hold buffers
     - at most 2,000
     - 2,096 (1,935 on the bus's inputs)
     - 2,085 (1,914 on the bus's inputs), missed
   * - top setup / hold, sign-off
     - at least +12.17 / +6.69 ps
     - +10.27 / +4.85
     - +10.33 / +6.44, missed
   * - top power at the bench's activity
     - at most 178 mW
     - 157.89 mW
     - 157.92 mW
   * - top IR drop, VDD / VSS
     - 2.3%
     - 1.75% / 1.45%
     - 1.75% / 1.45%
   * - flat timing, setup / hold
     - no miss
     - +10.27 / -5.97 (func), -1.15 (shift); +1.99 across a tile edge
     - +10.33 / -8.14 (func), -2.06 (shift), missed; +1.40 across a tile
       edge
   * - top port registers from the mean, SS / FF
     - at most 30 ps
     - 23.6 / 23.0
     - 23.8 / 22.2
   * - tiles next to each other in the chain, at FF
     - at most 18 ps
     - 19.2 (``u_tile_2``, ``u_tile_3``)
     - 18.4 (``u_tile_2``, ``u_tile_3``), missed
   * - Vt mix after recovery, RVT / SLVT
     - at least 35% / at most 25%
     - tile 97.8% / 0.0%, top 97.1% / 2.8%
     - the same

The tile's figures equal release 1.1's: sign-off setup +5.06 and hold
+6.92 ps, 11.56 mW, IR drop 0.20%, TT leakage 3.07 uW, 164 hold buffers,
port registers 5.2 and 5.9 ps from the mean.

The clock trim made 12 cells LVT on seven tiles' branches, with setup
+30.28 ps and hold +6.44 ps before and after it on the flow's extraction.
The ECO stage added two hold buffers and moved two existing cells into
fences, and routed 635 nets again.

Wall times
----------

.. list-table::
   :header-rows: 1

   * - part
     - wall time
   * - tile from RTL to its views (synthesis 96 s, detailed route 821 s)
     - 32 min
   * - top from RTL to the routed database (synthesis 92 s, tree 744 s,
       global route 741 s, detailed route 6,002 s at 20.3 GB)
     - 2 h 16 min
   * - top ECO to GDS, second start (ECO 6,438 s at 21.4 GB, clock trim
       110 s, recovery 103 s)
     - 2 h 2 min
   * - top sign-off with ``--record``, eight jobs
     - 2,822 s (drc the last check)
   * - top views, three corners side by side at two threads
     - 1,196 s
   * - flat timing
     - 1,424 s

The detailed route and the ECO stage ran 50% and 31% longer than in
top-r17 (3,988 s and 4,906 s). Trials of the top's views at two threads, the
tile's sign-off and two CI replicas ran beside them for part of that time.

Hand-off
--------

``make handoff`` took 243 s and exited with status 0.
``build/handoff/MANIFEST.md5`` has 19 lines, and ``md5sum -c`` passed on
each of them.

Not checked
-----------

The top's ``make signoff`` recipe was not run as one start: its parts ran
by their own make targets and commands, as listed above. No ``--release``
sign-off ran, and no second clean build was compared with this one. The
drc deck ran on the command's sample of windows. ASAP7 has no LVS device
deck and no antenna rules.
