s/^set macro_y_grid .*/set macro_y_grid 0.1/
