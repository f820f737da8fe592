/^  PIN fab_clk$/,/^  END fab_clk$/s/LAYER M5 ;/LAYER M4 ;/
