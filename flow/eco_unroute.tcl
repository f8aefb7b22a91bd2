# PINS WITHOUT ACCESS
# The router found no access point on a pin of an unchanged cell whose net
# it had to route again (DRT-1231), which stops it. Every signal net with a
# pin on a cell within 2 um of that cell loses its wires here, so that the
# kept wires around the pin no longer block its access on the next attempt.
source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(ECO_ROUND)
load_design 5_2_eco_${round}_placed.odb 5_1_grt.sdc
set block [ord::get_db_block]
set reach [expr { 2 * [$block getDbUnitsPerMicron] }]

set cells {}
foreach pin [split [string trim [exec cat $::env(RESULTS_DIR)/5_2_eco_${round}_no_access]] "\n"] {
  set inst [$block findInst [string range $pin 0 [expr { [string last / $pin] - 1 }]]]
  if { $inst == "NULL" } {
    utl::error FLW 943 "no cell for pin $pin"
  }
  lappend cells $inst
}

set destroyed 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach cell $cells {
    set near [$cell getBBox]
    if { [$box xMax] < [$near xMin] - $reach || [$box xMin] > [$near xMax] + $reach
         || [$box yMax] < [$near yMin] - $reach || [$box yMin] > [$near yMax] + $reach } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    break
  }
}
puts "eco: [llength $cells] cells without pin access, $destroyed wires removed around them"

orfs_write_db $::env(RESULTS_DIR)/5_2_eco_${round}_placed.odb
exit
