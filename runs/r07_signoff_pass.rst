Run 7: whole sign-off, base revision
====================================

``signoff run signoff/tarweed_rf.toml --record`` on the layout of run 6
(commit dbe2557, RTL frozen at 0455c5d), in both modes at SS, TT and FF,
took 29 minutes at 8 jobs::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS tarweed_rf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================================  ==========================================
Figure                              Value
==================================  ==========================================
setup slack, func SS / shift SS     +189 ps / +597 ps
hold slack, SS / TT / FF            +4.4 / +3.3 / +1.7 ps
clock insertion, skew (clk, SS)     268 ps, 29 ps
port skew, clock slew               20 ps, 28.5 ps
IR drop VDD / VSS                   1.33% / 2.09% (9.3 / 14.6 mV)
power                               124.2 mW (macros 107.6 mW) at TT
cells, cell area, utilisation       39,715, 6,523 um2, 55.2%
router violations, DRC              0, 0 (stock-rule markers not judged)
wire length, vias                   399 mm, 497,959
==================================  ==========================================

The worst setup path is the scalar writeback's base capture
(``wb_scalar_wave[0]`` to ``u_scalar_writeback.write_base[4]``), the worst
hold path a writeback input (``wb_wave[1]`` to ``u_write.write_row[5]``).
The record check wrote its 17 figures to ``runs/signoff.csv``, and later runs
are compared with them.

The project's own netlist checks on ``build/pnr/final.v`` of this layout::

    scan shift: PASS, 8 chains (7 x 1,297 or 1,298 flops on clk, 80 on ring_clk)
    four-state reset: PASS (issue_ready, operand_valid, ring_out_valid never unknown)

The project's own figures of the same layout (``make figures``, extracted
by the layout tool, so skew reads a little apart from sign-off's)::

    utilization                  55.2 % of 20155 um2
    aspect ratio                 1.190 (core 154.872 x 130.140 um, at most 1.25)
    SLVT share                   0.4 % (140 cells, at most 28 %)
    clock clk at slow            insertion 263.0 ps, skew 28.9 ps (9084 flip-flops)
    clock clk at fast            insertion 144.8 ps, skew 18.0 ps (9084 flip-flops)
    clock ring_clk at slow       insertion 112.3 ps, skew 2.2 ps (100 flip-flops)
    macro clock lead at slow     39.1 to 58.0 ps

Left as it is: hold margins of a few picoseconds, which the ECO must keep,
and skew of 29 ps against the plan's aim of 30 ps (16 ps before the grid
change moved the tree). The DRC deck ran on 45 of the die's 224 windows, as
the command draws them.
