set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

set core_x [expr { [$core xMin] / double($dbu) }]
set core_y [expr { [$core yMin] / double($dbu) }]
set core_width [expr { [$core dx] / double($dbu) }]
set core_height [expr { [$core dy] / double($dbu) }]

set site [[lindex [$block getRows] 0] getSite]
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]

# MACRO ROWS
# Two rows of four macros. In each row the banks with b[1:0] = 0 and 1, and
# 2 and 3, face each other across a shared pin channel, with the western
# macro mirrored so its pins face east. The upper row leaves 8 um of cell
# rows above it and 8 um between the rows, over the south strip.
set macro_width 16.72
set macro_height 84.0
set channel_width 15.0
set back_gap 4.0
set row_gap 8.0
set top_gap 8.0

set row_width [expr { 4 * $macro_width + 2 * $channel_width + $back_gap }]
set west_width [expr { ($core_width - $row_width) / 2 }]
set position_x [list \
  0.0 \
  [expr { $macro_width + $channel_width }] \
  [expr { 2 * $macro_width + $channel_width + $back_gap }] \
  [expr { 3 * $macro_width + 2 * $channel_width + $back_gap }]]
set upper_y [expr { $core_height - $top_gap - $macro_height }]
set row_y [list [expr { $upper_y - $row_gap - $macro_height }] $upper_y]

proc snap { value pitch } {
  return [expr { round($value / $pitch) * $pitch }]
}

set macros [lmap inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  set inst
}]
if { [llength $macros] != 8 } {
  utl::error FLW 901 "expected 8 macros, found [llength $macros]"
}

foreach macro $macros {
  set name [$macro getName]
  if { ![regexp {g_bank\\?\[(\d)\\?\]} $name -> bank] } {
    utl::error FLW 902 "macro $name is not under g_bank"
  }
  set position [expr { $bank % 4 }]
  set row [expr { $bank / 4 }]
  set orientation [expr { $position % 2 == 0 ? "MY" : "R0" }]

  set x [snap [expr { $west_width + [lindex $position_x $position] }] $site_width]
  set y [snap [lindex $row_y $row] $row_height]
  place_macro -macro_name $name -location [list [expr { $core_x + $x }] [expr { $core_y + $y }]] \
    -orientation $orientation
  $macro setPlacementStatus FIRM
  puts "bank $bank: $name at ($x, $y) in the core, $orientation"
}

# RESERVED M7 TRACKS
# Every third M7 track from the die's left edge is kept free for the top
# level's buses by a routing obstruction over the whole die height. The grid
# and the router both respect it.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_width [$m7 getWidth]
set m7_pitch [expr { round(0.064 * $dbu) }]
set m7_offset [expr { round(0.016 * $dbu) }]
set reserved 0
for { set x [expr { [$die xMin] + $m7_offset }] } { $x + $m7_width / 2 <= [$die xMax] } { incr x [expr { 3 * $m7_pitch }] } {
  odb::dbObstruction_create $block $m7 [expr { $x - $m7_width / 2 }] [$die yMin] \
    [expr { $x + $m7_width / 2 }] [$die yMax]
  incr reserved
}
puts "reserved M7 tracks: $reserved"
