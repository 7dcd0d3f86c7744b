set inputs [get_ports {ret_valid ret_ptr[*]}]
set outputs [get_ports {ret_ready}]

set_input_delay {*}$core_outside -max $budget(return) $inputs
set_input_delay {*}$core_outside -min 0 $inputs
set_output_delay {*}$core_outside -max $budget(return) $outputs
set_output_delay {*}$core_outside -min 0 $outputs
