==================================================================
test-sim-1: scan shift and BIST on the final netlists
==================================================================

This run applied the two test simulations of the Boulia-MGT Test
Description to the final netlists of slice-final-2 (``mgt_slice``) and
top-route-5 (``mgt_top``), with the chain files of the same runs. The chain
tables of the test description and the Boulia-MGT Scan Chain Order were
generated from those chain files.

The commands, from the project root, with the databases of top-route-5 read
from a copy of the run and those of slice-final-2 from ``build/mgt_slice``::

    make project-scan-shift CHECK_BUILD=no CHECKS=build/test_sim \
      TOP_NETLIST=<top-route-5>/final.v TOP_CHAINS=<top-route-5>/scan_chains.txt
    make project-bist-netlist CHECK_BUILD=no CHECKS=build/test_sim CHECK_THREADS=2 \
      TOP_NETLIST=<top-route-5>/final.v TOP_CHAINS=<top-route-5>/scan_chains.txt
    make doc-test TOP_CHAINS=<top-route-5>/scan_chains.txt

Scan shift
==========

Both levels passed. Every chain had its bits compared in both streams, with
no wrong bit. The lines of the simulation::

    scan_shift_sim: PASS mgt_slice, 4 chains shifted and captured (53 s)
    SCAN unknown bits unloaded after the capture: 1605
    SCAN PASS: 36 chains
    scan_shift_sim: PASS mgt_top, 36 chains shifted and captured (816 s)

The shift simulation takes 14.5 minutes in all on one thread, almost all of
it in the top's compilation and its 2,047 ``tck`` cycles in Icarus. The chains of
959 flops had 64 bits compared in each stream, and the shorter chains up to
69. The capture left 195 unknown bits in the slice's unload and 1,605 in the
block's. They are not compared, as the test description states, and were not
traced.

BIST
====

The BIST simulation gained a fourth run, ``tap_start``, with faults in two
macros of slice 2 and one of slice 4. It starts BIST through the TAP with
failing macros, which no run did before, and then again through the ring.
The simulation now also decodes the TAP's ``REG_ACCESS`` results from the
block's pins and checks them against the faults injected, as it already did
for the ring's answers. All four runs passed, as listed in the table below.

============= =========== ========== ============ ==================================
Run           Started     Bench      Time (s)     Result through ring and TAP
============= =========== ========== ============ ==================================
``good``      TAP, ring   pass       79           STATUS 0x09, no fail bit
``same_read`` ring        pass       50           slice 3 0x8000012A, slice 6
                                                  0x800000C8
``two_reads`` ring        pass       52           slice 0 0x800002FF, slice 5
                                                  0x80000311, slice 7 0x80000100
``tap_start`` TAP, ring   pass       87           slice 2 0x80000282, slice 4
                                                  0x80000340
============= =========== ========== ============ ==================================

The lines for the new run::

    bist_netlist_sim: run tap_start, bench passed (87 s): +test=bist +sram_fault0=u_slice2.u_sram_b1_fabric:130 ...
      slice 2: fail bits for macros 1,2, BIST_FIRST 80000282 (macro 2 address 130), read through the ring and TAP
      slice 4: fail bits for macros 3, BIST_FIRST 80000340 (macro 3 address 64), read through the ring and TAP
    bist_netlist_sim: PASS 4 runs (647 s)

The bench was built with Verilator on two threads in 474 s, and the four
runs took 4.5 minutes, two at a time, so the whole simulation took 10.8
minutes. The ports reopened 2,788 ns after the start was written through
the TAP in ``good``. The records of slice 7 in ``two_reads`` are read through
the ring only, because the bench reads the first two failing slices through
the TAP.

The project's self-tests were run again after the changes and passed, 10 of
10 (``make project-checks-selftest``, 10 minutes on one thread). The engine
that records its last failing read now fails ``two_reads`` on the TAP path as
well as on the ring (``slice 5 BIST_FIRST 80000063, expected 80000311, read
through the TAP``), and the SRAM model with its address off by one fails
``same_read`` on both paths.

Not covered
===========

Both simulations use zero-delay cell models and the typical SRAM model, so
they show the chains' connections and the BIST function on the netlists, not
their timing. Shift hold (-177 ps at SS) and BIST-mode setup (-63.7 ps at
SS) stay open in the whole sign-off run of top-route-5. The captured values
of the scan test are not compared until an ATPG tool provides them. The
``bist_fault`` test of the bench starts BIST through the ring only, so a
start during the table clear is not run from the TAP.
