Run 6: power grid for the sign-off load
=======================================

Run 5 failed ``ir`` on VSS::

    FAIL ir: drop/VSS: 3.6444 % (at most 3), 25.5 mV at u_col0.g_bank[2].u_macro.u_ram (19.246, 48.96)

The VSS bumps nearest macro column 0 lie about 30 um east of it (x 46 to 57),
so the column's current, about 40 mA for its four macros, runs west on the
horizontal straps and climbs out of the macros through M6 and M7. On the old
grid M7 had one strap of each net every 10.8 um, so only one or two VSS
straps crossed each macro. Making one layer ideal in the drop analysis shows
where the drop sits (VSS, same load as sign-off):

=======  ===============
Ideal    VSS drop
=======  ===============
none     3.71%
M4       3.52%
M5       3.17%
M6       1.63%
M7       2.51%
M8       1.69%
M9       2.08%
V8       3.38%
=======  ===============

M8 and M9 carry only supplies and were already near their limit (1.6 um
straps, 1.1 um apart, where the rule asks 1.0 um from 1 um width). Most of
the gain had to come from M6 and M7.

Changes
-------

==========================  ==================  ==================  ===================================================
Straps                      Before              After               Reason
==========================  ==================  ==================  ===================================================
M6, core                    0.288 um / 5.4 um   0.416 um / 2.7 um   carries the current west beside M8, and feeds M7
M7, core                    0.544 um / 10.8 um  0.544 um / 2.7 um   more M6 to M8 paths over each macro, on a light layer
M8, M9                      1.6 um / 5.4 um     1.7 um / 5.4 um     widest at the 1.0 um spacing rule
M5 over the macros          0.12 um / 2.16 um   0.12 um / 1.08 um   more M4 to M6 paths out of each macro
==========================  ==================  ==================  ===================================================

The M9 straps keep their centres, so the feed points and the ``[power]``
block of the sign-off configuration are unchanged. Straps now cover about
36% of the M6 tracks (13% before), 45% of M7 (11%) and 31% of M5 over the
macros (16%). Signal use of M7 is low (about 15 mm of wire), and global
routing used 22.3% of its resources with no overflow.

The pdn stage now loads the grid as sign-off does: each macro at 6.7 mW
(its Liberty internal power at 850 MHz and the specification's 2.0 mW) and
17 mW of standard cells spread over the taps. On the old grid it read
3.76% (VDD) and 5.38% (VSS) against sign-off's 2.27% and 3.64%, so it is
pessimistic by about 1.5 times. The extra drop lies inside the macros' M4
pins: the same load on the same grid in OpenROAD's solver, which sign-off
uses, read 2.20% and 3.71%. The stage holds its 3% limit against the raw figure.

Results
-------

===========================  ====================  ====================
Figure                       Run 5                 Run 6
===========================  ====================  ====================
pdn stage, VDD / VSS         3.76% / 5.38%         2.13% / 2.80%
sign-off drop, VDD / VSS     2.27% / 3.64%         1.33% / 2.09%
sign-off drop, VSS (mV)      25.5                  14.6
setup slack, func SS         +198 ps               +189 ps
hold slack, SS / TT / FF     +21 / +11 / +5.1 ps   +4.4 / +3.3 / +1.7 ps
router violations            0                     0
global route usage           19.4%                 22.3%
cells                        40,160                39,715
===========================  ====================  ====================

Sign-off (``--only power,ir``) read::

    PASS ir: drop/VDD: 1.3349 % (at most 3), 9.34 mV at _31744_ (143.991, 43.47)
    PASS ir: drop/VSS: 2.0914 % (at most 3), 14.6 mV at u_col0.g_bank[2].u_macro.u_ram (19.246, 48.96)

The worst VSS point is still macro column 0, now with 0.9% of margin. The
checks slack, electrical, clocks, routing, placement, grid and macros passed
on the new layout. The layout was rebuilt from the pdn stage on, so
placement, tree and repair changed too. Hold slack came out much thinner
than in run 5 (+1.7 ps at FF), which is within the limit but leaves little
room for the ECO. The drc and lvs checks and the rest of the whole sign-off
were not run on this layout.
