Run 10: the packed-write ECO
============================

``flow/eco.tcl`` adds the packed-write change to the base's final database
(run 9): two ``wb_half`` scan flip-flops beside ``u_write.write_mask[7]``,
23 um from the ``wb_half`` pins, on that register's clock leaf and ahead of
it in scan chain 4, and in each column two inverters and four ``OA21x2``
gates in front of the half-lane mask registers. The base's route and final
stages then finish it::

    cells added by the change: 26
    after the change: setup WNS 136.1 ps, TNS 0.0 ps, hold WNS -50.5 ps at slow, hold WNS -37.3 ps at fast, 41 nets to route
    after repair: setup WNS 136.1 ps, TNS 0.0 ps, hold WNS 17.9 ps at slow, hold WNS 5.4 ps at fast, 62 nets to route
    cells added in all: 43

The hold misses were the ``wb_half`` inputs into the new flip-flops, which
the port's minimum delay of 0 reaches before the clock, as on the other
writeback inputs. Repair added 15 hold buffers and 2 buffers for slew. The
router left no violation, and the extracted timing equals the base's
(setup +181 ps, hold +20.1 ps at SS and +6.4 ps at FF).

Getting there
-------------

The script was first tried on the run 7 database. Four things went wrong and
were fixed before run 10:

=====================================================  ==================================================
What was seen                                          Cause and fix
=====================================================  ==================================================
hold at the new flip-flops -318 ps, and 809 cells      The SDC was read before the edit. An input port
added                                                  without loads is timed against the ideal clock, so
                                                       ``wb_half`` looked 270 ps late. The SDC is now read
                                                       after the edit.
703 hold buffers and 478 resized cells for 5 failing   Hold repair also worked on paths that met, and
endpoints                                              setup repair resized 617 cells with no violation.
                                                       Repair now runs only on paths that miss, adds only
                                                       buffers, and resizes no base cell.
69 router violations at the macro edges                The base route keeps V4 off a strip along each
                                                       macro's pin edges; the ECO now does the same.
7 nets with partial parasitics, frozen check ERROR     The new registers had bare brackets in their names,
(schema of the start database)                         so the parasitics missed their pins; they now have
                                                       the escaped names of every register. The frozen
                                                       check starts from the base's final DEF, since the
                                                       sign-off timer cannot read the layout tool's
                                                       database.
=====================================================  ==================================================

Sign-off
--------

The whole sign-off of this layout with ``signoff/tarweed_rf_eco.toml`` gave
SIGNOFF PASS (29 checks, both modes, SS, TT and FF)::

    PASS  frozen  ports, pins, pin_order, outline, placement, clock_tree: 0 changes
    frozen figures: cells_added 43, cells_removed 0, cells_resized 1, cells_moved 0, nets_rerouted 290
    PASS  goals   cells_added 43 (at most 300)
    PASS  equiv   the final netlist against the synthesized patched RTL
    setup/func/SS 0.18687 ns, hold/func/SS 0.016162 ns, hold/func/FF 0.006463 ns
    drop/VDD 2.3926 %, drop/VSS 1.9057 %

The resized cell is a base cell: hold repair made ``input2831``, the input
buffer of ``wb_data[5]``, a ``BUFx2`` instead of a ``BUFx6f``. That path
(``wb_data[5]`` to ``u_write.write_data[5]``) was the base's worst hold
endpoint at SS (+13.3 ps) and read under the 5 ps margin on the routed
estimate. No base cell moved, so the frozen placement holds, and the change
counts neither as added nor as moved.
