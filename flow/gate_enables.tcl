# CLOCK GATE ENABLES
# Each gate that fails gets the cells of its worst enable path moved beside
# it, because a long ENA wire fails the gating check. Their other loads hang
# on a buffer beside the gate, off the path to the gate.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set enable_moves 0
foreach gate [$block getInsts] {
  if { ![string match "ICG*" [[$gate getMaster] getName]] } {
    continue
  }
  set path [find_timing_paths -to [get_pins "[$gate getName]/ENA"] -path_delay max]
  if { $path == "" || [get_property $path slack] >= 0 } {
    continue
  }
  lassign [$gate getLocation] gate_x gate_y
  set path_pins {}
  foreach point [get_property $path points] {
    lappend path_pins [get_property $point pin]
  }
  set path_names [lmap pin $path_pins { get_full_name $pin }]

  foreach pin $path_pins {
    set pin_name [get_full_name $pin]
    set inst [$block findInst [string range $pin_name 0 [expr { [string last "/" $pin_name] - 1 }]]]
    if { $inst == "NULL" || $inst == $gate || [[$inst getMaster] isSequential]
         || [string match "BUF*" [[$inst getMaster] getName]]
         || [get_property $pin direction] ne "output" } {
      continue
    }

    set far {}
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      if { [get_full_name $load] in $path_names } {
        continue
      }
      lappend far $load
    }
    if { [llength $far] > 0 } {
      set location [list [expr { $gate_x / double($dbu) }] [expr { $gate_y / double($dbu) }]]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $far -location $location \
        -buffer_name gate_enable_split_$enable_moves -net_name gate_enable_split_net_$enable_moves
    }
    $inst setLocation $gate_x $gate_y
    incr enable_moves
    puts "enable cell [$inst getName] moved beside [$gate getName], [llength $far] other loads behind a buffer"
  }
}
