# =============================================================================
# clock_limit.sdc
# Clock-path slew limit that the stand-in slice misses
# =============================================================================

create_clock -name core_clk -period 1000 [get_ports clk]
set_input_transition 40 [get_ports clk]

# Below any slew that a clock pin can see, so every clock pin is over.
set_max_transition -clock_path 1 [get_clocks core_clk]
