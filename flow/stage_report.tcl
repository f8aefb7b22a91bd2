source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)

# PARASITICS OF THE STAGE
if { [string match "5_*" $::env(STAGE_ODB)] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

foreach scene [sta::scenes] {
  foreach side {max min} {
    puts [format "stage %s: %s worst %s slack %.1f ps" $::env(STAGE_ODB) $scene $side \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]]
  }
}
report_tns
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
exit
