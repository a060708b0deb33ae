# Constraints with faults

source $::env(GOOD_SDC)

# A port that does not exist
set_false_path -from [get_ports no_such_port]

# An output left without a delay
unset_output_delay -clock clk [get_ports disp_credit]
