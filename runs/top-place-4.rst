====================================================
top-place-4: a staged read address moves the problem
====================================================

After top-place-3 the register file's read multiplexer was moved to run from
a staged address register, and the lockup latches entering the slices were
placed beside the slices' ``scan_in`` pins. The stage report::

    STAGE mgt_top place instances 40994
    STAGE mgt_top place setup WNS -214.7 TNS -4579.2 hold WNS 4.3 ps
    STAGE mgt_top 4_place 874 s

The failing endpoints, grouped by start and end point::

    24  -214.7  u_regfile.staged_address -> u_regfile.ring_read_data
    24  -214.1  u_regfile.staged_address -> u_regfile.tap_read_data
     3   -44.8  u_regfile.count_enable -> u_regfile.op_drops

The lockup latch paths into the slices were gone, so that change stays. The
read multiplexer now fed the ring node's and the TAP's read data registers
directly, and those sit near the west region, far from the sources of the
multiplexer (counters and BIST results at the centre of the south band). The
earlier register between them had absorbed that distance.

A further variant put a register after the multiplexer and answered the
access one edge later. The bench rejected it: bench run reset_min reported::

    ERROR 6628.370 ns: ring read of CONTROL with a core reset at offset 8
    returned 00000001, expected 0 (served once, before the reset)

With the longer access, a core reset at that offset caught the access after
it had been read and before it was answered, so it was served again after the
release with the reset value. That variant was dropped, and the register file
went back to the form of top-place-3, which reads at the selecting edge into
a register beside the multiplexer.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-3
     - top-place-4
   * - WNS (ps)
     - -134.5
     - -214.7
   * - TNS (ps)
     - -1,536
     - -4,579
   * - Lockup latch paths into slices
     - 4 failing, worst -88.5 ps
     - none failing
