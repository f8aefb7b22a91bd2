# CLOCK TREE EDITS ON THE ROUTED DATABASE
# These are plain database edits, after which the resizer stops on stale
# parasitics (EST-0104), so they have a session of their own ahead of the
# repair. Arrivals and slews are read at the slow corner.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SVM_ROOT)/flow/eco_common.tcl
eco_load 5_2_route_pre_eco.odb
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

# OUTPUT LANE GATES
# The read-data registers sit behind their lane gates, and the tree builder
# placed some lanes up to 94 ps after the mean clk latency, while port
# registers must be within 47 ps of it (run base). A late lane's gate moves
# up the tree, one buffer at a time, until its registers are predicted within
# 10 ps of the mean. A buffer left without loads is removed.
set clock_mean [mean_clock_arrival clk slow]
set moves {}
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
  set gate_arrival [eco_arrival $clock_pin]

  set net [$clock_pin getNet]
  set target $net
  set predicted $lane_mean
  for { set level 0 } { $level < 3 && $predicted > $clock_mean + 10.0 } { incr level } {
    set driver [eco_driver $net]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    set target $net
    set predicted [expr { $lane_mean - $gate_arrival + [eco_arrival $input] }]
  }
  puts [format "eco: %s registers %.1f ps after the mean, %.1f ps predicted from %s" \
    [$gate getName] [expr { $lane_mean - $clock_mean }] [expr { $predicted - $clock_mean }] [$target getName]]
  if { $target != [$clock_pin getNet] } {
    lappend moves $clock_pin $target
  }
}

# PORT REGISTERS
# Registers at the ports must also be clocked within 47 ps of the mean. The
# first and last flops of some scan chains stayed up to 93 ps late after the
# lane gates moved (run eco). A late port register's clock pin moves up its
# own branch of the tree, one buffer at a time, but never above its clock
# gate. The read-data registers move with their lane gates above.
proc eco_is_buffer { inst } {
  set master [[$inst getMaster] getName]
  return [expr { [string match BUF* $master] || [string match HB* $master] }]
}

proc eco_is_register { inst } {
  set master [$inst getMaster]
  return [expr { [$master isSequential] && ![string match ICG* [$master getName]]
                 && [$inst findITerm CLK] != "NULL" }]
}

# Register clock pins that a port reaches through buffers only, forward from
# an input and backward from an output.
proc eco_port_clock_pins { block } {
  set clock_pins {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net == "NULL" || [$bterm getName] in {clk ctrl_clk scan_en} } {
      continue
    }
    if { [$bterm getIoType] == "INPUT" } {
      set nets [list $net]
      while { [llength $nets] > 0 } {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if { [$iterm isOutputSignal] } {
            continue
          }
          if { [eco_is_register $inst] } {
            lappend clock_pins [$inst findITerm CLK]
          } elseif { [eco_is_buffer $inst] } {
            lappend nets [[$inst findITerm Y] getNet]
          }
        }
      }
    } else {
      while { $net != "NULL" } {
        set driver [eco_driver $net]
        set net "NULL"
        if { $driver == "NULL" } {
          break
        }
        set inst [$driver getInst]
        if { [eco_is_register $inst] } {
          lappend clock_pins [$inst findITerm CLK]
        } elseif { [eco_is_buffer $inst] } {
          set net [[$inst findITerm A] getNet]
        }
      }
    }
  }
  return [lsort -unique $clock_pins]
}

set port_clock_pins [eco_port_clock_pins $eco_block]
puts "eco: [llength $port_clock_pins] port registers"
foreach clock_pin [lsort -unique $port_clock_pins] {
  set register [$clock_pin getInst]
  if { [string match g_output* [$register getName]] } {
    continue
  }
  set arrival [eco_arrival $clock_pin]
  if { $arrival == "" || $arrival < $clock_mean + 35.0 } {
    continue
  }
  set net [$clock_pin getNet]
  set target $net
  set predicted $arrival
  while { $predicted > $clock_mean + 10.0 } {
    set driver [eco_driver $net]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    set target $net
    set predicted [eco_arrival $input]
  }
  puts [format "eco: port register %s %.1f ps after the mean, %.1f ps predicted from %s" \
    [$register getName] [expr { $arrival - $clock_mean }] [expr { $predicted - $clock_mean }] [$target getName]]
  if { $target != [$clock_pin getNet] } {
    lappend moves $clock_pin $target
  }
}

# CLOCK PIN SLEW
# Sign-off holds clock pins to 60 ps at the typical corner. Registers over
# 52 ps at the slow corner get a buffer of their own beside them, one for
# each net, so that the far end of a long leaf wire is driven afresh. The
# macros keep their clock as the tree stage joined it. insert_buffer crashed
# here when given a location (Opendp, SIGFPE), so the buffers are made in
# the database.
set slow_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if { [get_property $pin slew_max] > 52.0 && ![[[$iterm getInst] getMaster] isBlock] } {
    dict lappend slow_pins [[$iterm getNet] getName] $iterm
  }
}
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set slew_buffers 0
dict for {net_name iterms} $slow_pins {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set count [llength $iterms]
  set buffer [odb::dbInst_create $eco_block $buffer_master clock_slew_$slew_buffers]
  set buffer_net [odb::dbNet_create $eco_block clock_slew_net_$slew_buffers]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect [$eco_block findNet $net_name]
  [$buffer findITerm Y] connect $buffer_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $buffer_net
  }
  $buffer setLocation [expr { $x / $count }] [expr { $y / $count }]
  $buffer setPlacementStatus PLACED
  puts "eco: clock_slew_$slew_buffers drives $count pins of $net_name"
  incr slew_buffers
}

# LANE GATE AND PORT REGISTER MOVES
set emptied {}
foreach {clock_pin target} $moves {
  lappend emptied [[eco_driver [$clock_pin getNet]] getInst]
  $clock_pin disconnect
  $clock_pin connect $target
}
foreach buffer [lsort -unique $emptied] {
  set output_net [[$buffer findITerm Y] getNet]
  if { [llength [$output_net getITerms]] == 1 } {
    puts "eco: removed [$buffer getName], left without loads"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
  }
}

# LEGALISATION AND GLOBAL ROUTES
global_connect
eco_legalise $eco_block $cells_before
eco_clear_wires $eco_block $cells_before $pins_before

global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco_clocks.odb
exit
