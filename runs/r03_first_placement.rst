Run 3: first placement on the designed floorplan
================================================

The flow took the 96-entry netlist through the floorplan, the power grid,
the scan swap, global placement, stitching into eight chains and placement
with repair at the slow corner, with ideal clocks.

Floorplan
---------

The core is 154.872 x 130.140 um (aspect ratio 1.19) at 47.8% utilisation,
the die 157.032 x 132.300 um. The four macro columns stand at x = 15.07,
51.73, 88.40 and 125.06 um, each from y = 32.4 to 99.6 um, with the west macro
of each pair in R0 and the east one in MY, so every pin faces a channel.
No row piece beside a macro was beyond a tap's reach.

::

    drop VDD: 7.38 mV, 1.054% of 0.70 V
    drop VSS: 9.91 mV, 1.416% of 0.70 V

The drop was analysed on the floorplan's grid with the macros alone at
2.0 mW each, fed at the bump points on the M9 straps (review finding 5).
A first grid with M8 and M9 straps every 10.8 um read 1.53% and 1.96%.
Halving that pitch gave the figures above. Both layers carry power only,
so it costs no signal tracks. Cell power comes on top at sign-off.

Placement
---------

::

    setup WNS 171.0 ps, TNS 0.0 ps, hold WNS 4.9 ps
    cells: 33932, SLVT 867 (2.6%)
    check_setup: 0 open items

The worst setup path runs from the scalar read index through the 96-to-1
read multiplexer into the ALU operand register (946 ps of arrival). Scan
put 9,161 flops into seven chains of 1,297 or 1,298 on ``clk`` and one of 80
on ``ring_clk``. Utilisation rose to 52.5% with the scan flops and repair
buffers. The placed netlist was proved equal to the RTL (equivalence check
in 15 s), and the early sign-off run passed on the placed DEF.

Open after this run: no clock tree (a trial tree showed 183 ps of skew on
``clk``, with the macros on the register tree), and 23 registers off the
chains (four reset synchroniser flops, three synchroniser first stages and
the ring node's 16 read-data capture flops).
