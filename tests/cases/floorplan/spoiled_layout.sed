/ fakeram7_2048x39 + /s/ ) FN ;$/ ) N ;/
/^    - pt_out_data\[7\] + NET /,/;$/s/+ LAYER M[0-9]/+ LAYER M8/
/- PLACEMENT + SOFT RECT/d
/^DIEAREA/s/( 0 0 ) ( [0-9]* /( 0 0 ) ( 190350 /
