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
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
exit
