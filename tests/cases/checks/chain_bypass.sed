s/^ assign scan_out\[15\] = .*;/ assign scan_out[15] = scan_in[15];/
