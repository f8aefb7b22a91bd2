source constraints/svm_slice_func.sdc

# SCAN ENABLE
# The flow leaves scan_en free, so that shift paths between differently gated
# branches are timed and get hold repair. OpenSTA passes no edge through an
# ICG whose test enable is held at 1.
unset_case_analysis [get_ports scan_en]

# scan_en settles many cycles before a capture edge and fans out to every
# scan flop, so only its own tree is timed here.
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# SCAN INPUTS
# The scan inputs are repaired against 25 ps more hold, because routing moves
# the chain heads against the reference register's clock arrival.
set_input_delay {*}$core -min -25 $core_scan_in
set_input_delay {*}$control -min -25 [get_ports scan_in[0]]
