set inputs [get_ports {pt_in_data[*] pt_in_side[*]}]
set outputs [get_ports {pt_out_data[*] pt_out_side[*]}]

set_input_delay {*}$core_outside -max $budget(pass) $inputs
set_input_delay {*}$core_outside -min 0 $inputs
set_output_delay {*}$core_outside -max $budget(pass) $outputs
set_output_delay {*}$core_outside -min 0 $outputs
