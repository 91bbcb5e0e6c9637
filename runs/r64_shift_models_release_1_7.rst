Runs 64 to 69: shift-mode models and the 1 GHz packed-write hold
================================================================

Release 1.7 adds a timing model of scan shift for each corner of each level,
beside the functional ones, and mends the one figure of a released level that
was under the block's own target: the 1 GHz packed-write revision's hold at
FF. The RTL, testbench, clocks, modes, port budgets, locked limits and the
final layouts of the 850 MHz and compact levels are release 1.6's, byte for
byte; only the 1 GHz packed-write route was made anew.

Run 64: the cause of the 1 GHz packed-write hold, and its fix
--------------------------------------------------------------

Release 1.6's sign-off (run 60) read +5.86 ps of hold at FF in the 1 GHz base
and +4.39 ps in its packed-write revision, both at
``u_col3.g_bank[1].u_macro.u_ram/wdata_in[15]`` from
``u_col3.u_write.stage2_data[15]``. Side by side the two paths differ only in
the capture clock: the data path is the same to 0.1 ps, and the clock of the
macro arrives 1.5 ps later in the revision::

                                        base       revision
    macro_clock_root/Y load             41.73 fF   42.59 fF
    macro_clock_buffer_col3_east/Y      0.1134 ns  0.1149 ns
    u_col3.g_bank[1]...u_ram/wclk       0.1364 ns  0.1379 ns
    slack                               +5.9 ps    +4.4 ps

The sign-off parasitics of ``macro_clock`` (the trunk from the root to the
eight column buffers) hold the cause: its coupling to net 36867 (``net5722``,
0.43 fF) near the branch to column 3's east buffer was replaced by 1.51 fF to
``scan_spare_wb_half_1``, a net that the change rewires. In the revision's
DEF that net runs on M6 at y = 94.480 um from x = 125.520 to 139.344 um,
the next track to ``macro_clock`` at y = 94.416 um (0.032 um apart, the
default spacing). All ends behind column 3's east macros lost 1.1 to 1.5 ps.

The scratch route keeps the clock rule's double spacing only from held wiring
that was drawn with the rule. The macro clock tree is built by hand in
``flow/cts.tcl`` and routed without a rule, so it had no keep-out. With
``--clock-rule CTS_NDR_0 --clock-net 'macro_clock*'``, the check
``scripts/check_clock_spacing.py`` fails all three released packed-write
layouts: 13 shapes at 1 GHz (``scan_spare_wb_half_1`` on M6 beside
``macro_clock``, ``u_write.write_half_n_0`` beside the column 3 branches), 3
at 850 MHz (``u_write.write_half_n_0`` on M7 beside
``macro_clock_col3_east``) and 5 in the compact derivative
(``u_write.write_half_n_1`` on M5 beside ``macro_clock``).

Only the 1 GHz packed-write route may change in this release, so the option
is passed for that build alone (``MACRO_CLOCK_SPACING`` in the ``Makefile``).
``make eco``, ``make fast_eco`` and ``make compact_eco`` at 5 threads each:

- 1 GHz: the hold step lists the ten macro clock nets under the rule; the
  scratch session kept spacing around 1,521 held shapes of 42 nets with
  2,224 obstructions (1,066 shapes of 32 nets before) and left no fault on a
  changed net. The check passes; the nearest changed wires to the macro
  clock tree are now 0.142 um (M6) and 0.160 um (M7) away. The same 52 nets
  were rerouted, so the ``nets_rerouted`` goal of 53 stands. Final DEF
  6ef89b7c (26a400f2 in release 1.6).
- 850 MHz and compact: the scripts' change alone, without the option, routes
  them again to the same final DEFs (b13d3626, 59e52a12).

Sign-off's timing alone on the new layout (``signoff run
signoff/tarweed_rf_fast_eco.toml --only timing``, its own ``--out``) read the
macro path back at +5.89 ps (base +5.86). The revision's worst FF hold end is
now ``u_issue.older[93]`` from ``issue_data[79]`` at +5.84 ps, an input path
that reads 1.68 ps less than in the base for another reason (below).

Run 65: sign-off of the new 1 GHz packed-write layout, recorded
---------------------------------------------------------------

``signoff run signoff/tarweed_rf_fast_eco.toml -j 4 --record``, 37 min 47 s:
SIGNOFF PASS, 29 checks. Setup at SS +75.9 ps (+76.6 in release 1.6), hold at
FF +5.84 ps, power 144.2 mW, 0 cells added, removed, resized or moved, 53
nets rerouted. ``runs/signoff.csv`` changed in the level's hold and setup
slack only.

``make hold_compare`` (``scripts/hold_compare.py``) now lists, for each
packed-write level, its worst FF hold ends beside the same ends of its base.
On the sign-off runs of release 1.6 (run 60) and run 65:

=========  ===============  ===================  ======  ===========================
Pair       Base worst (ps)  Revision worst (ps)  Change  Ends under 20 ps losing > 1 ps
=========  ===============  ===================  ======  ===========================
850 MHz    +6.13            +6.12                -0.00   0
1 GHz      +5.86            +5.84                -0.02   231 (329 in release 1.6)
compact    +8.12            +7.27                -0.85   28
=========  ===============  ===================  ======  ===========================

The remaining losses at 1 GHz and in the compact pair are on input paths, by
1.7 and 1.1 ps alike. Sign-off counts the port budgets from the register
nearest the mean clock arrival, and it picks another register in each
revision, whose netlist differs from its base's: at 1 GHz
``u_scalar_file.g_entry[84].value[15]`` for
``u_col0.u_collector0.g_slot[0].value[54]``, in the compact pair
``u_scalar_file.g_entry[32].value[7]`` for
``u_col3.g_bank[1].u_read.address_slots[1]``. No wire of those paths
changed. This stays in the open items.

Run 66: shift-mode models as written
------------------------------------

Each hand-off constraints session now also writes the model variant of the
shift mode (no uncertainty, no driving cell, ``scan_en`` free at 10 ns), and
one layout session per corner writes ``tarweed_rf_shift_<corner>.lib`` from
it; the functional models became ``tarweed_rf_func_<corner>.lib``. The model
check times each mode with its own model. On the 850 MHz base every group
agreed within 3 ps but ``scan_en``'s setup in shift mode:

=======  ==============  ==============  ==========
Corner   Block (ps)      Model (ps)      Difference
=======  ==============  ==============  ==========
SS       219.07          300.32          +81.25
TT       342.34          406.18          +63.84
FF       408.95          463.07          +54.12
=======  ==============  ==============  ==========

``scan_en``'s worst path ends in the ring domain (at SS on
``u_ring_node.out_data[46]``'s SE pin, 152 ps of data path), where the
block bounds the crossing from ``clk`` by 1,176 ps without clock latency, as
sign-off asks of every crossing. A model arc has the capture clock's
insertion delay in it, and the model's ``ring_clk`` pin has none to leave
out, so the model read the crossing one ring insertion delay too well.

Run 67: crossing arcs from a pass with ``ring_clk`` ideal
---------------------------------------------------------

The shift constraints session also writes a crossing variant with
``ring_clk`` ideal, its transition set to the mean slew at the ring
registers' clock pins at that corner (14 to 20 ps at SS). A second layout
session writes a model from it, and ``scripts/merge_crossing_arcs.py``
takes that model's arcs of ``scan_en`` against ``ring_clk`` (setup and hold)
into the shift model in place of its own, with their table templates.
Everything else in the shift model is as written. The hand-off views of the
six levels (``make handoff`` for each, two jobs of two threads):

===========================  ==========  =======================  ==============  ================
Level                        Worst (ps)  ``scan_en`` setup, SS /  ``scan_en``     ``scan_en`` setup
                                         TT / FF (ps)             hold, worst     at SS, block (ps)
===========================  ==========  =======================  ==============  ================
850 MHz base                 2.58        +0.67 / +0.22 / +0.23    -2.22           +219.07
850 MHz packed-write         2.57        +0.67 / +0.22 / +0.24    -2.21           +219.07
1 GHz base                   2.55        +0.55 / +0.17 / +0.14    -1.99           +160.08
1 GHz packed-write           2.55        +0.55 / +0.17 / +0.14    -1.99           +159.18
compact base                 2.16        -0.19 / +0.18 / +0.04    -1.40           +206.14
compact packed-write         2.16        -0.19 / +0.17 / +0.04    -1.40           +205.74
===========================  ==========  =======================  ==============  ================

"Worst" is the largest model-minus-block difference of any port group that is
compared, in either mode at any corner; 96 of the 120 group checks of each
level are compared and 12 are listed (the resets, whose cause held at every
level). The functional models match release 1.6's to the same figures.

Every bad input failed: the slow model at the fast corner, a functional model
in shift mode (``scan_en`` has no arc), a misspelled port, ``scan_en`` held
at 1, ``rst_n`` bounded with clock latency and ``rst_n`` wired to a data pin
(both break the reset rows' cause), a functional model under a shift model's
name in the view check, and a functional model as the crossing pass in the
merge.

Run 68: release 1.7
-------------------

``make release`` in a fresh clone at b52fffa, with an empty ``build/`` and an
empty home folder, in 220 min 3 s. From the files' times:

==================================  ========  ========
Step                                Run 68    Run 60
==================================  ========  ========
three layout chains side by side    14 min    17 min
sign-off, bases                     47 min    49 min
sign-off, packed-write revisions    51 min    49 min
own checks on six levels            39 min    38 min
hand-off views in three streams     63 min    60 min
layer comparison and markers        9 min     6 min
==================================  ========  ========

The own checks ran beside CI run 69. SIGNOFF PASS with ``--release`` at all
six levels (29 checks for each base, 30 for each packed-write level, each
with its record check against runs 57 and 65). The final DEFs of five
levels are release 1.6's byte for byte; the 1 GHz packed-write revision's is
run 64's:

==========================  ============  ========  ============  ==============  ==========
Level                       Final DEF     Setup     Hold FF       Drop VDD / VSS  Power
==========================  ============  ========  ============  ==============  ==========
``tarweed_rf``              a817f4cd...   +194.2    +6.13         2.78 / 2.75%    123.2 mW
``tarweed_rf_eco``          b13d3626...   +193.7    +6.12         2.78 / 2.75%    123.2 mW
``tarweed_rf_fast``         f3e85faa...   +78.5     +5.86         2.79 / 2.26%    144.2 mW
``tarweed_rf_fast_eco``     6ef89b7c...   +75.9     +5.84         2.79 / 2.26%    144.2 mW
``tarweed_rf_compact``      6d3f1684...   +187.0    +8.12         2.78 / 2.68%    123.8 mW
``tarweed_rf_compact_eco``  59e52a12...   +187.1    +7.27         2.78 / 2.68%    123.9 mW
==========================  ============  ========  ============  ==============  ==========

Setup is at SS and hold at FF in ps. The own checks passed on all six final
layouts and netlists; the clock spacing check passed on the three
packed-write layouts, the 1 GHz one with the macro clock tree held to the
rule, and listed the 850 MHz and compact ones' 3 and 5 shapes within that
spacing of the macro clock tree. ``make hold_compare`` gave run 65's table
again. The hand-off views of the six levels, with both modes' models, gave
the model check figures of run 67 to the hundredth of a picosecond:

::

    check model: base, 96 of 120 group checks compared, worst difference 2.58 ps, 12 listed, 0 failures
    check model: packed_write, 96 of 120 group checks compared, worst difference 2.57 ps, 12 listed, 0 failures
    check model: fast, 96 of 120 group checks compared, worst difference 2.55 ps, 12 listed, 0 failures
    check model: fast_packed_write, 96 of 120 group checks compared, worst difference 2.55 ps, 12 listed, 0 failures
    check model: compact, 96 of 120 group checks compared, worst difference 2.16 ps, 12 listed, 0 failures
    check model: compact_packed_write, 96 of 120 group checks compared, worst difference 2.16 ps, 12 listed, 0 failures

The hand-off tables of the integration notes are generated from these
(``make release_tables RELEASE_SOURCE="run 68, commit b52fffa"``).

Every bad input of the views failed as in run 67, and the abstract pin
checks passed, the 1 GHz abstracts also against the 850 MHz layouts.
``make markers``: no marker of the deck's 30 M8 and M9 rules on any of the
six, and V7.M8.AUX.2 at 182 on each, as in release 1.6.

Run 69: CI
----------

``.ci/run`` in a fresh clone at b52fffa with an empty home folder, beside
the release's own checks: 28 checks passed, 0 failed, in 14 min 35 s.
