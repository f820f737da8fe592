source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] supply_check.tcl]
open_stage 2_floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# table SRAMs
# Each SRAM draws about 10 mA through its M4 supply bars, and with the core
# grid's M5 straps alone the slice dropped 1.21% on VDD and 1.33% on VSS there,
# so the SRAMs get M5 straps of their own, tied to the M6 straps above.
define_pdn_grid -name table_sram -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid table_sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid table_sram -layers {M4 M5}
add_pdn_connect -grid table_sram -layers {M5 M6}

pdngen
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}

write_db $::env(RESULTS_DIR)/2_pdn.odb
