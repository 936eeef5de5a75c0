====================================================
top-place-5: one path left, the register file's read
====================================================

This run placed the top with the register file of top-place-3 and the entry
lockup latches beside the slices' ``scan_in`` pins, as kept from top-place-4.
The stage report::

    STAGE mgt_top place instances 41024
    STAGE mgt_top place setup WNS -134.5 TNS -1280.9 hold WNS 0.8 ps
    STAGE mgt_top 4_place 1038 s

The failing endpoints, grouped by start and end point::

    10  -134.5  u_regfile.u_ring_request_sync.sync_out -> u_regfile.read_staged
     1   -10.9  copy0_ready -> u_regfile.copies_event
     2    -9.6  g_copy_buffer -> u_bist_control.quiet_count
     1    -0.3  g_copy_buffer -> u_copy1_output.bus_data

The lockup latch paths are closed. What remains is the register file's read:
the ring request synchronizer's output decides between the ring's and the
TAP's address, and that select drives the whole read multiplexer in the same
cycle. The next change is to register the ring-or-TAP choice and the chosen
address before the read (one more edge in an access of many), while keeping
the edge at which an access is answered within a core reset the same as now,
since the three-edge variant of top-place-4 failed bench run reset_min. This
run is the state of the design at the stop.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-3
     - top-place-5
   * - WNS (ps)
     - -134.5
     - -134.5
   * - TNS (ps)
     - -1,536
     - -1,281
   * - Failing endpoints
     - 44
     - 14
