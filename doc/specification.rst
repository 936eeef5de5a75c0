==========================
Boulia-MGT Specification
==========================

.. sectnum::

Boulia-MGT is the multicast group table of a switch-attached HPC NIC, built in
ASAP7 for a 1.0 GHz core clock. It holds 4,096 groups, each with a 64-bit
bitmap of fabric subtree roots and a 64-bit bitmap of local edge-switch ports,
and turns every lookup into one copy descriptor per member. The ports,
formats, ordering rules, registers, ring, TAP, BIST sequence and resets are
defined in the Boulia-MGT Interface Specification and are not repeated here.
This document gives the block's structure, pipeline, clocking, test
structures, floorplan and budgets.

Design
======

Partitions
----------

The table is interleaved over eight identical slices by group bits 2 to 0. A
slice keeps its 512 groups in four ``fakeram_256x64`` macros, banked two ways
by group bit 3, one macro per bank and bitmap. The top holds everything that the
slices have in common. The two hardened levels are listed in the table below.

================ ============== ====== ===========================================================
Module           Instances      Count  Contents
================ ============== ====== ===========================================================
``mgt_slice``    ``u_slice0``   8      two bank queues and pipelines, four macros, expansion array,
                 to                    copy FIFO, BIST engine
                 ``u_slice7``
``mgt_top``      top            1      skid buffers, dispatcher, copy buffers, arbiter, register
                                       file and counters, BIST controller, ring node, TAP, reset
                                       synchronizers, clock muxes
================ ============== ====== ===========================================================

Sizes and codes are kept in the package ``mgt_pkg``. SRAMs, clock gates,
synchronizers, reset synchronizers and clock muxes are used only through their
wrappers (``mgt_sram``, ``mgt_clock_gate``, ``mgt_sync``, ``mgt_reset_sync``
and ``mgt_clock_mux``).

Expansion lanes
---------------

``LANES`` is the number of members that a slice expands per cycle. It may be
2, 3 or 4 and is planned at 4. A slice sends at most one beat of four
descriptors per cycle, so a fifth lane cannot raise the copy rate. The copy
rate of a slice is ``LANES`` per cycle and a full entry of 128 members takes
ceil(128 / ``LANES``) cycles, which is 32 at the planned size. After the first
synthesis ``LANES`` is set to the value whose slice cell count is nearest the
estimate of 24,000 cells. If the count at 4 is still below the estimate, the
estimate is corrected and the slice is not padded. The first complete
synthesis gave 19,188 cells at 4 (run slice-synth-1), so ``LANES`` stays at 4
and the slice estimate is corrected to about 19,200 cells at synthesis.

Slice
=====

Slice ports
-----------

The slice ports are listed in the table below. The top consumes the slice
bits of the group ID and the update parity, so the slice request buses are
narrower than the top ports.

========================== ===== ======= ==================================================================
Port                       Dir   Width   Use
========================== ===== ======= ==================================================================
``clk``                    in    1       ``core_clk`` in functional use and BIST, ``tck`` in shift
``rst_n``                  in    1       core reset after the top's synchronizer and distribution registers
``lookup_valid``           in    1       lookup on this slice's broadcast bus
``lookup_data``            in    45      lookup fields without group bits 2 to 0
``update_valid``           in    1       update on this slice's broadcast bus
``update_data``            in    76      op, bitmap, group bits 11 to 3 and mask
``queue_credit``           out   2       one pulse per freed entry of bank queue 0 or 1
``copy_valid``             out   1       a beat is present
``copy_data``              out   128     four descriptors in the copy bus format
``copy_credit``            in    1       one pulse per freed entry of this slice's copy buffer in the top
``idle``                   out   1       no request, copy or table clear is in the slice
``bist_active``            in    1       BIST owns the macro pins
``bist_start``             in    1       start pulse for the slice's BIST engine
``bist_done``              out   1       the engine has finished its March C-
``bist_fail``              out   4       sticky fail bit per macro
``bist_first_macro``       out   2       macro of the first failing read
``bist_first_address``     out   8       address of the first failing read
``test_mode``              in    1       scan test
``scan_enable``            in    1       scan shift
``scan_in``                in    4       slice chain inputs
``scan_out``               out   4       slice chain outputs
========================== ===== ======= ==================================================================

``idle`` is registered. The top opens the lookup and update ports only when
all eight slices are idle after the table clear that follows a reset or BIST,
and it starts BIST only when every accepted request has left the block (see
BIST).

Bank pipeline
-------------

Each bank has an in-order queue of four entries that holds lookups and updates
together. Up to two requests are enqueued in one cycle, a lookup ahead of an
update that arrived at the same edge. Because both kinds share one queue, the
order of requests to a group is kept by construction. The dispatcher holds
one credit per queue entry, and ``queue_credit`` returns it when the entry
leaves the queue.

A bank makes one SRAM access per cycle. A lookup reads both macros of its bank
in one access. An update reads the macro of its bitmap at edge r, merges the
set or clear mask into the read word at edge r+1, and writes the result at
edge r+2. The scheduler reserves that write slot when it issues the read, so
no read can be issued at r+2. A read can therefore meet at most one update of
its bank that has been read but not yet written, the one issued one edge
before it. That update's merged word is in the bank's write-data register,
with its group and bitmap, and the bypass replaces the SRAM data of a read
whose group and bitmap match it. The bypass select is registered when the read
is issued, from the queue head and the update then in the read stage.

The path from the SRAM read data through the bypass select and the set/clear
merge into the write-data register is fixed and must close in one cycle. The
BIST multiplexers sit on the macro pins inside ``mgt_sram`` and add their delay
to this path. Updates to one bank are applied at up to one every two cycles,
and an update never delays the other bank.

Lookup read data goes through the same bypass into the lookup data register of
the bank. A lookup is issued only when that register will be free at r+1,
because the bypass is valid only in the cycle after the read.

Expansion array
---------------

The expansion array takes a lookup's 128-bit entry (fabric bits 0 to 63, local
bits 64 to 127) with the two exclusions cleared. Every cycle it selects the
``LANES`` lowest set bits of the remaining vector with a saturating prefix
count, clears them from the vector and registers the one-hot selections. The
next stage encodes the selections into descriptors, marks the final one with
``last``, and writes them into the copy FIFO. An entry with no member left
produces one descriptor of kind none. The two banks share one array, taken in
the order in which their lookups are read, bank 0 first when both are read at
the same edge.

Copy FIFO
---------

The copy FIFO packs descriptors from consecutive lookups into beats of four,
filling slots from slot 0. It sends a beat to the slice output register
whenever the slice holds a credit for its copy buffer in the top.

Top
===

Dispatcher
----------

Lookups and updates enter through two-entry skid buffers whose ready outputs
are registered. The two heads can be of different ages, so each entry carries
an age tag against the other buffer. The dispatcher sends the older head
first, and holds a younger request that is bound for the same bank as a
blocked older one. A lookup and an update accepted at the same edge are
ordered lookup first. The dispatcher decodes group bits 2 to 0 and drives one
registered broadcast bus for each half of the strip, with a valid bit per
slice. A request is sent only when its bank queue holds a free entry by the
dispatcher's credit count.

Copy buffers and credit loop
----------------------------

Each slice has a four-entry copy buffer in the top. The credit loop takes
four cycles. An entry is freed, the credit is registered in the top and then
in the slice, and the next beat is loaded and lands in the buffer. Four entries therefore let a single slice send a beat every
cycle.

Arbiter
-------

The arbiter grants each copy bus to one slice per cycle, round robin over the
slices with a beat waiting. It follows two rules:

- A slice is never granted both buses in one cycle, because ``copy_credit``
  returns at most one credit per cycle.
- While a beat of a slice waits in a bus output register, only that bus may
  take the slice's next beat, so the copies of one lookup are accepted in
  order.

Register file, ring node and TAP
--------------------------------

The register file and counters are in the ``core_clk`` domain in the south
band. The ring node runs on ``ring_clk`` and the TAP on ``tck``, both in the
west region with their synchronizers. Each reaches the register file and the
BIST controller through a request and acknowledge handshake (see Clock domain
crossings).

Pipeline and latency
====================

The pipeline of a lookup is planned in the table below, counting edges after
the edge that accepts the lookup at the port.

====== ====================================== ==========================================
Edge   Register                               Place
====== ====================================== ==========================================
0      lookup skid buffer                     top, north band, centre
1      dispatch broadcast register            top, north band, centre
2      slice input register                   slice, north edge
3      bank queue head, drives the SRAM pins  slice
4      SRAM samples the address               slice, macros
5      lookup data and write-data registers   slice, between each bank's macros
6      expansion vector                       slice, south
7      lane selections                        slice, south
8      copy FIFO                              slice, south
9      slice output register                  slice, south edge
10     per-slice copy buffer                  top, south band, centre
11     copy bus output register               top, south band, centre
====== ====================================== ==========================================

The first copy can be accepted on a copy bus at edge 12. The limit is 13
cycles, so one stage is spare. If both crossings between the slices and the
top need a register in mid-strip, lookups load the expansion vector straight
from the bypassed read data, which merges edges 5 and 6 and keeps the latency
at 12.

Each pipeline stage is designed for 20 to 25 gate levels including wire at the
slow corner.

Clocks
======

Clock domains
-------------

The block has three clocks, all asynchronous to each other. They are listed
in the table below.

============= ========= ===================================================
Clock         Period    Domain
============= ========= ===================================================
``core_clk``  1.0 ns    slices, dispatcher, arbiter, register file, BIST
``ring_clk``  4.0 ns    ring node
``tck``       20 ns     TAP, and every scan flop in shift
============= ========= ===================================================

At the slice the clock port is ``clk``, and the slice constraints name its
clock ``core_clk`` in the ``func`` and ``bist`` modes and ``tck`` in the
``shift`` mode.

Timing modes
------------

The block is closed in three timing modes, set by case analysis as shown in
the table below.

========== ================ ================= ===================== ======================
Mode       ``test_mode``    ``scan_enable``   Clock-mux selects     ``bist_active``
========== ================ ================= ===================== ======================
``func``   0                0                 functional clocks     0
``bist``   0                0                 functional clocks     1
``shift``  free             1                 ``tck``               free
========== ================ ================= ===================== ======================

In ``shift`` the case analysis is set on the clock-mux select pins and
``test_mode`` is left free. An ASAP7 clock gate whose test enable is held at 1
passes no clock edge in OpenSTA, and the registers behind it would not be
timed. For the same reason the flow repairs timing with ``test_mode`` and
``scan_enable`` free.

Clock gates and muxes
---------------------

Clock gates are ``mgt_clock_gate`` instances whose test enable is driven from
``test_mode``, so every gated register is clocked in shift. The
``mgt_clock_mux`` instances at the roots of the ``core_clk`` and ``ring_clk``
trees switch both trees to ``tck`` while ``test_mode`` is 1.

Clock domain crossings
----------------------

The ring node and the TAP reach the register file through four-phase
handshakes. The sender loads its held request (type, address and data) and
then raises the request. The ring node loads it at the edge that samples the
starting message and raises the request at a later ``ring_clk`` edge. The TAP
loads it at the ``tck`` edge into Update-DR and raises the request at the next
one. The register file sees the request through a
two-stage ``mgt_sync``, performs the access, loads its held result and raises
the acknowledge. The sender sees the acknowledge through its own two-stage
synchronizer, takes the result and drops the request, and the register file
drops the acknowledge when it sees the request low. The held request changes
only when both the request and the acknowledge are low, and the held result
only while the acknowledge is low.

The held request and held result registers have no reset, because the other
domain can still sample them for two of its cycles after a reset asserts on
the sending side. The register file's end of each handshake (its request
synchronizer and acknowledge) takes the sender's reset, brought into
``core_clk`` by its own reset synchronizer, and not the core reset. A core
reset alone then lets a handshake in flight finish. An access that the
register file performed before the reset is answered with its result, and one
that it had not yet performed is performed after release.

Apart from the reset synchronizers, the two handshakes are the only paths
between the clock domains.

Clock trees
-----------

Each level builds its own tree with ``BUFx12`` at the root and ``BUFx8`` and
``BUFx12`` below it, estimated on M5 wires. The tree builder would give macros
a tree of their own, which clocks them well ahead of the registers. In the
slice the four SRAM clock pins therefore leave the clock net before the tree
is built, and each is then driven by a buffer of its own, hung from the net
above the register leaf buffer nearest to it, so that the macros sit at the
leaf level of the register tree.

The top's core clock mux is moved next to the ``core_clk`` pin and sized up
before the tree is built, so that the functional clock enters the tree where
it enters the die. The top then has three trees, each from a root next to
that pin:

* the register tree, built by the tree builder, for every register that no
  clock gate drives;
* the clock-gate tree, built by the tree builder from a copy of the mux with
  the same inputs, for the 32 clock gates of the copy buffers, whose branches
  the builder builds as well;
* the slice tree, built by the project along the north band: a root buffer at
  the centre of the slices' clock pins, then a repeater, a quarter-point
  buffer and an eighth-point buffer on each side, each eighth-point buffer
  driving a leaf buffer above each of two slice pins, with the same buffers
  and wire lengths on every branch. A slice pin shares its leaf net only with
  the four lockup latches at that slice's scan inputs.

The lockup latches that the scan script places on gated clocks are moved to
their clock gate's input first, which is open in shift, so the builder does not
clone the copy buffers' clock gates into the north band. The builder runs
without its latency balancing, which at the top walks from ``tck`` through the
clock muxes and padded the register tree by several hundred picoseconds, and
the buffers that it puts between the ``core_clk`` pin and the two muxes are
taken out again. A register whose clock pin still sees over 45 ps of slew gets
a buffer of its own, driven from its leaf buffer's input so that it stays at
the leaf's level. The slices' clock pins are left out of that step, since
their tree is balanced by construction.

The trees are aligned at their roots by buffers in series. First the gated
registers are aligned with the free ones. Then a balancing step delays every
clock gate and free leaf buffer whose registers arrive more than 20 ps ahead
of the arrival by which nine in ten of the top's registers are clocked at SS.
Then the slices' registers, at their pin's arrival plus their own mean
insertion delay from the view, are put on the same mean as the top's, so
that the port budgets count from one arrival at the top and in flat timing.
Finally ``tck`` is aligned at the TAP's, the ring node's and the core's
registers for shift. Once the top is routed, the ECO stage measures the same
groups on the extracted parasitics and lengthens or shortens each balancing
chain by whole buffers, from the delay of one ``BUFx12`` measured on the
routed chains. A group still two buffers late with no balancing buffer left
moves up one level of the tree.

The routed slice trunk is set on the top's mean last, after the Vt swaps of
the data paths. A slice's registers are taken to arrive at its pin's
arrival plus 245.0 ps at SS and 150.4 ps at FF, their mean latency behind
the pin in flat timing (the view's figures above are 6.5 and 2.8 ps less;
the view is timed with an ideal edge at its clock pin). The trunk's buffers take
their SLVT twins one at a time, each time the one that most reduces the
largest offset of any slice from the top's mean at SS, while no path from
or to a slice keeps under 10 ps of hold or 50 ps of setup. At the top
(run top-route-15) five of its 17 buffers were swapped: the slices'
registers then lie -2.5 to +6.9 ps from the top's mean at SS and +4.1 to
+20.0 ps at FF, and their clock pins 9.4 ps apart at SS and 16.0 ps at FF.
SLVT gains about three times as much at SS as at FF, so no choice of swaps
puts the slices on the top's mean at both corners. SS is chosen, since the
port budgets bind setup there; at FF flat timing's reference then lies
10.4 ps after the top's own, which gives the input ports that much more
hold and the output ports that much less, and flat timing passes both.

The slice figures of the routed slice (run slice-final-2) are given in the
table below. The first three rows are timed with the port's driving cell, and
the last is the mean of the timing view, which is written without it.

================================== ========== ==========
Slice clock tree                   SS         FF
================================== ========== ==========
Mean register arrival              263.7 ps   157.3 ps
Register arrival spread            110.2 ps   67.2 ps
SRAM clock pins                    272-279 ps 161-167 ps
Mean register arrival in the view  238.5 ps   147.6 ps
================================== ========== ==========

Resets
======

Synchronizers and distribution
------------------------------

Each domain has its own active-low reset, asserted asynchronously and released
in step with its clock by an ``mgt_reset_sync``. Ready and valid outputs are
gated by the synchronizer output, so no transfer completes at an edge at which
the reset is already asserted. ASAP7 has no scan flop with an asynchronous
reset, so the scanned flops reset synchronously. The exceptions are listed
below:

- The reset synchronizers' own flops are unscanned and reset asynchronously.
- The TAP's state, instruction and request flops are unscanned and reset
  asynchronously from the synchronized ``trst_n``, so an asserted ``trst_n``
  holds the TAP in Test-Logic-Reset and its request low without any ``tck``
  edge.
- The held request and held result registers of the crossings have no reset.

The core reset reaches the slices through two distribution registers in the
top. The top's credit counters and its crossing receivers from the slices take
the same delayed reset, so both ends of every credit loop leave reset in the
same cycle. After release every slice writes zeros through its whole table,
both banks at once, in 256 cycles, and raises ``idle`` when it has finished.

Minimum lengths
---------------

The minimum length of each reset is given in the Boulia-MGT Interface
Specification. Each is the synchronizer depth, plus the distribution depth,
plus the cycles needed to clear the pipelines and handshakes that the reset
must empty, as derived in the table below.

=============== =============== ============== ================================================== ========
Reset           Synchronizer    Distribution   Clearing                                           Total
=============== =============== ============== ================================================== ========
``core_rst_n``  2               2              4, one turn of the copy credit loop                8 edges
``ring_rst_n``  2               0              2, one edge to drop the request and one ring       4 edges
                                               cycle (four core cycles) for the register file
                                               to see it and drop its acknowledge
``trst_n``      release only    0              none, the TAP flops reset without ``tck``          none
=============== =============== ============== ================================================== ========

``trst_n`` acts without ``tck``. After its release the TAP needs at least six
``tck`` cycles to reach Update-DR and raise a new request, which is far longer
than the register file needs to drop an acknowledge.

BIST
====

BIST is started from the ring or the TAP. The controller in the top first
closes the lookup and update ports and waits until the block has drained
(every slice ``idle``, the skid buffers, the dispatcher and the copy buffers
empty). Only then does it assert ``bist_active`` and pulse ``bist_start``.
Each slice has its own engine, which runs a March C- on its four macros at
once at ``core_clk`` rate. The March C- takes 10 operations per word, 2,560
cycles for 256 words.

The engine keeps a sticky fail bit per macro and records the first failing
read as macro and address. When several macros fail on the same read, the
lowest macro number is recorded. The engine raises ``bist_done`` when the
March ends. The controller then gathers the eight records and drops
``bist_active``, after which every slice clears its table as after a reset, in
256 cycles. The controller reopens the ports when all eight slices are idle
again. From the fall of ``bist_active`` until the ports reopen, ``STATUS``
reads 0x6 (``CLEARING`` and ``BIST_BUSY``). The cycles of each step are given
in the Boulia-MGT Interface Specification, section BIST. The results are read
through the ``BIST_FAIL`` and ``BIST_FIRST`` registers from the ring or the
TAP.

Scan
====

The block has 36 scan chains, stitched in placement order by the project's
own scan script. Chain 4s+k (``scan_in[4s+k]`` to ``scan_out[4s+k]``) runs
through a segment of top flops placed beside slice s, a ``DLLx1`` lockup latch,
and chain k of slice s, which ends in a lockup latch before the slice's
``scan_out[k]``. Chains 32 to 35 hold the remaining top flops, with a lockup
latch at every change of clock domain. The lockup latches at the slice
boundaries absorb the differing insertion delays of the slices. Scan outputs
are gated by ``test_mode``, so they are 0 outside scan test. The TAP flops and
the reset synchronizers' own flops are not scanned.

The longest chain may be 105% of the mean length. The planned balance is
derived in the table below from about 5,600 scan flops in the top and 4,200 in
each slice, 39,200 in all (plan figures, lockup latches not counted).

============================== ========== ============ ==========
Chains                         Count      Top flops    Length
============================== ========== ============ ==========
Mean of all chains             36                      1,089
Limit (105% of the mean)                               1,143
Slice chains, 1,050 slice      32         39 each      1,089
flops each
Top chains                     4          1,088 each   1,088
============================== ========== ============ ==========

Without the top segments the four top chains would hold 1,400 flops each,
129% of the mean.

Floorplan
=========

Strip
-----

The block is a 5:1 strip between the packet engine to the north and the
transmit scheduler to the south, and its floorplan follows the data flow from
north to south. The eight slices form one row, ``u_slice0`` at the west end,
separated by 6 um channels that hold only buffers. A north band carries the
skid buffers, the dispatcher and the core clock root at its centre, and the
two broadcast buses. Each slice takes its requests at its north edge and sends
its beats from its south edge. A south band holds the eight copy buffers, the
arbiter, the bus output registers, the register file, the counters and the
BIST controller at its centre, so every copy return is a plain wire between
two registers. A west region holds the ring node, the TAP and the test
control. The sizes are derived in the table below.

============== ============= ==================================================
Item           Size          Derivation
============== ============= ==================================================
Slice area     11,368 um2    (3,200 um2 of cells + 2,809 um2 of macros) / 0.53
                             is 11,338 um2
Slice          98 x 116 um   height set by two macros stacked against each side
Channels       6 um          7 channels between 8 slices
West region    40 um wide    ring node, TAP, test control
North band     20 um high    dispatcher and two broadcast buses
South band     36 um high    copy buffers and arbiter, with up to 520 copy wires
                             (four slices of 128 data, valid and credit) at the
                             centre
Die width      866 um        40 + 8 x 98 + 7 x 6
Die height     172 um        20 + 116 + 36
Aspect         5.0:1         866 / 172
============== ============= ==================================================

The cell area and the slice outline above are plan figures. The slice outline
was fixed from the placed and repaired slice (run slice-place-2) at
96.444 x 115.02 um, which gives 53.1% utilization, and the die follows from it
at 858.5 x 172.0 um, still 5.0:1. The slice has 3,556 flops, not 4,200, so its
four chains hold 889 flops each and the top segments grow to match.

Macros and slice placement
--------------------------

The fabric macros of a slice (macros 0 and 2) stand against its west edge,
mirrored so that their pins face east, and the local macros (1 and 3) against
its east edge with their pins facing west. On each side bank 1 is placed above
bank 0. Each bank's write-data register, bypass and merge sit between its two
macros, at the centre of the slice.

Pins
----

The lookup and update ports, ``core_clk`` and ``core_rst_n`` are placed in the
middle third of the north edge (x from 289 to 577 um). The copy buses are
placed in the middle third of the south edge. The ring, TAP and test ports are
placed on the west edge.

Routing layers
--------------

The slices route on M1 to M6. The top routes on M1 to M7 and may cross the
slices only on M7, which runs north to south, so every east-west top net stays
in the bands or the west region. M8 and M9 carry power only.

Power grid
==========

The slice grid uses M1 and M2 rails, M5 straps that also cross the macros' M4
supply pins, and M6 straps, which are the slice's supply pins. The top adds M7
straps over the slices and an M8 and M9 mesh fed at bumps. The bumps form one
array on a 50 um pitch in which VDD and VSS alternate in both directions, so
the nearest bumps of one rail are 71 um apart. Each bump lands on several M9
straps, and the top's voltage sources are placed across that landing. The
array starts 47.63 um from the west edge, with rows at 36, 86 and 136 um. It is
centred on the slice row, so every slice's centre lies within 10.5 um of a bump
column. The slices repeat every 102.8 um against columns 100 um apart, and an
array that started at 36.13 um left the centre of ``u_slice7`` 22 um from its
column, where the top dropped 2.03% (whole sign-off run of top-route-5).

The static IR limit of 3% per rail applies at 1.25 times the power drawn with
all slices expanding at full rate while updates run. At that workload's own
power the drop may therefore be 3% / 1.25 = 2.4%. The drops of the two levels
add, so the budget is split into 0.4% in the slice and 2.0% in the top. Each
SRAM macro is taken at 2.5 mW, 80 mW for the 32 macros.

The drops of the two levels at the workload's power, and their sum at 1.25
times that power, are given in the table below (whole sign-off runs of
slice-final-2 and top-route-15, the top's drop as in top-route-6 to top-route-14).

========= ======== ======== ================ ==========================
Rail      Slice    Top      Both at 1.25 x   Limit at 1.25 x
========= ======== ======== ================ ==========================
VDD       0.20%    1.88%    2.60%            3%
VSS       0.25%    1.76%    2.51%            3%
========= ======== ======== ================ ==========================

Timing budgets
==============

Port budgets
------------

The external delays at the top ports in the ``func`` and ``bist`` modes are
given in the table below. Minimum delays are 0. Every port is driven by a
``BUFx4_ASAP7_75t_L`` and loaded with 10 fF.

================================== ============ =============
Ports                              Input delay  Output delay
================================== ============ =============
``lookup_*``                       400 ps       400 ps
``update_*``                       550 ps       550 ps
``copy0_*``, ``copy1_*``           450 ps       450 ps
``ring_in_*``, ``ring_out_*``      1.6 ns       1.6 ns
``tms``, ``tdi``, ``tdo``          8 ns         8 ns
================================== ============ =============

In ``shift`` the functional ports keep the same share of the ``tck`` period
(40%, 55%, 45% and 40%), and the scan ports take the TAP's 8 ns.

Crossings between the slices and the top
----------------------------------------

Every signal between a slice and the top is registered on both sides, so its
path holds only wire and repeaters. The longest crossings run from the centre
of the strip to the outer slices. The middle of an outer slice's edge lies 3.5
slice pitches (3.5 x 104 um) from the centre of the row, and with the pins
placed on the inner part of the edge the plan figure is about 345 um. It is
estimated at 300 ps of the 1 ns cycle at the slow corner, to be confirmed at
the first top placement.

Slice port budgets
------------------

The slice port budgets are derived from the placed top and are kept in the
slice's sign-off configuration. In the placed top (run top-place-2 of the run
records), the lookup and update broadcasts and the slice reset reach the
farthest slice pins by about 560 ps after the clock, and the top's copy buffer
registers need a beat 332 ps before the edge. The slice therefore takes the
budgets in the table below, with minimum delays of 0. They are plan figures
until the top is routed and its clock tree is balanced to the slices.

=========================== ============ =============
Slice ports                 Input delay  Output delay
=========================== ============ =============
every input, clock aside    560 ps
every output                             350 ps
=========================== ============ =============

Corners and margins
-------------------

Every mode is closed for setup and hold at the slow corner (SS, 0.63 V,
100 C, maximum RC) and at the fast corner (FF, minimum RC), with 5% OCV and an
uncertainty of 30 ps for setup and 8 ps for hold. The slice's timing views are
written from constraints with no case analysis and no driving cell, one corner
per session, and the project's flat timing runs every mode at both corners.
The main Vt is LVT, and SLVT may be used for at most 32% of the cells. At
the top, stage ``5_8_vt`` swaps cells of the worst setup paths for their SLVT
twins, which have the same outline and pins, so that nothing is placed or
routed again: every endpoint gets 5 ps of setup, and an endpoint whose worst
path starts at a data input 27 ps where hold allows, since flat timing
counted the port budgets from a late reference 24.1 ps after the top's own
at SS (run top-route-14: 122 SLVT cells). The slices' clock trunk then
takes SLVT buffers to set the slices' registers on the top's mean (Clock
trees), after which that reference is 1.9 ps after the top's own at SS
(run top-route-15: 127 SLVT cells, 0.3% of the top's). The top's last stage,
``5_11_hold_vt``, slows the paths of the endpoints still under 2 ps of hold
by the same kind of swap towards a slower Vt (SLVT to LVT, LVT to RVT),
because a delay cell buys a picosecond of hold at FF for about 2.75 ps of
setup at SS, more than some paths from the data inputs have.

Protocol models
===============

Two Murphi models are run by ``make model``. They check the two places where
a pipeline or a protocol could break the ordering and completion rules of the
Boulia-MGT Interface Specification.

Bank pipeline model
-------------------

The bank pipeline model runs one bank edge by edge. It contains the
dispatcher's credits, the bank queue, the scheduler with its reserved write
slot, the read stage with its registered bypass select, the merge and the
write-data register. Each
lookup carries the entry that the in-order application of all older updates
gives and a sequence number, and both are checked when its read data is
registered. The model also checks that a read and a write never share an
edge, that credits are conserved, that the table settles to the in-order
result, and that no queue head waits more than two edges.

Its writer decided the following:

- The SRAM samples the queue head at edge t, the read data is registered at
  t+1, and an update writes at t+2.
- The broadcast and slice input registers only delay requests and are left
  out.
- The bank holds two groups, each of two bitmaps with two members, and the
  queue holds two entries (four in the design). Groups, bitmaps and members
  are symmetric and explored once.
- Updates with op 11 or a parity error never reach the queue and are left out.

It leaves out the second bank, the expansion array and the copy FIFO, BIST and
reset. It takes every lookup's data at t+1, which is why the design issues a
lookup only when its lookup data register will be free. The model finds no
error in 1,368,336 states.

Ring node model
---------------

The ring node model covers the node's request, retry and done rules, its
repeat window and its four-phase handshake with the register file, with
two-stage synchronizers whose stages may each lag their source. The master
repeats after every retry, may abandon a request for a different one or for
none, and opens new requests after done, equal to an abandoned one or not.
Either side may be reset alone at any time. A message or handshake edge that a
state does not expect is an error. The model checks that an access is
performed at most once per request and once for every done, that done carries
the written data or the value read, that done answers an access started after
its request was sent, that the register file never performs an
access that the master did not send, and that once resets stop every open
request reaches done.

Its writer decided the following:

- The master keeps one copy of its request on the ring and repeats only after
  it has seen the answer. A copy that is still on the ring when done is
  answered would start the access again.
- The node answers done only after the acknowledge has fallen, so a new
  access can start as soon as a differing request arrives.
- The node owns one register with a one-bit value, and requests differ by type
  and data. Reads carry arbitrary data, which the comparison ignores.
- A ring reset is released only after the register file has seen the request
  low and dropped its acknowledge, which the minimum length of ``ring_rst_n``
  ensures.
- Time is reduced to the repeat window. The window lapses only while the
  master is not repeating a request equal to the held one, and the master
  sends a new request equal to the held one only after the window has lapsed.

With the register file's end of the handshake reset by the core reset, the
model fails. A core reset that falls between the acknowledge and the node's
sampling of it lets the register file see the still-high request as a new
one and perform the access again after the node has taken the result. That
second acknowledge can then answer the node's next request. The design
therefore resets that end of the handshake with the sender's reset, as
described in Clock domain crossings.

Without the repeat window, so that any later request equal to the held one is
answered done, the model also fails. A master that abandons a request and
sends an equal one after the node has completed the first access gets done
at once, from an access that was served before the new request was sent. The
node therefore takes an equal request as a repeat only within the window (see
the Boulia-MGT Interface Specification, section Register ring), and the model
then finds no error in 49,748 states.

The model leaves out the TAP, whose handshake follows the same rules, other
nodes and pass-through traffic, and the side effects of particular registers.
