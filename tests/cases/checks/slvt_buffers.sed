s/^ \(BUF\|INV\|HB\)\([^ ]*\)_ASAP7_75t_\(L\|R\) / \1\2_ASAP7_75t_SL /
