Run 14: release 1.0 from a clean checkout
=========================================

Commit f697783 was cloned into an empty folder and built as a new user
would: an empty ``build/`` (a plain folder, not a link), an empty home folder,
and an environment holding only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE``::

    make release

It rebuilt every stage from the sources (synthesis, floorplan, grid with its
bump-offset sweep, scan, placement, tree, routing, fill, GDS, the patched
sources and their synthesis, the ECO and its route), ran both sign-offs side by
side with the release bars (``signoff run --release``, six jobs each), the
ECO's supply wiring check, the scan shift and four-state simulations of both
final netlists, and built and read back both revisions' hand-off views. It
ended with exit status 0 after 21 minutes 25 seconds of wall time, at a peak of
9.0 GB.

The final DEFs of both revisions are byte for byte those of run 13's build in
the working folder (MD5 ``843af3d2...`` for the base, ``075d4d69...`` for the
ECO), so the layouts come from the committed files alone.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS tarweed_rf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tarweed_rf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed        (both: within 2% of runs/signoff.csv, recorded by run 13)
   PASS  frozen       11 of 11 items passed        (ECO: ports, pins, pin order, outline, placement,
                                                     clock tree, layers V7, M8, V8, M9)
   cells_added      41 (at most 300); cells_moved 0, cells_removed 0, cells_resized 0, nets_rerouted 223

Lines from the base report (the ECO's are the same unless noted):

.. code-block:: text

   setup/func/SS    0.14177 ns, wb_wave[0] to u_write.write_bank[1]$_DFF_P_/D      (ECO 0.14458)
   hold/func/SS     0.013383 ns, scan_in[7] to u_ring_node.request_addr[4]$_DFF_P_/SI
   hold/func/TT     0.009328 ns, scan_in[7] to u_ring_node.request_addr[4]$_DFF_P_/SI
   hold/func/FF     0.004252 ns, scan_in[7] to u_ring_node.request_addr[4]$_DFF_P_/SI
   setup/shift/SS   0.58286 ns, u_ring_node.request_addr[0]$_DFF_P_/QN to u_ring_access.read_data[2]$_DFF_P_/D
   port_skew/func/SS/clk  0.013724 ns (at most 0.0588)
   drop/VDD         2.3973 % (at most 3)                                          (ECO 2.4071)
   drop/VSS         1.9294 % (at most 3)                                          (ECO 1.938)
   power total      124.6 mW on the run test=workload, mode func, corner TT      (ECO 124.7)
   lines, branches  100 %, 100 %; control mutants 19 of 20 caught
   drc              3 of 3 items passed; 178297 markers in 13 rules that stock blocks break too
   gatesim          24 of 24 items passed

Project checks
--------------

.. code-block:: text

   check_supply_wiring: pass (VDD 32806 and VSS 32989 pieces of special wiring unchanged)
   scan shift: PASS, 8 chains        base: 1297, 1297, 1298, 1297, 1299, 1297, 1299 (clk), 100 (ring_clk)
   scan shift: PASS, 8 chains        ECO: chain 4 holds 1301
   four-state reset: PASS            base, then ECO; each bad case fails
   check: hand-off views of build/handoff pass
   check: hand-off views of build/eco/handoff pass
   check_floorplan: pass (0 failed)  placed and final: 4 plain registers, 4 listed in flow/off_chain.csv

Before and after
----------------

=======================================  ========================  ========================
Figure                                   Run 11 (base, 73a4dc3)    Run 14 (base, f697783)
=======================================  ========================  ========================
setup at SS                              +186.8 ps                 +141.8 ps
hold at SS / TT / FF                     +13.3 / +11.4 / +6.5 ps   +13.4 / +9.3 / +4.3 ps
scan shift setup at SS                   +593 ps                   +583 ps
IR drop VDD / VSS                        2.39% / 1.90%             2.40% / 1.93%
power (workload, TT)                     124.4 mW                  124.6 mW
flip-flops on the scan chains            9,165 of 9,188            9,184 of 9,188
cells (routed, without fill and taps)    39,551                    40,544
cell area                                6,532 um2                 6,619 um2
wire length                              400,088 um                406,105 um
clock ``clk`` skew / insertion at SS     22 / 257 ps               27.4 / 282.7 ps
ECO cells added                          43                        41
sign-off run                             ``signoff run``           ``signoff run --release``
layouts rebuilt                          no (run 12 rebuilt none)  every stage, from a clone
=======================================  ========================  ========================

Setup and hold moved with the new placement of the full-scan netlist (run 13
gives the cause); every figure stays inside its limit, and no target or margin
was changed. Run 11's skew and insertion come from its final figures, run 14's
from ``make figures`` in this run.
