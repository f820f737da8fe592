# scan ports on scan_clk
port_budget scan_clk [get_ports {test_se test_si_top[*] test_si_slc[*]}] 3000 [get_ports {test_so_top[*] test_so_slc[*]}] 3000
