=========================
Boulia-MGT Design Review
=========================

The plan of Boulia-MGT was reviewed before design work by working concrete
cases through it and recomputing its budgets. Every fault that could be shown
with a failing case is listed in the table below, with its severity, the fix
that the Boulia-MGT Specification now carries, and the test or run that
covers it. R1 to R15 come from that review, and S1 to S3 from a further
reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Finding
     - Severity
     - Fix
     - Covered by
   * - R1
     - With two copy buffer entries per slice, one slice expanding a
       128-member group gets half a beat per cycle through its four-cycle
       credit loop, so the entry takes 64 cycles instead of 32.
     - serious
     - Four buffer entries per slice in the top.
     - bench run single_slice
   * - R1a
     - After R1 the top has about 5,600 scan flops against 4,200 per slice.
       Chains kept inside their partition put about 1,400 flops on each top
       chain against a mean near 1,090, far over 105%.
     - serious
     - Each slice chain starts with a segment of top flops beside its slice
       and enters the slice through a lockup latch.
     - chain report, scan shift simulation
   * - R2
     - A lone requesting slice granted both buses in one cycle frees two
       buffer entries, but ``copy_credit`` carries one pulse per cycle. After
       two such cycles the slice holds no credit and stops for good.
     - serious
     - The arbiter never grants one slice both buses in a cycle.
     - bench run single_slice
   * - R3
     - A beat without ``last`` waits on a stalled bus while the slice's next
       beat, with ``last``, is taken on the other bus. The packet is freed
       before all its copies have left.
     - serious
     - While a slice's beat waits in a bus output register, only that bus
       takes the slice's next beat.
     - bench run bus_stall
   * - R4
     - With a bank queue full, an update accepted one cycle before a lookup
       to the same group is overtaken when a credit returns and the lookup is
       sent first.
     - serious
     - Age tags on both skid buffers, the older head sent first, and a
       younger request to a blocked older one's bank held.
     - bench run queue_order
   * - R5
     - A clear-entry op writes both bitmaps, but a join to the other bitmap
       read one cycle later does not match the bypass and writes the old
       members back.
     - serious
     - Every op acts on one bitmap. Op 11 is invalid, dropped and counted.
     - bench run update_hazards, bank pipeline model
   * - R6
     - ``core_rst_n`` falls mid-cycle with ``lookup_valid`` high. The
       synchronously reset ``lookup_ready`` is still 1 at the next edge,
       which also clears the skid buffer, so the lookup is accepted and lost.
     - serious
     - Ready and valid outputs are gated by the reset synchronizer output,
       which asserts asynchronously.
     - bench run reset_each
   * - R7
     - A centre column for the dispatcher and arbiter leaves a 60 um gap
       between slices 3 and 4, over the 10 um channel limit.
     - serious
     - No centre column. The dispatcher sits in a 20 um north band and the
       arbiter and copy buffers in a 36 um south band, with 6 um channels.
     - run top-place-6 and the CI floorplan check
   * - R8
     - Fed from one source point per bump, the top's grid drops about 2.7%,
       over the 1.8% share it then had, while the slice needs only about
       0.2%.
     - serious
     - Shares of 0.4% for the slice and 2.0% for the top, one bump array
       with VDD and VSS alternating, and sources placed across each bump's
       landing on M9.
     - whole sign-off runs: the slice drops 0.20% on VDD and 0.25% on VSS
       against its 0.4% share (slice-final-2, passes); the top drops 1.88%
       on VDD and 1.76% on VSS against 2.0% (top-route-6, passes, with the
       bump array centred on the slice row; 2.03% and 2.01% in
       top-route-5, 3.88% and 9.49% in top-route-4).
   * - R9
     - A very short core reset pulse resets the top two cycles before the
       slices, and a credit still in flight lands on a counter already reset
       to full.
     - minor
     - The top's credit counters and crossing receivers take the slices'
       delayed reset, and the reset has a stated minimum length.
     - bench run reset_min
   * - R10
     - Two macros of one slice that fail on the same read give one record,
       so one failing macro is never reported.
     - minor
     - A sticky fail bit per macro, and the first failure's macro and
       address.
     - bench run bist_fault, and the netlist BIST simulation's run two_reads
       (two failing macros in slice 5) on the final netlists of top-route-4
       and slice-final-2
   * - R11
     - ``LANES`` of 5 or 6 cannot raise the copy rate, because a slice beat
       carries four descriptors.
     - minor
     - ``LANES`` is limited to 2 to 4.
     - first synthesis report, with the chosen value
   * - R12
     - An ASAP7 clock gate whose test enable is held at 1 passes no edge in
       OpenSTA, so the flow's shift repair leaves gated registers untimed.
     - minor
     - The flow repairs with ``test_mode`` and ``scan_enable`` free.
     - whole sign-off run of slice-final-2 (slack, shift at FF) passes. In
       the top's runs the paths between the register file and the TAP pass
       since top-route-6, whose flow keeps their hold checks on tck, and the
       ring inputs pass in top-route-7, whose ECO stage adds their shift
       delay on tck. top-route-8's port-check stage adds it on every
       functional input. top-route-9 moves the clock buffer behind the
       latest update registers to their leaves and mends the port paths
       again; top-route-10 moves a late leaf of update registers onto a
       balance buffer beside it and mends the port paths with a second,
       smaller-margin hold round; top-route-11's endpoint ECO reads every
       endpoint in each sign-off mode at each corner and mends the last
       misses with cell swaps and one delay cell: shift hold passes at
       every corner (+2.0 ps at FF, whole sign-off run of top-route-11;
       +1.97 ps in top-route-14, whose Vt stage swaps setup paths to SLVT
       only where 2 ps of hold stays; +1.92 ps in top-route-15;
       -2.3 ps at FF on 10 endpoints in top-route-10, -9.8 ps on 31 in
       top-route-9, -19.1 ps on 68 in top-route-8, -32.2 ps at FF on the
       update and copy-ready inputs in top-route-7, -57.7 ps at SS on the
       ring inputs in top-route-6, 177 ps into the TAP's synchronizers in
       top-route-5)
   * - R13
     - Slice timing views written from the functional constraints hide the
       scan and BIST arcs from the top.
     - minor
     - Views from constraints with no case analysis and no driving cell, one
       corner per session, and flat timing in every mode at both corners.
     - slice views of slice-final-2, written one corner a session in the
       model mode; flat timing on top-route-4 read func setup 80 ps worse
       than the run through the views, on a top net with 1.63 ns of slew
       at a slice input, which the views do not limit; the top's SDC now
       limits slew on the whole design. Flat timing of top-route-6, with
       the slices' registers on the top's mean: func setup -66.2 ps at SS
       on the update inputs, against -43.7 ps in the sign-off run (-118.7 ps
       in top-route-5); top-route-14: -15.5 ps at SS on the update inputs,
       whose sign-off setup is +8.6 ps, since flat timing's reference is
       24.1 ps later. top-route-15 sets the slices' registers on the top's
       mean at SS by SLVT buffers in their clock trunk: flat timing passes
       in every mode at both corners (+6.2 ps of setup at SS outside the
       lockup latches, hold +5.9 ps at FF)
   * - R14
     - The first copy is accepted at edge 12, so one stage is spare against
       the limit of 13, not two.
     - minor
     - ``first_copy_cycles`` counts from acceptance to acceptance, and the
       specification states one spare stage.
     - every bench run (``first_copy_cycles``), bench run workload
   * - R15
     - 24,000 cells in 2,890 um2 would need 0.120 um2 per cell, while the
       4,200 scan flops alone take 0.365 um2 each. The slice outline was too
       small.
     - minor
     - The slice outline, about 11,400 um2, is fixed from the first placed
       and repaired slice.
     - runs slice-place-2 and slice-final-1 (58.4% of the core routed)
   * - S1
     - In the shift mode's constraints ``test_mode`` is held at 1, and it
       drives the test enable of every clock gate. No edge passes those gates
       in OpenSTA, so shift hold between flops behind different gates is
       never checked.
     - serious
     - In shift only ``scan_enable`` and the clock-mux selects are set by
       case analysis, and ``test_mode`` stays free at the clock gates. Every
       scan flop and lockup latch must have a ``tck`` clock.
     - early signoff run in shift mode at both levels (every register
       clocked); shift hold at FF passes in the slice's whole run
       (slice-final-2) and in the top's (top-route-15, +1.92 ps at FF;
       top-route-14, +1.97 ps;
       top-route-11, +2.0 ps;
       top-route-10 failed by 2.3 ps on the update inputs)
   * - S2
     - With synchronous resets only, an asserted ``trst_n`` resets nothing
       while ``tck`` is stopped. A TAP request flop that powers up at 1
       starts BIST.
     - serious
     - The TAP's state, instruction and request flops reset asynchronously
       from the synchronized ``trst_n``.
     - bench run registers (power-up with ``trst_n`` low and ``tck`` stopped)
   * - S3
     - A BIST start takes the macros while accepted lookups are still queued
       in the slices, so their copies are lost or read from test patterns.
     - serious
     - The controller closes the ports and waits for the block to drain
       (slice ``idle`` outputs, skid buffers, dispatcher and copy buffers)
       before it asserts ``bist_active``.
     - bench run bist (with lookups queued)
