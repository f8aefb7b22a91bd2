set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK ROOTS
# Each scan flop is traced back through buffers, inverters and clock gates
# to its clock port.
proc clock_port { net } {
  while { [llength [$net getBTerms]] == 0 } {
    set input "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set inst [$iterm getInst]
        set pin [expr { [string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A" }]
        set input [$inst findITerm $pin]
      }
    }
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set groups(clk) [dict create]
set groups(ctrl_clk) [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [clock_port $clock_net]
  if { ![info exists groups($clock)] } {
    utl::error FLW 921 "scan flop [$inst getName] is clocked from '$clock'"
  }
  lassign [$inst getLocation] x y
  dict lappend groups($clock) [$clock_net getName] [list $inst $x $y]
}

# ORDER
# Flops of one clock net stay together, because neighbours on different
# branches are far apart in clock arrival. Groups and flops follow 10 um
# bands, west to east and back, so that every chain covers one compact area
# of the core.
proc serpentine_key { x y band } {
  set row [expr { int($y / $band) }]
  return [list $row [expr { $row % 2 == 0 ? $x : -$x }]]
}

proc serpentine { entries band } {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    lappend keyed [list {*}[serpentine_key $x $y $band] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lindex $entry 2
  }]
}

proc grouped { groups band } {
  set keyed {}
  dict for {net entries} $groups {
    set x 0
    set y 0
    foreach entry $entries {
      incr x [lindex $entry 1]
      incr y [lindex $entry 2]
    }
    set count [llength $entries]
    lappend keyed [list {*}[serpentine_key [expr { $x / $count }] [expr { $y / $count }] $band] $net]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered {*}[serpentine [dict get $groups [lindex $entry 2]] $band]
  }
  return $ordered
}

set band [expr { 10 * $dbu }]
set chains [list [grouped $groups(ctrl_clk) $band]]
set ordered [grouped $groups(clk) $band]
set count [llength $ordered]
for { set chain 1 } { $chain < 16 } { incr chain } {
  set first [expr { ($chain - 1) * $count / 15 }]
  set last [expr { $chain * $count / 15 - 1 }]
  lappend chains [lrange $ordered $first $last]
}

# PORT BUFFERS
# The flow buffers ports before global placement, while scan_in drives
# nothing and scan_out is tied low in the RTL. Each scan port therefore gets
# its buffer here, next to its pin, and the detailed placer legalises it.
# The buffer that the flow put on in_ready serves as the model.
foreach iterm [[[$block findBTerm in_ready] getNet] getITerms] {
  if { [$iterm isOutputSignal] } {
    set buffer_master [[$iterm getInst] getMaster]
  }
}

proc port_buffer { bterm name master } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [$box xMin] [$core yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# STITCH
for { set chain 0 } { $chain < 16 } { incr chain } {
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set input_buffer [port_buffer $input_port "scan_in_buffer_$chain" $buffer_master]
  [$input_buffer findITerm A] connect [$input_port getNet]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$input_buffer findITerm Y] connect $previous

  foreach inst [lindex $chains $chain] {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set output_port [$block findBTerm "scan_out\[$chain\]"]
  set output [$output_port getNet]

  # The tie cell that holds scan_out low in the RTL goes.
  foreach iterm [$output getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  set output_buffer [port_buffer $output_port "scan_out_buffer_$chain" $buffer_master]
  [$output_buffer findITerm A] connect $previous
  [$output_buffer findITerm Y] connect $output
  puts "scan chain $chain: [llength [lindex $chains $chain]] flops"
}
