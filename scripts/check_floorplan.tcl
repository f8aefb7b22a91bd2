set failures 0
proc fail { message } {
  global failures
  puts "FAIL: $message"
  incr failures
}

read_db $::env(SVM_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# OUTLINE
# Cells and macros of the first synthesis fill 46% of the core, which is 1.3
# times taller than wide.
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(SVM_SYNTH_ODB)
set synth_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set synth_area [expr { $synth_area + [um [$master getWidth]] * [um [$master getHeight]] }]
}
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set utilisation [expr { 100.0 * $synth_area / $core_area }]
set aspect [expr { double([$core dy]) / [$core dx] }]
puts [format "core %.2f x %.2f um, %.1f%% of it filled at synthesis, aspect %.3f" \
  [um [$core dx]] [um [$core dy]] $utilisation $aspect]
if { abs($utilisation - 46.0) > 1.0 } {
  fail [format "utilisation at synthesis is %.1f%%, not 46%%" $utilisation]
}
if { abs($aspect - 1.3) > 0.02 } {
  fail [format "core aspect is %.3f, not 1.3" $aspect]
}

# MACROS
# Banks 2k (mirrored, pins east) and 2k+1 (pins west) face each other across
# a 15 um channel, banks 0 to 3 in the lower row and 4 to 7 in the upper.
set bank_box [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  if { ![regexp {g_bank\\?\[(\d)\\?\]} [$inst getName] -> bank] } {
    fail "macro [$inst getName] is not a bank"
    continue
  }
  dict set bank_box $bank [$inst getBBox]
  set expected [expr { $bank % 2 == 0 ? "MY" : "R0" }]
  if { [$inst getOrient] != $expected } {
    fail "bank $bank is [$inst getOrient], not $expected"
  }
}
if { [dict size $bank_box] != 8 } {
  fail "[dict size $bank_box] banks, expected 8"
} else {
  for { set bank 0 } { $bank < 8 } { incr bank } {
    set box [dict get $bank_box $bank]
    if { $bank % 4 != 0 } {
      set west [dict get $bank_box [expr { $bank - 1 }]]
      if { [$box yMin] != [$west yMin] } {
        fail "bank $bank is not in one row with bank [expr { $bank - 1 }]"
      }
      set gap [um [expr { [$box xMin] - [$west xMax] }]]
      set expected [expr { $bank % 2 == 1 ? 15.0 : 4.0 }]
      if { abs($gap - $expected) > 0.1 } {
        fail [format "bank %d stands %.3f um east of bank %d, not %.1f" $bank $gap [expr { $bank - 1 }] $expected]
      }
    }
    if { $bank >= 4 && [$box yMin] <= [[dict get $bank_box [expr { $bank - 4 }]] yMax] } {
      fail "bank $bank is not above bank [expr { $bank - 4 }]"
    }
  }
}

# KEEP-OUTS
# No row comes within the 2 um halo of a macro, and every row holds a tap.
set halo [expr { round(2.0 * $dbu) - 1 }]
set taps [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_WELLTAP" } {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if { [dict exists $taps [$box yMin]] } {
    foreach x [dict get $taps [$box yMin]] {
      if { $x >= [$box xMin] && $x < [$box xMax] } {
        set tapped 1
        break
      }
    }
  }
  if { !$tapped } {
    fail "row [$row getName] ([um [$box dx]] um) holds no tap"
  }
  dict for {bank macro} $bank_box {
    if { [$box xMax] > [$macro xMin] - $halo && [$box xMin] < [$macro xMax] + $halo
         && [$box yMax] > [$macro yMin] - $halo && [$box yMin] < [$macro yMax] + $halo } {
      fail "row [$row getName] is inside the halo of bank $bank"
    }
  }
}

# PINS
# Ingest on the west edge in bit order from south to north, the read port on
# the east edge with the response lanes in order, everything else south.
proc pin_box { bterm } {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  if { [llength [$bterm getBPins]] == 0 } {
    fail "pin $name is not placed"
    continue
  }
  lassign [pin_box $bterm] layer x_min y_min x_max y_max
  if { [string match in_* $name] } {
    set edge west
  } elseif { [string match rd_req_* $name] || [string match rd_rsp_* $name] } {
    set edge east
  } else {
    set edge south
  }
  switch $edge {
    west { set on_edge [expr { $x_min == [$die xMin] }] }
    east { set on_edge [expr { $x_max == [$die xMax] }] }
    south { set on_edge [expr { $y_min == [$die yMin] }] }
  }
  if { !$on_edge } {
    fail "pin $name is not on the $edge edge"
  }
  set layers [expr { $edge == "south" ? {M5} : {M4 M6} }]
  if { [lsearch $layers [$layer getName]] < 0 } {
    fail "pin $name is on [$layer getName], not on $layers"
  }
  if { [regexp {^in_data\[(\d+)\]$} $name -> bit] } {
    dict set data_y $bit $y_min
  }
  if { [regexp {^rd_rsp_data\[(\d+)\]$} $name -> bit] } {
    dict set response_y $bit $y_min
  }
}
for { set bit 1 } { $bit < 1152 } { incr bit } {
  if { [dict get $data_y $bit] <= [dict get $data_y [expr { $bit - 1 }]] } {
    fail "in_data\[$bit\] is not north of in_data\[[expr { $bit - 1 }]\]"
  }
}
for { set bit 1 } { $bit < 1024 } { incr bit } {
  if { [dict get $response_y $bit] <= [dict get $response_y [expr { $bit - 1 }]] } {
    fail "rd_rsp_data\[$bit\] is not north of rd_rsp_data\[[expr { $bit - 1 }]\]"
  }
}

# ROUTING LAYERS
# Signals use M1 to M7, and M8 and M9 carry only power.
set config [read [open $::env(SVM_CONFIG)]]
if { ![regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> top_layer] || $top_layer != "M7" } {
  fail "the flow's top signal layer is not M7"
}
# Routed shapes on M8 and M9 are read from the final DEF by make check-m7.

# RESERVED M7 TRACKS
# Every third M7 track from the die's west edge (x = 0.016 + 0.192k um) is
# covered by an obstruction over the whole die height, and no supply shape
# on M7 touches one.
set m7 [$tech findLayer M7]
set pitch [expr { round(0.192 * $dbu) }]
set first [expr { [$die xMin] + round(0.016 * $dbu) }]
set reserved [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] != $m7 } {
    continue
  }
  set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
  if { ($centre - $first) % $pitch != 0 || [$box yMin] > [$die yMin] || [$box yMax] < [$die yMax] } {
    fail "M7 obstruction at x = [um $centre] um is not a whole reserved track"
  }
  dict set reserved $centre $box
}
set tracks [expr { ([$die xMax] - $first) / $pitch + 1 }]
if { [dict size $reserved] != $tracks } {
  fail "[dict size $reserved] reserved M7 tracks, expected $tracks"
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    fail "the design has no $net_name net"
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getTechLayer] != $m7 } {
        continue
      }
      set k [expr { ([$box xMin] - $first) / $pitch }]
      foreach track [list [expr { $first + $k * $pitch }] [expr { $first + ($k + 1) * $pitch }]] {
        if { [$box xMax] > $track - [$m7 getWidth] / 2 - [$m7 getSpacing]
             && [$box xMin] < $track + [$m7 getWidth] / 2 + [$m7 getSpacing] } {
          fail "$net_name M7 shape at x = [um [$box xMin]] um crowds a reserved track"
        }
      }
    }
  }
}

# SCAN CHAINS
# Sixteen chains from scan_in to scan_out. Chain 0 holds every ctrl_clk
# flop and the other fifteen share the clk flops evenly. No chain mixes
# clocks or holds a flop of a reset synchroniser.
proc clock_port { net } {
  while { [llength [$net getBTerms]] == 0 } {
    set next ""
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin [expr { [string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A" }]
      set input [$inst findITerm $pin]
      if { $input != "NULL" } {
        set next [$input getNet]
      }
    }
    if { $next == "" } {
      return ""
    }
    set net $next
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# The scan inputs and the scan_out port reached from a net through buffers
# and inverters.
proc scan_loads { net } {
  set found {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match SDFH* $master] && [[$iterm getMTerm] getName] == "SI" } {
        lappend found $iterm
      } elseif { [string match BUF* $master] || [string match INV* $master] } {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set on_chain [dict create]
set lengths {}
for { set chain 0 } { $chain < 16 } { incr chain } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set clocks {}
  set length 0
  if { $net == "NULL" } {
    fail "chain $chain is not stitched"
    continue
  }
  while { 1 } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      fail "chain $chain forks or breaks after $length flops"
      break
    }
    set load [lindex $loads 0]
    if { [string match *dbBTerm* $load] } {
      if { [$load getName] != "scan_out\[$chain\]" } {
        fail "chain $chain ends at [$load getName]"
      }
      break
    }
    set inst [$load getInst]
    if { [dict exists $on_chain [$inst getName]] } {
      fail "flop [$inst getName] is on two chains"
      break
    }
    dict set on_chain [$inst getName] $chain
    if { [string match *reset_sync* [$inst getName]] } {
      fail "chain $chain holds the synchroniser flop [$inst getName]"
    }
    lappend clocks [clock_port [[$inst findITerm CLK] getNet]]
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  set clocks [lsort -unique $clocks]
  set expected [expr { $chain == 0 ? "ctrl_clk" : "clk" }]
  if { $clocks != $expected } {
    fail "chain $chain is clocked by {$clocks}, not $expected"
  }
  lappend lengths $length
  puts "chain $chain: $length flops on $clocks"
}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]] } {
    fail "scan flop [$inst getName] is on no chain"
  }
}
set clk_lengths [lrange $lengths 1 end]
if { [tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] > 1 } {
  fail "clk chains are not balanced: $clk_lengths"
}

if { $failures > 0 } {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
