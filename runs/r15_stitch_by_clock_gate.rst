Run 15: scan stitch by clock gate (experiment, not taken into release 1.0)
==========================================================================

Run 13's diagnosis found 1,963 hold buffers on scan shift links, every one
between registers on two clock leaves, and 1,646 of the 1,681 buffered links
between two clock gates' branches. This run tried the two changes that the
diagnosis points to, in a separate work tree on the layout of commit f697783
(run 13's placement, then from the stitch stage on), with three layout
threads, so its figures are not those that eight threads would give.

The stitch change orders each chain's band by clock gate: the registers of
one gate follow each other, the gates' groups are taken in the order of their
centres along the band's path, and each group's registers in the direction of
travel. Chain lengths are unchanged; the links between two clock gates fell
from about 5,700 to 349 (21 to 85 a chain on ``clk``, 3 on ``ring_clk``).

Variant A: the stitch change, with the first hold repair rounds of the tree
and global route stages on missed ends only (``-hold_missed_only``). After
global route::

    after the first repair: setup WNS 204.5 ps, TNS 0.0 ps, hold WNS -26.7 ps at slow, hold WNS -23.9 ps at fast
    after repair: setup WNS 204.9 ps, TNS 0.0 ps, hold WNS 3.9 ps at slow, hold WNS -3.4 ps at fast

Without the padding of the first rounds, legalisation and the second route
undo the repair (the estimate fell from +5.2 to -23.9 ps), and a hold miss
remained. Variant A was stopped at global route.

Variant B: the stitch change alone, the repair as in release 1.0. It went to
GDS (router violations 0):

======================================  =================  =================
Figure (flow's own extraction)          Run 13             Run 15, variant B
======================================  =================  =================
cells                                   40,544             37,899
hold buffers (``make hold_report``)     4,409              2,384
  of them on shift links                1,963              164
  on paths into macro pins              1                  107
setup WNS at SS                         +144.6 ps          +192.8 ps
hold WNS at FF                          +4.7 ps            +6.0 ps
clock ``clk`` skew at SS / insertion    27.0 / 289.9 ps    40.3 / 274.5 ps
macro clock lead at SS                  58.1 to 80.5 ps    50.9 to 68.2 ps
======================================  =================  =================

The skew after the tree was 13.0 ps in both runs; it grew in global and
detailed routing, and in variant B the last registers are those of deep gated
branches (the read data of ``u_col3.g_bank[2]`` and the scalar writeback, about
189 ps at FF) against ungated leaves near the root (about 151 ps). The plan
aims at 30 ps of skew, so variant B misses that aim, and its smaller macro
clock lead brought 107 buffers to the macros' inputs. It was not taken into
release 1.0, whose scope asked for no fix of the hold buffers; it stands as the
first change for the next release, together with a tree that keeps its skew
through routing. Neither variant was signed off.
