source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] supply_check.tcl]
open_stage 2_floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# M9 carries a VDD and a VSS strap every 50 um, under the bump pads of each rail.
# M8 carries no signals and M7 very few, so both are laid dense. Each port FIFO
# draws about 9 mA, and on the sparse M7 and M8 of top-route-2 the path from a
# FIFO to its rail's nearest M9 strap took most of the 8.49% static drop.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 4.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 10.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 and V8 arrays break the cut spacing rules, so both connections
# use wider cut pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices take their supply from M7 onto their M6 pins
define_pdn_grid -name slice -voltage_domains CORE -macro -cells amx_slice -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}

# port FIFOs
# A FIFO's thin M4 supply bars met one M5 strap of each net, so the FIFOs get M5
# straps of their own across the bars, tied to the M6 straps above.
define_pdn_grid -name port_sram -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid port_sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid port_sram -layers {M4 M5}
add_pdn_connect -grid port_sram -layers {M5 M6}

pdngen
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}

write_db $::env(RESULTS_DIR)/2_pdn.odb
