tile-c1: the tile's clock tree, structure and flavour
=====================================================

tile-c1 is a set of runs of the tile's clock tree stage alone, each from the
release 1.0 placement (``3_4_place.odb`` of top-r16, byte for byte the same
as a fresh build's) at four threads, with the stage's script changed one
step at a time. Figures are estimates on the placement at the tree stage:
insertion delay and skew over all 2,556 registers, the clock group's power
from ``report_power`` at TT with the flow's default activity (not the
bench's), and its TT leakage.

Cause
-----

The release tree was the tree builder's below every clock gate as well as
above it. The RTL's ICGx1 gates could not drive their 16 to 89 registers,
so each gate got a root buffer and a level of leaf buffers of its own, 304
of them BUFx12, and the builder put 199 dummy loads on the leaf buffers to
even out their loads. The gates themselves came out on two levels of the
gate tree, at 105 to 111 ps and at 128 to 135 ps at SS, so the gated
registers spread from 171 to 197 ps, and the register tree was delayed to
meet them with 13 delay buffers at the root. The whole tree was SLVT, which
put 19.2 of the tile's 21.6 uW of TT leakage in it.

Steps
-----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - clock cells
     - insertion SS / FF (ps)
     - skew SS / FF (ps)
     - clock power (mW)
     - clock TT leakage (uW)
   * - base
     - release 1.0 (SLVT, dummy loads)
     - 599, and 199 dummy loads
     - 180.4 / 111.3
     - 50.3 / 32.7
     - 2.55
     - 19.2
   * - e1
     - LVT, no dummy loads
     - 402
     - 215.0 / 123.3
     - 38.9 / 23.3
     - 1.86
     - 1.71
   * - e2
     - e1, gates sized to their registers and driving them directly
     - 107
     - 197.4 / 111.4
     - 72.8 / 50.8
     - 0.90
     - 0.34
   * - e4
     - e2, gates split into groups of at most 24 registers
     - 208 (131 gates)
     - 172.4 / 97.6
     - 65.9 / 37.0
     - 1.22
     - 0.69
   * - e6
     - e4, delay buffer in front of the register tree
     - 209
     - 173.6 / 98.1
     - 40.5 / 23.3
     - 1.22
     - 0.69
   * - e5
     - e6 in RVT
     - 212
     - 221.0 / 114.3
     - 54.4 / 29.6
     - 1.18
     - 0.07
   * - e8
     - e6, groups also split above 20 um of width plus height, 5 ps lead
     - 261 (173 gates)
     - 176.7 / 99.6
     - 46.1 / 26.0
     - 1.37
     - 0.82

In e2 the gates' own delays ran from 38 ps (16 registers, ICGx2) to about
100 ps (89 registers spread over 40 um, ICGx5), which set its skew. Split
into groups of 13 to 24, the gates' delays lay within 31 to 47 ps (e4), but
the 284 ungated registers, under a register tree with no gate in it, then
sat 22 ps ahead of the gated ones (154 against 166 to 187 ps). One delay
buffer in front of the register tree's root moved them to 178 ps (e6). In e6
the 1st to 99th percentile of the arrivals lay within 165.4 and 184.7 ps,
and the skew of 40.5 ps came from one register that the builder had left on
a net between two levels of the tree (144.9 ps). In e8 a whole gate,
``g_lane[1].u_error_rows``'s copy, sat on such a net and its 24 registers
came out at 142.5 ps. The stage now moves every register and gate on an
inner net down to a leaf (specification, Tile clock tree).

RVT would cost 47 ps of insertion at SS and about 5 ps more of OCV loss for
0.6 uW, so the tree is LVT. These figures are estimates at the tree stage,
and the routed figures are in tile-c2.

Hold buffers
------------

The hold buffers that the stage put in were counted with ``make
hold-census`` on its database. With the inputs' minimum delays still at 0,
e6 had 401 (260 on ``in_*``, 130 on scan paths), against 425 in release 1.0
at the same stage (235 on scan paths at the final stage). With the inputs
at 20 ps (specification, Boundary hold budget), e8 still had 381, 228 of
them on ``in_*``. On e8 the path from ``in_re[20]`` read 2.6 ps of hold
slack before its buffer at FF. The reference register for the port budgets
is a gated register whose clock path parts from the input registers' at
the clock pin, so the whole tree is uncommon to the two and its 5% derates
take 18 ps between the two arrivals. The repair's margin of 14 ps then
buys one buffer per input bit. Whether that margin is still needed is
measured on the routed tile in tile-c2.

Not run
-------

No run here was routed or signed off. Power is at the flow's default
activity, not the bench's, so it compares runs but is not the sign-off
figure.
