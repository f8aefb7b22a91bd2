# CORNERS, LAYOUT AND PARASITICS
define_corners slow fast
foreach library $::env(SVM_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(SVM_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(SVM_ODB)
read_sdc $::env(SVM_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SVM_SPEF)
}
set_propagated_clock [all_clocks]

# MEAN LATENCIES
# The ctrl_clk mean latency must be within 30 ps of clk's at SS and FF, since
# the two trees share no path. Both are measured as the port budgets measure
# them.
set limit 30.0
set failures 0
foreach corner {slow fast} {
  set clk_mean [mean_clock_arrival clk $corner]
  set ctrl_mean [mean_clock_arrival ctrl_clk $corner]
  set gap [expr { $clk_mean - $ctrl_mean }]
  set verdict pass
  if { $clk_mean <= 0.0 || $ctrl_mean <= 0.0 || abs($gap) > $limit } {
    set verdict FAIL
    incr failures
  }
  puts [format "clock latency %s: clk %.1f ps, ctrl_clk %.1f ps, clk minus ctrl_clk %.1f ps (limit %.0f): %s" \
    $corner $clk_mean $ctrl_mean $gap $limit $verdict]
}
if { $failures > 0 } {
  puts "check-latency: FAIL"
  exit 1
}
puts "check-latency: pass"
