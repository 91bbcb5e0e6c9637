Run 4: clock tree, routing and GDS
==================================

The placed design was taken through the clock tree, timing repair at both
corners, global and detailed routing, fill and the GDS merge. Figures are
from the layout tool, as estimates up to routing and from its extraction
read back through SPEF at the end.

==========================  ================  ===============  ======  ==============  ===================
Stage                       Setup WNS (SS)    Hold SS / FF     Cells   Skew clk SS/FF  Insertion clk SS/FF
==========================  ================  ===============  ======  ==============  ===================
placed, ideal clocks        +224 ps           +11 / n/a        34,910  n/a             n/a
tree, before repair         +206              -42 / -32                10 / 11         282 / 163
tree, repaired              +165              +18 / +5         39,322  10 / 11         282 / 163
global route, repaired      +195              +13 / +5         40,160  20 / 17         286 / 166
final, extracted            +201              +14 / +6         40,160  16 / 16         274 / 157
==========================  ================  ===============  ======  ==============  ===================

Global routing had no overflow in either pass (19.4% of the resources
used), and the router finished with no violation. Utilisation is 55.5%
without fill, and 120 cells (0.3%) are SLVT.

Decisions
---------

Macro clock branch. Hanging each macro on a tree net near its pins loaded
the register tree and raised register skew from 18.7 to 40.5 ps. The macro
clock pins now get a balanced tree of their own, built after the register
tree from the clock net, with delay cells ahead of it until the mean lead is
nearest 60 ps: 79.7 ps with none, 54.0 ps with one. The macros are within
about 4 ps of each other, 50 to 54 ps ahead at SS and 25 to 32 ps at FF.

Skew bound. With a bound of 30 ps the registers spread 18.7 ps, with 15 ps
they spread 11.9 ps for 370 more clock buffers. We kept 15. After routing
the spread is 16 ps against the plan's 30.

Hold margin. A 10 ps margin took about 3,500 hold buffers at 2,259
endpoints, and none left sign-off 0.3 ps short at FF. 5 ps leaves +5.1 ps.
About 4,000 cells (10%) are hold buffers, 1,950 of them on scan shift paths.

Router markers, 666 to 0. All were on M4 at the macros' pin edges. The pins
are 24 nm squares at the macro edge with the supply stripes 24 nm further
in, and the router dropped V4 vias on the pins' inner edge, whose M4
enclosure reached the stripes. V4 keep-out strips 0.2 um wide along each
macro edge make it enter the pins on M4 from the channel. The strips are
removed before the design is written.

Extraction. In the layout tool ``extract_parasitics`` alone left the timer
without wires (insertion 170 ps, hold -15 ps). The final stage writes the
SPEF and reads it back.

Port buffers. The first sign-off timing run failed ``electrical`` on 105
input ports that met logic without a buffer, and hold at FF by 0.3 ps on
``issue_data[56]``. Buffers at every port and the 5 ps hold margin cleared
both.

The flow is repeatable at 8 threads: a copy of the tree without ``build/``
went from synthesis to GDS in 1 min 55 s with the same figures and a
byte-identical final netlist.
