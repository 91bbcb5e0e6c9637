Run 18: scan chains ordered by clock gate
=========================================

Run 13 found the shift links to be the largest group of hold buffers (1,963):
the chains were cut into bands by place, so about 5,500 links joined
registers of two clock gates, and a QN-to-SI link, with some 30 ps of
clock-to-output and no logic, misses hold when the capturing branch runs 20 ps
or more behind the launching one.

The stitch stage now groups each clock's scan flops by the driver of their
clock net after the first global placement (a clock gate, or the clock
itself for ungated flops: 197 groups on ``clk``, 4 on ``ring_clk``). The
groups' centres are ordered along a short path from the clock's first scan
input (nearest neighbour, then 2-opt), each group's flops along a short path
of their own from where the last group ended, and the sequence is cut into
the clock's chains. A cut moves to a group boundary within two flops and
never falls just after a synchroniser's first stage. Every rule of the old
stage stays (first stages directly ahead of their next stage, no chain ending
on one, the ``scan_out`` buffers).

Run 15 had tried an order by clock gate inside the old bands (349 links
between gates) and found the skew up from 27 to 40 ps and 107 buffers at the
macros' inputs. The tree had not changed (13.0 ps after the tree in both
runs). Run 16 found the cause: the tree was balanced on an estimate that
foresees half of the spread that routing brings, and which registers end up
late then depends on the routes. On the rules-based estimates the flow's
extraction reads 21.0 ps of skew at SS with the old order and 24.5 ps with this
one.

Figures at the end of the global route stage, both with run 16's estimates
and the repair of release 1.0 (hold buffers are the ``hold*`` cells; shift
links by ``make hold_report`` on the global route DEF):

=======================================  =================  =================
Figure                                   Old order          By clock gate
=======================================  =================  =================
chain lengths on ``clk`` / ``ring_clk``  1,297-1,299 / 100  1,296-1,300 / 100
links between two clock gates            5,497              199
scan wire, ports to flops to buffers     26.6 mm            16.8 mm
hold buffers                             3,726              2,044
  of them on shift links                 1,549              76
setup WNS at SS                          +196.6 ps          +201.7 ps
hold WNS at SS / FF                      +24.1 / +7.0 ps    +24.7 / +8.1 ps
``clk`` skew at SS                       20.5 ps            17.2 ps
cells                                    39,686             37,254
=======================================  =================  =================

Lock-up latches do not pay here. Of the 199 links between clock gates, 40
needed a hold cell. A latch (``DLLx1``, 0.81 um wide against 0.27 to 0.38 um
for a buffer or delay cell) on every crossing would add 199 cells to save 40;
only the crossings that need one are known after the tree.

Costs: chains 1 to 6 now start and end inside the block, so their
``scan_in`` and ``scan_out`` wires are longer (about 1.0 mm of wire from the
``scan_out`` buffers to the pins, against 0.44 mm), and chain lengths spread by
four flops instead of two. ``make check_floorplan`` and the scan shift
simulation of the placed netlist passed. Taken with run 17's repair into the
flow (commit cce2ad3).
