s/^ assign scan_out\[15\] = .*;//
s/(scan_out\[15\]))/(chain_bypass_open))/
/^endmodule/i\
 assign scan_out[15] = scan_in[15];
