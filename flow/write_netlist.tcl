source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/$::env(NETLIST_STAGE).odb
write_verilog $::env(RESULTS_DIR)/$::env(NETLIST_STAGE).v -remove_cells [find_physical_only_masters]
exit
