source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SVM_ROOT)/flow/eco_common.tcl
set round $::env(ECO_ROUND)
eco_load 5_2_eco_${round}_clocks.odb 5_2_eco_[expr { $round - 1 }].spef

set block [ord::get_db_block]

# SCAN ENABLE
# Sign-off holds scan_en constant in both modes, so its buffer tree carries
# no timed path, only slew and load limits. When only the changed nets are
# routed again (ECO_ROUTE_ALL=0), the repair leaves that tree as routed, since
# the router stops on scan enable pins without access points (DRT-1231) when a
# scan enable net is among the changed nets. When every net is routed again,
# the tree is repaired like any other.
set scan_nets {}
set scan_cells {}
if { !$::env(ECO_ROUTE_ALL) } {
  set scan_nets [list [[$block findBTerm scan_en] getNet]]
}
for { set i 0 } { $i < [llength $scan_nets] } { incr i } {
  set net [lindex $scan_nets $i]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
      continue
    }
    $inst setDoNotTouch 1
    lappend scan_cells $inst
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        lappend scan_nets [$output getNet]
      }
    }
  }
}
if { !$::env(ECO_ROUTE_ALL) } {
  puts "eco: scan enable tree of [llength $scan_nets] nets and [llength $scan_cells] buffers left as routed"
}

set cells_before [eco_cells $block]
set pins_before [eco_net_pins $block]

set setup [eco_worst max]
set hold [eco_worst min]
puts [format "eco: round %d before repair, setup %.1f ps, hold %.1f ps" $round $setup $hold]

# REPAIR
# Slack here is read on the extracted wires at SS, TT and FF, and new nets on
# their global routes. The route of every net that follows moves every path
# (by up to 34 ps of setup and 8 ps of hold at FF on run trunk-eco), hence
# margins of 20 ps of setup, 10 ps of hold and 15% of slew and load. Hold comes
# last, so that a setup repair cannot undo it, and covers the shift paths too,
# since the flow's constraints leave scan_en free. Gate cloning is left out,
# since it rewires nets far from the path.
set setup_margin 20.0
set hold_margin 10.0
repair_design -slew_margin 15 -cap_margin 15
if { $setup < $setup_margin } {
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_gate_cloning
}
# The hold pass is bounded by a buffer count, because it never ends once only
# endpoints that it cannot fix are left. The bound ends it with RSZ-0060.
if { [eco_worst min] < $hold_margin } {
  if { [catch { repair_timing -hold -hold_margin $hold_margin -skip_last_gasp -skip_gate_cloning -max_buffer_percent 1.0 } message] } {
    if { ![string match "*RSZ-0060*" $message] } {
      error $message
    }
    puts "eco: round $round hold repair stopped at its buffer bound"
  }
}
puts [format "eco: round %d after repair, setup %.1f ps, hold %.1f ps on the global routes of new nets" \
  $round [eco_worst max] [eco_worst min]]

eco_legalise $block $cells_before
set changes [eco_clear_wires $block $cells_before $pins_before]

set edits_file [open $::env(RESULTS_DIR)/5_2_eco_${round}_clock_edits]
set clock_edits [string trim [read $edits_file]]
close $edits_file
if { $changes == 0 && $clock_edits == 0 } {
  puts "eco: round $round changes nothing"
  exit
}
# A failed incremental route falls back to a global route of every net, since
# it can stop on a heap underflow (GRT-0183). The kept wires stay as they are.
if { [catch { global_route -end_incremental -allow_congestion } message] } {
  puts "eco: incremental global route failed ($message), every net is routed globally again"
  global_route -allow_congestion
}
foreach net $scan_nets {
  $net setDoNotTouch 0
}
foreach inst $scan_cells {
  $inst setDoNotTouch 0
}
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_${round}_placed.odb
exit
