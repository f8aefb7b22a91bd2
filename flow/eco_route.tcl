# CHANGED NETS ONLY
# The nets that the round changed have no wires, and the router routes them
# among the kept wires of every other net.
source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(ECO_ROUND)
load_design 5_2_eco_${round}_placed.odb 5_1_grt.sdc

detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_${round}_drc.rpt -verbose 1
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_2_eco_${round}.odb
exit
