s/^  localparam int FLOWS = 1024;/  parameter int FLOWS = 1024;/
s/^  qm_top dut (/  qm_top #(.FLOWS(FLOWS)) dut (/
/^  `include "qm_tb_tests.svh"/a\  `include "all_flows.svh"
/^      "reset_sweep": test_reset_sweep();/a\      "all_flows": test_all_flows();
