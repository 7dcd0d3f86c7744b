set inputs [get_ports {egr_credit[*]}]
set outputs [get_ports {egr_cmd_valid egr_cmd_data[*]}]

set_input_delay {*}$core_outside -max $budget(egress) $inputs
set_input_delay {*}$core_outside -min 0 $inputs
set_output_delay {*}$core_outside -max $budget(egress) $outputs
set_output_delay {*}$core_outside -min 0 $outputs
