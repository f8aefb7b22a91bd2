# M8 AND M9 RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021), so they get the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# HOLD, CLOCK-PIN SLEW AND DATA SLEW LEFT BY THE ECO
# Registers at the remaining hold misses take another flavour of their cell
# where no load's slew goes over the limit, and clock buffers with slow loads
# and drivers of slow data pins a faster one, before the final database is
# written (flow/hold_vt.tcl).
source $::env(SVM_ROOT)/flow/hold_vt.tcl
