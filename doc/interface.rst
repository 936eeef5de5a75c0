=====================================
Boulia-MGT Interface Specification
=====================================

.. sectnum::

Boulia-MGT is the multicast group table of a switch-attached HPC NIC. It holds
4,096 groups of two 64-bit member bitmaps and turns every lookup into one copy
descriptor per member. This document gives everything that is seen at the ports
and through the registers. Sizes, pipeline and implementation are in the
Boulia-MGT Specification.

Ports
=====

All functional ports are synchronous to the rising edge of ``core_clk``. The
register ring is synchronous to ``ring_clk`` and the TAP to ``tck``. The three
clocks are asynchronous to each other. The top ports are listed in the table
below.

================== ===== ======= ========== ==============================================
Port               Dir   Width   Clock      Use
================== ===== ======= ========== ==============================================
``core_clk``       in    1                  core clock, 1.0 GHz
``core_rst_n``     in    1       async      core reset, active low
``lookup_valid``   in    1       core_clk   lookup request
``lookup_ready``   out   1       core_clk   lookup accepted when high with valid
``lookup_data``    in    48      core_clk   lookup fields (see Formats)
``update_valid``   in    1       core_clk   update request
``update_ready``   out   1       core_clk   update accepted when high with valid
``update_data``    in    80      core_clk   update fields (see Formats)
``copy0_valid``    out   1       core_clk   copy bus 0 beat present
``copy0_ready``    in    1       core_clk   copy bus 0 beat taken
``copy0_data``     out   128     core_clk   four copy descriptors (see Formats)
``copy1_valid``    out   1       core_clk   copy bus 1 beat present
``copy1_ready``    in    1       core_clk   copy bus 1 beat taken
``copy1_data``     out   128     core_clk   four copy descriptors
``ring_clk``       in    1                  register ring clock, 250 MHz
``ring_rst_n``     in    1       async      ring reset, active low
``ring_in_valid``  in    1       ring_clk   ring message present
``ring_in_data``   in    48      ring_clk   ring message (see Register ring)
``ring_out_valid`` out   1       ring_clk   ring message present
``ring_out_data``  out   48      ring_clk   ring message
``tck``            in    1                  test clock, 50 MHz
``trst_n``         in    1       async      TAP reset, active low
``tms``            in    1       tck        TAP mode select
``tdi``            in    1       tck        TAP data in
``tdo``            out   1       tck        TAP data out, changes on the falling edge
``test_mode``      in    1       static     0 in functional use and BIST
``scan_enable``    in    1       tck        scan shift enable
``scan_in``        in    36      tck        scan chain inputs
``scan_out``       out   36      tck        scan chain outputs, 0 while ``test_mode`` is 0
================== ===== ======= ========== ==============================================

A transfer takes place at every rising edge of ``core_clk`` at which valid and
ready are both high. The block never makes ready depend combinationally on
valid. The senders need not hold a request until it is accepted, but a request
that is withdrawn is simply not transferred. Once ``copy0_valid`` or
``copy1_valid`` is high, it stays high with the same data until the beat is
taken, except when ``core_rst_n`` is asserted.

Formats
=======

Lookup
------

A lookup names a group and the packet tag to be copied, and may exclude one
member of each bitmap (normally the port or root that the packet came from).
Its fields are listed in the table below.

========== ======================= ================================================
Bits       Field                   Meaning
========== ======================= ================================================
47         ``excl_local_valid``    suppress local port ``excl_local_index``
46:41      ``excl_local_index``    local port to suppress
40         ``excl_fabric_valid``   suppress fabric root ``excl_fabric_index``
39:34      ``excl_fabric_index``   fabric root to suppress
33:12      ``tag``                 packet tag, copied into every descriptor
11:0       ``group``               group ID
========== ======================= ================================================

An exclusion of a member that is not set has no effect.

Update
------

An update changes one bitmap of one group. Its fields are listed in the table
below.

========== ============ ==========================================================
Bits       Field        Meaning
========== ============ ==========================================================
79         ``parity``   even parity: the XOR of all 80 bits must be 0
78:77      ``op``       00 join, 01 leave, 10 replace, 11 invalid
76         ``bitmap``   0 fabric roots, 1 local ports
75:64      ``group``    group ID
63:0       ``mask``     member mask, bit i for index i
========== ============ ==========================================================

The ops act on the named bitmap alone, as shown in the table below.

=========== ======== ==========================================
Op          Code     New bitmap
=========== ======== ==========================================
join        00       old OR mask
leave       01       old AND NOT mask
replace     10       mask
invalid     11       unchanged, update dropped
=========== ======== ==========================================

An update with a parity error is dropped and counted in ``PARITY_DROPS``. An
update with good parity and op 11 is dropped and counted in ``OP_DROPS``. A
dropped update is not refused at the port for being bad. It is dispatched like
a good update, including the wait for a free entry in its bank's queue, and is
then discarded.

Copy descriptor and beat
------------------------

A copy bus beat carries four 32-bit descriptors, slot k in bits 32k+31 to 32k.
Each descriptor has the fields listed in the table below.

========== ========= ===========================================================
Bits       Field     Meaning
========== ========= ===========================================================
31         valid     the slot holds a copy
30         last      the final descriptor of its lookup
29:28      kind      00 none, 01 fabric root, 10 local port, 11 never sent
27:22      index     root or port index, 0 for kind none
21:0       tag       the lookup's tag
========== ========= ===========================================================

Valid slots fill a beat from slot 0 upwards, so a beat with n copies has slots
0 to n-1 valid and the rest all zero. A beat may carry descriptors of several
consecutive lookups of one slice. A beat never has every slot invalid.

A lookup whose group has no member after exclusion produces exactly one
descriptor of kind none, with index 0 and last set, so that the transmit
scheduler can free the packet.

Ordering
========

Requests
--------

Lookups and updates take effect in the order in which they are accepted at the
ports. A lookup and an update accepted at the same edge are ordered lookup
first. A lookup sees every update accepted before it, and no update accepted
after it. This holds for every pair of requests to one group, whatever the
queue occupancy, and is the only ordering that software can observe in the
table.

Copies of one lookup
--------------------

A lookup's copies are the set fabric roots in ascending index, then the set
local ports in ascending index, with the exclusions removed. They are accepted
on the two copy buses in exactly that order: descriptors within one beat in
slot order, and beats that hold copies of one lookup at different edges, never
two at the same edge. The descriptor with ``last`` set is the final one.

Copies of different lookups
---------------------------

Lookups to one group leave in their arrival order, as do lookups to one bank
of one slice (group IDs equal in bits 3 to 0). Copies of lookups to different
banks or slices may interleave in any order, on either bus.

A copy bus that is not ready still takes up to two beats, of any slices, into
its output stage. A slice with a beat waiting there sends its next beats on
that bus only. A bus held not ready can therefore stop the copies of two
slices, and in time every lookup, so the receiver must not make the ready of
one bus wait for beats on the other.

Throughput and latency
======================

The figures in this section are those of ``LANES`` 4. Each slice expands up
to four copies a cycle, and the block emits up to eight copies a cycle, one
beat on each bus. A full entry of 128 members takes 32 cycles in one slice.
With both buses always ready and lookups spread over all slices, at least 7.6
copies a cycle leave the block in steady state.

From the edge that accepts a lookup to the edge that accepts its first copy,
at most 13 cycles pass when no other request or copy is in the block and both
buses are ready. The design gives 12.

Updates to one bank are applied at up to one every two cycles. An update does
not delay lookups to other banks.

At ``LANES`` 2 or 3 a slice expands ``LANES`` copies a cycle, a full entry
takes ceil(128 / ``LANES``) cycles, and the first copy comes within 13 cycles.
The design gives 12 cycles for a lookup of up to ``LANES`` descriptors and 13
for a larger one, whose first beat waits a cycle for more descriptors.

Registers
=========

The registers are in the ``core_clk`` domain and are reached both from the
register ring and from the TAP. Each has an 8-bit address and 32 data bits.
The map is given in the table below.

======== ================= ====== ============ =====================================================
Address  Name              Access Reset        Fields
======== ================= ====== ============ =====================================================
0x00     ``ID``            RO     0x4D470100   block identifier
0x01     ``CONTROL``       RW     0x00000001   bit 0 ``COUNT_ENABLE``: counters count, bits 31:1
                                               read 0 and ignore writes
0x02     ``STATUS``        RO     0x00000002   bit 0 ``READY``, bit 1 ``CLEARING``, bit 2 ``BIST_BUSY``,
                                               bit 3 ``BIST_DONE``, bit 4 ``BIST_FAIL``
0x03     ``BIST_START``    WO     0            writing 1 to bit 0 starts BIST; reads 0
0x04     ``BIST_FAIL``     RO     0            bit 4s+m: macro m of slice s failed the last BIST run
0x08+s   ``BIST_FIRST``    RO     0            slice s: bit 31 ``FAIL``, bits 9:8 macro, bits 7:0 address
0x10     ``LOOKUPS``       RW0    0            lookups accepted
0x11     ``UPDATES``       RW0    0            updates applied
0x12     ``PARITY_DROPS``  RW0    0            updates dropped for parity
0x13     ``OP_DROPS``      RW0    0            updates dropped for op 11
0x14     ``COPIES``        RW0    0            descriptors with valid set, taken on both buses
======== ================= ====== ============ =====================================================

``RW0`` counters are cleared to zero by any write, whatever the data. They
count while ``COUNT_ENABLE`` is 1 and wrap at 2\ :sup:`32`. An event in the
cycle of a clearing write is not counted. Unmapped addresses read 0 and ignore
writes. A read returns the value at the ``core_clk`` edge at which the access
is served.

``STATUS.READY`` is 1 while the lookup and update ports are open. ``CLEARING``
is 1 while the table is being cleared after reset or after BIST.
``BIST_BUSY`` is 1 from the start request until the ports reopen.
``BIST_DONE`` and ``BIST_FAIL`` hold the result of the last completed run until
the next start or core reset.

Macro m of a slice is numbered 2b + w, where b is the bank (group bit 3) and w
the bitmap (0 fabric, 1 local).

Register ring
=============

Messages
--------

A ring message has the fields listed in the table below.

========== ============ =======================================================
Bits       Field        Meaning
========== ============ =======================================================
47:46      ``type``     00 read, 01 write, 10 done, 11 retry
45:40      ``node``     ring node addressed; this block is node 0x21
39:32      ``address``  register address
31:0       ``data``     write data, read data or echoed data
========== ============ =======================================================

Node behaviour
--------------

Every message passes through the node with one ``ring_clk`` cycle of latency,
and a cycle with ``ring_in_valid`` low gives a cycle with ``ring_out_valid``
low. Done and retry messages, and read and write messages for other nodes, pass
unchanged. A read or write for node 0x21 is answered in its own slot by a done
or retry message with the same node and address, as follows.

- The node has one access in flight to the registers. When a request arrives
  and the node is idle, the node starts the access, answers retry with the
  request's data, and becomes busy.
- While busy, every request for this node is answered retry with its own data,
  and starts nothing.
- When the access completes, the node holds its result. A repeat of the held
  request is answered done, with the read value for a read and the written
  data for a write, and the node becomes idle.
- A request that differs from the held result discards that result, is
  answered retry, and starts its own access.

A copy is a repeat when it equals the request of the access in flight or held
(type, address and data, the data of a read being ignored) and reaches the
node within 96 ``ring_clk`` cycles of the copy that started or last repeated
that access, counted between the edges at which the node samples the two.
Once 96 cycles pass without such a copy, the access lapses and is never
answered done. An equal copy that arrives after that is a new request. It
discards a held result, is answered retry and starts its own access. If the
lapsed access is still in flight, the copy is answered retry and the next copy
after the access completes starts the new one.

A ring master therefore repeats a request until it sees done, and keeps at
most one request for this node on the ring. It sends a repeat only after the
answer to the previous copy has come back, and each copy must reach the node
within 96 ``ring_clk`` cycles of the one before. A repeat sent while an
earlier copy is still on the ring can find the node idle after its done, and
starts the access again. A master that abandons a request must let more than
96 cycles pass after its last copy before it sends an equal request as a new
one, because an equal copy within the window is taken as a repeat. A done then
answers an access that was served after the master sent the request that it
answers. An access is performed exactly once for each done, and at most once
more if the master abandons a request before its done. A write repeated after
a retry is not performed twice.

With ``core_clk`` running and ``core_rst_n`` high, an access completes within
8 ``ring_clk`` cycles of the request that starts it.

TAP
===

The TAP follows the IEEE 1149.1 state machine, with a 4-bit instruction
register. It has no boundary-scan register. The instructions are listed in the
table below.

=============== ======== ================================================================
Instruction     Code     Data register
=============== ======== ================================================================
``IDCODE``      0001     32-bit identifier 0x14D47001; selected after TAP reset
``REG_ACCESS``  0010     41-bit register access (below)
``BYPASS``      1111     1 bit; every other code selects it too
=============== ======== ================================================================

Capture-IR loads 0101. ``tdo`` changes on the falling edge of ``tck`` and is 0
outside Shift-IR and Shift-DR. ``trst_n`` sets ``tdo`` to 0 at once, without a
``tck`` edge.

The ``REG_ACCESS`` register is shifted in and out least significant bit first.
Update-DR starts the access written in it, and Capture-DR loads the result of
the last access, as shown in the table below.

======== ============================ ===========================================
Bits     At Update-DR                 At Capture-DR
======== ============================ ===========================================
40       1 write, 0 read              1 if the last access is complete
39:32    address                      address of the last access
31:0     write data                   read data, or written data
======== ============================ ===========================================

Until an access has been started after ``trst_n`` is asserted, Capture-DR
loads 0. While bit 40 is 0, bits 31:0 are undefined.

An access started while the previous one is still in flight is ignored. An
access completes within 4 ``tck`` cycles, so a Capture-DR state that begins at
least 4 ``tck`` cycles after the start of the Update-DR state (as after two
cycles in Run-Test/Idle) returns it.

Register accesses from the ring and from the TAP are served one per
``core_clk`` cycle. When both arrive at the same edge, the ring's access is
served first. The order of a ring and a TAP access that arrive at different
edges is their arrival order.

BIST
====

BIST is started by writing 1 to ``BIST_START`` from the ring or the TAP. The
block then closes the lookup and update ports, waits until every accepted
request has been expanded and every copy has left the block, and runs a March
C- test on all 32 macros at ``core_clk`` rate, each slice on its four macros at
once. March C- is the sequence up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
down(r1,w0), up(r0), with all-zero and all-one words. Each slice keeps a sticky
fail bit per macro and the macro and address of its first failing read. If two
macros fail on the same read, the lower macro number is recorded as the first
and both fail bits are set. After the test every slice clears its table
again, and the ports reopen when every slice is idle. A start written while
BIST is busy is ignored.

On a drained block, ``lookup_ready`` and ``update_ready`` rise 2,864 cycles of
``core_clk`` after the edge at which the write to ``BIST_START`` takes effect.
If requests or copies are still in the block, the count starts when the last
of them has left. The steps and the value of ``STATUS`` during each are given
in the table below.

=============================================== ========= ===================
Step                                            Cycles    ``STATUS``
=============================================== ========= ===================
check that the block has drained                17        0x4
start the slice engines                         4         0x4
March C-, 10 operations on each of 256 words    2,560     0x4
gather the results                              5         0x4
return the macros to the slices                 2         0x6
clear the table                                 256       0x6
check that every slice is idle                  19        0x6
raise ``lookup_ready`` and ``update_ready``     1         0x9, or 0x19 on a
                                                          failure
total                                           2,864
=============================================== ========= ===================

The table's contents are lost. Software must write the groups again after
BIST.

Resets
======

Each of the three domains has its own active-low reset, asserted
asynchronously and released in step with its clock. The behaviour of each
reset alone and its minimum length are given in the table below.

=============== ================================ ============================================================
Reset           Minimum length                   Effect when asserted alone
=============== ================================ ============================================================
``core_rst_n``  8 ``core_clk`` rising edges      lookup, update and copy ports go idle at once (ready and
                                                 valid low); every queued request and copy is lost; the
                                                 table is cleared after release (about 270 cycles), with
                                                 ready low until done; counters, ``CONTROL`` and BIST
                                                 results return to reset values; a ring or TAP access in
                                                 flight completes after release
``ring_rst_n``  4 ``ring_clk`` rising edges      ``ring_out_valid`` low at once; a request in flight is
                                                 abandoned, and a write in it may or may not take effect;
                                                 messages arriving during reset are lost
``trst_n``      none; acts without ``tck``       TAP to Test-Logic-Reset with ``IDCODE`` and ``tdo`` to 0,
                                                 at once and without a clock; an access in flight is
                                                 abandoned, and a write in it may or may not take effect
=============== ================================ ============================================================

No port accepts or offers a transfer while the logic behind it is in reset.
After ``core_rst_n`` is released, ``lookup_ready`` and ``update_ready`` stay low
until the table is clear. The first request can be accepted at the first edge
at which ready is high. The ring and TAP resets are released through two-stage
synchronizers, so the ring node answers messages from the third ``ring_clk``
edge after ``ring_rst_n`` rises, and the TAP follows ``tms`` from the third
``tck`` edge after ``trst_n`` rises. Messages before that are lost, and the TAP
stays in Test-Logic-Reset.

Test
====

``test_mode`` is 0 in functional use and BIST. In scan shift, ``test_mode``
and ``scan_enable`` are 1, and ``core_clk`` and ``ring_clk`` are replaced
inside the block by ``tck``. The 36 scan chains are described in the Boulia-MGT
Specification.
