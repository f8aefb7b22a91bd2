# REPAIRED DATABASE
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_eco_placed.odb 5_1_grt.sdc
set block [ord::get_db_block]

# EVERY SIGNAL NET AGAIN
# With the old wires kept, the router computes pin access again and stopped
# on pins of nets that the ECO had not touched (DRT-1231, runs base and eco).
# Every signal net is therefore routed again along its global route.
set cleared 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco: $cleared wires removed before detailed routing"

detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt -verbose 1
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
exit
