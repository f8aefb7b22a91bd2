# CHANGED NETS ONLY
# The nets that the round changed have no wires, and the router routes them
# among the kept wires of every other net.
source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(ECO_ROUND)
load_design 5_2_eco_${round}_placed.odb 5_1_grt.sdc
set block [ord::get_db_block]

# PINS WITHOUT ACCESS POINTS
# The router can stop on a pin of a kept net that has no access point among
# the new cells (DRT-1231). The flow then lists those pins and routes again;
# every signal net of their cells loses its wires, so that the router plans
# their access afresh.
set access_file $::env(RESULTS_DIR)/5_2_eco_${round}_access
if { !$::env(ECO_ROUTE_ALL) && [file exists $access_file] } {
  set stream [open $access_file]
  set pins [lsort -unique [split [string trim [read $stream]] "\n"]]
  close $stream
  set cleared 0
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
    if { $inst == "NULL" } {
      error "eco: no instance for pin $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] || [$net getSigType] == "CLOCK" || [$net getWire] == "NULL" } {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco: [llength $pins] pins without access points, $cleared nets of their cells routed again"
}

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

detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_${round}_drc.rpt -drc_report_iter_step 1 -verbose 1
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_2_eco_${round}.odb
exit
