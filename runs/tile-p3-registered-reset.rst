tile-p3: placement with the registered reset
============================================

Run tile-p3 is tile-p1's flow on the tile with ``rst_n`` registered at its
pin and the rebalanced pipeline (13 stages), with the port delays of 830 ps
in and 820 ps out and ``scan_en`` given 500 ps in mode ``func``. Four
threads, LANES = 4.

.. list-table::
   :header-rows: 1

   * - item
     - tile-p1
     - tile-p3
   * - synthesised cells
     - 14,351
     - 14,469
   * - core side at 60% after scan swap
     - 59.67 um
     - 60.21 um
   * - setup WNS, slow corner, ideal clocks
     - -139.9 ps
     - -12.9 ps
   * - setup TNS
     - -48,748 ps
     - -221 ps
   * - hold WNS, fast corner, ideal clocks
     - -1.0 ps
     - -0.9 ps
   * - utilization after placement
     - 60.8%
     - 60.1%
   * - cells after placement (Vt R / L / SL)
     - 14,275
     - 14,467 (14,024 / 408 / 35)

The worst setup path now runs from ``scan_en`` (500 ps outside) through a
12-cell buffer tree to the scan-enable pins of one filter register group,
13 ps short. Every register-to-register and data port path meets. The hold
misses are ``scan_in`` straight into a first scan input with ideal clocks,
which hold repair after the clock tree covers. The report is in
``runs/excerpts/tile-p3_place_func.rpt``.

Not run here: clock tree, routing and anything after, and the shift mode's
report beyond its WNS (+7.8 ns in tile-p1).
