# KIT VALUES
# Extraction takes its via resistance from the database layers that these
# set, so the database keeps the kit's values.
source $::env(PLATFORM_DIR)/setRC.tcl

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# mostly on M5 at 19 ohm/um, so the tree is built, repaired and reported
# against M5.
set_wire_rc -clock -layer M5

# GLOBAL ROUTE ESTIMATES
# Capacitance per layer is taken from extraction. M3 gets 48 ohm/um, because
# its wide select nets reach their far loads through chains of vias. The
# values are set per corner to leave the database layers alone.
foreach scene [sta::scenes] {
  set_layer_rc -corner $scene -layer M2 -resistance 4.679E-02 -capacitance 1.740E-01
  set_layer_rc -corner $scene -layer M3 -resistance 4.795E-02 -capacitance 1.700E-01
  set_layer_rc -corner $scene -layer M4 -resistance 2.031E-02 -capacitance 1.800E-01
  set_layer_rc -corner $scene -layer M5 -resistance 1.930E-02 -capacitance 1.910E-01
  set_layer_rc -corner $scene -layer M6 -resistance 1.186E-02 -capacitance 1.730E-01
  set_layer_rc -corner $scene -layer M7 -resistance 1.253E-02 -capacitance 1.660E-01
}
