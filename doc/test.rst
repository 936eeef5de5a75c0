===============================
Boulia-MGT Test Description
===============================

.. sectnum::

Boulia-MGT is tested in production through 36 scan chains, shifted on
``tck``, and through a memory BIST that runs a March C- on all 32
``fakeram_256x64`` macros at the ``core_clk`` rate. BIST is started and read
through the TAP. The TAP, the registers and the BIST sequence are defined in
the Boulia-MGT Interface Specification, and the chain plan and its balance are
derived in the Boulia-MGT Specification (section Scan).

Scan
====

Test ports
----------

Scan test uses the ports listed in the table below. The other ports are held
as given in the section Shift simulation.

================== ===== ======= ===============================================================
Port               Dir   Width   Use in scan test
================== ===== ======= ===============================================================
``test_mode``      in    1       1 for the whole scan test, 0 in functional use and BIST
``scan_enable``    in    1       1 to shift, 0 for a capture cycle
``tck``            in    1       clocks every scan flop while ``test_mode`` is 1
``scan_in``        in    36      chain inputs, ``scan_in[c]`` for chain c
``scan_out``       out   36      chain outputs, ``scan_out[c]`` for chain c, 0 while
                                 ``test_mode`` is 0
================== ===== ======= ===============================================================

While ``test_mode`` is 1, the clock muxes at the roots of the ``core_clk`` and
``ring_clk`` trees select ``tck``, and every clock gate passes its clock, so
every scan flop of the block is clocked by ``tck``. The TAP's own flops and
the reset synchronizers' flops are not scanned.

Chains
------

Every scan flop is an ``SDFHx1``. Chain 4s + k (``scan_in[4s+k]`` to
``scan_out[4s+k]``, s from 0 to 7 and k from 0 to 3) runs through a segment
of top flops placed beside slice s, a ``DLLx1`` lockup latch in the top, and
chain k of slice s. The slice chain ends in a ``DLLx1`` lockup latch before the
slice's ``scan_out[k]`` pin, and a gate in the top passes it to the port while
``test_mode`` is 1. Chains 32 to 35 hold the remaining top flops and end in a
gate of the same kind. A chain has a further lockup latch wherever it passes
from one clock tree to another, as from the ``core_clk`` to the ``ring_clk``
flops.

A lockup latch is transparent while ``tck`` is low. It neither inverts nor
adds a shift cycle, so the length of a chain is its count of flops. The
``SDFHx1`` has only an inverted output (``QN``), which feeds the next scan
input, so every flop inverts the bit that it passes on. A bit applied at
``scan_in[c]`` before rising edge n of ``tck`` is seen at ``scan_out[c]``
before rising edge n + L, where L is the chain's length, and it is inverted
when the chain's parity is 1. The parity is L modulo 2. Inside a chain, the
cell at position i holds the bit shifted in inverted when i is even. The
position and parity of every cell are listed in the chain files that are
handed over with the netlists (``mgt_slice_scan_chains.txt`` and
``mgt_top_scan_chains.txt``).

Chain tables
------------

The tables in this section are generated from the chain files of the
placed slice and top by ``make doc-test``, and are not edited by hand.

.. Begin of the tables written by scripts/scan_chain_tables.tcl (make doc-test).

The chains of the slice, seen at its own scan ports, are listed in the table
below.

===== ============== =============== ===== ======= ======
Chain Input          Output          Flops Lockups Parity
===== ============== =============== ===== ======= ======
0     ``scan_in[0]`` ``scan_out[0]`` 889   1       1
1     ``scan_in[1]`` ``scan_out[1]`` 889   1       1
2     ``scan_in[2]`` ``scan_out[2]`` 889   1       1
3     ``scan_in[3]`` ``scan_out[3]`` 889   1       1
===== ============== =============== ===== ======= ======

The slice holds 3,556 scan flops. Its longest chain has 889 flops, 100.0% of
the mean of 889.0.

The 36 chains of the block are listed in the table below. Top flops are those
of the segment ahead of the slice. The flops and lockup latches of a chain
include those of the slice chain that it passes through.

===== =============== ================ ========= ==================== ===== ======= ======
Chain Input           Output           Top flops Slice chain          Flops Lockups Parity
===== =============== ================ ========= ==================== ===== ======= ======
0     ``scan_in[0]``  ``scan_out[0]``  70        ``u_slice0`` chain 0 959   2       1
1     ``scan_in[1]``  ``scan_out[1]``  70        ``u_slice0`` chain 1 959   2       1
2     ``scan_in[2]``  ``scan_out[2]``  70        ``u_slice0`` chain 2 959   2       1
3     ``scan_in[3]``  ``scan_out[3]``  70        ``u_slice0`` chain 3 959   2       1
4     ``scan_in[4]``  ``scan_out[4]``  70        ``u_slice1`` chain 0 959   2       1
5     ``scan_in[5]``  ``scan_out[5]``  70        ``u_slice1`` chain 1 959   2       1
6     ``scan_in[6]``  ``scan_out[6]``  70        ``u_slice1`` chain 2 959   2       1
7     ``scan_in[7]``  ``scan_out[7]``  70        ``u_slice1`` chain 3 959   2       1
8     ``scan_in[8]``  ``scan_out[8]``  70        ``u_slice2`` chain 0 959   2       1
9     ``scan_in[9]``  ``scan_out[9]``  70        ``u_slice2`` chain 1 959   2       1
10    ``scan_in[10]`` ``scan_out[10]`` 70        ``u_slice2`` chain 2 959   2       1
11    ``scan_in[11]`` ``scan_out[11]`` 70        ``u_slice2`` chain 3 959   2       1
12    ``scan_in[12]`` ``scan_out[12]`` 70        ``u_slice3`` chain 0 959   2       1
13    ``scan_in[13]`` ``scan_out[13]`` 70        ``u_slice3`` chain 1 959   2       1
14    ``scan_in[14]`` ``scan_out[14]`` 70        ``u_slice3`` chain 2 959   2       1
15    ``scan_in[15]`` ``scan_out[15]`` 70        ``u_slice3`` chain 3 959   2       1
16    ``scan_in[16]`` ``scan_out[16]`` 70        ``u_slice4`` chain 0 959   2       1
17    ``scan_in[17]`` ``scan_out[17]`` 70        ``u_slice4`` chain 1 959   2       1
18    ``scan_in[18]`` ``scan_out[18]`` 70        ``u_slice4`` chain 2 959   2       1
19    ``scan_in[19]`` ``scan_out[19]`` 70        ``u_slice4`` chain 3 959   2       1
20    ``scan_in[20]`` ``scan_out[20]`` 70        ``u_slice5`` chain 0 959   2       1
21    ``scan_in[21]`` ``scan_out[21]`` 70        ``u_slice5`` chain 1 959   2       1
22    ``scan_in[22]`` ``scan_out[22]`` 70        ``u_slice5`` chain 2 959   2       1
23    ``scan_in[23]`` ``scan_out[23]`` 70        ``u_slice5`` chain 3 959   2       1
24    ``scan_in[24]`` ``scan_out[24]`` 70        ``u_slice6`` chain 0 959   2       1
25    ``scan_in[25]`` ``scan_out[25]`` 70        ``u_slice6`` chain 1 959   2       1
26    ``scan_in[26]`` ``scan_out[26]`` 70        ``u_slice6`` chain 2 959   2       1
27    ``scan_in[27]`` ``scan_out[27]`` 70        ``u_slice6`` chain 3 959   2       1
28    ``scan_in[28]`` ``scan_out[28]`` 70        ``u_slice7`` chain 0 959   2       1
29    ``scan_in[29]`` ``scan_out[29]`` 70        ``u_slice7`` chain 1 959   2       1
30    ``scan_in[30]`` ``scan_out[30]`` 70        ``u_slice7`` chain 2 959   2       1
31    ``scan_in[31]`` ``scan_out[31]`` 70        ``u_slice7`` chain 3 959   2       1
32    ``scan_in[32]`` ``scan_out[32]`` 955       none                 955   1       1
33    ``scan_in[33]`` ``scan_out[33]`` 955       none                 955   0       1
34    ``scan_in[34]`` ``scan_out[34]`` 955       none                 955   0       1
35    ``scan_in[35]`` ``scan_out[35]`` 954       none                 954   0       0
===== =============== ================ ========= ==================== ===== ======= ======

The block holds 34,507 scan flops. Its longest chain has 959 flops, 100.0% of
the mean of 958.5, against the specification's limit of 105%.

.. End of the written tables.

Shift timing
------------

``tck`` runs at up to 50 MHz (20 ns). The shift constraints give the scan
ports the TAP's 8 ns of the period, as listed in the table below.

=============================== ==============================================================
Item                            Timing
=============================== ==============================================================
``scan_in``, ``scan_enable``    stable from 8 ns after a rising edge of ``tck`` until the next
                                rising edge, which samples them
``scan_out``                    valid from 12 ns after a rising edge of ``tck`` until the next
                                rising edge, so it is strobed in the last 8 ns of the cycle
``test_mode``                   held at 1 from before the first shift until after the last unload
=============================== ==============================================================

Chains 0 to 31 end in a lockup latch, so their ``scan_out`` changes after the
falling edge of ``tck``. Chains 32 to 35 end in a flop, and their
``scan_out`` changes after the rising edge. A strobe in the last 8 ns of the
cycle serves both.

Shift simulation
----------------

The project's shift simulation runs every chain of a level's netlist in
Icarus Verilog, with the ports held as listed in the table below.

=============================================== =====================================
Ports                                           Held at
=============================================== =====================================
``test_mode``                                   1
``core_clk``, ``ring_clk``                      0
``core_rst_n``, ``ring_rst_n``                  1
``trst_n``                                      0 (TAP in Test-Logic-Reset)
``tms``                                         1
functional inputs, ``tdi``                      0
=============================================== =====================================

It checks the chain file first, which must describe every chain from
``scan_in[c]`` to ``scan_out[c]``. It then drives a pseudo-random bit stream
into every chain at once for the longest length plus 64 cycles, and compares
every bit at ``scan_out[c]`` with the bit applied L cycles earlier, inverted
by the chain's parity. It applies one capture cycle with ``scan_enable`` at
0, and shifts and compares a second stream, which shows that the chains are
intact after a capture. The bits unloaded from the captured state are not
compared, since the expected capture values come from the ATPG tool, but the
unknown ones among them are counted and reported. A level passes when no
compared bit is wrong in either stream. The simulation runs on the slice
netlist alone and on the top netlist with the slice netlist under it
(``make project-scan-shift``).

TAP
===

The TAP follows the IEEE 1149.1 state machine, with a 4-bit instruction
register whose Capture-IR value is 0101. ``tdo`` changes on the falling edge of
``tck``. ``trst_n`` resets the TAP to Test-Logic-Reset without a clock, and the
TAP follows ``tms`` from the third rising edge of ``tck`` after ``trst_n``
rises. The instructions are listed in the table below (Boulia-MGT Interface
Specification, section TAP).

=============== ======== ========== =====================================================
Instruction     Code     DR length  Data register
=============== ======== ========== =====================================================
``IDCODE``      0001     32         identifier 0x14D47001, selected after TAP reset
``REG_ACCESS``  0010     41         register access
``BYPASS``      1111     1          bypass, also selected by every other code
=============== ======== ========== =====================================================

The block has no boundary-scan register. The ``REG_ACCESS`` register is
shifted least significant bit first. Its fields are listed in the table below.

======== ============================ ===========================================
Bits     Shifted in, at Update-DR     Shifted out, from Capture-DR
======== ============================ ===========================================
40       1 write, 0 read              1 if the last access is complete
39:32    register address             address of the last access
31:0     write data                   read data, or written data
======== ============================ ===========================================

Update-DR starts the access shifted in, and the next Capture-DR returns its
result. An access completes within 4 ``tck`` cycles, so four cycles in
Run-Test/Idle between Update-DR and the next Capture-DR are enough. The result
of a read is therefore shifted out by the scan that starts the next access.
An access started while the previous one is still in flight is ignored.
A TAP access needs ``core_clk`` running and ``core_rst_n`` released, because
the registers are in the ``core_clk`` domain.

BIST
====

Registers
---------

The registers that start BIST and hold its result are listed in the table
below (Boulia-MGT Interface Specification, section Registers). ``ID`` reads
0x4D470100 and can be read first to check the access path.

======== ================ ====== ============================================================
Address  Name             Access Fields
======== ================ ====== ============================================================
0x02     ``STATUS``       RO     bit 0 ``READY``, bit 1 ``CLEARING``, bit 2 ``BIST_BUSY``,
                                 bit 3 ``BIST_DONE``, bit 4 ``BIST_FAIL``
0x03     ``BIST_START``   WO     writing 1 to bit 0 starts BIST
0x04     ``BIST_FAIL``    RO     bit 4s + m: macro m of slice s failed
0x08+s   ``BIST_FIRST``   RO     slice s: bit 31 ``FAIL``, bits 9:8 macro, bits 7:0 address
======== ================ ====== ============================================================

``BIST_DONE``, ``BIST_FAIL`` and every ``BIST_FIRST`` hold the result of the
last completed run until the next start or a core reset, which clears them.

Macros
------

Macro m of a slice is numbered 2b + w, where b is the bank (group ID bit 3)
and w the bitmap (0 fabric, 1 local). The macros of slice s are the instances
listed in the table below.

====== ====== ======== ===============================================
Macro  Bank   Bitmap   Instance in the top netlist
====== ====== ======== ===============================================
0      0      fabric   ``u_slice<s>/u_sram_b0_fabric.u_macro``
1      0      local    ``u_slice<s>/u_sram_b0_local.u_macro``
2      1      fabric   ``u_slice<s>/u_sram_b1_fabric.u_macro``
3      1      local    ``u_slice<s>/u_sram_b1_local.u_macro``
====== ====== ======== ===============================================

Word a of a bank b macro in slice s holds the group whose ID has bits 11 to 4
equal to a, bit 3 equal to b and bits 2 to 0 equal to s.

Procedure
---------

BIST runs with ``test_mode`` and ``scan_enable`` at 0, ``core_clk`` at its
1.0 GHz rate, ``tck`` running and every reset released. Through the TAP it
is run as follows:

1. Reset the TAP (``trst_n`` low, or five ``tck`` cycles with ``tms`` at 1) and
   load ``REG_ACCESS`` (0010) into the instruction register.
2. Read ``STATUS`` until ``READY`` is 1. After a core reset the table is
   cleared first, which takes about 270 ``core_clk`` cycles.
3. Write 0x00000001 to ``BIST_START`` (shift in bit 40 at 1, address 0x03).
4. Read ``STATUS`` until ``BIST_BUSY`` is 0 and ``BIST_DONE`` is 1. The block
   first drains every accepted request and copy, then runs the March C- in
   about 2,600 ``core_clk`` cycles and reopens its ports. On a drained block
   the testbench sees the ports reopen about 2.8 us after the start is
   written, which is 140 ``tck`` cycles at 50 MHz.
5. Read ``BIST_FAIL`` and, for every slice s with a bit set among bits 4s to
   4s + 3 of it, ``BIST_FIRST`` at 0x08 + s.

The table's contents are lost, and software must write the groups again after
BIST. A start written while BIST is busy is ignored. The same registers can be
reached from the register ring (node 0x21).

Result
------

A good block reads ``STATUS`` 0x00000009 (``READY`` and ``BIST_DONE``),
``BIST_FAIL`` 0 and every ``BIST_FIRST`` 0. A failing block has ``STATUS``
bit 4 set, a fail bit in ``BIST_FAIL`` for every macro that failed any read,
and for each slice with a failure a ``BIST_FIRST`` record of the first failing
read. The first March C- element that reads runs upwards, so when several
words of a slice fail every read, the lowest of their addresses is recorded.
When several macros of a slice fail on the same read, the lowest macro number
is recorded and every fail bit is set.

For example, with word 17 of macro 3 and word 99 of macro 0 of slice 5
faulty, ``BIST_FAIL`` has bits 20 and 23 set and ``BIST_FIRST`` of slice 5
(0x0D) reads 0x80000311, which is macro 3 at address 17.

BIST simulation
---------------

The project's BIST simulation runs the top-level testbench on the netlists of
both levels with an SRAM model that can stick bit 0 at 0 and bit 63 at 1 in
one word of a named macro. Its three runs are listed in the table below.

=============== ===================================== ===================================
Run             Faulty words (slice, macro, address)  Shows
=============== ===================================== ===================================
``good``        none                                  every macro passes, BIST started
                                                      from the TAP and from the ring
``same_read``   (3, 3, 42), (3, 1, 42), (6, 0, 200)   two macros failing on one read
                                                      record the lower macro
``two_reads``   (5, 3, 17), (5, 0, 99), (0, 2, 255),  the first failure is recorded,
                (7, 1, 0)                             not the lowest macro
=============== ===================================== ===================================

The testbench checks every read of the BIST registers, through the ring and
the TAP, against its model. The simulation also reads the ring's answers
itself and checks ``STATUS``, ``BIST_FAIL`` and every ``BIST_FIRST`` against
the faults that it injected (``make project-bist-netlist``).
