# GLOBAL ROUTE
# Route guides do not fill the global router's grid, so the placed database
# of the global-route stage is routed again with the flow's layer settings.
read_db $::env(SVM_ODB)
source $::env(SVM_PLATFORM_DIR)/fastroute.tcl
global_route -congestion_report_file $::env(SVM_REPORT)
gui::show "source [file dirname [info script]]/congestion_picture_view.tcl" false
