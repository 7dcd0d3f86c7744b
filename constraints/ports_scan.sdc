set inputs [get_ports {scan_in[*] scan_en scan_mode}]
set outputs [get_ports {scan_out[*]}]

set_input_delay {*}$core_outside -max $budget(scan) $inputs
set_input_delay {*}$core_outside -min 0 $inputs
set_output_delay {*}$core_outside -max $budget(scan) $outputs
set_output_delay {*}$core_outside -min 0 $outputs
