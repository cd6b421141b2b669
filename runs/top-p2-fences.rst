top-p2: fences that legalize
============================

Same flow and settings as top-p1 with the 34 um west strip. The runs below
changed how cells join the fences, one cause at a time, and each was judged
at global placement plus repair before detailed placement was run.

Global placement kept the buffers of its timing-driven repair from the
first iteration (overflow 0.44, ``keep resizer changes at: 1``), 1,753 of
them in 574 nets. They belong to no group, and the placer treats every
fence as a hard region, so they were placed in the channels outside the
strips. With ``-keep_resize_below_overflow 0`` that repair stays virtual
and repair after placement met timing::

   worst slack max 3.17
   tns max 0.00

Detailed placement then failed on 968 cells (DPL-0036): 586 input and 321
output port buffers, which ``buffer_ports`` leaves in the core margin at
the pins and so outside every fence, 32 tie cells of the monitor, which
the fence script skipped because their type is not CORE, and cells of the
control fan-out that global placement had put in the halo between a fence
and a tile, more than the legalizer's reach from any free row. The fixes:

- each unfenced cell joins the fence of the cells on its nets where they
  all share one, else the fence it stands in, else a fence of its nets
  within 5 um, and is moved inside it, after repair_design, after
  repair_timing and before legalization (tie cells included)
- the working copies, the crossings into ``clk`` and the reset
  synchroniser join the register block's fence at the west end of the
  south strip
- the column registers are fenced after global placement, because the
  placer diverged in fences of 3% utilization (GPL-0305)
- the gates between two column registers go with the column they feed.
  One left in the south fence sent the hop from column 4 to column 5
  through the south-west corner, 670 ps of wire, and cost -41.9 ps
- legalization may move a cell 40 um, so that a repair buffer left over a
  tile reaches a channel (one over tile 1 failed at the default reach)

.. list-table::
   :header-rows: 1

   * - change
     - WNS after repair
     - detailed placement
     - placed WNS
   * - top-p1, placement buffers kept
     - -79.2 ps
     - not run
     -
   * - repair of placement virtual
     - +3.2 ps
     - 968 cells unplaced
     -
   * - cells joined by their nets
     - +0.6 ps
     - 37 cells unplaced
     -
   * - fan-out with the register block, tie cells fenced
     - +5.2 ps
     - legal
     - -31.6 ps
   * - gates with their column, 40 um reach (with scan, top-p3)
     - +0.1 ps
     - legal
     - -5.1 ps

The placed utilization of the west strip is 53.5%, and its cells grew by
8% over the start, mostly port buffers. No fence is fuller. The 5 um reach was chosen so that a buffer of the
pass-through bus in mid-die stays free and is legalized into a channel
instead of being pulled into a strip. Whether the router can follow the
bus through the column channels was not checked, since the flow stops at
placement.
