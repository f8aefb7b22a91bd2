# REPAIRED DATABASE
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_eco_placed.odb 5_1_grt.sdc
set block [ord::get_db_block]

# PINS WITHOUT ACCESS
# The router computes pin access again with the old wires in place, and can
# then find no access point on a pin of a net that the ECO did not touch
# (DRT-1231). Such nets lose their wires and are routed again. The list holds
# pins found so in earlier runs and in earlier attempts of this one.
set cleared 0
foreach list_file [split $::env(ECO_PIN_FILES)] {
  if { ![file exists $list_file] } {
    continue
  }
  set channel [open $list_file]
  foreach line [split [read $channel] "\n"] {
    set pin_name [string trim $line]
    if { $pin_name == "" || [string index $pin_name 0] == "#" } {
      continue
    }
    set iterm [$block findITerm $pin_name]
    if { $iterm == "NULL" } {
      utl::warn FLW 950 "no pin $pin_name in the database"
      continue
    }
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  close $channel
}

# A last attempt routes every signal net again along its guides.
if { [info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL) } {
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
}
puts "eco: $cleared more wires removed before detailed routing"

detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt -verbose 1
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
exit
