Run 11: both revisions signed off
=================================

The base layout of run 9 and the ECO layout of run 10 were signed off side
by side, each with six jobs, after the bench's power-up fix (run 9). Both
runs gave SIGNOFF PASS::

    SIGNOFF PASS tarweed_rf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tarweed_rf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Lines from the base report:

.. code-block:: text

   setup/func/SS    0.18676 ns, issue_data[1] to u_issue.older[7]$_DFF_P_/D
   hold/func/SS     0.013308 ns, wb_data[5] to u_write.write_data[5]$_DFF_P_/D
   hold/func/TT     0.01137 ns, scan_in[7] to u_ring_node.request_addr[4]$_DFF_P_/SI
   hold/func/FF     0.006463 ns, u_col2.u_collector1.g_slot[2].value[46]$_DFF_P_/QN to ...
   setup/shift/SS   0.5933 ns
   drop/VDD         2.394 % (at most 3), 16.8 mV at _31771_ (144.315, 44.01)
   drop/VSS         1.9034 % (at most 3), 13.3 mV at clkbuf_leaf_22_macro_clock (144.342, 64.26)
   power total      124.4 mW on the run test=workload, mode func, corner TT (macros 107.6 mW)
   gatesim          24 of 24 items passed
   mutants          30 of 30 caught; control 19 of 20
   coverage         lines 100 %, branches 100 %
   drc              0 violations; 178864 markers in 13 rules that stock blocks break too
   record           19 of 19 items passed

The ECO run recorded its figures in ``signoff.csv`` (``--record``). The
project's own netlist checks passed on both final netlists: scan shift
through all eight chains (1,297 to 1,299 flops on ``clk``, 82 on
``ring_clk``) and the four-state reset check, each with its bad case failing.

Run 12 then ran ``make signoff`` as one command (``SIGNOFF_JOBS=8``) on
commit 8bbc5ca's checkout. Nothing was rebuilt, since no stage's inputs had
changed, and it took 51 minutes::

    SIGNOFF PASS tarweed_rf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tarweed_rf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    scan shift: PASS, 8 chains        (base, then ECO)
    four-state reset: PASS            (base, then ECO)

The ECO's ``record`` check now compares with the figures that run 10
recorded, and passes.
