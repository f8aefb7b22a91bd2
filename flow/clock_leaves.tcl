# LEAF BUFFERS AMID THEIR REGISTERS
# A leaf buffer over 8 um from its registers' centre is fixed on the site of
# the register nearest that centre, because the legaliser can push it across
# a macro. The cells that it covers are legalised around it.
set block [ord::get_db_block]
set leaf_dbu [$block getDbUnitsPerMicron]
set leaf_limit [expr { 8 * $leaf_dbu }]
set leaf_site [[lindex [$block getRows] 0] getSite]
set leaf_site_width [$leaf_site getWidth]
set leaf_core_x [[$block getCoreArea] xMin]

proc leaf_centre { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Fixed cells (taps, macros) and the buffers already moved, by 2 um bin
set ::leaf_bin [expr { 2 * $leaf_dbu }]
set ::leaf_fixed {}
proc leaf_add_fixed { x0 y0 x1 y1 } {
  for { set bx [expr { $x0 / $::leaf_bin }] } { $bx <= $x1 / $::leaf_bin } { incr bx } {
    for { set by [expr { $y0 / $::leaf_bin }] } { $by <= $y1 / $::leaf_bin } { incr by } {
      dict lappend ::leaf_fixed $bx,$by [list $x0 $y0 $x1 $y1]
    }
  }
}
proc leaf_overlaps { x0 y0 x1 y1 } {
  for { set bx [expr { $x0 / $::leaf_bin }] } { $bx <= $x1 / $::leaf_bin } { incr bx } {
    for { set by [expr { $y0 / $::leaf_bin }] } { $by <= $y1 / $::leaf_bin } { incr by } {
      if { ![dict exists $::leaf_fixed $bx,$by] } {
        continue
      }
      foreach box [dict get $::leaf_fixed $bx,$by] {
        lassign $box a0 b0 a1 b1
        if { $x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1 } {
          return 1
        }
      }
    }
  }
  return 0
}

set leaf_buffers {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if { [$inst getMaster] != "NULL" && ($status == "FIRM" || $status == "LOCKED" || [[$inst getMaster] isBlock]) } {
    set box [$inst getBBox]
    leaf_add_fixed [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    continue
  }
  if { ![string match BUF* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if { $net == "NULL" || [$net getSigType] != "CLOCK" } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [$iterm getInst]
    }
  }
  set leaf [expr { [llength $loads] > 0 }]
  foreach load $loads {
    if { ![[$load getMaster] isSequential] || [[$load getMaster] isBlock] } {
      set leaf 0
    }
  }
  if { $leaf } {
    lappend leaf_buffers [list $inst $loads]
  }
}

set leaf_moved {}
set leaf_worst_before 0
foreach row $leaf_buffers {
  lassign $row inst loads
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [leaf_centre [$load getBBox]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr { $sum_x / [llength $loads] }]
  set centre_y [expr { $sum_y / [llength $loads] }]
  lassign [leaf_centre [$inst getBBox]] x y
  set distance [expr { abs($x - $centre_x) + abs($y - $centre_y) }]
  set leaf_worst_before [expr { max($leaf_worst_before, $distance) }]
  if { $distance <= $leaf_limit } {
    continue
  }
  set nearest [lindex $loads 0]
  set best 1e18
  foreach load $loads {
    lassign [leaf_centre [$load getBBox]] lx ly
    set d [expr { abs($lx - $centre_x) + abs($ly - $centre_y) }]
    if { $d < $best } {
      set best $d
      set nearest $load
    }
  }
  lassign [$nearest getLocation] target_x target_y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set placed 0
  foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10 12 -12 16 -16} {
    set x [expr { $leaf_core_x + (($target_x - $leaf_core_x) / $leaf_site_width + $shift) * $leaf_site_width }]
    if { ![leaf_overlaps $x $target_y [expr { $x + $width }] [expr { $target_y + $height }]] } {
      set placed 1
      break
    }
  }
  if { !$placed } {
    puts "leaf buffer [$inst getName]: no free site amid its registers, left in place"
    continue
  }
  $inst setOrient [$nearest getOrient]
  $inst setLocation $x $target_y
  $inst setPlacementStatus FIRM
  leaf_add_fixed $x $target_y [expr { $x + $width }] [expr { $target_y + $height }]
  lappend leaf_moved $inst
}
if { [llength $leaf_moved] > 0 } {
  detailed_placement
  foreach inst $leaf_moved {
    $inst setPlacementStatus PLACED
  }
}
puts [format "leaf buffers: %d of %d moved amid their registers, farthest was %.1f um from their centre" \
  [llength $leaf_moved] [llength $leaf_buffers] [expr { $leaf_worst_before / double($leaf_dbu) }]]
