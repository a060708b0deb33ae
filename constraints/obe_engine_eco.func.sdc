# Engine number on the ring, functional mode

# Release 1.0's constraints, then the engine number ports on the ring inputs' budget
source constraints/obe_engine.func.sdc

# The engine number is tied by the chip, but it is compared with each frame in the ring cycle, so it takes the ring
# inputs' budget rather than a static exception.
set engine_number [get_ports {ring_in_engine_number[*]}]
set_input_delay {*}$ring -max 5000 $engine_number
set_input_delay {*}$ring -min 0 $engine_number
