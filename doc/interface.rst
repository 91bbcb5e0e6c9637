Tarweed-RF interface
====================

Tarweed-RF is the register file of one SIMD. It receives decoded operations
from the wave scheduler, reads up to three vector or scalar sources for each
vector operation from four SRAM banks and a flip-flop scalar file, executes
one uniform (wave-wide scalar) operation per clock, and sends the collected
operands to the lanes. Results come back on a vector and a scalar writeback
port. Configuration and status are reached over a register ring on its own
clock.

This document is the specification that the RTL, the reference model and
the testbench are written from. Every figure that verification needs is
given here once. The sizes, budgets and floorplan are derived in the
Tarweed-RF plan.

Parameters
----------

============================  =======  =====================================
Name                          Value    Meaning
============================  =======  =====================================
``SCALAR_ENTRIES``            96       scalar file entries, allowed 48 to 96
waves                         8        resident waves, 3-bit wave ID
vector registers per wave     64       6-bit register number
lanes                         8        32 bits each
banks                         4        each four ``fakeregfile_128x64``
============================  =======  =====================================

The value of ``SCALAR_ENTRIES`` is a parameter of the top module and follows
the sizing rule in the plan.

Ports
-----

All ports are synchronous to ``clk`` unless the table says otherwise. Every
transfer is sampled at a rising edge of its clock.

=====================  =====  ======  ===========  =======================================
Port                   Dir    Width   Clock        Use
=====================  =====  ======  ===========  =======================================
``clk``                in     1                    core clock, 850 MHz
``rst_n``              in     1       async        core reset, active low
``ring_clk``           in     1                    ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``         in     1       async        ring reset, active low
``issue_valid``        in     1       clk          an issue word is presented
``issue_data``         in     96      clk          issue word
``issue_ready``        out    1       clk          the block takes a word this cycle
``operand_valid``      out    1       clk          operands of one vector operation
``operand_data``       out    768     clk          three slots of eight lanes
``wb_valid``           in     1       clk          vector writeback
``wb_data``            in     256     clk          lane ``l`` in ``wb_data[32*l +: 32]``
``wb_mask``            in     8       clk          lane write enables
``wb_wave``            in     3       clk          wave of the destination
``wb_reg``             in     6       clk          destination vector register
``wb_half``            in     2       clk          reserved, ignored (see below)
``wb_scalar_valid``    in     1       clk          scalar writeback
``wb_scalar_data``     in     32      clk          value
``wb_scalar_wave``     in     3       clk          wave of the destination
``wb_scalar_reg``      in     6       clk          destination scalar register
``ring_in_valid``      in     1       ring_clk     a ring packet arrives
``ring_in_data``       in     56      ring_clk     ring packet
``ring_out_valid``     out    1       ring_clk     a ring packet leaves
``ring_out_data``      out    56      ring_clk     ring packet
``scan_en``            in     1       clk          scan shift enable, 0 in functional use
``scan_in``            in     8       clk          scan chain inputs
``scan_out``           out    8       clk          scan chain outputs
=====================  =====  ======  ===========  =======================================

``wb_half`` is reserved in this revision and has no effect. A later revision
uses it to write 16-bit halves of each lane (see `Packed writes`_). The
scheduler drives it to ``2'b00`` for full-lane writes.

The scan ports are connected by scan insertion. In functional use
``scan_en`` must be 0, and the RTL drives ``scan_out`` to 0.

Issue word
----------

``issue_valid`` and ``issue_ready`` form a valid/ready handshake. A word is
taken at each rising edge of ``clk`` at which both are 1. ``issue_ready`` is
the output of a register, so it never depends on ``issue_valid`` in the same
cycle. The word has a vector part and a uniform part, which are independent
and may each be absent.

============  ===============  =================================================
Bits          Field            Meaning
============  ===============  =================================================
0             ``v_valid``      the word carries a vector operation
3:1           ``v_wave``       wave of the vector operation
4+8*i         ``src_valid``    source ``i`` (0, 1, 2) is used
5+8*i         ``src_scalar``   source ``i`` is a scalar register, broadcast to all lanes
11+8*i:6+8*i  ``src_reg``      register number of source ``i``
31:28         reserved         ignored
32            ``u_valid``      the word carries a uniform operation
35:33         ``u_wave``       wave of the uniform operation
39:36         ``u_op``         opcode, table below
40            ``u_imm``        operand B is ``u_imm_value``, not a register
46:41         ``u_src_a``      scalar register of operand A
52:47         ``u_src_b``      scalar register of operand B, unused when ``u_imm`` is 1
58:53         ``u_dst``        scalar register written with the result
63:59         reserved         ignored
95:64         ``u_imm_value``  32-bit immediate
============  ===============  =================================================

The source fields of source 0 are bits 11:4, of source 1 bits 19:12, of
source 2 bits 27:20. Source fields and the uniform fields are ignored when
their part is not valid, and ``src_scalar`` and ``src_reg`` are ignored when
``src_valid`` is 0. A word with neither part valid is taken, passes through
the issue stage like any other word, and has no other effect.

Uniform operations
~~~~~~~~~~~~~~~~~~

A and B are 32-bit values. Shifts use ``B[4:0]`` as the amount. Compares
write 1 when true and 0 otherwise.

======  ========  ================================
u_op    Name      Result
======  ========  ================================
0       ``add``   A + B (modulo 2^32)
1       ``sub``   A - B (modulo 2^32)
2       ``and``   A & B
3       ``or``    A | B
4       ``xor``   A ^ B
5       ``sll``   A << B[4:0]
6       ``srl``   A >> B[4:0], zeros shifted in
7       ``sra``   A >> B[4:0], sign bit shifted in
8       ``slt``   1 if A < B as signed numbers
9       ``sltu``  1 if A < B as unsigned numbers
10-15   reserved  0
======  ========  ================================

Register mapping
----------------

Vector register ``r`` of wave ``w`` lives in bank ``(r + w) mod 4`` at row
``16*w + r[5:2]`` (so the row is ``{w, r[5:2]}``). Lane ``l`` of the row is
held by macro ``l/2`` of the bank, in bits ``32*(l mod 2) +: 32``. Each of
the 512 rows of the four banks holds one register of one wave.

Scalar register ``r`` of wave ``w`` is scalar entry ``base[w] + r``, where
``base[w]`` is the wave's 7-bit base pointer and the sum is taken with 8 bits,
so it never wraps. An index at or above ``SCALAR_ENTRIES`` is out of range: a
read of it returns 0, and a write to it is dropped. After a core reset
``base[w] = w * SCALAR_ENTRIES / 8`` (12 entries for each wave at 96 entries).
Waves may share entries by pointing their bases at them.

Operand bus
-----------

Operands leave on ``operand_data`` with ``operand_valid`` for one cycle, one
transfer for each vector operation, in the order in which the operations were
issued. Slot ``s`` (source ``s``) of lane ``l`` is
``operand_data[256*s + 32*l +: 32]``. A vector source carries lane ``l`` of
its register. A scalar source carries its 32-bit value in all eight lanes of
its slot. A slot whose source is not valid is 0. While ``operand_valid`` is
0, ``operand_data`` holds the last transfer's value.

Timing of an operation
----------------------

Cycle 0 is the cycle in which the word is taken. The block serves an
operation's reads from an issue stage that holds two words, the older and the
younger. A word that was taken in cycle ``n`` is in the issue stage from cycle
``n+1``, and is the older word from then on if the issue stage held no word
or only a word that leaves at the end of cycle ``n``.

Service
~~~~~~~

Each cycle the issue stage decides which reads of its words are served. A
read that is served in cycle ``c`` delivers its data to the operation's
collector at the end of cycle ``c+3``. A word leaves the issue stage at the
end of the cycle in which its last read is served, or in which it was found
to need none. The rules are applied in this order in every cycle.

1. Vector sources (``src_valid`` and not ``src_scalar``) need a read of their
   bank. Sources of one word that name the same register are served by one
   read. Every bank serves at most one read in a cycle.
2. The older word is served first. In each bank it gets the read of its
   lowest-numbered unserved vector source in that bank, together with every
   other unserved source of the word that names the same register.
3. The younger word gets, in each bank that the older word does not use in
   this cycle, the read of its lowest-numbered unserved vector source in that
   bank, with the same sharing. Its scalar sources and its uniform operation
   are never served while it is the younger word.
4. There are three scalar read ports. The older word's scalar sources
   (``src_valid`` and ``src_scalar``) are served in its first cycle as the
   older word. Scalar sources that name the same register share one port, so
   they always fit.
5. The older word's uniform operation is served in the first cycle in which
   the word has no unserved scalar source left after rule 4 and the ports
   that remain cover its reads: two reads (A and B), or one (A) when
   ``u_imm`` is 1. Its reads are not shared with any other read.
6. A word is fully served when all its vector and scalar sources and its
   uniform operation have been served. It leaves the issue stage at the end of
   that cycle. The younger word never leaves before the older one. If both
   are fully served in the same cycle, both leave. A younger word that is
   fully served stays until the older word leaves, and leaves with it.

Without conflicts a word is served and leaves in cycle 1. A stall is a cycle
in which the older word is in the issue stage and is not fully served at its
end.

Operand transfer
~~~~~~~~~~~~~~~~

Let ``c`` be the cycle in which the last of the vector and scalar sources of
vector operation ``k`` was served, or the cycle in which its word left the
issue stage if it has no valid source. A uniform operation in the same word
does not delay it. Its
operands are on the bus in cycle ``t(k) = max(c + 5, t(k-1) + 1)``, where
``k-1`` is the vector operation issued before it. Without conflicts ``c = 1``
and the latency is six cycles. The two operand collectors let a younger
operation collect its sources while an older one still waits for a bank.

Issue ready
~~~~~~~~~~~

Let ``N`` be the number of words in the issue stage in the cycle after the
current one, counting those that stay and the word taken in the current
cycle. ``issue_ready`` is 1 in the next cycle exactly when ``N`` is at most 1
and the core is not in reset (see `Resets`_). So without conflicts the block
takes one word every cycle, and after a stall with two words held,
``issue_ready`` is 0 for at least one cycle.

Conflict counters
~~~~~~~~~~~~~~~~~

Each stall cycle adds one to exactly one 16-bit counter, which saturates at
65535: the bank-conflict counter of the older word's vector wave when a
vector source of that word is still unserved at the end of the cycle,
otherwise the scalar-port-conflict counter of its uniform wave. The younger
word's waiting is not counted.

Scalar file and uniform datapath
--------------------------------

Scalar sources and uniform operands are read in the cycle after service and
broadcast three cycles after service. A uniform operation served in cycle
``c`` computes its result in cycle ``c+2`` and writes it to the scalar file at
the end of cycle ``c+3``, unless its destination is out of range.

Reads see every uniform result of an operation served earlier, with no
stall. A read served in cycle ``c+1`` or ``c+2`` gets the result of the
uniform operation served in cycle ``c`` by forwarding, and one served in cycle
``c+3`` or later finds it in the file. When both the uniform operations served
in cycles ``c`` and ``c+1`` write the entry that a read served in cycle
``c+2`` names, the read gets the later one's result. Within one word, the
vector part reads the values from before the uniform part writes. A read of an
out-of-range index returns 0 and takes no forwarded value.

A scalar writeback presented in cycle ``n`` is written to the file at the end
of cycle ``n+1``. Its index uses ``base[wb_scalar_wave]`` as it is in cycle
``n``. When a uniform result and a scalar writeback are written to the same
entry at the same edge, the uniform result is kept.

Writes of one entry land in the order of these edges, not in the order in
which the two ports received them. Let the word of a uniform operation be
taken in cycle ``a``. Its service cycle ``c`` lies between ``a+1`` and
``a+4``, the latest being a word that waits two cycles behind an older word
with three sources in one bank and then needs a second cycle for its own
scalar ports. A scalar writeback of the same entry presented in cycle ``a+3``
or earlier is therefore always overwritten by the uniform result, and one
presented in cycle ``a+7`` or later always follows it. Between those, the
outcome depends on the stalls, which the scheduler cannot see, so it must not
present such a writeback in cycles ``a+4`` to ``a+6``.

Vector writeback
----------------

A vector writeback presented in cycle ``n`` writes the active lanes
(``wb_mask[l]`` is 1) of register ``wb_reg`` of wave ``wb_wave`` at the end of
cycle ``n+2``. That is the edge at which an operation served in cycle ``n+1``
(for example one taken in cycle ``n`` without conflict) samples its bank
address. The block has no ready on the writeback ports, and it takes one
vector and one scalar writeback in every cycle.

Ordering rules
--------------

These are the outcomes wherever two requests meet on one register, entry or
resource.

==================================================  ===================================================
Case                                                Outcome
==================================================  ===================================================
Vector writeback presented in or before the         the operation reads the written lanes, and the
issue cycle of an operation that reads the          old value in the others
register
Vector writeback presented after the issue cycle    either the old or the new value, independently for
and before the operands leave                       each source; the scheduler must avoid it
Vector read and write of one row at the same        the read returns the written lanes from the
edge (any cause)                                    writeback and the others from the bank, with no
                                                    unknown bits
Scalar writeback presented in or before the issue   the operation reads the new value, unless a
cycle                                               uniform result overwrote it (see below)
Scalar writeback presented after the issue cycle    either value; the scheduler must avoid it
and before the operation's scalar reads
Uniform result, then a read by a later word at      the read gets the result, with no stall
any distance (1, 2, 3 words or more)
Vector part and uniform part of one word on one     the vector part reads the old value
scalar entry
Uniform operation taken in cycle ``a``, then a      presented up to ``a+3``: the uniform result
scalar writeback of its destination entry           is kept. From ``a+7``: the writeback is kept.
                                                    In ``a+4`` to ``a+6``: whichever is written
                                                    later; the scheduler must avoid it
Two sources of one word on one register             read once, delivered to both slots
Sources of the older and younger word in one bank   the older word is served first
More scalar reads than three ports                  the vector part first, the uniform operation in a
                                                    later cycle
Scalar index at or above ``SCALAR_ENTRIES``         reads 0, writes are dropped
Ring write to a base pointer while operations of    an operation uses the pointer as it is in its
that wave are in flight                             service cycle; the scheduler must keep the wave
                                                    idle, because the crossing time is not fixed
Two operations completing in one cycle              the older one's operands leave first
==================================================  ===================================================

Configuration ring
------------------

The ring is a chain of nodes on ``ring_clk``. This block is one node with
one register stage: every packet that enters in cycle ``m`` leaves, changed or
not, in cycle ``m+1``, and a cycle without ``ring_in_valid`` gives a cycle
without ``ring_out_valid``. ``ring_out_data`` is undefined while
``ring_out_valid`` is 0.

Packet
~~~~~~

==========  ============  ==================================================
Bits        Field         Meaning
==========  ============  ==================================================
31:0        ``data``      write data, read data in a fetch answer
39:32       ``addr``      register address
47:40       ``hop``       nodes still to pass before the target
49:48       ``op``        0 write, 1 read, 2 fetch, 3 reserved
50          ``answer``    set by the node that acted on the packet
52:51       ``status``    set in an answer, tables below
55:53       reserved      passed unchanged, 0 in answers
==========  ============  ==================================================

A node passes an answer (``answer`` = 1) unchanged. A request with a
nonzero ``hop`` leaves with ``hop`` one lower and all else unchanged. A
request with ``hop`` = 0 is for this node: it acts on it and sends it on as an
answer with ``hop`` 0 and the status below.

Requests and answers
~~~~~~~~~~~~~~~~~~~~

The node holds at most one open request. A write or read request is accepted
only when no request is open, the previous handshake has returned to idle, and
neither the core domain nor the node is in reset. The node then passes the
request to the core over a four-phase request and acknowledge handshake. A
request is done when the core acknowledges it. Reads are split: the read
request starts the access, and a later fetch returns the data.

=======  =====================================================================
Status   Answer to a write or read request
=======  =====================================================================
0        accepted: the request is open
1        busy: another request is open or its handshake is still returning
2        refused: the core domain or the node is in reset (takes precedence
         over busy)
3        reserved opcode (op = 3), no action
=======  =====================================================================

An answer to a write, read or reserved-opcode request keeps the request's
``op``, ``addr`` and ``data``.

=======  =====================================================================
Status   Answer to a fetch; ``data`` is the last completed read's value
=======  =====================================================================
0        done: the last request completed
1        pending: the last request is open
2        refused: the last request was cancelled by a core reset
3        none: no request since the ring reset
=======  =====================================================================

A request that is not accepted leaves the fetch status and data unchanged.

A fetch answer keeps the packet's ``addr``. Its ``data`` is the value
returned by the last read that completed since the ring reset, or 0 if none
did. A write that completes does not change it.

A refusal after a core reset (fetch status 2) does not always mean that the
core did nothing. A core reset shorter than about two ``ring_clk`` cycles can
reach the node only after it has opened a new request, and the core, already
out of reset, can carry that request out before the node sees the reset and
cancels it. Every access is idempotent (a write sets a value or clears a
counter, and a read changes nothing), so software repeats a refused request
and gets the same result.

Register map
~~~~~~~~~~~~

All registers are in the core domain and are reset by a core reset. Reads
return the value zero-extended to 32 bits.

===============  ===========================  ======  ===============================
Address          Register                     Access  Reset value
===============  ===========================  ======  ===============================
0x00 + w         ``base[w]``, bits 6:0        RW      ``w * SCALAR_ENTRIES / 8``
0x08 + w         bank-conflict counter of     RW      0
                 wave ``w``, bits 15:0
0x10 + w         scalar-port-conflict         RW      0
                 counter of wave ``w``,
                 bits 15:0
0x18             ``SCALAR_ENTRIES``           RO      ``SCALAR_ENTRIES``
other            none                         RO      0
===============  ===========================  ======  ===============================

A write to a counter clears it, whatever the data. A write to a read-only
address completes and changes nothing. A write takes effect at the core edge
at which the core acknowledges it. If a counter is written at the same edge
at which it would count, it is cleared.

Handshake timing
~~~~~~~~~~~~~~~~

The request and its fields cross through two-stage synchronisers, so a
request takes about two to three ``clk`` cycles to reach the core, and the
acknowledge two to three ``ring_clk`` cycles to come back. At the rated
clocks, unless a reset of either domain reaches the node in the meantime,
after a request accepted at ring edge m, a fetch answers pending at edges
m + 1 to m + 3 and done from m + 4, and the next request is answered busy
through edge m + 5 and accepted from m + 6.

Resets
------

Both resets are active low. Each goes through a synchroniser on its own
clock: the reset pin clears two stages at once and they release it two edges
after the pin rises, and two plain register stages behind them make the
assertion synchronous too. Every register that takes the reset samples the
last stage, so ``issue_ready`` and the logic behind it always change at one
edge. A reset of one domain leaves the other running. At power-up both must be
applied, and ``ring_rst_n`` must have been low for at least three ``ring_clk``
edges before ``rst_n`` is released, so that the core finds a defined request
from the ring node.

Core reset
~~~~~~~~~~

Let edge F1 be the first rising edge of ``clk`` after ``rst_n`` falls, and
edge R1 the first at which ``rst_n`` is sampled high again. When ``rst_n``
falls just before an edge, the assertion can be seen one edge later, so F1
is that edge or the next one. The synchronised reset is 1 after edge F1 + 1
and 0 again after edge R1 + 3. The logic of the core domain takes its reset
from one register behind it, so it is reset at every edge from F1 + 3 through
R1 + 4, and runs normally from edge R1 + 5. The ``issue_ready`` register is
cleared from the synchronised reset directly, so it falls and rises one edge
ahead of the logic's reset.

================================  ==============================================
Port or state                     Behaviour
================================  ==============================================
``issue_ready``                   0 after edge F1 + 2, 1 again after edge R1 + 4.
                                  A word is never taken at an edge that resets
                                  the logic. The first word can be taken at
                                  edge R1 + 5.
issue stage, read pipeline,       emptied; every operation in flight is dropped,
collectors, operand register      and ``operand_data`` keeps the last transfer's
                                  value
``operand_valid``                 0 after the first edge that resets the logic
vector and scalar writeback       ignored at every edge that resets the logic;
                                  accepted from edge R1 + 5. A writeback taken
                                  at edge F1 + 2 or earlier completes.
uniform operation in flight       its write is dropped if it falls on an edge that
                                  resets the logic or later
base pointers, counters           set to their reset values
banks, scalar file                not changed
ring handshake                    returns to idle; an open request is refused
================================  ==============================================

Words taken at edges F1 through F1 + 2 are dropped with all else in flight.
While the core is in reset it reports itself in reset to the ring node. This
stays so after the release until the core has seen the ring's request low, so
the core never acts on a request that was raised before its reset ended.

Ring reset
~~~~~~~~~~

Let edge P1 be the first rising edge of ``ring_clk`` after ``ring_rst_n``
falls (or the next, as for the core), and Q1 the first at which
``ring_rst_n`` is sampled high again. The ring node's open request is cleared
at edge P1 + 2, straight from the synchronised reset, and the rest of the node
is reset at every edge from P1 + 3 through Q1 + 4. It ignores
``ring_in_valid`` at those edges, drives ``ring_out_valid`` 0 after them, and
takes packets again from edge Q1 + 5. A ring reset clears the open request and
the fetch status (to none). A write or read request taken at edge P1 + 2 is
refused (status 2). A request that has already reached the core still
completes there, and its acknowledge is dropped. With the core running, the
node refuses write and read requests at edges Q1 + 5 to Q1 + 7 and accepts
them from Q1 + 8.

Clock gating and scan
---------------------

Registers with an enable are clock-gated. While ``scan_en`` is 1 the
clock gates are open and the banks' read and write enables are held at 0, so
the banks keep their contents through a scan shift. There are eight scan
chains: seven on ``clk`` and one on ``ring_clk``. The asynchronously cleared
first two stages of each reset synchroniser are not on a chain.

Packed writes
-------------

The packed-write revision uses ``wb_half`` to qualify the write mask of each
active lane: ``2'b01`` writes bits 15:0, ``2'b10`` writes bits 31:16, and
``2'b00`` and ``2'b11`` write the whole lane. Forwarding at a same-edge read
and write follows the same half-lane mask. In this revision ``wb_half`` is
ignored and every write is a whole-lane write.
