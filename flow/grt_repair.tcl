# REPAIR ON GLOBAL ROUTES
# The stock hold repair never ends once only endpoints that it cannot fix are
# left, so it is switched off (SKIP_INCREMENTAL_REPAIR) and the hold pass here
# is bounded by a buffer count.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose

# HOLD
# Scan inputs that fail hold get a buffer of their own first, so that the
# repair can delay them without touching the functional loads of their net.
proc grt_hold_pins { limit } {
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $limit -group_path_count 10000 -endpoint_path_count 1] {
    lappend pins [get_property $path endpoint]
  }
  return $pins
}

set scan_inputs 0
foreach pin [grt_hold_pins $::env(HOLD_SLACK_MARGIN)] {
  if { [get_property $pin lib_pin_name] ne "SI" } {
    continue
  }
  set net [get_nets -of_objects $pin]
  if { [llength [get_pins -of_objects $net -filter "direction == input"]] < 2 } {
    continue
  }
  insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name grt_scan_hold_$scan_inputs -net_name grt_scan_hold_net_$scan_inputs
  incr scan_inputs
}
puts "hold: $scan_inputs scan inputs on shared nets given a buffer of their own"
estimate_parasitics -global_routing

# The bound ends the pass with RSZ-0060, which is expected.
if { [catch { repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 1.0 -verbose } message] } {
  if { ![string match "*RSZ-0060*" $message] } {
    error $message
  }
  puts "hold: the repair stopped at its buffer bound"
}
estimate_parasitics -global_routing

# Endpoints with under 40 ps of setup slack are left to the ECO, because a
# hold buffer at the endpoint can break their setup.
set mended 0
set left {}
for { set pass 0 } { $pass < 4 } { incr pass } {
  set pins {}
  foreach pin [grt_hold_pins 0] {
    if { [get_property $pin slack_max] < 40.0 } {
      dict set left [get_full_name $pin] 1
    } else {
      lappend pins $pin
    }
  }
  if { [llength $pins] == 0 } {
    break
  }
  foreach pin $pins {
    insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name grt_hold_$mended -net_name grt_hold_net_$mended
    incr mended
  }
  estimate_parasitics -global_routing
}
puts "hold: $mended buffers ahead of endpoints that the repair left, [dict size $left] endpoints left for want of setup slack"

global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
