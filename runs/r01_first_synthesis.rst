Run 1 and 2: first synthesis and the scalar file size
=====================================================

The first synthesis of the whole RTL ran at the slow corner with LVT cells
first, SLVT allowed, registers kept by name, and the functional constraints.
We ran it at the planned 64 scalar entries and at the largest accepted size,
96, to set ``SCALAR_ENTRIES`` by the sizing rule of the plan.

=================  ========  =========  ==========================  ===================
Entries            Cells     Registers  Area with macros (um2)      Slack estimate (ps)
=================  ========  =========  ==========================  ===================
64 (run 1)         26,838    8,160      8,808                       -16
96 (run 2)         30,377    9,184      9,441                       -44
=================  ========  =========  ==========================  ===================

Both are far from the planned 50,000 cells, so the rule picks 96, and the
planned size in the plan was corrected to about 30,000 cells. Nothing was
added to reach the old figure. The estimate uses the synthesis wire model
and ideal clocks. Its worst path at 96 entries was the uniform ALU's
distance-1 forwarding loop, which the RTL had already split (a private copy
of the result for the scalar file), and it was met after placement (run 3).
The 16 macros and 200 clock gates were kept as instantiated.

Not checked here: timing with real wires, which run 3 gives.
