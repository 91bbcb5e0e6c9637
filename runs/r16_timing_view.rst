Run 16: the timing view of the repair rounds
============================================

Release 1.0 spent 4,409 cells on hold buffers. Before changing the repair we
checked that the flow times the paths as sign-off does. Two things differed:
the wire estimates and the register that the port budgets count from.

Wire estimates
--------------

The stages estimated wires from the kit's layer values (``setRC.tcl``), with
clock wires priced as M5. Sign-off extracts with the kit's extraction rules
(``rcx_patterns.rules``). We took run 14's clock tree (``7_cts.odb``), routed it
globally, and compared each register's clock arrival at FF (midway between
early and late) with run 14's final extraction:

==============================  ============================  =======================
Estimate                        Arrival minus extracted       Spread of all registers
==============================  ============================  =======================
final extraction                0                             21.1 ps
placement, layer values         -1.4 +- 3.7 ps (-11 to +4)    11.5 ps
placement, extraction rules     -1.3 +- 3.2 ps (-11 to +3)    12.2 ps
global route, layer values      +18.3 +- 5.3 ps (+10 to +37)   39.7 ps
global route, extraction rules  +0.7 +- 1.8 ps (-4 to +11)    26.7 ps
==============================  ============================  =======================

The routed estimate on layer values put every clock trunk late, by up to
37 ps, and doubled the spread. The global route stage therefore saw 392 hold
misses down to -19.1 ps and inserted 1,514 buffers for them, most of which the
extraction does not need. The tree itself was built on the placement
estimate, which foresees only about half of the spread that routing brings,
so its 14 ps of skew became 27 ps in sign-off.

Every stage from placement on now takes its estimates through the extraction
rules (``use_extraction_estimates``, a layout hook in ``tools/``, since the
command is the layout tool's own). The clock tree is built on them too.

Port budgets
------------

The constraints count port delays from ``at_mean_arrival``, which picks the
register nearest the mean clock arrival when the constraints are read. The
stages read them before any wire was estimated, so the register was the one
nearest the mean on bare pins. On run 14's tree with estimated wires that
register sat about 4 ps (FF) to 10 ps (SS) ahead of the mean. The hold report read
the constraints before its extraction in the same way. The stages and the
reports now read the constraints again once the wires are estimated or
extracted (``read_constraints_on_wires``).

The rest of the cost of an input path is sign-off's own view and stays: the
reference register's clock is taken early (5% derate) and the capturing
register's late, with no credit for the part of the tree they share, so a
register at the mean arrival needs about 16 ps more at FF and 29 ps more at SS
than the uncertainty and its hold time, one tenth of the insertion delay. Run
13's remark that the capture clock comes 165 ps after the port counted the
whole insertion delay, which the budget does not.

Result
------

At global route, on the same netlist and placement (commit 7e6e680, eight
threads):

==================================  =========  =========
Figure                              Run 14     Run 16
==================================  =========  =========
``clk`` skew at SS (flow's report)  37.8 ps    20.5 ps
setup WNS at SS                     +139.1 ps  +196.6 ps
hold WNS at FF                      +5.3 ps    +7.0 ps
hold buffers (``hold*`` cells)      4,316      3,726
cells                               40,544     39,686
==================================  =========  =========

The repair rounds themselves were unchanged here; run 17 takes them on. This
run was not routed in detail or signed off.
