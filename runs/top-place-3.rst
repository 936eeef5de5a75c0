==================================================
top-place-3: local resets and registered crossings
==================================================

This run placed the top after the two rounds of RTL changes recorded in
top-place-2: local reset copies, a register file that reads one edge after it
selects, BIST results from registered slice outputs, per-slot copy selects,
the parity check one stage after the skid buffers, a BIST broadcast register
for each half of the strip, and slice credits and beats landing in plain
registers. The slice was unchanged. The stage report::

    STAGE mgt_top place utilization 63.6%
    STAGE mgt_top place instances 40919
    STAGE mgt_top place setup WNS -134.5 TNS -1536.0 hold WNS 0.8 ps
    STAGE mgt_top 4_place 830 s

The failing endpoints, grouped by start and end point::

    10  -134.5  u_regfile.u_ring_request_sync.sync_out -> u_regfile.read_staged
     1   -88.5  scan_lockup_30_31/Q -> u_slice7/scan_in
     1   -72.9  scan_lockup_2_3/Q -> u_slice0/scan_in
     1   -65.1  scan_lockup_31_32/Q -> u_slice7/scan_in
     1   -10.9  copy0_ready -> u_regfile.copies_event

The register file's read multiplexer still hung off the request synchronizer
through the ring-or-TAP address select. The read now runs from a staged
address register, one edge after the selection. The lockup latches that enter
the slices sat beside the last top flop of their segment and spent their low
phase crossing the band; the placement stage now moves each one beside its
slice's ``scan_in`` pin, as it already did for the latches at ``scan_out``.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-2
     - top-place-3
   * - WNS (ps)
     - -728.8
     - -134.5
   * - TNS (ps)
     - -410,044
     - -1,536
   * - Failing endpoints
     - about 1,500
     - 44
   * - Placed instances
     - 40,867
     - 40,919
