source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SVM_ROOT)/flow/eco_common.tcl
eco_load 5_2_route_eco_clocks.odb

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: before repair setup %.1f ps, hold %.1f ps" $setup $hold]

set block [ord::get_db_block]
set cells_before [eco_cells $block]
set pins_before [eco_net_pins $block]

# REPAIR
# Sign-off reads slew at the typical corner too, which this session does not
# load, hence the slew margin. The route of every net that follows moved the
# worst paths by up to 27 ps against this session's view in run eco, so the
# setup and hold margins cover most of that. Gate cloning is left out, since
# it rewires nets far from the path.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -hold -setup_margin 20 -hold_margin 15 -skip_last_gasp -skip_gate_cloning

eco_legalise $block $cells_before
eco_clear_wires $block $cells_before $pins_before

global_route -end_incremental -allow_congestion
orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco_placed.odb
exit
