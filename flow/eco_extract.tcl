# EXTRACTED TIMING
# Extraction runs in a session of its own. After extract_parasitics in the
# same session, the detailed router reported broken nets that the ECO had not
# touched.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SVM_ROOT)/flow/eco_common.tcl
load_design $::env(ECO_ODB) 5_2_eco_unconstrained.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)

foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(RESULTS_DIR)/$::env(ECO_SPEF)
}
eco_constrain

foreach side {max min} {
  foreach scene [sta::scenes] {
    puts [format "eco: %s worst %s slack at %s %.1f ps" $::env(ECO_ODB) $side $scene \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]]
  }
}
# Register and clock gate pins on the extracted tree, at SS, the slew that
# the clock step reads (sign-off holds them to 60 ps at TT).
set clock_sinks [all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match "ICG*" [[$inst getMaster] getName]] } {
    lappend clock_sinks [get_pins "[$inst getName]/CLK"]
  }
}
set worst_slew 0.0
set worst_pin ""
set slow_count 0
foreach pin [lsort -unique $clock_sinks] {
  if { [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
    continue
  }
  set slew [get_property $pin slew_max]
  if { ![string is double -strict $slew] } {
    error "eco: no slew read at [get_full_name $pin] ($slew)"
  }
  if { $slew > 52.0 } {
    incr slow_count
  }
  if { $slew > $worst_slew } {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "eco: %s clock pins, worst slew %.1f ps at SS (%s), %d over 52 ps" \
  $::env(ECO_ODB) $worst_slew $worst_pin $slow_count]
# Input pins at SS against the data limit of the final stage's swaps
# (flow/data_slew.tcl).
source $::env(SVM_ROOT)/flow/data_slew.tcl
set data_slew_over [data_slew_pins $::data_slew_limit]
puts [format "eco: %s data pins, worst slew %.1f ps at SS (%s), %d over %.1f ps" \
  $::env(ECO_ODB) [lindex $::data_slew_worst 1] [lindex $::data_slew_worst 0] [llength $data_slew_over] $::data_slew_limit]
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
exit
