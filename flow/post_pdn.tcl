set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { [$die dx] / double($dbu) }]
set die_height [expr { [$die dy] / double($dbu) }]

# BUMPS
# The checkerboard that the grid in pdn.tcl was built for.
set bump_pitch 50.0
set bump_columns [expr { int(($die_width - 20) / $bump_pitch) + 1 }]
set bump_rows [expr { int(($die_height - 20) / $bump_pitch) + 1 }]
set bump_x [expr { ($die_width - ($bump_columns - 1) * $bump_pitch) / 2 }]
set bump_y [expr { ($die_height - ($bump_rows - 1) * $bump_pitch) / 2 }]

# M6 TO M8 STACKS
# One V6 and one V7 cut every 2.112 um along each M8 strap, on the free M7
# track just east of a reserved one (x = 0.080 + 2.112k um), so the track
# beside it stays open for signals. A short M7 patch meets the layer's
# minimum area.
set stack_pitch [expr { round(2.112 * $dbu) }]
set stack_x0 [expr { [$die xMin] + round(0.080 * $dbu) }]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set m7 [$tech findLayer M7]
set patch_x [expr { round(0.016 * $dbu) }]
set patch_y [expr { round(0.040 * $dbu) }]
set margin [expr { round(0.2 * $dbu) }]

foreach net_name {VDD VSS} {
  foreach layer {M6 M8 M9} {
    set straps($net_name,$layer) {}
  }
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getWireShapeType] != "STRIPE" } {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if { [info exists straps($net_name,$layer)] } {
        lappend straps($net_name,$layer) $box
      }
    }
  }
}

set stacks 0
foreach net_name {VDD VSS} {
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  foreach upper $straps($net_name,M8) {
    set y [expr { ([$upper yMin] + [$upper yMax]) / 2 }]
    foreach lower $straps($net_name,M6) {
      if { $y <= [$lower yMin] || $y >= [$lower yMax] } {
        continue
      }
      set x_min [expr { max([$upper xMin], [$lower xMin]) + $margin }]
      set x_max [expr { min([$upper xMax], [$lower xMax]) - $margin }]
      set k [expr { ($x_min - $stack_x0 + $stack_pitch - 1) / $stack_pitch }]
      for { set x [expr { $stack_x0 + $k * $stack_pitch }] } { $x <= $x_max } { incr x $stack_pitch } {
        odb::dbSBox_create $swire $via67 $x $y STRIPE
        odb::dbSBox_create $swire $via78 $x $y STRIPE
        odb::dbSBox_create $swire $m7 [expr { $x - $patch_x }] [expr { $y - $patch_y }] \
          [expr { $x + $patch_x }] [expr { $y + $patch_y }] STRIPE
        incr stacks
      }
    }
  }
}
puts "M6 to M8 stacks: $stacks"

# FEED POINTS
# Every M9 strap of a bump's rail under its pad is a feed point at sign-off.
set sources [open $::env(REPORTS_DIR)/power_sources.toml w]
foreach net_name {VDD VSS} {
  set points {}
  for { set column 0 } { $column < $bump_columns } { incr column } {
    for { set row 0 } { $row < $bump_rows } { incr row } {
      set rail [expr { ($column + $row) % 2 == 0 ? "VDD" : "VSS" }]
      if { $rail != $net_name } {
        continue
      }
      set x [expr { $bump_x + $column * $bump_pitch }]
      set y [expr { $bump_y + $row * $bump_pitch }]
      foreach box $straps($net_name,M9) {
        set strap_x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
        set half_width [expr { ([$box xMax] - [$box xMin]) / 2.0 / $dbu }]
        if { abs($strap_x - $x) <= 10.0 - $half_width } {
          lappend points [format {["M9", %.3f, %.3f]} $strap_x $y]
        }
      }
    }
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
}
close $sources
puts [format "bumps: %d columns from x = %.3f um, %d rows from y = %.3f um" $bump_columns $bump_x $bump_rows $bump_y]
