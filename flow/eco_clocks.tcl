# CLOCK TREE EDITS
# These edits run in a session of their own, because the resizer stops on
# stale parasitics (EST-0104) after database edits.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SVM_ROOT)/flow/eco_common.tcl
set round $::env(ECO_ROUND)
eco_load 5_2_eco_[expr { $round - 1 }].odb 5_2_eco_[expr { $round - 1 }].spef
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

set eco_block [ord::get_db_block]
set cells_before [eco_cells $eco_block]
set pins_before [eco_net_pins $eco_block]

proc eco_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Rising arrival of clk at the slow corner in ps, the mean of early and late
# as sign-off's port budgets take it. A pin that clk does not reach gives an
# empty string.
proc eco_arrival { iterm } {
  set vertex [lindex [[eco_pin $iterm] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if { ![dict exists $times clk slow] } {
    return ""
  }
  return [expr { [dict get $times clk slow] * 1e12 }]
}

proc eco_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Register clock pins below a net, through the tree's buffers. The tree
# builder's dummy loads have no output net.
proc eco_clock_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      set output_net [[$inst findITerm Y] getNet]
      if { $output_net != "NULL" } {
        set sinks [concat $sinks [eco_clock_sinks $output_net]]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# NEW CLOCK BUFFERS
# A buffer is made in the database, with its input on a net and the given
# pins behind it. insert_buffer crashed here when given a location (Opendp,
# SIGFPE).
set new_buffers 0

proc eco_buffer { master input_net loads x y } {
  global eco_block new_buffers round
  set name clock_eco_${round}_$new_buffers
  incr new_buffers
  set buffer [odb::dbInst_create $eco_block [[ord::get_db] findMaster $master] $name]
  set output_net [odb::dbNet_create $eco_block ${name}_net]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output_net
  }
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc eco_distance { inst other } {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] other_x other_y
  return [expr { (abs($x - $other_x) + abs($y - $other_y)) / double([$::eco_block getDbUnitsPerMicron]) }]
}

# CTRL_CLK ROOT DELAY
# The ctrl_clk mean latency is held within 30 ps of clk's at SS and FF, since
# the two trees share no path. Root buffers are added or removed one at a
# time, because extracted wires lengthen the clk tree more than the estimates
# did.
proc latency_gaps {} {
  return [list [expr { [mean_clock_arrival clk slow] - [mean_clock_arrival ctrl_clk slow] }] \
               [expr { [mean_clock_arrival clk fast] - [mean_clock_arrival ctrl_clk fast] }]]
}

proc worst_gap { gaps } {
  return [expr { max(abs([lindex $gaps 0]), abs([lindex $gaps 1])) }]
}

proc eco_remove_buffer { buffer } {
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if { [$iterm getInst] != $buffer } {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}

set root_port [$eco_block findBTerm ctrl_clk]
lassign [$root_port getFirstPinLocation] found port_x port_y
set clock_edits 0
set gaps [latency_gaps]
puts [format "eco: clk minus ctrl_clk mean latency %.1f ps at SS, %.1f ps at FF" {*}$gaps]
# The chain's own short nets take a new buffer or lose one, since a net with
# extracted wires that is split reads without them.
proc eco_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc eco_is_root_buffer { inst } {
  return [expr { [string match ctrl_clk_root_delay* [$inst getName]] || [string match clock_eco_* [$inst getName]] }]
}

proc eco_chain_net {} {
  set loads [eco_loads [$::root_port getNet]]
  if { [llength $loads] != 1 || ![eco_is_root_buffer [[lindex $loads 0] getInst]] } {
    return ""
  }
  set next [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  set next_loads [eco_loads $next]
  if { [llength $next_loads] != 1 || ![eco_is_root_buffer [[lindex $next_loads 0] getInst]] } {
    return ""
  }
  return $next
}

proc eco_root_buffer {} {
  set net [eco_chain_net]
  if { $net == "" } {
    return ""
  }
  return [eco_buffer BUFx4_ASAP7_75t_L $net [eco_loads $net] $::port_x $::port_y]
}

for { set step 0 } { $step < 12 && [worst_gap $gaps] > 10.0 } { incr step } {
  set added ""
  set chain_net [eco_chain_net]
  if { $chain_net == "" } {
    puts "eco: no ctrl_clk delay chain to change"
    break
  }
  if { [lindex $gaps 0] > 0.0 } {
    set added [eco_root_buffer]
  } else {
    eco_remove_buffer [[lindex [eco_loads $chain_net] 0] getInst]
  }
  set new_gaps [latency_gaps]
  if { [worst_gap $new_gaps] >= [worst_gap $gaps] } {
    puts [format "eco: a further root step gives %.1f / %.1f ps, so it is taken back" {*}$new_gaps]
    if { $added != "" } {
      eco_remove_buffer $added
    } else {
      eco_root_buffer
    }
    set gaps [latency_gaps]
    break
  }
  set gaps $new_gaps
  incr clock_edits
  puts [format "eco: ctrl_clk root step %d, clk minus ctrl_clk %.1f ps at SS, %.1f ps at FF" $clock_edits {*}$gaps]
}

# OUTPUT LANE GATES
# A late lane gate moves up the tree until its registers are predicted within
# 10 ps of the mean, because the read-data registers behind it are port
# registers.
set clock_mean [mean_clock_arrival clk slow]
set moves {}

# Nets up a pin's branch of the tree, through buffers only, each with the
# pin's predicted arrival there and the buffer that drives it.
proc eco_up_nets { clock_pin arrival } {
  set found {}
  set net [$clock_pin getNet]
  set pin_arrival [eco_arrival $clock_pin]
  while { 1 } {
    set driver [eco_driver $net]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    set upper [eco_driver $net]
    lappend found [list $net [expr { $arrival - $pin_arrival + [eco_arrival $input] }] \
      [expr { $upper == "NULL" ? "NULL" : [$upper getInst] }]]
  }
  return $found
}

proc eco_move_target { clock_pin arrival predicted_limit } {
  set target [$clock_pin getNet]
  set predicted $arrival
  foreach candidate [eco_up_nets $clock_pin $arrival] {
    if { $predicted <= $predicted_limit } {
      break
    }
    lassign $candidate target predicted
  }
  return [list $target $predicted]
}

foreach gate [$eco_block getInsts] {
  if { ![string match {g_output*u_output_gate/u_icg} [$gate getName]] } {
    continue
  }
  set sinks [eco_clock_sinks [[$gate findITerm GCLK] getNet]]
  set total 0.0
  foreach sink $sinks {
    set total [expr { $total + [eco_arrival $sink] }]
  }
  set lane_mean [expr { $total / [llength $sinks] }]
  set clock_pin [$gate findITerm CLK]
  lassign [eco_move_target $clock_pin $lane_mean [expr { $clock_mean + 10.0 }]] target predicted
  puts [format "eco: %s registers %.1f ps after the mean, %.1f ps predicted from %s" \
    [$gate getName] [expr { $lane_mean - $clock_mean }] [expr { $predicted - $clock_mean }] [$target getName]]
  if { $target != [$clock_pin getNet] } {
    lappend moves $clock_pin $target
  }
}

# PORT REGISTERS
# Registers at the ports must also be clocked within 47 ps of the mean. A
# late port register's clock pin moves up its own branch of the tree, as the
# lane gates do, but never above its clock gate. The read-data registers
# move with their lane gates above.
proc eco_is_buffer { inst } {
  set master [[$inst getMaster] getName]
  return [expr { [string match BUF* $master] || [string match HB* $master] }]
}

proc eco_is_register { inst } {
  set master [$inst getMaster]
  return [expr { [$master isSequential] && ![string match ICG* [$master getName]]
                 && [$inst findITerm CLK] != "NULL" }]
}

# Registers on port paths, as sign-off counts them: the endpoints of paths
# from the data inputs and the startpoints of paths to the outputs, found by
# the timer through any logic. The clocks, the resets and the scan enable are
# left out.
proc eco_port_clock_pins { block } {
  set inputs {}
  foreach port [all_inputs] {
    if { [get_full_name $port] ni {clk ctrl_clk scan_en rst_n ctrl_rst_n} } {
      lappend inputs $port
    }
  }
  set cells [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]]
  set clock_pins {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if { $inst != "NULL" && [eco_is_register $inst] } {
      lappend clock_pins [$inst findITerm CLK]
    }
  }
  return [lsort -unique $clock_pins]
}

set port_clock_pins [eco_port_clock_pins $eco_block]
puts "eco: [llength $port_clock_pins] port registers"
set early_pins {}
set late_buffers {}
foreach clock_pin $port_clock_pins {
  set register [$clock_pin getInst]
  if { [string match g_output* [$register getName]] } {
    continue
  }
  set arrival [eco_arrival $clock_pin]
  if { $arrival == "" } {
    continue
  }
  if { $arrival < $clock_mean - 35.0 } {
    lappend early_pins [list $clock_pin $arrival]
    continue
  }
  if { $arrival < $clock_mean + 35.0 } {
    continue
  }

  # A register pin moves only onto a buffer net within 40 um, to keep its
  # clock-pin slew. Where no such net is early enough, a buffer beside the
  # register takes its clock from the first net up the branch that is 5 ps
  # ahead of the mean.
  set target ""
  set feed ""
  foreach candidate [eco_up_nets $clock_pin $arrival] {
    lassign $candidate net predicted upper
    if { $upper != "NULL" && [string match BUF* [[$upper getMaster] getName]]
         && [eco_distance $upper $register] <= 40.0 && $predicted <= $clock_mean + 25.0 } {
      set target $net
      break
    }
    if { $feed == "" && $predicted <= $clock_mean - 5.0 } {
      set feed $net
    }
    set last $net
  }
  if { $target != "" } {
    puts [format "eco: port register %s %.1f ps after the mean, %.1f ps predicted from %s" \
      [$register getName] [expr { $arrival - $clock_mean }] [expr { $predicted - $clock_mean }] [$target getName]]
    lappend moves $clock_pin $target
    continue
  }
  if { $feed == "" && [info exists last] } {
    set feed $last
  }
  if { $feed != "" } {
    lappend late_buffers $clock_pin $feed
    puts [format "eco: port register %s %.1f ps after the mean, a buffer beside it from %s" \
      [$register getName] [expr { $arrival - $clock_mean }] [$feed getName]]
  }
  unset -nocomplain last
}

set emptied {}
foreach {clock_pin target} $moves {
  lappend emptied [[eco_driver [$clock_pin getNet]] getInst]
  $clock_pin disconnect
  $clock_pin connect $target
  incr clock_edits
}
foreach buffer [lsort -unique $emptied] {
  set output_net [[$buffer findITerm Y] getNet]
  if { [llength [$output_net getITerms]] == 1 } {
    puts "eco: removed [$buffer getName], left without loads"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
  }
}

foreach {clock_pin feed} $late_buffers {
  set register [$clock_pin getInst]
  lassign [$register getLocation] x y
  eco_buffer BUFx4_ASAP7_75t_L $feed [list $clock_pin] $x $y
  incr clock_edits
}

# A net split by a new buffer reads without its extracted wires in this
# session, so the count of delay buffers comes from their delay at SS,
# about 15 ps each, rather than from the timer.

# EARLY LEAF NETS
# The delay buffers go ahead of a shared leaf buffer, so the whole leaf moves
# together and the buffer count stays small. The leaf's median register is
# left about 27 ps early, since an early ingest register needs less hold
# delay on its input.
set early_by_net [dict create]
foreach early $early_pins {
  lassign $early clock_pin arrival
  dict lappend early_by_net [[$clock_pin getNet] getName] $early
}
set early_pins {}
dict for {net_name entries} $early_by_net {
  set net [$eco_block findNet $net_name]
  set driver [eco_driver $net]
  set leaf_buffer "NULL"
  if { $driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    set leaf_buffer [$driver getInst]
  }
  set least_early 1e9
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] || ![eco_is_register [$iterm getInst]] } {
      continue
    }
    set arrival [eco_arrival $iterm]
    if { $arrival != "" } {
      set least_early [expr { min($least_early, $clock_mean - $arrival) }]
    }
  }
  set earliness [lsort -real [lmap entry $entries { expr { $clock_mean - [lindex $entry 1] } }]]
  set median [lindex $earliness [expr { [llength $earliness] / 2 }]]
  set count [expr { min(4, max(1, int(round(($median - 27.0) / 15.0)))) }]
  while { $count > 0 && 15.0 * $count > $least_early + 30.0 } {
    incr count -1
  }
  if { $leaf_buffer == "NULL" || [llength $entries] < 2 || $count < 1 } {
    set early_pins [concat $early_pins $entries]
    continue
  }
  lassign [$leaf_buffer getLocation] x y
  for { set index 0 } { $index < $count } { incr index } {
    eco_buffer BUFx2_ASAP7_75t_L [[$leaf_buffer findITerm A] getNet] [list [$leaf_buffer findITerm A]] $x $y
    incr clock_edits
  }
  puts [format "eco: leaf %s of %d early port registers, median %.1f ps before the mean, %d delay buffers ahead of %s" \
    $net_name [llength $entries] $median $count [$leaf_buffer getName]]
}

foreach early $early_pins {
  lassign $early clock_pin arrival
  set register [$clock_pin getInst]
  lassign [$register getLocation] x y
  set count [expr { min(4, max(1, int(ceil(($clock_mean - $arrival - 10.0) / 15.0)))) }]
  for { set index 0 } { $index < $count } { incr index } {
    eco_buffer BUFx2_ASAP7_75t_L [$clock_pin getNet] [list $clock_pin] $x $y
    incr clock_edits
  }
  puts [format "eco: port register %s %.1f ps before the mean, %d delay buffers" \
    [$register getName] [expr { $clock_mean - $arrival }] $count]
}

# CLOCK PIN SLEW
# Sign-off holds register clock pins to 60 ps at TT, about 67 ps at SS. The
# register and clock gate pins of a net that read over 52 ps at SS on the
# extracted wires are shared among new buffers, as many as their slew needs.
# Each group of pins gets a buffer at its centre. Once the buffers are
# legalised, the slew that each gives its loads is read at SS on wires
# estimated from the placement (Steiner trees at M5's clock wire values),
# and a group whose loads read over 45 ps is split in two across its longer
# side and read again. The margin from 45 to 67 ps is for the router's
# detours and lower layers: a buffer that drove 15 pins at their mean
# position read 77.8 ps at SS once routed. This follows the moves above, so
# that a net that gained a pin is read with it, and the session times on
# estimated wires from here on, which nothing after it reads. The macros
# keep their clock as the tree stage joined it.
set slew_threshold 52.0
set slew_target 45.0
set slew_passes 6

proc eco_group_buffer { net iterms } {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set count [llength $iterms]
  return [eco_buffer BUFx8_ASAP7_75t_L $net $iterms [expr { $x / $count }] [expr { $y / $count }]]
}

# Two halves of a group, split at the median across its longer side.
proc eco_split_group { iterms } {
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set xs [lsort -integer [lmap point $points { lindex $point 1 }]]
  set ys [lsort -integer [lmap point $points { lindex $point 2 }]]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2 }]
  set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 0 }]
  set half [expr { [llength $sorted] / 2 }]
  return [list [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]]
}

# Worst slew at the loads of a buffer, in ps at SS.
proc eco_load_slew { buffer } {
  set worst 0.0
  foreach iterm [eco_loads [[$buffer findITerm Y] getNet]] {
    set slew [get_property [eco_pin $iterm] slew_max]
    if { ![string is double -strict $slew] } {
      error "eco: no slew read at [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ($slew)"
    }
    set worst [expr { max($worst, $slew) }]
  }
  return $worst
}

proc eco_slew_buffers { slow_pins target passes } {
  global eco_block cells_before
  set groups {}
  dict for {net_name iterms} $slow_pins {
    lappend groups [list [$eco_block findNet $net_name] $iterms]
  }
  set buffers {}
  for { set pass 1 } { [llength $groups] > 0 } { incr pass } {
    foreach group $groups {
      lassign $group net iterms
      lappend buffers [eco_group_buffer $net $iterms]
    }
    set groups {}
    eco_legalise $eco_block $cells_before
    estimate_parasitics -placement
    set kept {}
    foreach buffer $buffers {
      set slew [eco_load_slew $buffer]
      set loads [eco_loads [[$buffer findITerm Y] getNet]]
      if { $slew <= $target || [llength $loads] < 2 || $pass >= $passes } {
        lappend kept $buffer
        continue
      }
      set net [[$buffer findITerm A] getNet]
      puts [format "eco: slew pass %d, %d pins of %s read %.1f ps at SS behind one buffer, split" \
        $pass [llength $loads] [$net getName] $slew]
      eco_remove_buffer $buffer
      foreach half [eco_split_group $loads] {
        lappend groups [list $net $half]
      }
    }
    set buffers $kept
  }
  foreach buffer $buffers {
    set slew [eco_load_slew $buffer]
    puts [format "eco: %s drives %d pins of %s for slew, %.1f ps at SS on estimated wires%s" \
      [$buffer getName] [llength [eco_loads [[$buffer findITerm Y] getNet]]] \
      [[[$buffer findITerm A] getNet] getName] $slew [expr { $slew > $target ? ", over the target" : "" }]]
  }
  return [llength $buffers]
}

set clock_sinks [all_registers -clock_pins]
foreach inst [$eco_block getInsts] {
  if { [string match "ICG*" [[$inst getMaster] getName]] } {
    lappend clock_sinks [get_pins "[$inst getName]/CLK"]
  }
}
set slow_pins [dict create]
foreach pin [lsort -unique $clock_sinks] {
  set iterm [sta::sta_to_db_pin $pin]
  if { [get_property $pin slew_max] > $slew_threshold && ![[[$iterm getInst] getMaster] isBlock] } {
    dict lappend slow_pins [[$iterm getNet] getName] $iterm
  }
}
puts "eco: [llength [concat {*}[dict values $slow_pins]]] clock pins on [dict size $slow_pins] nets over $slew_threshold ps at SS"
incr clock_edits [eco_slew_buffers $slow_pins $slew_target $slew_passes]

# LEGALISATION AND GLOBAL ROUTES
global_connect
eco_legalise $eco_block $cells_before
eco_clear_wires $eco_block $cells_before $pins_before

if { [catch { global_route -end_incremental -allow_congestion } message] } {
  puts "eco: incremental global route failed ($message), every net is routed globally again"
  global_route -allow_congestion
}
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_${round}_clocks.odb
set edits_file [open $::env(RESULTS_DIR)/5_2_eco_${round}_clock_edits w]
puts $edits_file $clock_edits
close $edits_file
puts "eco: round $round, $clock_edits clock tree edits"
exit
