=========================================================
top-place-6: the register file reads both addresses ahead
=========================================================

This run placed the top after one change to the register file. The ring and
the TAP each hold their address steady while their request is high, so each
now has a read multiplexer of its own, and the ring request synchronizer's
output only chooses between the two 32-bit values in front of
``read_staged``. In top-place-5 that output chose the address, and the choice
then passed through the whole read multiplexer in the same cycle. The access
is still selected and read at one edge and answered at the next, so the
answering edge within a core reset is unchanged. The top bench passed all
twelve runs on this RTL before the run (signoff bench, 17 of 17 items).

The stage report::

    STAGE mgt_top place instances 41821
    STAGE mgt_top place setup WNS -0.9 TNS -1.6 hold WNS 13.9 ps
    STAGE mgt_top 4_place 725 s

The two endpoints left are a copy-bus ready input into the copy counter's
event register (-0.9 ps) and ``copy0_valid``, which is gated by the core
reset synchronizer's output (-0.7 ps). Both are within the 50 ps allowed at
placement and go to repair after the clock tree.

The table compares the run with top-place-5.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-5
     - top-place-6
   * - WNS (ps)
     - -134.5
     - -0.9
   * - TNS (ps)
     - -1,281
     - -1.6
   * - Failing endpoints
     - 14
     - 2
   * - Instances after placement
     - 41,024
     - 41,821
   * - Cells after synthesis
     - about 24,700
     - 25,188
   * - Utilization
     - 63.6%
     - 63.6%

Hold at placement is read with ideal clocks and is only indicative. The
register file now has a second 32-bit read multiplexer, about 500 cells of
the 25,188.
