# =============================================================================
# port_budget.tcl
# Slice port budgets, revised from the placed top
# =============================================================================

# Every crossing between the slice and the top runs from register to register
# with only wire and repeaters between. The first assumption was 350 ps each
# way. The placed top delivers the broadcast requests and the slice reset up
# to 561 ps after the clock at the outer slices, so inputs now get 560 ps.
# Copy beats leave 332 ps for the wire to the copy buffers, so outputs keep
# 350 ps.
set slice_input_delay  560
set slice_output_delay 350
