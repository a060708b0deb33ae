# Engine with the top-of-book engine tag, scan shift mode

source constraints/obe_engine.shift.sdc

# Engine tag
# The tag registers are on no chain and load the tied engine number in shift too, so no path from those ports into
# the core clock is timed.
set_false_path -from [get_ports {ring_in_engine_number[*]}] -to [get_clocks clk]
