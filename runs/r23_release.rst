Run 23: release 1.1 from a clean checkout
=========================================

Commit 75c5c9c was cloned into an empty folder and built as a new user
would: an empty ``build/`` (a plain folder, not a link), an empty home folder,
and an environment holding only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE``::

    make release

It rebuilt every stage from the sources, ran both sign-offs side by side with
the release bars (``signoff run --release``, six jobs each), the ECO's supply
wiring check, the scan shift and four-state simulations of both final
netlists, and built and read back both revisions' hand-off views. It ended
with exit status 0 after 19 minutes 45 seconds of wall time.

The final DEFs of both revisions are byte for byte those of run 22's build in
the working folder (MD5 ``68896ed1...`` for the base, ``1527969a...`` for the
ECO), so the layouts come from the committed files alone.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS tarweed_rf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tarweed_rf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed        (both: within 2% of runs/signoff.csv, recorded by run 22)
   PASS  frozen       11 of 11 items passed        (ECO: ports, pins, pin order, outline, placement,
                                                     clock tree, layers V7, M8, V8, M9)
   cells_added 45 (at most 300); cells_moved 0, cells_removed 0, cells_resized 0, nets_rerouted 193

Lines from the base report (the ECO's are the same unless noted):

.. code-block:: text

   setup/func/SS    0.21448 ns, wb_wave[0] to u_write.write_bank[2]$_DFF_P_/D           (ECO 0.21442)
   hold/func/SS     0.008595 ns, scan_in[5] to u_col2.u_write.stage3_data[1]$_DFF_P_/SI
   hold/func/TT     0.007696 ns, issue_data[19] to u_issue.younger[28]$_DFF_P_/D        (ECO 0.007496)
   hold/func/FF     0.004651 ns, wb_data[51] to u_write.write_data[51]$_DFF_P_/D        (ECO 0.00444)
   setup/shift/SS   0.62401 ns
   drop/VDD         2.7883 % (at most 3), at macro_clock_buffer_col3_east               (ECO 2.6271)
   drop/VSS         2.6391 % (at most 3)                                                (ECO 2.6446)
   power total      123.2 mW on the run test=workload, mode func, corner TT              (ECO 123.3)

Project checks
--------------

.. code-block:: text

   pass  VDD: 32806 pieces of special wiring unchanged
   pass  VSS: 32989 pieces of special wiring unchanged
   scan shift, all eight chains, both final netlists: 2 passed, 0 failed (each)
   four-state reset: PASS (both final netlists)
   check: hand-off views of build/handoff pass
   check: hand-off views of build/eco/handoff pass

Against release 1.0
-------------------

=====================================  ====================  ====================
Figure (base revision)                 Release 1.0 (run 14)  Release 1.1 (run 23)
=====================================  ====================  ====================
hold buffers (``make hold_report``)    4,409                 559
cells                                  40,544                35,761
cell area                              6,619 um2             6,215 um2
power, workload at TT                  124.6 mW              123.2 mW
setup at SS                            +141.8 ps             +214.5 ps
hold at SS / TT / FF                   +13.4 / +9.3 / +4.3   +8.6 / +7.7 / +4.7
``clk`` skew at SS (``make figures``)  27.4 ps               19.2 ps
IR drop VDD / VSS                      2.40 / 1.93%          2.79 / 2.64%
ECO cells added / moved                41 / 0                45 / 0
=====================================  ====================  ====================

Every figure is within its limit, and the 5 ps hold repair margin was not
changed. The hold report was run on the working folder's build, whose final
DEF is this run's. Hold at SS and TT is lower than in release 1.0, since
the repair no longer pads the ends that meet its margin. The IR drop rose at
the macro clock branch's buffer east of column 3 (run 22's record). The
release tables in the integration notes were generated from this run.
