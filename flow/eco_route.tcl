# CHANGED NETS ONLY
# The nets that the round changed have no wires, and the router routes them
# among the kept wires of every other net.
source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(ECO_ROUND)
load_design 5_2_eco_${round}_placed.odb 5_1_grt.sdc
set block [ord::get_db_block]

# EVERY NET
# With ECO_ROUTE_ALL set, every wire is removed, clock nets too, because kept
# wires put the detailed router in its slow incremental mode. Every net is
# then routed again along its global route, and extraction after the route
# reads the tree again.
if { $::env(ECO_ROUTE_ALL) } {
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: every net is routed again"
}

detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_${round}_drc.rpt -verbose 1
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_2_eco_${round}.odb
exit
