# PINS WITHOUT ACCESS
# The router found no access point on a pin of a net whose wires it kept
# (DRT-1231), which stops it. Every signal net on that pin's cell loses its
# wires here, so that the next attempt computes its access afresh.
source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(ECO_ROUND)
load_design 5_2_eco_${round}_placed.odb 5_1_grt.sdc
set block [ord::get_db_block]

set destroyed 0
foreach pin [split [string trim [exec cat $::env(RESULTS_DIR)/5_2_eco_${round}_no_access]] "\n"] {
  set inst [$block findInst [string range $pin 0 [expr { [string last / $pin] - 1 }]]]
  if { $inst == "NULL" } {
    utl::error FLW 943 "no cell for pin $pin"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
}
puts "eco: $destroyed wires removed at pins without access"

orfs_write_db $::env(RESULTS_DIR)/5_2_eco_${round}_placed.odb
exit
