Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and got only the requirements and the plan. Each finding below came with a
failing case worked through the plan. The plan was then fixed, and every
finding is covered by a testbench run or a flow run. Bench runs are named by
their plusargs in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A uniform operation in word 0 writes ``s10`` and word 1 reads ``s10``.
       With an interlock, word 1 waited until the write landed, its operands
       left eight cycles after issue, and a loop counter in every word cut
       issue to one word in three.
     - high
     - No interlock. The uniform result register is forwarded to readers
       served one and two cycles later, and the file serves from three on.
     - bench ``test=scalar`` (distances 1, 2 and 3, uniform to
       uniform and uniform to vector, six-cycle latency and one word per
       clock asserted), ``test=workload``
   * - 2
     - ``issue_ready`` is 1 when ``rst_n`` falls in cycle n. The logic was
       reset at edge n+1 while the scheduler saw valid and ready at that
       edge, so a word was taken and lost.
     - high
     - The logic takes its reset one register behind the synchroniser, and
       ``issue_ready`` is cleared from the synchroniser's output at the same
       edge, so it is 0 in every cycle whose closing edge resets the logic.
     - bench ``test=core_reset`` (reset in every phase of traffic with
       ``issue_valid`` high, no transfer counted at an edge that resets the
       logic)
   * - 3
     - A writeback presented in cycle n-1 sat in write stage 1 when a core
       reset emptied the pipeline at edge n+1, so it was lost, although the
       port has no ready and the ordering rule promises it.
     - medium
     - Only the capture into write stage 1 is gated by the reset, and the
       later stages drain. The scalar index is computed at capture. The
       specification names the first ignored and first accepted edge.
     - bench ``test=core_reset`` (vector and scalar writebacks in the three
       cycles before the reset and the first cycles after release)
   * - 4
     - A one-cycle core reset cleared the acknowledge while the ring,
       sampling every 10 ns, missed it and kept the request high, so the core
       replayed the write or the ring waited forever. A request made just
       after the reset was accepted while the core was in reset.
     - medium
     - The core keeps an in-reset flag that clears only once it sees the
       request low. The ring synchronises it, cancels an open request with a
       refusal, and counts a request as done only after the acknowledge. The
       core ignores a request that was high when its reset ended.
     - bench ``test=core_reset`` and ``test=ring_reset`` (a one-cycle core
       reset and a ring reset in each phase of the handshake, base pointers
       and fetch status checked), ``test=stress`` (random resets of both
       domains under traffic)
   * - 5
     - The macros alone draw 32 mW, about 3 W/mm2 in the macro band. A grid
       without M7 straps, fed at one point per bump on a 50 um pitch, reads
       about 3.5% of drop, over the 3% limit.
     - high (estimate)
     - Straps on every layer from M5 to M9, M5 over the macros, and feed
       points across each 16 um bump pad on the M9 straps. The drop is
       analysed on the floorplan's grid before placement.
     - flow stage ``pdn`` (drop on the floorplan grid, with each macro at
       its Liberty power plus 2.0 mW as sign-off counts it), then the
       sign-off ``ir`` check (runs 5 and 6)
   * - 6
     - Word 0 has two sources in bank 0 and word 1 reads banks 1 to 3. Word 1
       waited in the issue stage, so the two collectors never held two
       operations at once.
     - medium
     - The arbiter serves both words of the issue stage. The younger word
       takes the banks that the older leaves idle for its vector sources and
       collects in the other collector. Its scalar reads and uniform
       operation wait until it is the older word.
     - bench ``test=bank`` (the younger word finishes collecting
       first, issue order and cycle counts checked against the model)
   * - 7
     - A read delayed by a bank conflict met, at the same edge, a writeback of
       that row presented after the operation's issue. Forwarding covered
       only a writeback in the issue cycle, so the macro's unknown bits
       reached the operand bus.
     - low
     - Forwarding covers every same-edge read and write of one row. A
       writeback to a source presented after issue and before the operands
       leave may or may not be seen, source by source.
     - bench ``test=forward`` (directed case and random traffic in that
       window)
   * - 8
     - Setting ``SCALAR_ENTRIES`` to come nearest 50,000 cells always picks 96,
       which looked like adding logic to reach a size. An index of base 127
       plus register 63 could wrap.
     - medium
     - The sizing rule stays, because the requirements name the scalar
       entries as the size driver with 48 to 96 accepted, and each entry is a
       usable register. The index is an 8-bit sum compared against
       ``SCALAR_ENTRIES``, so it never wraps.
     - bench ``test=range`` (out-of-range reads and writes at the chosen
       size, bases near the top) and ``test=random`` on two seeds

Second review
-------------

A second review of the plan and the requirements, after the base revision
was signed off, worked three more cases through it. Each was then tested on
the design as it stood.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 9
     - ``rst_n`` falls a few picoseconds before a ``clk`` edge in traffic.
       The synchroniser's output, cleared at once, changed between edges,
       and the core reset register and the ``issue_ready`` register both
       sampled it. One could take the change and the other miss it, so a
       word could be taken in the cycle whose closing edge resets the logic,
       and the core reset register could go metastable.
     - high
     - Two plain register stages behind each asynchronously cleared pair
       make the assertion synchronous. The core reset register and the
       ``issue_ready`` clear sample the last stage, in both domains. Every
       reset edge of the specification moved by two cycles.
     - bench assertion that a synchronised copy of each reset changes only
       at a rising clock edge, tied to ``issue_ready``, ``operand_valid``
       and ``ring_out_valid`` (it fired at all 18 resets of the previous
       RTL), ``test=reset_phase``, ``test=core_reset``, ``test=ring_reset``,
       sign-off ``crossings``
   * - 10
     - A uniform operation writing entry 5 is taken in cycle 0 and writes
       the file at the end of cycle 4. A scalar writeback of entry 5
       presented in cycle 1 lands first and is overwritten, while the
       ordering rules promised later readers the writeback. Stalls move the
       uniform write by up to three cycles, which the scheduler cannot see.
     - medium
     - The specification now states the outcome over the whole window: for
       a word taken in cycle ``a``, a writeback presented up to ``a+3`` is
       overwritten, one from ``a+7`` on is kept, and in ``a+4`` to ``a+6``
       the later write wins, so the scheduler must avoid those cycles. The
       RTL already behaved so, and the model predicts every case exactly.
     - bench scalar order cases in ``test=scalar`` (writeback at ``a+1`` to
       ``a+8`` with no stall and with the longest stall), ``test=random``
   * - 11
     - The die is no multiple of the 50 um bump pitch, so the 128 copies see
       6 to 12 bumps of a rail. Sign-off fed one favourable alignment (nine
       VDD bumps), while a copy with six bumps, the last column 46 um from
       the east edge, read 3.11% in the grid stage's analysis.
     - high
     - The ``pdn`` stage sweeps each rail's bump offset and signs off the
       worst one. M6 straps widened to 0.544 um, M8 and M9 to 2.0 um every
       6.0 um, which brought the worst case to 2.81% in the stage.
     - flow stage ``pdn`` (report ``bump_offsets.txt``), sign-off ``ir``
       with the worst offset's feed points (runs 8 and 9), CI's feed-point
       check

Checked and found sound in the first review: the port budget arithmetic, the
bank-and-row mapping, the macro's timing figures against its Liberty, the
issue word's field count, the pin counts against the edges, write forwarding
at the meeting edge, scan chains kept within one clock domain, and the ECO's
size against its 300-cell limit.

1 GHz speed grade
-----------------

The plan's section on the 1 GHz grade and its locked limits were reviewed
before any work on the grade, by a reviewer who had no part in them and got
only the requirements, the plan and the limits.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - The scalar writeback's base capture took about 300 ps at SS at
       850 MHz, and 1 GHz leaves it 315 ps less setup and derate, about
       20 ps short. The fallback was an RTL change, which would rebuild and
       reopen both released 850 MHz revisions, whose ECO is a script on the
       frozen database.
     - high
     - A change for this grade alone would be a patch in a folder of its
       own, applied to a copy of the RTL. The 850 MHz RTL, scripts and
       layouts stay as released, and the locked testbench passes on both.
     - run 31 (placed timing by port group at 1 GHz before any change: the
       base capture at +71.0 ps, so no RTL change was made), the 850 MHz
       final DEFs compared byte for byte with run 23's after every change
       to a shared script (runs 34, 36 and 40)
   * - 14
     - A 144 x 144 um die passes a die area of at most 20,776 um2 and an
       aspect ratio of 0.8 to 1.25, yet its south pins no longer line up
       with the lanes, so the grade does not fit the slot.
     - medium
     - The locked limits hold the die at 157.032 x 132.300 um, and every pin
       keeps the base revision's position and layer.
     - sign-off goals on die width and height, the abstract pin check of
       the 1 GHz grade against the base revision's final layout (signal and
       supply pins), seen failing on a moved pin, in ``make handoff
       GRADE=fast``
   * - 15
     - The 850 MHz grid at 1 GHz reads VDD 3.28% and VSS 3.10%, and 3.44% at
       the energy ceiling. The floorplan analysis holds only the macros, not
       the logic or the clock buffer at the worst point, so a short grid
       shows up only at sign-off.
     - medium
     - A grid of the grade's own, sized for both rails with margin for the
       energy ceiling, and judged before placement also on the 850 MHz
       routed layout with its instance power scaled to 1 GHz.
     - run 33 (sign-off of the routed grade on the 850 MHz grid: VDD 3.14%,
       VSS 2.99%, both at the east macro clock buffer), the candidate grids
       on both rails in both analyses (runs 35 and 36), then the sign-off
       ``ir`` check (run 37: VDD 1.94%, VSS 1.72%)
   * - 16
     - A chip built on the packed-write revision that drops in the 1 GHz
       grade gets a whole-lane write for a 16-bit result with ``wb_half`` at
       01, since this grade ignores ``wb_half``.
     - medium
     - The plan and the integration notes claim the slot for the base
       revision only. The packed-write revision at 1 GHz is later work.
     - the integration notes' section on the speed grade
   * - 17
     - The limits' comment said that the size bar is twice the planned
       50,000 cells, but the sign-off size check allows 1.5 times the
       ``cells`` setting.
     - low
     - The comment now says what the check does: ``cells`` is twice the
       estimate, so that synthesis settings alone do not trip it.
     - none needed

Checked and found sound in that review: the port budget arithmetic at 1 GHz
(435, 495, 375 and 315 ps), the macro read path against 965 ps, the 2.35 mW
allowance as the same energy per cycle, the energy ceiling's formula and
headroom, the throughput goal, the 1,000 ps crossing bound against the
handshake, the synchronisers' resolution time, hold's independence of the
period, and the limits file's modes on every period and budget entry.

Spare cells and the metal-only packed-write revision
----------------------------------------------------

The plan's section on spares and the metal-only change, and the locked
limits of the 1 GHz packed-write revision, were reviewed before any work on
them by reviewers who had no part in them and got only the requirements,
the plan, the limits and sign-off's documentation. The plan was fixed as
listed, and release 1.5 built it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - The two ``wb_half`` flops, taken from spare clusters 15 to 30 um from
       the write stage, join its gated clock leaf with 25 to 45 um of wire
       and two clock pins (5 to 9 fF). That leaf's clock arrives 2 to 5 ps
       later at FF, and every sink of it captures a ``wb_*`` input with a
       minimum input delay of 0, the block's tightest hold ends. No cell can
       be added to repair them.
     - high
     - Two flops are reserved for ``wb_half`` in each base, beside the
       write-stage register nearest the ``wb_half`` pins, on its gated clock
       and in its chain from the start, D tied. The ECO rewires only D and
       the outputs.
     - FF hold of the write stage's input paths before and after each ECO
       (``make change_paths``), sign-off's ``frozen`` clock_tree with no
       exception (runs 42, 45, 46)
   * - 19
     - The mix had only inverting three-input gates, which the LVT library
       has at x1 and below. The mask register has only QN, so each
       qualifier takes two spares, and at 1 GHz the mask path gets two x1
       stages.
     - high
     - ``OA21x2`` is in the mix, eight within reach of each column's mask
       registers, with ``NAND2x2`` and ``INVx2``.
     - the spare table by kind and region, spares used and left near each
       column, and the 1 GHz mask path's slack before and after the ECO
       (runs 43, 45)
   * - 20
     - The router also moves neighbouring nets and clock trunks, so an ECO
       route can shift a macro clock branch's lead, and the 1 GHz grade's
       worst FF hold cannot then be repaired without a new cell. Sign-off's
       ``clock_tree`` item compares cells, places and sinks, not wires.
     - medium
     - The changed nets are routed with every other net held as special
       wiring and spliced back (``scripts/splice_routes.py``), and the
       splice fails if any other net's text or shapes differ. Sign-off's
       ``nets_rerouted`` is held by a goal to the nets that the change
       rewires.
     - each ECO's ``frozen`` figures and goals in sign-off,
       ``tests/run_splice_cases`` (runs 42, 45, 46)
   * - 21
     - The cluster grid named the bands, the channels between columns and
       the east strip, but not the west outer channel, which holds column
       0's read-address and write-stage registers. At mid-band the nearest
       spare was 27 to 36 um away.
     - medium
     - Clusters sit in all five channels.
     - distance from each register group to its nearest spare of each kind
       (``scripts/spare_report.py``, runs 41, 45)
   * - 22
     - Spares and a new hold margin change both base flows after the
       netlist freeze, so the current commit no longer rebuilds the 1.4
       base that the ECO was defined against, and up to 2% of the cells
       serve no function in the base.
     - medium
     - Release 1.5 is a new freeze of both bases ahead of the ECO, with the
       RTL unchanged and 1.4 rebuildable from its commit. The plan names
       spares as the one exception to every cell serving the function.
     - the release table; release 1.4 rebuilt from 1ebb51c with the same
       final DEFs (run 41); ``make release`` of release 1.5 (run 46)
   * - 23
     - A used spare keeps its ``spare_`` name, so an exemption by prefix
       alone would hide the two new flops from clock coverage, and a spare
       flop left with its clock on its tie would pass every layout check.
     - low
     - A spare is exempt only while its clock pin is on a tie net, and in
       each ECO the clock coverage check requires the two flops by name
       behind the write stage's clock gate.
     - the bad cases of the floorplan and clock coverage checks in CI (a
       renamed functional flop, an untied spare off the chains, a used
       spare with its clock on the tie, a flop behind another gate)

Checked and found sound in that review: the qualifier's decode from
QN-only flops, capture of ``wb_half`` on the write stage's gated clock,
scan polarity with two inverting stages, reset and unknown states, half-lane
forwarding, the spare share, the 300-cell limit, ``wb_half`` setup at 1 GHz
with hold delay sized for FF, the port budgets at both grades, power and
drop with the grid frozen and spares only leaking, the arithmetic of raising
the hold margin from 5 to 8 ps, and the 1 GHz packed-write limits file
against the grade's.

Compact derivative and the upper-layer grid
-------------------------------------------

The plan's section on the compact derivative, its two limits files and the
1 GHz grade's legal M8 pattern were reviewed before any work on them, by a
reviewer who had no part in them and got the requirements, the plan, the
limits, the released plan and sign-off's documentation.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 24
     - The released outline comes from a 48% starting utilisation frozen at
       RTL freeze. The derivative starts at about 55% and sets its outline
       at global route, and the floorplan check, which held one utilisation
       window for every layout, would fail on it.
     - high
     - The derivative is a product of its own beside the released levels.
       The plan states its outline and starting utilisation with the
       reasons, and the floorplan check holds each level to its own frozen
       core and utilisation window (``flow/grade_compact.tcl``).
     - ``tests/run_floorplan_cases``: the compact layout fails on outline
       and utilisation with the released settings and passes with its own;
       the own checks on both compact levels (runs 55, 57)
   * - 25
     - Six bumps a rail need a die at least 150 um wide and, within the
       aspect ratio, about 120 um tall, so a ceiling of 18,100 um2 left one
       outline and no fallback.
     - high
     - The ceiling is 18,700 um2. The first outline is 150.120 x
       120.690 um, judged at global route, and the die would grow a few
       rows and sites at a time only if it could not close.
     - the candidates at global route in the run record (runs 49 to 55);
       the first outline closed with a new channel split and is frozen
   * - 26
     - The bump-offset sweep stepped 5 um in x and 10 um in y from the
       origin, with a 1 x 2.5 um refinement around the coarse worst, so it
       never sampled the edges of the window where the fewest bumps lie over
       the die (on the compact die columns at 0.2 um and rows at 20.7 um; on
       the released die rows from 45 to 50 um).
     - medium
     - The sweep adds the offsets just inside each edge of that window in
       both directions and refines around the worst coarse offset and the
       worst edge offset. Every grid was analysed again, and sign-off's
       drop runs at the new feed points on all six levels.
     - ``bump_offsets.txt`` of each grid, old and new worst offsets in the
       run record (runs 48, 51, 52), sign-off ``ir`` on six levels (run 57)
   * - 27
     - Sign-off counts the upper layers' spacing and width markers as a
       stock block's and samples windows only, so release 1.5 passed with
       231 M8.S.6 markers and one M8.S.8 on the 1 GHz grid.
     - medium
     - The plan gives the straps' widths and gaps from the deck. Its
       example of a legal pattern, 0.44 um straps with 0.12 um gaps, breaks
       M8.S.8 too, which asks 1.0 um between edges of 1.0 um or longer, so
       every M8 and M9 strap pair keeps 1.0 um gaps and the 1 GHz grade
       takes the 850 MHz straps (2.0 um at 6.0 um). ``make markers`` fails
       on any M8 or M9 marker over the whole die.
     - ``tests/run_marker_cases`` (the 0.44 and 0.48 um pairs fail, the
       grids' pairs pass), ``make markers`` on the six final layouts
       (runs 52, 57)
   * - 28
     - The first outline's core (147.960 x 118.260 um) had an aspect ratio
       of 1.2511, over 1.25, while its die passed.
     - low
     - The first outline is 150.120 x 120.690 um, whose core (147.960 x
       118.530 um, 1.248) and die (1.244) are both within 1.25.
     - the floorplan check's aspect item on the compact layouts

Checked and found sound in that review: the area and its saving over 128
copies, the channel and band widths, the pin pitch on every edge, the bump
count by centre, the spare share and reach on the smaller die, hold with a
shorter tree, the packed-write qualifier and its ``[frozen]`` table on the
new base, the compact limits against the released ones, and the 850 MHz M8
and M9 straps (2.0 um at 6.0 um), which meet the deck's gap and width
exactly.

Layout findings
---------------

These were found in the layout's own runs after a release, not in a review
of the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - Release 1.0 spent 4,409 cells, 11% of the block and 128 times on the
       chip, on hold buffers. Scan links joined two clock gates' branches at
       about 5,500 places, the routed estimate put clock trunks up to 37 ps
       late against the extraction, and the repair padded ends that already
       met its margin.
     - medium
     - Chains ordered by clock gate. Every estimate goes through the
       extraction rules, and the constraints are read again on the
       estimated wires. Hold is repaired only where the margin is missed, on
       the routed estimate and on the extracted routes, with the kit's delay
       cells and 160 ps of setup slack kept.
     - runs 16 to 18 (stage figures), runs 22 and 23 (sign-off), ``make
       hold_report``
   * - 29
     - The ECO's scratch route held the clock nets as plain special wiring,
       so a changed net could run at the default spacing beside a clock
       wire that carries the double-spacing rule. Release 1.5's 1 GHz
       packed-write layout had two ``wb_half`` nets 0.032 um from
       ``clknet_0_clk`` on M6, where the rule asks 0.064 um (9 places).
       Sign-off's routing check holds such nets to the LEF's spacing only.
     - medium
     - The hold step lists the held shapes drawn with the rule, and the
       scratch session puts an obstruction on each, grown by the rule's
       extra spacing. ``scripts/check_clock_spacing.py`` runs on every
       spliced DEF and fails on a changed net closer than the rule.
     - ``tests/run_clock_spacing_cases``, the check in each ECO build and
       in the own checks (runs 52, 55, 57); the released 850 MHz layout
       passes it and its route comes back byte for byte
   * - 30
     - The window-edge sweep first refined only around the worst offset of
       all. On the compact die the worst edge offset (VSS 2.957% at (1.2,
       47.5) um) drew the refinement away from a worse interior point near
       the window's corner, (2.0, 22.5) um at 2.971%, which the old sweep
       had found.
     - low
     - The sweep refines around the worst coarse offset and around the
       worst edge offset.
     - ``bump_offsets.txt`` of the compact grid (runs 49, 51)
   * - 31
     - The macro clock tree is built by hand and routed without the clock
       rule, and the ECO's scratch route kept the rule's spacing only from
       wiring drawn with it. Release 1.6's 1 GHz packed-write route put
       ``scan_spare_wb_half_1`` on the M6 track beside ``macro_clock`` for
       13.8 um (1.5 fF), and sign-off read +4.4 ps of hold at FF at column
       3's macros, 1.5 ps under the base on nets that the change does not
       touch.
     - medium
     - Every packed-write route holds the macro clock nets to the clock
       rule's spacing (``--clock-net``), and its check fails on a changed
       net closer than that.
     - ``tests/run_clock_spacing_cases``, ``tests/run_splice_cases``, the
       check in the ECO build and the own checks, ``make hold_compare``
       (runs 64, 65, 74)
   * - 32
     - The first shift-mode models read ``scan_en`` 54 to 81 ps better than
       the block at setup: its worst paths cross into the ring domain, which
       the block bounds without clock latency, and a model arc has the ring
       clock's insertion delay in it.
     - medium
     - The arcs of ``scan_en`` against ``ring_clk`` come from a second
       model pass with ``ring_clk`` ideal (``scripts/merge_crossing_arcs.py``).
     - the model check in shift mode at every level and corner, and its bad
       inputs (runs 66, 67)
   * - 33
     - The cluster that holds a column's qualifiers was the grid cluster
       nearest the mask registers' centre. Where the placer puts the four
       registers on both sides of a grid point (column 2 at 1 GHz, 19 um
       apart), that cluster stands 16 to 18 um from every register, and the
       ECO found 3 ``OA21x2`` within its 15 um reach.
     - high
     - The chosen cluster moves to the registers' centre, inside its own
       channel or band, so all its qualifiers are within reach.
     - the ECO's count of qualifiers within reach of each column before and
       after the change, the spare report's distances (runs 71, 72)
