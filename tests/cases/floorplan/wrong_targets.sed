s/^set core_aspect .*/set core_aspect 1.5/
s/^set scan_chain_count .*/set scan_chain_count 15/
s/^set signal_layers .*/set signal_layers M2-M8/
s/^set die_width .*/set die_width 190.35/
