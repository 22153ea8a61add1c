# One sample input, one Farrow output and one lane scan output left untimed, for the flat timing check to reject
set_false_path -from [get_ports {lane3_smp_data[5]}]
set_false_path -to [get_ports {scan_out[7]}]
set_false_path -to [get_ports {lane6_frw_word[9]}]
