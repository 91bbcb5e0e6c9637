Run 13: full scan, and a second hold round at global route
==========================================================

Two changes of the base revision, both through the whole flow and both
revisions' sign-off (``--record``), on the layout of commit c6b7c32.

Full scan
---------

The scan stage used to leave a register plain when it captured from the
other clock and fed one register of its own, which took the ring node's
sixteen read-data capture registers (``u_ring_node.last_read``) for
synchroniser first stages. Synchronisers are now found by their wrapper
instances (``scripts/synchronisers.py``), every ``DFFHQN`` is swapped, and the
stitch stage puts each scanned first stage directly ahead of its next stage::

    scan flops: 9184; registers left out: 4
    chain 4: u_core_reset_sync.settle$_DFF_P_ stitched directly ahead of its next stage u_core_reset_sync.settled
    chain 6: u_ring_access.u_sync_request.meta$_DFF_P_ stitched directly ahead of its next stage u_ring_access.u_sync_request.stable
    chain 7: u_ring_reset_sync.settle$_DFF_P_ stitched directly ahead of its next stage u_ring_reset_sync.settled
    chain 7: u_ring_node.u_sync_acknowledge.meta$_DFF_P_ stitched directly ahead of its next stage u_ring_node.u_sync_acknowledge.stable
    chain 7: u_ring_node.u_sync_in_reset.meta$_DFF_P_ stitched directly ahead of its next stage u_ring_node.u_sync_in_reset.stable
    chain 7 on ring_clk: 100 flops, from u_ring_node.request_addr\[4\]$_DFF_P_ to u_ring_node.request_addr\[3\]$_DFF_P_

The four registers left out are the asynchronously cleared stages of the two
reset synchronisers. The floorplan and scan check on the placed and final
designs::

    pass  scan chains: 9184 of 9184 scan flops in chains of 1297 (clk), 1297 (clk), 1298 (clk), 1297 (clk), 1299 (clk), 1297 (clk), 1299 (clk), 100 (ring_clk)
    pass  off-chain registers: 4 plain registers, 4 listed in flow/off_chain.csv

Sign-off's ``crossings`` check passed on both revisions (7 of 7 items) with
the three ``sync_cell`` first stages on the chains. Scan shift simulation
passed through all eight chains of the placed netlist.

The new placement moved timing: setup at SS fell from +187 to +141 ps, still
12% of the period, and hold at FF from +6.5 to +1.7 ps. The ECO on that base
signed off at +5.0 ps.

Second hold round
-----------------

The worst hold path at FF (+1.7 ps) ran from ``u_write.write_data[237]``
through one inverter to ``u_col3.u_write.stage2_data[45]/D``, with the
capture register's clock gate 32 ps later in the tree than the launch's. The
global route stage had repaired hold to its 5 ps margin on the estimate
before legalisation and the second route, and read +1.7 ps at the fast corner
after them; sign-off read the same. So the margin was lost between the repair
and the route, not in detailed routing.

A second repair round on the new estimate was tried twice:

==================================================  ============  ===============  ==============
Second round                                        Buffers       Hold FF at GR    Hold FF sign-off
==================================================  ============  ===============  ==============
none (scan change alone)                            0             +1.7 ps          +1.7 ps
``repair_timing -hold``, 30 ends under the margin   806 (+310     +4.9 ps          not signed off
                                                    resized)
``repair_timing -hold -hold_missed_only``           34            +5.3 ps (est.)   +4.3 ps
==================================================  ============  ===============  ==============

Without ``-hold_missed_only`` the repair also pads ends that meet the margin
narrowly; the flow keeps the second form (c6b7c32). Sign-off of both
revisions then passed:

.. code-block:: text

   SIGNOFF PASS tarweed_rf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tarweed_rf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   setup/func/SS    0.14177 ns, wb_wave[0] to u_write.write_bank[1]$_DFF_P_/D
   hold/func/SS     0.013383 ns, scan_in[7] to u_ring_node.request_addr[4]$_DFF_P_/SI
   hold/func/TT     0.009328 ns, scan_in[7] to u_ring_node.request_addr[4]$_DFF_P_/SI
   hold/func/FF     0.004252 ns, scan_in[7] to u_ring_node.request_addr[4]$_DFF_P_/SI
   setup/shift/SS   0.58286 ns
   drop/VDD         2.3973 % (at most 3)
   drop/VSS         1.9294 % (at most 3)

The ECO's setup is +144.6 ps and its hold the same. ``make figures``: 40,544
cells, 55.7% of the core, clock ``clk`` skew 27.4 ps and insertion 282.7 ps
at SS.

Hold buffers: diagnosis
-----------------------

``make hold_report`` (``scripts/hold_buffers.tcl``) on the final layout of
this run, with extracted wires, follows each chain of hold buffers back to
its driver and forward to its ends, and reads the fast corner. 4,409 of the
40,544 cells are hold buffers:

.. code-block:: text

   by where the chain ends (a chain's buffers are shared out over its ends)
     functional, register D from an input port: buffers                1342
     functional, register D from an input port: chain ends              385
     functional, register D: buffers                                    739
     functional, register D: chain ends                                 598
     logic from an input port: buffers                                  107
     logic: buffers                                                     101
     macro: buffers                                                       1
     port: buffers                                                      240
     shift, launch and capture on two leaves: buffers                  1963
     shift, launch and capture on two leaves: chain ends               1696
   medians at the fast corner after repair (ps): capture-minus-launch clock arrival, hold requirement, slack
     shift, launch and capture on two leaves                    c-l   19.0  hold    4.9  slack   17.9
     functional, register D                                     c-l      -  hold    5.1  slack   14.9
     functional, register D from an input port                  c-l      -  hold    5.4  slack   44.1
   shift links (scan flop to scan flop)
     one leaf, unbuffered                                   2709
     two leaves, one clock gate, hold-buffered                35
     two leaves, one clock gate, unbuffered                  772
     two leaves, two clock gates, hold-buffered             1646
     two leaves, two clock gates, unbuffered                4011

(c-l is the capture clock, late and less the common-path pessimism, plus the
8 ps hold uncertainty, minus the launch clock, early.)

Shift paths. Every repaired shift link joins two registers on different
clock leaves, and 1,646 of the 1,681 repaired links join registers under two
different clock gates: the chains are ordered by place alone, so a link often
steps from one gated branch of the tree into a neighbouring one, and the tree
builder balances gated branches only coarsely (the busiest pairs are the
branches below the write stage's gate, ``_10382_``, and the columns'
stage-2 and broadcast gates). No link between two registers of one leaf
needed a buffer (2,709 links, median slack 17.1 ps unbuffered). A QN-to-SI
link has about 30 ps of clock-to-output and no logic, so it fails hold when
the capture branch runs 20 ps or more behind the launch branch.

Other repaired paths. 1,449 buffers sit on paths from input ports, mostly
``wb_*`` and ``issue_*`` into their first registers: the specification's
minimum input delay is 0 ns, and the capture clock arrives about 165 ps after
the port at FF. 240 sit on paths to output ports, whose minimum output budget
asks for data to stay past the clock edge. 739 are on register-to-register
functional paths, the worst of them the write stage into the columns'
stage-2 registers, which also cross two clock gates. The median slack after
repair (17.9 ps on shift links, 44.1 ps on input-port paths, against the 5 ps
margin) shows that the first repair round pads far past its margin; its
second round above, on missed ends only, needed 34 buffers for 30 ends.

Not changed for release 1.0, and no margin was given away: a stitch order
that keeps each clock gate's registers together, and a first repair round on
missed ends only, are the two changes this points to. Either moves the base
layout, so each would go through a whole sign-off of both revisions.
