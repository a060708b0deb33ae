# Engine number on the ring, scan shift mode

# Release 1.0's constraints, then the engine number ports on the ring inputs' budget
source constraints/obe_engine.shift.sdc

set engine_number [get_ports {ring_in_engine_number[*]}]
set_input_delay {*}$ring -max 5000 $engine_number
set_input_delay {*}$ring -min 0 $engine_number
