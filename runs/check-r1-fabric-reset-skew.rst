check-r1: a fabric reset seen one cycle late by the core
========================================================

Cause
-----

On a fabric reset the register block cleared ``request`` and
``result_acknowledge`` in the ``hclk`` edge that raised ``fabric_reset``.
The level and the toggles reach ``clk`` through separate synchronisers
(``u_fabric_reset_sync``, ``u_request_sync`` and the monitor's acknowledge
synchroniser). Where the fabric reset's first flop resolved a metastable
sample to its old value, or its wire was longer within the 1 ns bound,
``request_synced`` fell one ``clk`` cycle before ``fabric_reset_seen``
rose. In that cycle ``configuration_load`` was 1, so the core loaded its
working copies again, toggled ``acknowledge`` and cleared the monitor's
window. An APPLY whose data phase ended in the first edge that sampled
``hresetn`` low was also taken into the transfer register, and the cleared
result acknowledge could release a held result in the core before the
core's own clear.

Fix
---

Commit ``3e3fd3a``: the register block clears its halves of both
handshakes from the second ``hclk`` edge after the fabric reset rises
(``fabric_reset & fabric_reset_late``) until the edge in which it falls,
and an edge that samples ``hresetn`` low neither accepts an APPLY nor
captures a result. The clear still ends one cycle after ``hresetn`` rises.
The specification (Clock domain crossings, Resets) derives the reset
lengths again with a 1 ns crossing path each way and one synchroniser miss.

Test
----

``make reset-skew`` builds the top testbench with ``FRE_TB_PROBE`` in
Verilator and runs ``+test=fabric_reset_skew`` at ``hclk`` phases of 370,
1,330 and 2,090 ps, both clocks at their nominal rates. The test reaches
inside the design, so it is not one of the sign-off bench's runs. In three
cases, each once without and once with the fabric reset synchroniser's
first flop held at 0 for the ``clk`` edge that would take the raised
level, it checks 22 items:

- a fabric reset in mid-window with the monitor on (WINDOW 64): no
  configuration load, the working copies unchanged, every result on the
  64-cycle grid and the first result read over the bus equal to its
  window's sum;
- an APPLY whose data phase ends in the first edge that samples
  ``hresetn`` low: no load, the working copies and the transfer register
  unchanged;
- a fabric reset just after a result is taken, before the register block
  captures it: no load, the working copies unchanged, the held result
  released only by the core's own clear, and the grid kept.

The run stops with BENCH FAIL before any item if the hold does not delay
``fabric_reset_seen`` by exactly one edge, or if the case is not set up as
intended.

Seen to fail
------------

On a copy of ``rtl/`` with the register block of release 1.1 (``2ceba22``),
10 of the 22 items fail at each of the three phases. With the hold,
``request_synced`` falls one edge before ``fabric_reset_seen`` rises, and
the core loads. Without the hold only the transfer register item fails,
because the old block took the APPLY whatever the skew. On ``3e3fd3a`` all
22 pass at each phase, and ``request_synced`` falls four ``clk`` edges after
``fabric_reset_seen`` rises. Lines from both runs are in
``excerpts/check-r1_reset_skew.txt``.

.. code-block:: text

   grid, hold: fabric_reset rises after clk edge 932, fabric_reset_seen rises at edge 935, request_synced falls at edge 934
     FAILED  no configuration load: load at edge 935, window count 38
   BENCH FAIL 10 of 22 fabric reset skew checks failed (time 3396.620 ns, clk edge 3397)

Not covered
-----------

Only the rising fabric reset is skewed. The release, the toggles' own
synchronisers and the core reset's direction are not. Metastability is
modelled as one delayed edge, on the RTL alone. In the first case the
working copies item cannot show the fault, because the phantom load
reloads the same values; the second case loads a different configuration.
In the third case the early release shows only inside the design, one edge
before the core's clear, and not at the ports.
