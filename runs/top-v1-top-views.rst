top-v1: the top's timing views against flat timing
===================================================

Cause
-----

``flow/scripts/abstract.tcl`` corrected the stock ``write_timing_model``
output only for a level with view settings, and only the tile had them. Its
corrected branch also timed every input against ``clk``, while the top's
AHB-Lite ports and its last scan chain are on ``hclk``. The top's views
were therefore the stock model: setup and hold without the 5% derates and at
no input slew, the clock at no slew, and in the fast view the late
clock-to-output arrival, which a chip takes for hold as well.

Fix
---

The corrected branch now times each input against every clock that
captures it, with that clock's slew at its pin and its uncertainty, and
moves the fast view's clock-to-output arcs to the early arrival for each
launching clock. ``view_checks.py`` keys the tables by the arc's related
pin and lists any check it leaves at the stock value. The top's settings
are in ``flow/fre_top/views.tcl``: the clock slew that the sign-off
constraints' BUFx4 driver gives on the routed top (``clk`` 16, 11 and 8 ps,
``hclk`` 49, 32 and 23 ps at SS, TT and FF, the larger edge, measured on
top-r18 with the functional constraints and the extraction), the tile's
input slews of 5 to 320 ps, and ``rst_n`` left at its stock arc, because it
is bounded by a maximum delay from the pin and has no hold check. The
tile's three views, written again by the changed script from the same
database, are equal byte for byte to those of release 1.1's script.

On top-r18 the views replaced 2,496 check tables at SS and FF and 2,448 at
TT (the stock TT model has 48 fewer check arcs), and shifted 1,308
clock-to-output tables in the fast view. Each corner took about 20 minutes
at two threads, three corners side by side.

Comparison
----------

``scripts/view_compare.tcl`` times the same named paths at the top's ports
three ways, in OpenSTA at one thread: on the routed top with its netlist,
its extraction and the tiles' views (flat), through the corrected view, and
through the stock view written by release 1.1's script from the same
database. Every session has the same plain boundary: the views' clock slews
at ``clk`` and ``hclk``, port delays of zero, 4 fF loads, input slews of 5
and 80 ps, the functional constraints' uncertainty and the 5% derates.
Setup is at SS and hold at FF. The error is the slack through the view less
flat slack, so a positive error is optimistic.

.. list-table:: Error against flat timing on top-r18 (ps)
   :header-rows: 1

   * - paths
     - check
     - corrected view
     - stock view
   * - 7 inputs on ``clk`` (``pt_in_data`` bits 0, 300 and 511,
       ``pt_in_valid``, ``smp_data[0]``, ``smp_valid``, ``scan_en``)
     - setup
     - 0.00
     - +15.64 to +52.13
   * - 6 inputs on ``hclk`` (``hwdata[0]``, ``haddr[2]``, ``hsel``,
       ``hready``, ``hwrite``, ``hresetn``)
     - setup
     - -0.01 to 0.00
     - +1.59 to +55.72
   * - 4 outputs on ``clk`` (``fld_re[0]``, ``fld_valid``,
       ``pt_out_data[0]``, ``pt_out_valid``)
     - setup
     - +0.19 to +0.34
     - +4.13 to +4.27
   * - 4 outputs on ``hclk`` (``hrdata[0]``, ``hrdata[31]``,
       ``hreadyout``, ``hresp``)
     - setup
     - +0.81 to +1.84
     - +10.52 to +11.55
   * - the 7 inputs on ``clk``
     - hold
     - 0.00
     - -5.80 to +18.26
   * - the 6 inputs on ``hclk``
     - hold
     - 0.00 to +0.01
     - -10.86 to +7.81
   * - the 4 outputs on ``clk``
     - hold
     - -0.30 to -0.17
     - +6.63 to +13.30
   * - the 4 outputs on ``hclk``
     - hold
     - -1.21 to -0.54
     - +3.39 to +177.77

The stock view's largest error is hold on ``hrdata[31]``: its one
clock-to-output arc is the late arrival through the read multiplexer, so a
chip would read the shortest path 177.8 ps late. Each figure is in
``excerpts/top-v1_views.txt``.

Not covered
-----------

The comparison covers the named ports at two input slews and the one load
of 4 fF. The clock slews were measured on top-r18 and are settings, so a
later layout whose clock ports drive another load keeps them until they are
measured again. The outputs on ``hclk`` stay up to 1.84 ps optimistic for
setup. ``rst_n`` keeps its stock arc.
