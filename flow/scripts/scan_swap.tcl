source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] supply_check.tcl]
open_stage 2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm test_se] getNet]

# Every DFFHQN is rebuilt as the SDFH of the same drive and threshold, under its
# own name. odb cannot swap masters whose pin counts differ. Both cells have QN
# only, so the function is unchanged while SE is low.
set swapped 0
foreach inst [insts_of DFFHQNx*] {
  set name [$inst getName]
  regsub {^DFFHQN} [[$inst getMaster] getName] SDFH scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 20 "no scan flop $scan_name for $name"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

set plain [llength [insts_of DFF*]]
if {$plain > 0} {
  utl::error FLW 21 "$plain flops have no scan equivalent"
}
utl::info FLW 22 "$swapped flops swapped to scan flops"
check_supply_pins

write_db $::env(RESULTS_DIR)/3_scan.odb
