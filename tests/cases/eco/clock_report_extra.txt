slow clk register 28762 sinks, earliest 286.0 ps
