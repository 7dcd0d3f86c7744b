set inputs [get_ports {ing_desc_valid ing_desc_data[*] ing_free_ready}]
set outputs [get_ports {ing_desc_ready ing_free_valid ing_free_ptr[*]}]

set_input_delay {*}$core_outside -max $budget(ingress) $inputs
set_input_delay {*}$core_outside -min 0 $inputs
set_output_delay {*}$core_outside -max $budget(ingress) $outputs
set_output_delay {*}$core_outside -min 0 $outputs
