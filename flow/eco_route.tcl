# CHANGED NETS ONLY
# The nets that the round changed have no wires, and the router routes them
# among the kept wires of every other net.
source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(ECO_ROUND)
load_design 5_2_eco_${round}_placed.odb 5_1_grt.sdc
set block [ord::get_db_block]

# EVERY NET
# When the route of the changed nets fails, every signal net is routed again
# along its global route. The router stopped on pins without access
# (DRT-1231) in all four routes of changed nets in run close, in the first
# pass and in the second optimisation pass, on pins of nets that it had
# ripped up.
if { $::env(ECO_ROUTE_ALL) } {
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: every signal net is routed again"
}

# PIN ACCESS ON KEPT CELLS
# A pin of an unchanged cell on a net routed again found no access point
# when the wires of the cell's other nets were kept (DRT-1231, on scan
# enable pins of flops whose enable net was routed again). Those other nets,
# clocks aside, lose their wires too.
set cells {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] != "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    dict set cells [[$iterm getInst] getName] 1
  }
}
set cleared 0
foreach name [dict keys $cells] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] && [$net getSigType] != "CLOCK" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
}
puts "eco: [dict size $cells] cells on nets to route, $cleared more of their nets cleared"

detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_${round}_drc.rpt -verbose 1
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_2_eco_${round}.odb
exit
