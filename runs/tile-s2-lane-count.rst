tile-s2: lane count from the first synthesis
============================================

The specification sets LANES to 4 or 5 from the first synthesis count,
whichever comes nearer the planned 22,000 cells per tile. Both were
synthesised from the same RTL with the same settings.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - area (um2)
     - cells per lane
     - core side at 60%
   * - 4
     - 14,351
     - 1,980.3
     - 3,588
     - 59.67 um
   * - 5
     - 17,947
     - 2,469.7
     - 3,589
     - 66.69 um

The count is lower than the plan's 4,500 cells per lane plus 1,500, because
the projection takes im_out from re' alone, so the imaginary gradient
multiplier of the plan is not built (design review S1). Five lanes come
nearer 22,000 cells (17,947 against 14,351), and clock tree, hold repair
and scan add to the placed count, so the count calls for LANES = 5, which
would carry 5 GS/s at 1.0 GHz.

The RTL, the model and the flow followed LANES alone, but the interface
widths and the two testbenches were written for four lanes, so the change was
made later, with the vectors generated again (run tile-p4).

At LANES = 5 the placed tile (run tile-p2, same flow as tile-p1) had
WNS -160.7 ps, every miss again on a port path from ``rst_n`` and to
``out_*``, and the worst register-to-register path met with +3.5 ps.
