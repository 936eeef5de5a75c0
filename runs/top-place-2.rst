===========================================
top-place-2: the core reset crosses the die
===========================================

The first placed top (top-place-1) missed by 904.7 ps, with a hold figure of
-9,991 ps that came from a clock-gating check the timer inferred on the clock
mux select. The SDC now disables that check in the modes where the mux
switches, with the reason written beside it. The repair fanout limit of 8
also cut the TNS by about a third, since repair had been building chains of
up to 30 buffers. The second run reported::

    STAGE mgt_top place instances 40867
    STAGE mgt_top place setup WNS -728.8 TNS -410043.8 hold WNS 4.8 ps
    STAGE mgt_top 4_place 1223 s

Grouping the failing endpoints by start and end point showed that 1,185 of
about 1,500 start at the core reset synchronizer::

    32  -778.5  u_reset_control.u_core_reset_sync.rst_n_out -> u_regfile.tap_read_data
    64  -574.3  u_reset_control.u_core_reset_sync.rst_n_out -> u_bist_control.bist_first_address
   128  -412.3  u_reset_control.u_core_reset_sync.rst_n_out -> u_copy1_output.skid_data
   128  -312.8  u_copy0_output.skid_valid -> u_copy0_output.skid_data

The synchronizer's output was the synchronous reset of nearly every top
register, so one net crossed the 858 um die about three times through some
800 ps of repeaters before it met the register file's read multiplexer. The
other groups were the copy output's 128-bit select after the copy bus ready,
the update parity tree on the skid buffer's enable, and the BIST start and
select reaching the outer slices 800 ps after the clock.

The fix is in the RTL: a registered local reset copy in each unit, kept
through synthesis, a register file that selects and reads at one edge and
commits at the next, BIST results captured from registered slice outputs, and
one valid copy for each 32-bit slot of the copy output. The parity check, the
BIST broadcast and the remaining slice-facing logic follow in a second round.
The top's placed timing after these changes is recorded in the next run.
