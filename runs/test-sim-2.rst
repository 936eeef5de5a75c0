==================================================================
test-sim-2: scan shift and BIST on the signed-off netlists
==================================================================

The two test simulations of the Boulia-MGT Test Description ran again,
within ``make project-checks`` (``CHECK_BUILD=no``, ``CHECK_THREADS=4``),
on the final netlists and chain files of top-route-14 (``mgt_top``) and
slice-final-2 (``mgt_slice``), the databases whose whole sign-off runs end
in SIGNOFF PASS. The chain tables of the test description and the
Boulia-MGT Scan Chain Order were generated from the same chain files
(``make doc-test``); the chain files are those that placement (``4_place``)
writes, and no later stage changes a chain.

Scan shift
==========

Both levels passed, every chain with its bits compared in both streams and
no wrong bit::

    SCAN unknown bits unloaded after the capture: 195
    SCAN PASS: 4 chains
    scan_shift_sim: PASS mgt_slice, 4 chains shifted and captured (46 s)
    SCAN unknown bits unloaded after the capture: 1605
    SCAN PASS: 36 chains
    scan_shift_sim: PASS mgt_top, 36 chains shifted and captured (669 s)

The chains of 959 flops had 64 bits compared in each stream, the shorter
ones (955 and 954 flops) 68 and 69. The unknown bits of the capture are not
compared, as the test description states, and were not traced.

BIST
====

All four runs passed on the two netlists, each started and read back
through the TAP and the ring as listed::

    bist_netlist_sim: bench built on 2 netlists (329 s)
    bist_netlist_sim: run good, bench passed (68 s): +test=bist
      STATUS 00000009, BIST_FAIL 00000000 and every BIST_FIRST 0 through the ring, STATUS and BIST_FAIL through the TAP
    bist_netlist_sim: run same_read, bench passed (45 s): +test=bist_fault +sram_fault0=u_slice3.u_sram_b1_local:42 +sram_fault1=u_slice3.u_sram_b0_local:42 +sram_fault2=u_slice6.u_sram_b0_fabric:200
      slice 3: fail bits for macros 1,3, BIST_FIRST 8000012a (macro 1 address 42), read through the ring and TAP
      slice 6: fail bits for macros 0, BIST_FIRST 800000c8 (macro 0 address 200), read through the ring and TAP
    bist_netlist_sim: run two_reads, bench passed (45 s): +test=bist_fault +sram_fault0=u_slice5.u_sram_b1_local:17 +sram_fault1=u_slice5.u_sram_b0_fabric:99 +sram_fault2=u_slice0.u_sram_b1_fabric:255 +sram_fault3=u_slice7.u_sram_b0_local:0
      slice 0: fail bits for macros 2, BIST_FIRST 800002ff (macro 2 address 255), read through the ring and TAP
      slice 5: fail bits for macros 0,3, BIST_FIRST 80000311 (macro 3 address 17), read through the ring and TAP
      slice 7: fail bits for macros 1, BIST_FIRST 80000100 (macro 1 address 0), read through the ring
    bist_netlist_sim: run tap_start, bench passed (78 s): +test=bist +sram_fault0=u_slice2.u_sram_b1_fabric:130 +sram_fault1=u_slice2.u_sram_b0_local:201 +sram_fault2=u_slice4.u_sram_b1_local:64
      slice 2: fail bits for macros 1,2, BIST_FIRST 80000282 (macro 2 address 130), read through the ring and TAP
      slice 4: fail bits for macros 3, BIST_FIRST 80000340 (macro 3 address 64), read through the ring and TAP
    bist_netlist_sim: PASS 4 runs (406 s)

Two failing macros in one slice are reported in ``same_read`` (slice 3) and
``two_reads`` (slice 5) with the first failure's macro and address; the
records of slice 7 in ``two_reads`` are read through the ring only, since
the bench reads the first two failing slices through the TAP.

Not covered
===========

Both simulations use zero-delay cell models and the typical SRAM model, so
they show the chains' connections and the BIST function on the netlists,
not their timing, which the whole sign-off runs judge (shift and bist pass
in top-route-14's). The captured values of the scan test are not compared
until an ATPG tool provides them. The project's self-tests of these
simulations were not run again for this record.
