# ROUTED DATABASE AND PARASITICS
# The dont-use list is set again, since the ECO otherwise takes HB4xp67 delay
# cells for hold. The design is loaded without constraints, and the flow's
# SDC is read once the extracted wires are, so that the port budgets count
# from a register at the mean clock arrival of the routed tree, as sign-off
# counts them. The SDC written at global route names a register chosen on
# estimated wires, and OpenSTA cannot replace an input delay that has a
# reference pin.
proc eco_load { odb spef } {
  load_design $odb 5_2_eco_unconstrained.sdc
  set_dont_use $::env(DONT_USE_CELLS)
  global_route -start_incremental
  estimate_parasitics -global_routing
  foreach scene [sta::scenes] {
    read_spef -corner $scene $::env(RESULTS_DIR)/$spef
  }
  eco_constrain
}

proc eco_constrain {} {
  set ::clock_tree_built 1
  source $::env(SVM_FLOW_SDC)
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
# Only new and resized cells may move, because the router can stop on a
# moved cell's pin without an access point (DRT-1231).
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
  set changed [dict create]
  set destroyed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $cells_before $name]
         && [dict get $cells_before $name] == [list [[$inst getMaster] getName] [$inst getLocation]] } {
      continue
    }
    dict set changed $name 1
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
  set neighbours [eco_clear_neighbours $block $changed]
  puts "eco: [dict size $changed] cells new, moved or resized, $rewired nets rewired, $destroyed wires removed for routing again"
  puts "eco: $neighbours signal nets of those cells removed for routing again"
  return [expr { [dict size $changed] + $rewired }]
}

# NEIGHBOURS OF CHANGED CELLS
# The signal nets of unchanged cells within half a micron of a changed cell
# are routed again too. Kept wires at their pins crowd the pins of new cells
# beside them: on one placement, a route of the changed nets alone kept 861
# M1 spacing markers through two passes, where a route of every net had 27
# (M1 carries no wire, so these are pin vias and their enclosures). The
# router also stops on the SE and SI pins of kept scan nets once it rips them
# up (DRT-1231). Clock nets keep their wires, so that the tree stays as
# extracted, and so do the SRAMs' nets.
proc eco_clear_neighbours { block changed } {
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr { $dbu / 2 }]
  set size [expr { 2 * $dbu }]
  set bins [dict create]
  foreach inst [$block getInsts] {
    if { [dict exists $changed [$inst getName]] || [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    for { set bx [expr { [$box xMin] / $size }] } { $bx <= [$box xMax] / $size } { incr bx } {
      for { set by [expr { [$box yMin] / $size }] } { $by <= [$box yMax] / $size } { incr by } {
        dict lappend bins $bx,$by $inst
      }
    }
  }
  set neighbours [dict create]
  dict for {name flag} $changed {
    set box [[$block findInst $name] getBBox]
    set x0 [expr { [$box xMin] - $margin }]
    set x1 [expr { [$box xMax] + $margin }]
    set y0 [expr { [$box yMin] - $margin }]
    set y1 [expr { [$box yMax] + $margin }]
    for { set bx [expr { $x0 / $size }] } { $bx <= $x1 / $size } { incr bx } {
      for { set by [expr { $y0 / $size }] } { $by <= $y1 / $size } { incr by } {
        if { ![dict exists $bins $bx,$by] } {
          continue
        }
        foreach inst [dict get $bins $bx,$by] {
          set other [$inst getBBox]
          if { [$other xMax] >= $x0 && [$other xMin] <= $x1 && [$other yMax] >= $y0 && [$other yMin] <= $y1 } {
            dict set neighbours [$inst getName] $inst
          }
        }
      }
    }
  }
  set destroyed 0
  dict for {name inst} $neighbours {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] && [$net getSigType] != "CLOCK" && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
  }
  puts "eco: [dict size $neighbours] unchanged cells beside them"
  return $destroyed
}
