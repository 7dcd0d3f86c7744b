s/^  logic \[7:0\] egr_credit_in;$/  logic [7:0] egr_credit_in;\n  logic [7:0] egr_credit_late;/
s/^    egr_credit_in <= egr_credit;$/    egr_credit_late <= egr_credit;\n    egr_credit_in <= egr_credit_late;/
