# ROUTED DATABASE AND PARASITICS
# The resizer needs the global router's view of each net it changes, while
# timing is read from the SPEF extracted from the routed database. The flow's
# dont-use list is set as in every stage before, since run eco, which had
# none, took HB4xp67 delay cells for hold.
proc eco_load { odb spef } {
  load_design $odb 5_1_grt.sdc
  set_dont_use $::env(DONT_USE_CELLS)
  global_route -start_incremental
  estimate_parasitics -global_routing
  foreach scene [sta::scenes] {
    read_spef -corner $scene $::env(RESULTS_DIR)/$spef
  }
  set_propagated_clock [all_clocks]
}

proc eco_worst { side } {
  set worst 1e9
  foreach scene [sta::scenes] {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
    set worst [expr { min($worst, $slack) }]
  }
  return $worst
}

# CELLS AND PINS AS ROUTED
proc eco_cells { block } {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

proc eco_net_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# LEGALISATION
# Only new and resized cells may move. The router twice stopped on a pin
# without an access point (DRT-1231) after legalisation had moved 787 cells
# for the new ones (run base).
proc eco_legalise { block cells_before } {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] == "PLACED" && [dict exists $cells_before $name]
         && [lindex [dict get $cells_before $name] 0] == [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# WIRES TO ROUTE AGAIN
# The resizer itself removes the wires of the nets that it rewires and of
# the cells that it resizes. The nets of moved cells, and nets rewired by
# plain database edits, are cleared here. The count of changed cells and
# nets is returned.
proc eco_clear_wires { block cells_before pins_before } {
  set changed 0
  set destroyed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $cells_before $name]
         && [dict get $cells_before $name] == [list [[$inst getMaster] getName] [$inst getLocation]] } {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
  }
  set rewired 0
  dict for {name pins} [eco_net_pins $block] {
    if { [dict exists $pins_before $name] && [dict get $pins_before $name] == $pins } {
      continue
    }
    incr rewired
    set net [$block findNet $name]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: $changed cells new, moved or resized, $rewired nets rewired, $destroyed wires removed for routing again"
  return [expr { $changed + $rewired }]
}
