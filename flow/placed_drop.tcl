# DESIGN
read_db $::env(DROP_ODB)

foreach lib $::env(DROP_LIBS) {
  read_liberty $lib
}

read_sdc constraints/svm_slice_func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The platform gives M8 and M9 no resistance, which stops the analysis
# (PSM-0021), so they get the values of the extraction rules.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

# ACTIVITY
# The estimate is vectorless. Every data input toggles in a fifth of the
# cycles and the clocks in every cycle.
set_power_activity -input -activity 0.2
set_power_activity -input_port scan_en -activity 0
report_power

# FEED POINTS
# One source under each M9 strap of a bump, as the power grid script lists
# them for sign-off.
set sources_in [open $::env(DROP_SOURCES)]
set sources_text [read $sources_in]
close $sources_in

foreach net_name {VDD VSS} {
  set voltage [expr { $net_name eq "VDD" ? $::env(DROP_VOLTAGE) : 0.0 }]
  set_pdnsim_net_voltage -net $net_name -voltage $voltage
  regexp "sources.$net_name = (\[^\n\]*)" $sources_text -> points
  set loc_name [file join $::env(DROP_OUT) "$net_name.loc"]
  set loc [open $loc_name w]
  set count 0
  foreach {-> x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $points] {
    puts $loc "$x, $y, 1.6, $voltage"
    incr count
  }
  close $loc
  if { $count == 0 } {
    error "placed_drop: no feed points for $net_name"
  }
  puts "placed_drop: $net_name feed points $count"
  analyze_power_grid -net $net_name -vsrc $loc_name \
    -voltage_file [file join $::env(DROP_OUT) "$net_name.voltage.csv"]
}
