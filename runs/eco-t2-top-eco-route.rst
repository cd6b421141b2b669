eco-t2: the top's ECO stage routed to the end
=============================================

``make top-eco`` ran at six threads on the routed top of top-r13 (its
``5_2_route.odb`` and the flow's extraction ``5_3_extract.spef``, before the
leakage recovery), with the flow of commit ``b6c8c44``. It is the first run in which the top's ECO went through its detailed
route to the end. Slack is in ps, setup at SS and hold at FF, in func unless
said otherwise, on the flow's own extraction.

Repair
------

The routed top held one pin over the 320 ps slew limit, and repair found a
second one inside its 5% margin::

   u_control_fanout/column_0_enable[10]$_DFF_P_/SI  320.00  324.26   -4.26 (VIOLATED)
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   eco: 2 cells added or resized, 6 nets routed again

The two buffers were legalised with the other cells locked, pin access ran
for them, and the incremental global route took the 6 nets that the stage
had taken up.

Detailed route
--------------

The detailed route did not stay with the 6 nets. Its first iteration worked
over the whole die and read 10,474 violations, as the first route of the
same top read 10,572, and it converged as the first route did:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4 to 5
     - 6
   * - violations
     - 10,474
     - 1,143
     - 778
     - 15
     - 2
     - 0

The route took 73 minutes and 20.1 GB (the stage 4,892 s), with 0
violations and 0 antenna violations at the end, and the retry from the
guides was not needed. Against the routed database it started from, 10,196
of the 26,977 signal nets carry a different wire, so the router laid most of
the top again. An ECO at the top therefore costs about as much as the first
detailed route, and the incremental route saves only the global route.

.. list-table::
   :header-rows: 1

   * - 
     - routed top (5_2_route)
     - after the ECO (5_4_eco)
   * - setup func / shift
     - +32.41 / not read
     - +32.37 / +484.56
   * - hold func / shift
     - +4.18 / not read
     - +5.61 / +12.87
   * - pins over the slew limit
     - 1 (324.26 ps)
     - 0
   * - router markers, antenna violations
     - 0, 0
     - 0, 0

The lines are in ``runs/excerpts/eco-t2_top_eco.txt``.

Not run
-------

The ECO's database was not taken through the leakage recovery, fill or
sign-off, and the stage is still not in the chain to GDS. In the chain, the
recovery's rule that makes the driver of a pin over its slew limit LVT
cleared the same pin on top-r13. The stage's own log was overwritten by the
log of the extraction that follows it, because both took the stem
``5_4_eco``, and the figures above come from the make output. The
extraction now writes ``5_4_eco_extract.log``.
