Tarweed-RF plan
===============

Tarweed-RF is the register file of one SIMD of the GPU compute unit. It
holds 64 vector registers of eight 32-bit lanes for each of eight waves in
four banks of SRAM, a scalar file of wave-uniform values in flip-flops, and a
32-bit uniform datapath. Every clock the wave scheduler can issue one vector
operation with up to three sources and one uniform operation. We read the
vector sources from the banks, insert scalar sources as broadcasts, collect
the three operands and send them to the lanes six cycles after issue. The
block is flat, on ASAP7, at 850 MHz, and is placed 128 times on the chip (64
compute units of two SIMDs), so its area is paid 128 times.

The ports, the issue word, the ordering rules, the ring and the resets are
specified in the Tarweed-RF interface document. This one derives the sizes, the
pipeline, the budgets, the floorplan and the clock and power plans. The
bank-and-collector organisation, the wave-interleaved mapping and the scalar
file for uniform values follow "A Survey of Techniques for Architecting and
Managing GPU Register File" (section 2.2 for banks and operand collectors,
section 4.6 for the scalar file). Its memory-technology and power-gating
schemes do not apply here.

Targets
-------

=====================================  ==============================================
Item                                   Target
=====================================  ==============================================
core clock ``clk``                     850 MHz (1.176 ns) at SS, 0.63 V, 100 C, 5% OCV
hold                                   met at SS and FF
uncertainty                            35 ps setup, 8 ps hold
ring clock ``ring_clk``                100 MHz, asynchronous to ``clk``
modes                                  ``func``, and ``shift`` at 100 MHz
scan                                   full scan in 8 chains, clock gating throughout
issue port                             input delay 530 ps, ``issue_ready`` output delay 470 ps
operand bus                            output delay 590 ps
writeback ports                        input delay 650 ps
ring ports                             4 ns
outline                                near-square, aspect ratio up to 1.25, 48% utilisation
Vt mix                                 SLVT at most 28% of cells, LVT unrestricted
routing                                signals on M1 to M7, M8 and M9 for power
static IR drop                         3% per rail, each macro counted at 2.0 mW
operand latency                        at most 7 cycles without conflicts (we give 6)
throughput                             one three-source vector and one uniform operation per clock
=====================================  ==============================================

Bank mapping
------------

Each wave has 64 vector registers of 256 bits, so the eight waves need
512 rows of 256 bits. Four banks of 128 rows give exactly that. Each bank is
four ``fakeregfile_128x64`` macros side by side (one read port, one write
port, a bit write mask). Macro ``k`` of a bank holds lanes ``2k`` and
``2k+1``.

Register ``r`` of wave ``w`` lives in bank ``(r + w) mod 4``, row
``{w, r[5:2]}``. Consecutive registers of one wave fall in different banks, so
an operation reading ``v4, v5, v6`` reads three banks in one cycle. The same
register of neighbouring waves also falls in different banks. As an example,
``v9`` of wave 3 is in bank ``(9 + 3) mod 4 = 0``, row ``3*16 + 2 = 50``.

Pipeline
--------

Cycle 0 is the cycle in which ``issue_valid`` and ``issue_ready`` are both
high. Without conflicts the word is served in cycle 1.

=====  ===========================================  ====================================  ============================
Cycle  Vector sources                               Scalar sources                        Uniform operation
=====  ===========================================  ====================================  ============================
0      issue word into the issue stage
1      bank arbitration, read-address registers     port arbitration, index registers
2      macros sample the read address               scalar file read, read registers      operands read
3      macro data into the read-data registers,     scalar data into a broadcast          ALU, result register
       with write forwarding                        register in each column
4      crossbar into a collector slot               broadcast into its slot               result into the scalar file
5      collector into the operand register
6      ``operand_valid``, ``operand_data``
=====  ===========================================  ====================================  ============================

The latency is six cycles, one inside the limit of seven. Cycle 1 holds all
arbitration and computes the registered ``issue_ready``, as the requirements
fix. Each bank has one read port, so sources in one bank are read in
successive cycles, and two sources naming the same register are read once.
Because ``issue_ready`` is a register, a word can arrive in the cycle after a
stall is decided. The issue stage therefore holds two words. The younger word
may use the banks that the older leaves idle for its vector sources, and
collects them in the second operand collector, so two operations collect at
once while a conflicted one finishes. Operands still leave in issue order.

Why two collectors are enough
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Vector operation ``j`` uses collector ``j mod 2``. Its data arrive from the
end of cycle ``s + 3`` (``s`` its first service cycle) and it drains at most
two edges after its last data, since the issue stage releases at most two
words at one edge and then holds at most one. Operation ``j + 2`` can only
enter the issue stage after operation ``j`` has left it. It can't enter at the
very edge at which ``j`` leaves, because operation ``j + 1`` is then in the
stage with ``j`` and ``issue_ready`` is 0. So its first data arrive no earlier
than the edge at which collector ``j mod 2`` drains, and a collector slot can
be loaded at the same edge as its old contents move to the operand register.

Uniform result forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~

A uniform result reaches the scalar file three cycles after its service. A
reader served one cycle later takes it from the result register on the way
into the ALU or the broadcast registers. A reader served two cycles later
takes it into its scalar read register. From three cycles on the file holds
it. A loop counter in every word therefore costs no cycle, where an interlock
would cut issue to one word in three.

Clocks, resets and modes
------------------------

=============  =========  =============================  ===============================================
Clock          Period     Modes                          Notes
=============  =========  =============================  ===============================================
``clk``        1.176 ns   ``func``                       core, all banks, scalar file, issue and operands
``clk``        10 ns      ``shift``                      scan shift, ``scan_en`` free (500 ps budget)
``ring_clk``   10 ns      ``func``, ``shift``            ring node only, asynchronous to ``clk``
=============  =========  =============================  ===============================================

Each reset is asserted asynchronously into a two-stage synchroniser of its
own clock (``reset_sync``), which also releases it. Two plain register stages
behind that pair make the assertion synchronous as well. The pin can fall at
any time, so the first of them can go metastable and the second resolves it.
Without them the core reset register and the ``issue_ready`` register would
both sample a signal that changes between edges, and one of them could miss a
reset that the other took. The logic takes its reset from one register
behind the last stage and uses it synchronously, because the library's scan
flip-flops have no asynchronous reset. ``issue_ready`` is cleared from the
last stage directly, one edge ahead of the logic, so it is 0 in every cycle
whose closing edge resets the logic. The two extra stages add two cycles to
both edges of each reset.

Only the ring node lives on ``ring_clk``. Its request crosses into the core
over a four-phase handshake with two-stage synchronisers, with the request
fields held steady until the acknowledge (a qualified crossing). The core's
read data and its in-reset flag cross back the same way. The crossings are
bounded in the constraints by ``set_max_delay -ignore_clock_latency`` and are
listed in the sign-off configuration.

The block is flat, so there is no partition boundary to time across. Sign-off
times the whole layout at once.

Port budgets
------------

Port delays count from the mean clock arrival at the registers. After 35 ps
of setup uncertainty each port leaves this much of the 1176 ps period to the
block, before derates and setup:

=======================  ===========  =========  =====================================
Port                     Delay        Budget     Register
=======================  ===========  =========  =====================================
``issue_valid``, data    530 ps in    611 ps     issue stage, beside the north pins
``issue_ready``          470 ps out   671 ps     ready register, beside its pin
``operand_*``            590 ps out   551 ps     operand register, beside the south pins
``wb_*``                 650 ps in    491 ps     write stage 1, beside the east pins
``ring_*``               4 ns         5965 ps    ring node
=======================  ===========  =========  =====================================

Every port therefore has a register next to its pins and nothing but a
buffer between. The macro read path is 218 ps, or 240 ps with the 10% derate
that its typical-only view takes, out of 1141 ps, which leaves the forwarding
merge and a long wire from the macro pins to the read-data register.

Scalar file size
----------------

The requirements name the scalar file as the size driver (48 to 96 entries,
64 planned). Each entry is a usable scalar register. After the first
synthesis the entry count is set within that range to come nearest the
planned 50,000 cells.

==================  =======  =========  =======================================
``SCALAR_ENTRIES``  Cells    Registers  Cell and macro area
==================  =======  =========  =======================================
64 (planned)        26,838   8,160      8,808 um2
96 (chosen)         30,377   9,184      9,441 um2
==================  =======  =========  =======================================

Both counts come from synthesis at the slow corner (runs 1 and 2 in
``runs/``). Even the largest scalar file leaves the block well short of
50,000 cells, so we take 96 entries and correct the planned size to about
30,000 cells after synthesis and 34,000 after placement, with scan flops and
repair buffers. Nothing is added to reach the old figure. Each extra entry
costs about 32 cells of storage and 100 of read multiplexing.

The index is the 8-bit sum of the 7-bit base and the 6-bit register,
compared against ``SCALAR_ENTRIES``, so it never wraps into another wave's
entries.

Floorplan
---------

The block is sliced by lane pair, because the crossbar never moves data
between lanes. Column ``k`` holds macro ``k`` of all four banks.

::

    north: clk, resets, issue_*, ring_*
   +-----------------------------------------------------------------+
   | issue stage, arbiter, ring node, counters                       |
   | scalar file                                uniform ALU          | <- wb_scalar_*
   +----------------+----------------+----------------+--------------+
   |ch [b0|b1] ch   | [b0|b1] ch     | [b0|b1] ch     | [b0|b1] ch   | <- wb_* (write
   |   [b2|b3]      | [b2|b3]        | [b2|b3]        | [b2|b3]      |    stage 1 at
   |  lanes 0,1     |  lanes 2,3     |  lanes 4,5     |  lanes 6,7   |    the east edge)
   +----------------+----------------+----------------+--------------+
   | read-data registers, crossbar, collectors, operand register,    |
   | scalar broadcast registers, one set for each column             |
   +-----------------------------------------------------------------+
    south: operand_data lanes 0..7 west to east, operand_valid

Each column holds two back-to-back pairs of macros, stacked with no gap
because no pin faces north or south. The west macro of a pair is R0 and the
east one MY, so all pins face outward into vertical channels. A column is
16.72 um wide and 67.2 um tall. The outer channels are about 14 um and the
three inner ones, shared by two columns, about 20 um, so the macro band is
about 155 um wide. The channels hold the read-address and write-stage
registers of their macros and carry the read data south. Wires across the
macro band run on M5 to M7 over the macros, whose obstructions stop at M4.

The scalar read data cross to each column's broadcast register in a cycle of
their own, so no net carries one scalar value to 256 loads across the die.
Writeback data are registered at the east edge and cross west in the next
cycle.

Pins
~~~~

======  ======  ==================================================================
Edge    Pins    Ports
======  ======  ==================================================================
north   216     ``clk`` (middle), ``rst_n``, ``ring_clk``, ``ring_rst_n``,
                ``issue_*`` (98), ``ring_*`` (114)
south   769     ``operand_data`` by lane, lane 0 at the west end, the three slots
                of a lane side by side, then ``operand_valid``
east    318     ``wb_*`` (276), ``wb_scalar_*`` (42)
west    17      ``scan_en``, ``scan_in``, ``scan_out``
======  ======  ==================================================================

The south edge needs 769 pins in about 155 um, one every 0.2 um, against a
vertical track pitch of 0.048 um on M5.

Area and outline
~~~~~~~~~~~~~~~~

The sixteen macros take 16 x 8.36 x 33.6 = 4,494 um2. The outline is set
from the first synthesis at 48% utilisation (standard cells, taps and macros
over the core area) and an aspect ratio of at most 1.25, and it is frozen at
RTL freeze.

=========  ====================  =====================================
Item       Size                  Notes
=========  ====================  =====================================
core       154.872 x 130.140 um  20,155 um2, aspect ratio 1.19
die        157.032 x 132.300 um  1.08 um margin on each side
macros     4,494 um2
cells      5,038 um2             after synthesis, with 135 um2 of taps
=========  ====================  =====================================

That is 47.8% at the floorplan. Scan flops, repair and hold buffers bring it
to 52.5% after placement (run 3). The width comes from the macro band, whose
four columns and five channels need about 155 um, and the height follows from
the utilisation.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 0455c5d, the last commit that changed ``rtl/``,
after the whole sign-off of run 5 called for no RTL change. The outline is
frozen with it:

=====  ==========================  ===============
Item   Width x height              Origin
=====  ==========================  ===============
die    157.032 x 132.300 um        (0, 0)
core   154.872 x 130.140 um        (1.08, 1.08) um
=====  ==========================  ===============

A later RTL change needs a reason from a report, a review or a failing test.

Power
-----

Rails are on M1 and M2. Straps alternate in direction on M5, M6, M7, M8 and
M9, with M5 straps over each macro's M4 supply stripes, so that every layer
pair is joined. The M9 straps are the block's supply pins. We assume the
chip's bumps on a 50 um pitch for each rail, each with a 16 um pad, and
sign-off feeds each rail at points on the M9 straps under those pads (two or
three points across each pad). The drop limit is 3% per rail (21 mV at
0.7 V).

======  ===============  ==============  ==============================================
Layer   Width            Pitch           Role
======  ===============  ==============  ==============================================
M1, M2  0.018 um         every row       rails
M5      0.12 um          5.4 um          core, vertical
M5      0.12 um          1.08 um         over each macro, on its M4 supply stripes
M6      0.544 um         2.7 um          horizontal, carries current along the rows
M7      0.544 um         2.7 um          vertical, joins M6 to M8 over the macros
M8      2.0 um           6.0 um          horizontal, power only
M9      2.0 um           6.0 um          vertical, power only, the block's supply pins
======  ===============  ==============  ==============================================

M6 and M7 straps have the widest width in their width table, and M8 and M9
the widest the layers allow (2.0 um), with the 1.0 um spacing that this width
needs between VDD and VSS.

The M8 and M9 straps are built to the kit's KLayout deck, whose rules for
both layers are the same (M9's carry the same numbers):

======  ===============================================  ====================
Rule    Applies to                                       Value
======  ===============================================  ====================
M8.W.1  every shape                                      0.04 um wide or more
M8.W.5  every shape                                      2.0 um wide at most
M8.S.6  where either facing edge is 0.12 to 0.5 um long  0.12 um apart
M8.S.7  where either facing edge is 0.5 to 1.0 um long   0.5 um apart
M8.S.8  where either facing edge is 1.0 um long or more  1.0 um apart
======  ===============================================  ====================

A strap's long edges are far longer than 1.0 um, so neighbouring straps need
a 1.0 um gap whatever their width, and the most metal a layer can carry is
2.0 um straps with 1.0 um gaps, VDD and VSS alternating every 3.0 um (6.0 um
pitch of a rail). Every grid of the project uses exactly that on M8 and M9.
The technology LEF asks less (0.5 um from 0.5 um width, nothing beyond 0.04
um below it), which is how the 1 GHz grade's first M8 pattern (0.48 um at
0.08 um gaps) passed the router and sign-off, whose DRC judges sample windows
and counts these rules as a stock block's. ``make markers`` runs the deck's
M7 to M9 rules over the whole die and fails on any M8 or M9 marker, and
``tests/run_marker_cases`` shows it failing on 0.44 um straps with 0.12 um
gaps and on the first 1 GHz pattern. The deck's V7.M8.AUX.2, which asks a V7
cut as wide as the M8 shape above it, is broken by every via array under a
wide strap and stands (182 markers on every grid).

The specification counts each macro at 2.0 mW, 32 mW in all. Sign-off adds
that figure to the power that the macro's Liberty gives at 850 MHz, so it
counts about 6.7 mW a macro and 107.6 mW for the sixteen, against about
17 mW of standard cells. We size the grid for that larger load.

Bump alignment
~~~~~~~~~~~~~~

The die is 157.032 x 132.300 um, which is no multiple of the bump pitch, so
the 128 copies on the chip see the bumps at many offsets. Depending on the
offset, 3 or 4 bump columns and 2 or 3 bump rows of a rail have their centres
over the block, so a rail has 6 to 12 bumps. The grid is therefore sized and
signed off at the worst offset of each rail.

The drop is worst in the window of offsets where the fewest bumps lie over
the die, and there at its edges, where a bump column or row has just left
the die and the far edge is up to a pitch from its nearest bump. A die of
width W has one column more while the x offset is at most W modulo 50 um, so
the window runs from just above that remainder to just below 50 um (7.1 to
49.9 um in x and 32.4 to 49.9 um in y on this die), and the same holds in y.
The ``pdn`` stage analyses each rail at 50 offsets on a 5 x 10 um grid, then
at the offsets 0.1 um inside each edge of the window in both directions (each
x edge with every coarse y and both y edges, and the other way round), and
then on a 1 x 2.5 um grid around the worst coarse offset and around the worst
edge offset. It writes the feed points of the worst offset for sign-off. The
two rails are swept apart, which also covers every offset of VSS against VDD.
Up to release 1.5 the sweep had no edge offsets and refined once, so it never
sampled rows from 45 to 50 um on this die (run 48).

========  ======================  ==========================  ==========================
Grid      Rail                    Sweep up to release 1.5     Sweep from release 1.6
========  ======================  ==========================  ==========================
850 MHz   VDD                     2.814% at (11, 45) um       2.814% at (11, 45) um
850 MHz   VSS                     2.443% at (15, 40) um       2.700% at (7.1, 35) um
========  ======================  ==========================  ==========================

The new VSS offset read 2.75% at sign-off against 3% (run 48), so the
850 MHz levels kept their layouts and took the new feed points. The layouts
of release 1.8 read VDD 2.78% and VSS 2.58% (run 73). The 1 GHz
and compact grids are given in their sections.

The worst case is a rail with six bumps whose last bump column is 46 um
from the east edge and whose last row is 37 um or more from an edge (for
VDD, bumps from (11, 45) um on). The current of the east macro column then
runs 46 um east on M6 and M8. With the first grid (M6 0.416 um, M8 and M9
1.7 um at 5.4 um) that offset read 3.11% in the ``pdn`` stage, over the
limit, and 2.57% at sign-off at a nearby offset (run 8). Widening M6 to
0.544 um and M8 and M9 to 2.0 um at 6.0 um brought the stage's worst VDD
figure to 2.81% and VSS to 2.44%.

The drop is analysed on the floorplan's grid with this load before
placement, because the grid is frozen for the ECO. That analysis reads about
1.1 to 1.6 times the sign-off figure (more at favourable offsets, where the
drop inside the macros' M4 pins dominates), and its 3% limit is held against
the raw figure.

Clock tree
----------

The root is ``clk`` in the middle of the north edge, with a trunk down the
middle and clock gates near their register groups. The macros' clock pins
hang on a branch of their own: a root cell beside the tree's first buffer
drives one buffer at each side of each macro column, and that buffer the four
clock pins that face it. Delay cells ahead of the root, if any are needed,
set the macros about 60 ps (SS) ahead of the registers that drive them, to
absorb the macros' 50 ps hold requirement with few hold buffers. We aim at
30 ps of skew between registers and about 300 ps of insertion delay.
``ring_clk`` gets a small tree of its own in the north band.

Every estimate from placement on goes through the kit's extraction rules,
which sign-off extracts with, and the constraints are read again once the
wires are estimated, so that the port budgets count from the register nearest
the mean arrival on those wires (run 16). The tree is built on the placement
estimate, on which the register arrivals spread about half as much as once
routed (12 against 21 ps), so hold is not repaired at the tree stage.

Hold is repaired to a 5 ps margin at both corners, on the ends that miss it
only. The global route stage repairs on its routed estimate, in rounds with
incremental routes until the legal placement meets the margin. The route
stage times the extracted routes and repairs what is left in the same way,
with the placed cells locked and only the changed nets routed again (run 17).
Hold repair may use the kit's delay cells (``HB1xp67`` to ``HB4xp67``), which
the rest of the flow does not, and leaves every path at least 160 ps of setup
slack: the 120 ps setup target and 40 ps that routing may take back.
Most of the hold cells that remain are on input paths. The reference
register's clock counts early and the capturing register's late, with no
credit for the tree they share, which costs an input path about one tenth of
the insertion delay (16 ps at FF).

Test
----

Full scan in eight chains: seven on ``clk`` and one on ``ring_clk``, so that
no chain crosses a clock. Every flip-flop that the kit can scan is on a
chain: the scan stage swaps each ``DFFHQN`` for the ``SDFH`` of its size.
Every register group with an enable has an ``ICGx1_ASAP7_75t_L`` behind the
``clock_gate`` wrapper, with its test enable on ``scan_en``. While
``scan_en`` is high the banks' read and write enables are held low.

Each chain keeps the registers of one clock gate together, because a scan
link between two gated branches misses hold whenever the capturing branch
runs some 20 ps behind the launching one. The stitch stage groups each
clock's scan flops by clock gate, orders the groups along a short path from
the clock's first scan input and each group's flops along a short path of
their own, and cuts the sequence into chains of equal length, moving a cut
to a group boundary within two flops. The chains then cross between two
gates' branches at 199 links in all, and the few of those that miss hold get a
delay cell. A lock-up latch on every crossing would cost more cells than it
saves (run 18).

Synchronisers are found by their wrapper instances, not by the shape of
their fan-in: ``scripts/synchronisers.py`` walks the RTL's instance tree and
lists each ``sync_cell`` and ``reset_sync`` with its first stage and the
register that resolves it (``meta`` and ``stable``; in ``reset_sync`` also
``settle`` and ``settled``). The stitch stage puts each scanned first stage
directly ahead of its next stage in the same chain, so that its output feeds
that one flip-flop (its ``D`` and ``SI``) and nothing else, and no chain ends
on a first stage. The three ``sync_cell`` first stages are scanned this way;
the ``crossings`` check of sign-off judges the result. The ring node's
sixteen read-data capture registers (``u_ring_node.last_read``) are data
registers behind a qualified crossing and sit on the ``ring_clk`` chain.

These registers stay off the chains, and the floorplan and scan check
(``scripts/check_floorplan``) fails on any plain flip-flop or latch of the
placed or final design that is not in this list, or on a listed one that is
missing or scanned. The table is ``flow/off_chain.csv``, which the check
reads:

.. csv-table::
   :file: ../flow/off_chain.csv
   :header-rows: 1
   :widths: 30, 70

Spare cells
-----------

Each base layout (``tarweed_rf`` at 850 MHz and ``tarweed_rf_fast`` at 1 GHz)
carries spare cells, so that a late functional change costs metal masks
only. They are the one exception to the rule that every cell serves the
function: the two reserved flops and the qualifier spares serve the
packed-write revision, and the rest are there for a later metal-only fix.

``flow/spares.tcl`` places them after global placement and before the
clock tree. It finds the macro columns, the five vertical channels (the two
outer ones included), the north and south bands and the east strip from the
database, and lays clusters on a grid over them: one column of clusters
every 17 um down each channel, and a grid of about 22 x 16 um over each
band. Channel clusters stay 4 um clear of the macro pin edges, where the
macro inputs' hold buffers and the channels' overflow go. Band clusters east
of the last macro column form the east strip beside the ``wb_*`` pins.

==========================  ==============================================
Cell                        Use
==========================  ==============================================
``SDFHx1`` (one a cluster)  a new register, the chains' own kind
``INVx2``                   polarity, half of a qualifier
``NAND2x2``, ``NOR2x1``     two-input logic
``OA21x2``                  ``(A1 | A2) & B``, a qualifier in one cell
``AOI21x1``, ``OAI21x1``    three-input logic (the LVT library has no x2)
``BUFx6f``                  a long net across a column
``HB4xp67`` (two)           hold delay
``TIELOx1``                 ties every input of the cluster
==========================  ==============================================

The cluster nearest each column's mask registers holds eight ``OA21x2`` and
four inverters. It is moved from its grid point to the registers' centre,
inside its own channel or band, because the placer can put the four registers
on both sides of a grid point and the qualifiers must be within the ECO's
15 um of each of them. The east clusters (the east strip and the east channel)
hold two more delay cells, since a new register on a ``wb_*`` input needs about
50 ps of hold delay at the fast corner. Every input is on the cluster's tie
cell and every output is open; the gates, ties and tie nets are
``dont_touch`` so that no repair resizes or buffers them. The spare flops
keep their clock pin on the tie and stay off the chains, so they add no
sink to the tree and no clock power. At 850 MHz there are 52 clusters and
635 cells, 1.7% of the final cells.

Two more flops, ``spare_wb_half_0`` and ``spare_wb_half_1``, stand beside
the write-stage register nearest the ``wb_half`` pins, on that register's
gated clock and scan enable, D tied. The stitch puts them in that
register's chain, and the tree, hold repair and sign-off of the base all
include them. Joining a leaf later would add 5 to 9 fF to a leaf whose sinks
capture ``wb_*`` inputs with a minimum input delay of 0, the block's
tightest hold ends, and no cell could be added to repair them.

The project's own checks (the scan stitch, the flow's constraint check, the
floorplan and scan check, clock coverage and the model check) leave a spare
out only while its clock pin is on a tie net. A used spare keeps its
``spare_`` name, so the name alone exempts nothing. ``scripts/spare_report.py``
gives the count by kind and region, what is in use, and the distance from
each register group to its nearest free spare of each kind.

With the spares, the flow's hold margin went from 5 to 8 ps, because the
layout tool's timer reads up to 3 ps more hold slack than sign-off's, and
sign-off must read at least 5 ps at the fast corner on both bases.

Packed-write revision
---------------------

The write stage keeps one mask register per half lane in each column (four
per column, sixteen in all), loaded alike in the base revision and kept
apart in synthesis. The packed-write revision adds two registers for
``wb_half`` and qualifies each half-lane mask register: a low half is
written unless ``wb_half`` is ``2'b10``, a high half unless it is ``2'b01``.
Each grade has its packed-write revision, ``tarweed_rf_eco`` at 850 MHz and
``tarweed_rf_fast_eco`` at 1 GHz, and each is a metal-only change of its own
base: the same cells in the same places, fill included, with only wires and
vias on the signal layers changed.

The change is described twice:

* ``eco/packed_write_rtl.patch`` and ``eco/packed_write_bench.patch`` are
  applied by ``make eco`` to copies of the sources in ``build/eco/src``. The
  patched RTL is synthesized, with each grade's constraints, for the ECO's
  equivalence check, and the patched bench runs in its sign-off.
* ``flow/eco.tcl`` makes the same change on the base's final database by
  reconnecting spares found by query. The reserved flops take ``wb_half`` on
  D through spare delay cells, added one at a time, nearest the flop first,
  until the estimated hold slack at the fast corner reaches the flow's
  margin. A spare ``BUFx6f`` beside each flop drives its inverted output
  across the four columns. Each column takes two inverters and four
  ``OA21x2`` from the spares nearest its mask registers, and the script
  fails if it would take more than half of the free ones within 15 um of
  them. It creates no cell and reports the spares that it took and what is
  left near each column.

The flops hold the inverse of ``wb_half``. A low half is qualified by
``~half[1] | half[0]`` and a high half by ``~half[0] | half[1]``, so each
column makes ``half[0]`` and ``half[1]`` with its two inverters, and one
``OA21x2`` per mask register ANDs that with the lane's write mask.

The router, left alone on the routed database, also moves neighbouring nets
and clock trunks. So the changed nets lose their wires in ``flow/eco.tcl``,
``scripts/splice_routes.py hold`` turns every other net into a special net
with exactly its own shapes, ``flow/eco_route.tcl`` routes the changed nets
on the signal layers in a scratch session read from that DEF, and
``scripts/splice_routes.py splice`` puts their routes back into the patched
DEF and fails if any other net's text or shapes differ. ``flow/eco_final.tcl``
reads the result, writes the database and netlist, and times the change's
own paths on extracted wires.

The scratch session keeps the clock rule's double spacing from the held
clock wiring that was drawn with the rule. The macro clock tree (the root,
its eight column buffers and their nets) is built by hand in
``flow/cts.tcl`` and routed without a rule, so in release 1.6 a changed net
could run on the next track beside its trunk: the 1 GHz packed-write
revision's ``scan_spare_wb_half_1`` ran 13.8 um on M6 beside ``macro_clock``
at 0.032 um, added 1.5 fF to it, slowed the clock of column 3's east macros
by 1.4 ps and cost 1.5 ps of hold at their ``wdata_in`` pins. Since release
1.7 the 1 GHz packed-write route also holds the macro clock nets to the
clock rule's spacing (``--clock-net 'macro_clock*'`` of
``scripts/splice_routes.py`` and ``scripts/check_clock_spacing.py``). The
850 MHz and compact packed-write layouts stay as released without it; the
check lists what they have within the rule's spacing of the macro clock
tree.

The ECO's sign-off configuration holds the rest with a ``[frozen]`` table
against the base's final DEF: ports, pins, pin order, outline, placement,
clock tree (with no exception, since no sink is added), ``base_layers``
(the same cells in the same places, fill too), and the wiring of the
supply-only layers V7, M8, V8 and M9. Goals hold the cells added, removed,
resized and moved to 0 (the specification allows 300 added or moved) and
``nets_rerouted`` to the nets that the change rewires. The M5 to M7 straps
share their layers with signal wires, so ``scripts/check_supply_wiring``
compares the VDD and VSS special wiring of the two final DEFs piece by
piece; ``make signoff`` runs it for all three pairs, and CI shows it failing on
a copy with one strap moved (``tests/cases/strap_moved.sed``).

1 GHz speed grade
-----------------

The base revision also ships as a 1 GHz grade, the sign-off level
``tarweed_rf_fast``, for the chips that need one vector operation per
nanosecond. It is the same design: the same RTL with the same
``SCALAR_ENTRIES``, testbench, scan chains, clock names and modes, die,
macro placement, and every pin on its base position and layer, so that the
chip can place either grade in the same slot. ``make GRADE=fast`` builds it
in ``build/fast`` from the same scripts, with its mode constraints in
``constraints/fast`` (which set the grade and source the 850 MHz mode files)
and its settings in ``flow/grade_fast.tcl``. Since release 1.5 it has its
own packed-write revision, ``tarweed_rf_fast_eco``, built by ``make GRADE=fast
eco`` as a metal-only change of the grade's base (see "Packed-write
revision"), so either grade of either revision fits its slot. Release 1.4's
grade had none and ignored ``wb_half``.

===========================================  ======================  ======================
Item                                         850 MHz                 1 GHz
===========================================  ======================  ======================
``clk`` in ``func``                          1,176 ps                1,000 ps
``clk`` in ``shift``, ``ring_clk``           10 ns                   10 ns
crossing bound, ``clk`` and ``ring_clk``     1,176 ps                1,000 ps
``scan_en`` budget in ``shift``              500 ps                  400 ps
each macro in power and drop                 Liberty power + 2.0 mW  Liberty power + 2.35 mW
energy per cycle at the workload (TT)        144.9 pJ                at most 152 pJ
===========================================  ======================  ======================

The port delays stay as the specification gives them in picoseconds,
because the scheduler's logic and the writeback wire from the far end of the
lanes do not get faster with this block's clock. After 35 ps of setup
uncertainty each port leaves this much of the 1,000 ps period to the block:

=======================  ===========  =========  =========
Port                     Delay        850 MHz    1 GHz
=======================  ===========  =========  =========
``issue_valid``, data    530 ps in    611 ps     435 ps
``issue_ready``          470 ps out   671 ps     495 ps
``operand_*``            590 ps out   551 ps     375 ps
``wb_*``                 650 ps in    491 ps     315 ps
``ring_*``               4 ns         5,965 ps   5,965 ps
=======================  ===========  =========  =========

The tightest port path is the scalar writeback's base capture
(``wb_scalar_wave`` through the base-pointer select into
``u_scalar_writeback.write_base``). Placed at 1 GHz with the 850 MHz
settings it had +71 ps at SS (run 31), so no RTL change was needed. The macro
read path (240 ps with the macro's 10% derate) fits the 965 ps easily.

The macros' 2.0 mW allowance is energy per access, so it scales with the
clock to 2.35 mW. The ``scan_en`` budget in shift mode is held to the
1,000 ps crossing bound, because ``scan_en`` also reaches the ring domain. On
the 850 MHz layout its worst path into the ring node takes 474 ps from the
pin, with uncertainty and setup, and 400 ps is the largest round budget that
leaves it the flow's setup target under the bound.

The grade has its own grid, sized at the worst bump offset of each rail
for the power that the energy ceiling allows (152 mW). The 850 MHz grid
would read VDD 3.14% and VSS 2.99% in sign-off at 1 GHz (run 33).

======  ===============  ==============  ==============================================
Layer   Width            Pitch           Change from 850 MHz
======  ===============  ==============  ==============================================
M5      0.12 um          36.672 um       two more sets, just outside each macro
                                         column's halo, beside the macro clock buffers
M8      2.0 um           6.0 um          as at 850 MHz since release 1.6; release 1.4
                                         and 1.5 had 0.48 um at 1.12 um, which broke
                                         M8.S.6 and M8.S.8
M5      0.12 um          1.08 um         over each macro, now up to the macro's edge
                                         (no halo), so that no M4 stripe is fed from
                                         one end only
======  ===============  ==============  ==============================================

M9, and so the supply pins, are the 850 MHz grade's. With the first M8
pattern the floorplan analysis read VDD 2.24% and VSS 2.11%, and the 850 MHz routed layout with its
instance power scaled to 1 GHz reads 1.94% and 1.80% (2.17% and 2.01% at
the ceiling). Both are needed: the floorplan analysis holds neither the
logic where it sits nor the macro clock buffers, and each change alone
passed only one of the two (run 35).

The flow repairs setup to a 60 ps target at SS from the tree on, and to
90 ps on the placement with ideal clocks, since the tree's skew and derate
took 30 ps from every path in the first run. Hold repair keeps that target
and 40 ps for routing (100 ps of setup), where the 850 MHz grade keeps 160 ps:
at 160 ps, the ``wb_data`` input paths, with 170 to 185 ps of setup, had no
room for a delay cell (run 31). Hold itself does not depend on the period,
and is repaired to the same margin (8 ps since release 1.5).

The grade's grid was analysed again with the window-edge sweep and rebuilt
on the legal M8 straps (run 52):

=========================  ======  ==========================  ==========================
Grid                       Rail    Sweep up to release 1.5     Sweep from release 1.6
=========================  ======  ==========================  ==========================
M8 0.48 um at 1.12 um      VDD     2.243% at (11, 0) um        2.243% at (10.1, 0) um
M8 0.48 um at 1.12 um      VSS     2.114% at (15, 0) um        2.400% at (7.1, 0) um
M8 2.0 um at 6.0 um        VDD     2.386% at (11, 0) um        2.386% at (11, 0) um
M8 2.0 um at 6.0 um        VSS     2.200% at (15, 40) um       2.514% at (7.1, 35) um
=========================  ======  ==========================  ==========================

At sign-off the legal straps cost more than the floorplan analysis showed:
VDD 2.79% and VSS 2.26% (run 56), against 1.94% and 1.72% with the first
pattern (run 45), and VDD 2.81% and VSS 2.28% on the layouts of release 1.8
(run 73). The worst point moved from the east macro clock buffer
into column 3's east macro, whose M4 supply stripes drew their current
laterally through the dense M8, so the floorplan analysis, which spreads the
cells' power over the taps, did not see it. It is still under 3%.


Compact derivative
------------------

The block is placed 128 times, so every square micron of its outline is
paid 128 times. The compact derivative is the 850 MHz base revision and its
packed-write revision in a smaller die, as the sign-off levels
``tarweed_rf_compact`` and ``tarweed_rf_compact_eco``. Everything else is as
released: the RTL with the same ``SCALAR_ENTRIES``, the synthesized netlist,
the testbench, the clocks, the modes, the port budgets, the scan chains, the
spare mix, the macro columns' order and orientation, and the pin edges and
order. ``make GRADE=compact`` builds it in ``build/compact`` from the same
scripts with the settings in ``flow/grade_compact.tcl``. Its die, core, pin
positions, grid and layout are its own, so it has a slot of its own and is
not interchangeable with the released outline.

Outline
~~~~~~~

The outline is set by the bumps. A die at least 150 um wide always has three
bump columns of each rail over it, and one at least 100 um tall always has
two rows, so the worst offset keeps six bumps a rail, as on the released
die. With the aspect ratio at most 1.25 for both the core and the die, the
smallest such outline on whole sites and rows is the first candidate, and it
closed at global route (run 49), so it is frozen:

==================================  ======================  ======================
Item                                Released                Compact
==================================  ======================  ======================
die                                 157.032 x 132.300 um    150.120 x 120.690 um
die area                            20,775 um2              18,118 um2 (12.8% less)
core                                154.872 x 130.140 um    147.960 x 118.530 um
core aspect ratio                   1.19                    1.248
starting utilisation                47.8%                   55.0%
placed utilisation window           45 to 56%               52 to 64%
five channels, in total             88.0 um                 81.1 um
north and south bands, together     62.9 um                 51.3 um
==================================  ======================  ======================

The starting utilisation (standard cells, taps and macros over the core after
synthesis) is the derivative's own and replaces the specification's 48%. The
floorplan check holds each level to its own frozen core and utilisation
window. The macro band keeps its four columns of four macros, 67.2 um high,
since the data flow that set it is unchanged, so most of the area comes out
of the north and south bands, whose cells are about 1.3 times denser. The
band stays in the middle of the free height. Over 128 copies the derivative
saves 0.34 mm2.

The floorplan was judged at global route inside the first outline (runs 49
to 55):

================================  ========  ============  ====================================
Candidate                         Overflow  Above 100%    Result
================================  ========  ============  ====================================
released outline (850 MHz)        0         12.0% of die  placed internal +220.5, issue +211.5 ps
shares 14/20/20/20/14, 850 grid   0         16.4% of die  placed internal +225.6, issue +242.4 ps;
                                                          routed clean, drop 3.61% at sign-off
band 2.16 um south                                        stopped at the tree (``scan_en``
                                                          fan-out check)
14/20/20/20/14, compact grid      0         15 to 16%     routing faults at the west pins of
                                                          columns 1 and 3, five grid variants
12/21/20/21/14, compact grid      0         14.7% of die  routed clean
================================  ========  ============  ====================================

The congestion map is hottest in the north band between the columns, and a
candidate that moved the band 2.16 um south stopped at the tree, so the band
stays in the middle. Every placed group path of the first candidate is at or
above the released layout's but ready (+416.6 against +446.9 ps). With the
grid that its drop needs (below), routing failed only at the pins of the west
macros of columns 1 and 3, which face the inner channels 1 and 3, in each of
five variants of the grid. Those two channels therefore take two shares from
the west outer channel, which carries only column 0's west pins:

=========  ==============  ==============  ==============
Channel    Released        First compact   Frozen compact
=========  ==============  ==============  ==============
0 (west)   14.0 um         12.9 um         11.1 um
1          20.0 um         18.4 um         19.4 um
2          20.0 um         18.4 um         18.4 um
3          20.0 um         18.4 um         19.4 um
4 (east)   14.0 um         12.9 um         12.9 um
=========  ==============  ==============  ==============

The die did not need to grow. The outline and the channel split are frozen
in ``flow/grade_compact.tcl``.

Grid
~~~~

The 850 MHz grid laid on the smaller die read VDD 3.61% and VSS 3.29% at
sign-off at the east macro clock buffer of column 3 (run 50): the same six
bumps carry 15% more power density, and the far edge can be 50 um from its
nearest bump. On that layout with sign-off's instance powers (``make
grid_on_layout``, run 51) the 850 MHz grid read VDD 3.17% and VSS 3.30%, M5
pairs beside the columns alone 2.77%, the macros' M5 straps up to their edges
alone 3.17%, and both 2.04% and 2.17%. The grid therefore takes the 1 GHz
grade's two measures:

======  ===============  ==============  ==============================================
Layer   Width            Pitch           Change from the 850 MHz grid
======  ===============  ==============  ==============================================
M5      0.12 um          one pair        0.14 um outside a column's halo, where no core
                                         M5 strap stands within 2.7 um (half the core
                                         pitch): next to the macro clock buffers and
                                         the rows' ends
M5      0.12 um          1.08 um         over each macro up to its edges (no halo), at
                                         a 0.78 um offset so that the pairs clear both
                                         pin edges by about 0.78 um
======  ===============  ==============  ==============================================

A pair beside every column edge failed routing where it stood 2 um from a
core strap, and an M3 pair, a wider clearance and moving the macro clock
buffers onto core straps failed too (run 54). M8 and M9 are the 850 MHz
straps and meet the deck's rules, so the supply pins are M9 straps of 2.0 um
every 6.0 um as on the released die. On the floorplan the sweep up to
release 1.5 finds VDD 2.014% at (45, 0) um and VSS 2.086% at (2.0, 47.5) um,
and the window-edge sweep VDD 2.014% at (45, 0) um and VSS 2.114% at (47.9,
47.5) um. Sign-off reads VDD 2.77% and VSS 2.67% (run 73).

Tree and repair
~~~~~~~~~~~~~~~

The tree keeps its structure and targets. On the finished tree the setup
repair's sizing pass took 221 buffers out of the ``scan_en`` tree and left 61
loads on one net, over the flow's fan-out limit of 24, so on this grade it
removes no buffers (run 53).
