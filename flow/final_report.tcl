# M8 AND M9 RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021), so they get the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# HOLD AND CLOCK-PIN SLEW LEFT BY THE ECO
# Registers that launch the remaining hold misses take a slower flavour of
# their cell, and clock buffers with slow loads a faster one, before the
# final database is written (flow/hold_vt.tcl).
source $::env(SVM_ROOT)/flow/hold_vt.tcl
