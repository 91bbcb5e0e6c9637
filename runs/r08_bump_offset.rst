Run 8: drop at the worst bump offset
====================================

Runs 6 and 7 fed each rail at the bumps of one alignment of the 50 um bump
grid, with VDD bumps from (25, 25) um on (nine bumps) and VSS from (50, 50)
um on (six). The die is 157.032 x 132.300 um, so other copies of the block see
the bumps shifted, with 3 or 4 bump columns and 2 or 3 rows of a rail over
it.

We swept the bump offset of each rail over the grid of run 7 with the
``pdn`` stage's own analysis (macros at 6.7 mW, cells spread over the taps):
100 offsets on a 5 um grid, then a finer sweep around the worst. The worst
VDD offset has six bumps from (11, 45) um on, so the last bump column is
46 um from the east edge and the east macro column is fed sideways on M6 and
M8::

    drop VDD: 3.114% of 0.70 V at the worst bump offset (11.00, 45.00) um, 6 bumps over the block
    FAIL: VDD drop over 3.0% at bump offset 11.0 45.0

The drop per macro at that offset rises from 12 to 15 mV near the bumps to
21.8 mV at ``u_col3.g_bank[3]``, so about 7 mV of it is the sideways path.
The sign-off ``ir`` check on the run 7 layout with the feed points of a
nearby offset (VDD from (7.5, 35) um, 3.00% in the stage; VSS from
(8, 32.5) um, 2.87%) gave 2.57% on VDD and 2.47% on VSS, so at these offsets
the stage's figure is only about 1.15 times the sign-off figure, against 1.6
at the favourable offset of run 7.

Straps tried in the stage's analysis (VDD, worst offsets):

==========================================  =========  =========  =========
Grid                                        (11, 35)   (11, 45)   (7.5, 35)
==========================================  =========  =========  =========
run 7: M6 0.416 um, M8/M9 1.7 um / 5.4 um   3.114%     3.114%     3.000%
M6 0.544 um                                 3.014%     2.971%     2.871%
M6 0.544 um, M8 2.0 um / 6.0 um             2.843%     2.957%     2.729%
M6 0.544 um, M8 and M9 2.0 um / 6.0 um      2.729%     2.814%     2.657%
==========================================  =========  =========  =========

M8 and M9 cannot be wider than 2.0 um (the LEF's MAXWIDTH), and at that
width VDD and VSS straps need 1.0 um between them, so 6.0 um is the
tightest pitch. M6 at 0.544 um is the widest in its width table, and takes
about 45% of the M6 tracks instead of 36%. We took the last row. The
``pdn`` stage now sweeps each rail on every run and signs off the worst
offset (run 9).

Not checked: the joint effect of a neighbouring block's bumps just outside
the outline, which would only lower the drop.
