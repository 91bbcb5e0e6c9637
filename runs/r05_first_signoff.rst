Run 5: first whole sign-off
===========================

``make signoff`` on the layout of run 4 (commit b1106fc). Every check ran,
in both modes at SS, TT and FF. All passed but two::

    FAIL  ir      drop/VSS: 3.6444 % (at most 3), 25.5 mV at u_col0.g_bank[2].u_macro.u_ram (19.246, 48.96)
    ERROR record  runs/signoff.csv has no row for tarweed_rf: run once with --record, and commit it
    SIGNOFF FAIL

===========================  =====================================
Figure                       Value
===========================  =====================================
setup slack, func SS         +198 ps
hold slack, SS / TT / FF     +21 / +11 / +5.1 ps
setup slack, shift SS        +604 ps
clock skew, latency          16 ps, 275 ps
router violations, DRC       0, 0 (44,020 markers in stock rules)
LVS                          0 opens, 0 shorts of 41,711 nets
drop VDD / VSS               2.27% / 3.64%
power                        124.3 mW, of which macros 107.6 mW
cells, utilisation           40,160, 55.5%
===========================  =====================================

The drop counts each macro at its Liberty internal power at 850 MHz plus
the specification's 2.0 mW, about 6.7 mW a macro in all. That is more than
three times the 2.0 mW that the specification names, so the grid that read
1.42% on VSS with 2.0 mW macros reads 3.64% here. The worst point is macro
column 0, about 30 um west of the nearest VSS bumps. We keep the sign-off's
accounting as the bar and strengthen the grid (run 6).

``record`` needs one run with ``--record`` and its row in
``runs/signoff.csv``.
