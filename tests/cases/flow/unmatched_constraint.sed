$a\
set_false_path -hold -to [get_ports egr_command_valid]
