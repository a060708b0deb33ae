# Engine with the top-of-book engine tag, functional mode

source constraints/obe_engine.func.sdc

# Engine tag
# The chip ties ring_in_engine_number, so the tag registers on clk only ever load the value they hold, and no path
# from those ports into the core clock is timed.
set_false_path -from [get_ports {ring_in_engine_number[*]}] -to [get_clocks clk]
