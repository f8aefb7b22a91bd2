# TIMING AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers, so the SDC
# is read again once the tree exists. Reading it makes the clocks ideal
# again, so they are propagated afterwards.
set ::clock_tree_built 1
source $::env(SVM_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
