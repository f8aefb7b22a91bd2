# REPAIR ON GLOBAL ROUTES
# The stock repair at this stage is switched off (SKIP_INCREMENTAL_REPAIR),
# since its hold pass never ended in run leaves: once only endpoints that it
# cannot mend were left (a scan input whose driver also feeds setup-critical
# logic, an SRAM address pin), it added buffers elsewhere without end, 1,700
# in 900 passes: a buffer that splits a weak driver's load speeds up the
# path as much as it delays it. Its pass limits do not stop it, so here the
# hold pass is bounded by a buffer count, and each endpoint left gets a hold
# buffer of its own ahead of its pin.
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

# An endpoint with less than 40 ps of setup slack is left to the ECO: a
# mend buffer on bank 2's write_data_q[86] took its setup to -47.4 ps.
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
