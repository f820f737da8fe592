# scan ports on scan_clk
# The chains leave through the same port strip as the link, so they carry its 40 ps too.
port_budget scan_clk [get_ports {test_se test_si[*]}] [expr {3000 + $strip}] [get_ports {test_so[*]}] [expr {3000 + $strip}]
