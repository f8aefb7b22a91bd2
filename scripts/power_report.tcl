# DESIGN
read_db $::env(POWER_ODB)

# NAMES
# Some instances, such as the clock tree's buffers, hold a '/' in their own
# names. The dump cannot tell it from a hierarchy divider, so these are listed
# with their escaped names for the window cut, before anything else is read.
if {$::env(POWER_STEP) eq "names"} {
  set names [open $::env(POWER_NAMES) w]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string first "\\/" $name] >= 0} {
      puts $names "[string map [list "\\" ""] $name] [string map [list "\\\[" "\[" "\\\]" "\]"] $name]"
    }
  }
  close $names
  puts "power_report: names done"
  exit
}

# LIBRARIES AND CONSTRAINTS
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}

read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# The word "estimate" asks for wire estimates from the placement, for a
# database that has not been routed yet.
if {$::env(POWER_SPEF) eq "estimate"} {
  source $::env(POWER_RC)
  estimate_parasitics -placement
  puts "power_report: parasitics estimate"
} else {
  read_spef $::env(POWER_SPEF)
  puts "power_report: parasitics spef"
}

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

foreach macro [get_cells -hierarchical -filter "ref_name == $::env(POWER_MACRO)" *] {
  set enable_pin [sta::find_pin "[get_full_name $macro]/$::env(POWER_MACRO_ENABLE)"]
  puts "power_report: macro_enable [get_full_name $macro] [get_property $enable_pin activity]"
}

# SUPPLIES
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    puts "power_report: supply [$net getSigType] [$net getName]"
  }
}

# POWER
report_power
report_power -format json -digits 6 > $::env(POWER_JSON)

# POWER BY INSTANCE
# report_power puts a cell in its clock group when every output pin of the
# cell is in a clock network. The second list holds those cells, leaving out
# cells without outputs (fill, taps).
set start [clock milliseconds]
set clock_cells {}
set data_cells {}
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
  set cell [get_cells -of_objects $pin]
  if {[sta::is_clock $pin]} {
    dict set clock_cells $cell 1
  } else {
    dict set data_cells $cell 1
  }
}
set clock_cells [lmap cell [dict keys $clock_cells] {
  if {[dict exists $data_cells $cell]} continue
  set cell
}]

set cells [get_cells *]
report_power -instances $cells -digits 6 > $::env(POWER_INSTANCES)
report_power -instances $clock_cells -digits 6 > $::env(POWER_CLOCK_INSTANCES)
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
puts "power_report: instances [llength $cells] clock [llength $clock_cells] seconds [format %.1f $seconds]"
puts "power_report: done"
