set inputs [get_ports {ring_in_valid ring_in_data[*] ring_node_id[*]}]
set outputs [get_ports {ring_out_valid ring_out_data[*]}]

set_input_delay {*}$ring_outside -max $budget(ring) $inputs
set_input_delay {*}$ring_outside -min 0 $inputs
set_output_delay {*}$ring_outside -max $budget(ring) $outputs
set_output_delay {*}$ring_outside -min 0 $outputs
