Runs 19 to 22: sign-off of release 1.1
======================================

Runs 16 to 18 were judged at global route. These runs took the changes to
GDS and through ``make signoff`` with ``SIGNOFF_FLAGS=--record`` (both
revisions side by side, six jobs each), on eight layout threads.

Run 19 (commit 8df4804)
-----------------------

The ECO's layout stage stopped at first: its scan trace, which follows a
chain back from ``scan_out``, knew only ``BUF`` and ``INV`` cells between two
flops, and the chains now pass through delay cells. With that fixed, the base
revision gave SIGNOFF PASS and the ECO failed one check:

.. code-block:: text

   SIGNOFF PASS tarweed_rf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  frozen       10 of 11 items passed
           fail placement: 1 changes: input2387 (was 22.248 130.95 R180, is 22.194 130.95 R180)

The ECO's electrical repair, now on extraction-rule estimates, upsized the
base's input buffer ``input2387`` (``BUFx2`` to ``BUFx4``), and a resized cell
keeps its centre, so it moved 54 nm. The ECO now marks every base cell
untouchable through its repairs, and the route stage's hold rounds do the
same for every placed cell (commit 9d487bc).

The base's worst hold was +2.5 ps at FF, on a macro's write-data input
(``u_col1.u_write.stage2_data[23]`` to ``u_col1.g_bank[3]``'s
``wdata_in[23]``). The macros' clock branch, a tree of its own three levels
deep, now led the registers that drive the macros by only 12 to 33 ps at FF:
on the extraction-rule estimates the registers' tree came out about 40 ps
faster, and the branch had no delay cell left to take out. 121 of the 723
hold cells (``make hold_report``) sat at macro inputs.

Run 20 (commit 9d487bc)
-----------------------

The ECO passed ``frozen`` (11 of 11). The run was stopped there, before its
other checks had finished, to take the change of the macro branch: the root
cell now drives one buffer at each side of each macro column, which drives
the four clock pins that face it (commit afe98b2). Run to final on the same
placement, the branch led by 31 to 45 ps at FF and the hold cells fell to 559.

Run 21 (commit afe98b2)
-----------------------

The root cell and the eight side buffers had been named alike with their
nets (``macro_clock_col0_east`` for both). A Verilog netlist cannot declare an
instance and a wire of one name: sign-off's netlist reader stopped, which
failed ``gatesim``, ``equiv``, ``rtl``, ``structure``, ``crossings``,
``power`` and ``ir``, and its extraction held the eight nets as unrouted.
The flow's own tools had taken the netlist without a word. The buffers are
now ``macro_clock_buffer_*`` (commit 66d6c8e).

Run 22 (commit 66d6c8e)
-----------------------

Both revisions passed, and the figures were recorded in ``runs/signoff.csv``
(commit 75c5c9c). ``make signoff`` ended with exit status 0: the supply
wiring check, the scan shift through all eight chains and the four-state run
passed on both final netlists.

.. code-block:: text

   SIGNOFF PASS tarweed_rf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tarweed_rf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   hold/func/FF     0.004651 ns (at least 0), wb_data[51] to u_write.write_data[51]$_DFF_P_/D   (ECO 0.00444)
   setup/func/SS    0.21448 ns (at least 0), wb_wave[0] to u_write.write_bank[2]$_DFF_P_/D    (ECO 0.21442)
   drop/VDD         2.7883 % (at most 3), 19.5 mV at macro_clock_buffer_col3_east (144.342, 81.27)
   cells_added 45 (at most 300), cells_moved 0, cells_resized 0, cells_removed 0, nets_rerouted 193

========================================  =====================  =====================
Figure (base revision)                    Release 1.0 (run 14)   Run 22
========================================  =====================  =====================
hold buffers (``make hold_report``)       4,409                  559
  on input-port paths                     1,449                  424
  on shift links                          1,963                  22
  at macro inputs                         1                      1
cells                                     40,544                 35,761
cell area                                 6,619 um2              6,215 um2
power, workload at TT                     124.6 mW               123.2 mW
setup at SS                               +141.8 ps              +214.5 ps
hold at SS / TT / FF                      +13.4 / +9.3 / +4.3    +8.6 / +7.7 / +4.7
``clk`` skew / insertion at SS (figures)  27.4 / 282.7 ps        19.2 / 242.7 ps
macro clock lead at SS / FF (flow)        58.1-80.5 / 29.2-50.9  67.3-82.6 / 31.5-45.4
IR drop VDD / VSS                         2.40 / 1.93%           2.79 / 2.64%
ECO cells added / moved                   41 / 0                 45 / 0
========================================  =====================  =====================

The IR drop rose. Its worst point is the side buffer east of column 3, a
``BUFx12`` that switches every cycle in the strip between the last macro
column and the east edge, about 30 um from the nearest column of VDD bumps.
A ``BUFx6f`` there (tried to final, not signed off) cut the macros' lead to
36 to 48 ps at SS, so the larger cell stays; the drop is within its 3% limit.
The remaining hold cells are mostly on input paths, whose budgets count from
a reference register that is timed early, with no credit for the tree it
shares with the capturing register (run 16).
