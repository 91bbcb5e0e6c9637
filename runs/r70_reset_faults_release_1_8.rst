Runs 70 to 76: two reset faults and release 1.8
===============================================

Release 1.8 mends two faults at the edges where a reset acts, both in RTL that
all six levels share, so every level was laid out again from the RTL and
signed off again. The clocks, modes, port budgets, floorplans, locked limits
and the packed-write patches are release 1.7's.

The faults
----------

``operand_data`` changed at the first edge that resets the core logic
(F1 + 3). The completion flag of the operand order stage still stood in the
cycle that closes at that edge, so ``transfer`` opened the clock gate of the
operand register and loaded a dropped operation's operands, while
``operand_valid`` went to 0. ``transfer`` is now gated by the logic's reset
(``rtl/rf_operand_order.v``).

The ring node answered a write or read request taken at ring edge P1 + 2 with
status 0, accepted, at the very edge at which ``reset_early`` cleared the
request register, so a base-pointer write or counter clear answered
"accepted" was lost. ``refused`` now holds ``reset_early`` and ``reset`` as
well (``rtl/rf_ring_node.v``), and the request is answered status 2.

The other registers loaded through a clock gate were read for the same cause.
The ring access, uniform result and scalar writeback enables already hold
``~reset``. Writes in flight through the column write stages complete at
reset edges, as the core reset table says. The other loads (bank reads,
collectors, issue buffer, slot and broadcast pipelines, ``ring_out_data``)
are not seen at a port while their valid bits are held in reset.

Run 70: bench before and after each mend
----------------------------------------

The locked testbench now requires status 2 for the request at P1 + 2. The
model was changed to keep ``operand_data`` known through a core reset and to
allow only status 2 at P1 + 2. ``signoff run signoff/tarweed_rf.toml --only
lock,design,bench -j 4``, 12 runs each:

======================================  =====================================  =====================
RTL                                     Model of release 1.7                   Model of 1.8
======================================  =====================================  =====================
1.7 operand order, 1.8 ring node        ``reset_phase`` fails (status 2,       ``core_reset`` and
                                        only 0 allowed)                        ``stress +seed=3``
                                                                               fail
1.8 operand order, 1.7 ring node        not run                                ``reset_phase`` fails
                                                                               (status 0, only 2
                                                                               allowed)
1.8                                     ``reset_phase`` fails (status 2,       all 12 pass
                                        only 0 allowed)
======================================  =====================================  =====================

::

    run/test=core_reset BENCH FAIL ... ERROR 2536.632 ns core cycle 2156: operand_data changed without operand_valid
    run/test=stress,seed=3 BENCH FAIL ... ERROR 1526.448 ns core cycle 1297: operand_data changed without operand_valid
    run/test=reset_phase BENCH FAIL ... answer 05001800000000 to request 01001800000000: status 0, legal 0100 (ring edge 148, ...)

``test=core_reset`` fails at its first reset in traffic, a one-cycle reset
with a vector word taken six cycles before the first reset edge.
``test=reset_phase`` does not show the operand fault, because the word due
at F1 + 3 there reads the same registers as the transfer before it. With the
1.8 RTL, ``--only bench,coverage,mutants`` passed: 100% of lines and
branches, 30 of 30 mutants caught and 19 of 20 in control logic, the same
survivor as before (``rtl/rf_crossbar.v:23``).

Run 71: layouts, packed-write ECOs stopped on spare reach
---------------------------------------------------------

``make layouts`` (three chains side by side at 5 threads) built the three
bases, and the compact packed-write revision, in 7 minutes. Two ECOs
stopped on their own check that a column takes at most half of the
qualifiers within 15 um of its mask registers:

- 1 GHz: column 2's four mask registers were placed on both sides of a band
  grid point, at y = 84.0 to 84.5 um and 65.3 to 66.2 um, x = 107.2 um. The
  cluster chosen for them by distance from their centre stood at
  (115.09, 74.40) um, 16 to 18 um from each register, and only 3 ``OA21x2``
  and 2 ``INVx2`` were within reach.
- 850 MHz: the first scratch route left 3 faults on changed nets, and the
  ECO passed over four spares of column 1's cluster, one of its four
  inverters among them, so 2 of the 3 left would have been taken.

Run 72: layouts with the qualifier clusters at the registers
------------------------------------------------------------

``flow/spares.tcl`` now moves each column's qualifier cluster from its grid
point to the mask registers' centre, inside its own channel or band (0.0 to
3.3 um from the centre in all three bases). Cluster and cell counts are
unchanged. ``make layouts`` built all six levels in 6 minutes:

==================  =======================  =============  ===============
Packed-write ECO    ``OA21x2`` / ``INVx2``   Changed nets   Scratch route
                    within 15 um, before
==================  =======================  =============  ===============
850 MHz             8 to 9 / 4 to 5          51             first attempt
1 GHz               8 / 4 (after passing     50             second attempt
                    over 3)
compact             8 to 10 / 4 to 5         51             first attempt
==================  =======================  =============  ===============

The 1 GHz ECO passed over ``spare_c14_oa210``, ``spare_c14_oa211`` and
``spare_c14_inv3`` after its first scratch route and completed on the second.
Every column took 4 ``OA21x2`` and 2 ``INVx2``, at most half of those within
reach. No changed net was left with a fault, and the clock spacing check
passed on all three, the 1 GHz one with the macro clock tree held to the
clock rule.

Run 73: sign-off of the six levels, recorded
--------------------------------------------

``make signoff SIGNOFF_FLAGS=--record``: the two waves of three took 25
minutes each, and every level printed SIGNOFF PASS (28 checks for each base and
29 for each packed-write level, the record check not applicable in a
recording run). ``runs/signoff.csv`` holds its figures.

==========================  ============  ========  =========  ==============  ==========  =======
Level                       Final DEF     Setup     Hold FF    Drop VDD / VSS  Power       Skew
==========================  ============  ========  =========  ==============  ==========  =======
``tarweed_rf``              17fd978e...   +186.2    +7.19      2.78 / 2.58%    123.4 mW    19.9
``tarweed_rf_eco``          900f8f28...   +186.8    +7.70      2.78 / 2.58%    123.4 mW    20.0
``tarweed_rf_fast``         97172662...   +73.1     +6.04      2.81 / 2.28%    144.3 mW    14.4
``tarweed_rf_fast_eco``     b43aad84...   +72.4     +6.04      2.81 / 2.28%    144.4 mW    14.5
``tarweed_rf_compact``      2f8d654c...   +175.9    +7.18      2.77 / 2.67%    123.5 mW    14.7
``tarweed_rf_compact_eco``  35faca13...   +175.7    +6.93      2.77 / 2.67%    123.5 mW    14.7
==========================  ============  ========  =========  ==============  ==========  =======

Setup is at SS, hold at FF and skew (sign-off's ``clock_skew``) in ps. Run
74 made the 850 MHz and compact packed-write routes again, and its figures
replace those two rows.
Against release 1.7 (run 68): setup -8.0, -6.9, -5.4, -3.5, -11.1 and
-11.4 ps, hold +1.06, +1.58, +0.18, +0.20, -0.94 and -0.34 ps. The compact
levels' setup is now set by shift mode (+175.9 ps, functional +189.1 ps).
Each packed-write level changed 0 cells and rerouted 52, 51 and 52 nets, the
nets in ``eco_nets.txt`` and the tie net, so the ``nets_rerouted`` goals of
the 1 GHz and compact levels were set again from 53 to 51 and 52.

The own checks passed on the six final layouts and netlists (``make
signoff`` rc 0). ``make figures`` and ``make hold_report`` on the bases:

==========  ======  ==================  ============  ==========================  ======
Base        Cells   Spares              Hold buffers  Skew, insertion at SS (ps)  SLVT
==========  ======  ==================  ============  ==========================  ======
850 MHz     36,957  635 (1.72%)         721           18.6, 240.4                 0.4%
1 GHz       37,164  635 (1.71%)         745           13.3, 255.8                 3.0%
compact     37,478  591 (1.58%)         809           15.4, 266.3                 0.4%
==========  ======  ==================  ============  ==========================  ======

The clock spacing check, which holds only the 1 GHz packed-write route to
the clock rule's spacing from the macro clock tree, listed 14 shapes within
that spacing of the macro clock tree in the new 850 MHz packed-write layout
(3 in release 1.7) and 6 in the compact one (5). Those two routes had been
left without the spacing only to stay byte for byte as released, and both
were now made anew.

Run 74: every packed-write route clear of the macro clock tree
---------------------------------------------------------------

The ``Makefile`` now gives all three packed-write scratch routes the clock
rule's spacing from the macro clock tree (``ECO_CLOCK_SPACING``), and the
own checks hold all three to it. ``make eco`` and ``make GRADE=compact eco``
at 5 threads each routed on the first attempt, with no fault on a changed
net (3,740 and 3,363 among held shapes), and the check passed on both. The
spare choice is run 72's. ``signoff run ... --record -j 4`` on both:

==========================  ============  ========  =========  ==============  ==========
Level                       Final DEF     Setup     Hold FF    Drop VDD / VSS  Power
==========================  ============  ========  =========  ==============  ==========
``tarweed_rf_eco``          860d3d07...   +184.5    +7.54      2.78 / 2.58%    123.4 mW
``tarweed_rf_compact_eco``  e66e7a27...   +176.2    +6.99      2.77 / 2.67%    123.5 mW
==========================  ============  ========  =========  ==============  ==========

SIGNOFF PASS, 29 checks each, 0 cells added, removed, resized or moved, 52
nets rerouted. ``make hold_compare`` on runs 73 and 74:

=========  ===============  ===================  ======  ===========================
Pair       Base worst (ps)  Revision worst (ps)  Change  Ends under 20 ps losing > 1 ps
=========  ===============  ===================  ======  ===========================
850 MHz    +7.19            +7.54                +0.34   1
1 GHz      +6.04            +6.04                -0.00   0
compact    +7.18            +6.99                -0.19   7
=========  ===============  ===================  ======  ===========================

The compact losses are on ``wb_data`` inputs of the write stage, near the
change's new wires, the largest 2.36 ps at ``u_write.write_data[16]``
(+13.9 ps left). No input path moved as a group, as they did with release
1.7's reference registers.

Run 75: release 1.8
-------------------

``make release`` in a fresh clone at 53be0f7, with an empty ``build/`` and an
empty home folder, in 120 min 26 s. From the files' times:

==================================  ========  ========
Step                                Run 75    Run 68
==================================  ========  ========
three layout chains side by side    8 min     14 min
sign-off, bases                     25 min    47 min
sign-off, packed-write revisions    25 min    51 min
own checks on six levels            22 min    39 min
hand-off views in three streams     37 min    63 min
layer comparison and markers        4 min     9 min
==================================  ========  ========

The machine ran faster this session than in run 68; no step changed. The six
final DEFs are byte for byte those of runs 72 and 74 (17fd978e, 860d3d07,
97172662, b43aad84, 2f8d654c, e66e7a27), and the 1 GHz ECO again passed over
three spares after its first scratch route. SIGNOFF PASS with ``--release``
at all six levels, 28 checks for each base and 29 for each packed-write
level, each record check equal to runs 73 and 74 to the last digit. The
``lock`` check is not applicable in a clone that has no locked copy beside
it; it passed in runs 73 and 74.

The own checks passed on all six, the clock spacing check with the macro
clock tree held to the rule on all three packed-write layouts. ``make
hold_compare`` gave run 74's table. The hand-off views of the six levels,
with both modes' models:

::

    check model: base, 96 of 120 group checks compared, worst difference 1.72 ps, 12 listed, 0 failures
    check model: packed_write, 96 of 120 group checks compared, worst difference 1.72 ps, 12 listed, 0 failures
    check model: fast, 96 of 120 group checks compared, worst difference 2.96 ps, 12 listed, 0 failures
    check model: fast_packed_write, 96 of 120 group checks compared, worst difference 2.96 ps, 12 listed, 0 failures
    check model: compact, 96 of 120 group checks compared, worst difference 2.61 ps, 12 listed, 0 failures
    check model: compact_packed_write, 96 of 120 group checks compared, worst difference 2.60 ps, 12 listed, 0 failures

The 1 GHz worst is ``ready`` setup at FF, a ``clk`` port group, 0.04 ps
inside the 3 ps bound (2.55 ps in release 1.7). ``scan_en`` in shift mode
agrees within 0.73 ps at SS setup and 2.65 ps at any corner; its ring-domain
paths have +232.3, +121.4 and +193.4 ps at SS in the three bases (+219.1,
+160.1 and +206.1 in release 1.7). Every bad input of the views failed, and
the abstract pin checks passed, the 1 GHz abstracts also against the 850 MHz
layouts. The hand-off tables of the integration notes are generated from
these (``make release_tables RELEASE_SOURCE="run 75, commit 53be0f7"``).
``make layer_diff``: each packed-write revision differs from its base in M1
to M7 and V1 to V6 only. ``make markers``: no marker of the deck's 30 M8 and
M9 rules on any of the six, and V7.M8.AUX.2 at 182 on each.

Run 76: CI
----------

``.ci/run`` in a fresh clone at 53be0f7 with an empty home folder, after the
release: 28 checks passed, 0 failed, in 8 min 22 s. An earlier CI run at
969936f, which differs only in the review table, also passed all 28.
