export SVM_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))..)

# DESIGN
export DESIGN_NAME = svm_slice
export DESIGN_NICKNAME = svm_slice
export PLATFORM = asap7

export VERILOG_FILES = $(addprefix $(SVM_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(SVM_ROOT)/design.json'))['files']))"))
export SDC_FILE = $(SVM_ROOT)/constraints/svm_slice_flow.sdc
export SVM_FLOW_SDC = $(SDC_FILE)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

NORM_LANES ?= 16
export VERILOG_TOP_PARAMS = NORM_LANES $(NORM_LANES)

# LIBRARIES AND CORNERS
# LVT comes first, so flops, clock buffers, ties and taps are LVT. RVT is
# needed for the clock gate that the RTL instantiates.
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis maps at the slow corner, and repair sees both corners.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(SVM_ROOT)/flow/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 941

# ABC maps every adder from gates, in place of the stock adder map (FAx1,
# HAxp5), and synthesis runs no ABC pass of its own ahead of the flow's.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# FLOORPLAN
# The outline was sized at the first synthesis, so that cells and macros
# filled 46% of a core 1.3 times taller than wide inside a 2 um margin, and
# is fixed since RTL freeze. The core is given as the tool snapped it then.
export DIE_AREA = 0 0 184.606 238.788
export CORE_AREA = 2.052 2.160 182.574 236.520

export MACRO_PLACEMENT_TCL = $(SVM_ROOT)/flow/floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(SVM_ROOT)/flow/scan_swap.tcl
export IO_CONSTRAINTS = $(SVM_ROOT)/flow/pins.tcl
export TAPCELL_TCL = $(SVM_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(SVM_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(SVM_ROOT)/flow/post_pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.62
export PRE_RESIZE_TCL = $(SVM_ROOT)/flow/scan_stitch.tcl
export POST_RESIZE_TCL = $(SVM_ROOT)/flow/place_vt.tcl
export POST_DETAIL_PLACE_TCL = $(SVM_ROOT)/flow/detail_place.tcl

# PARASITIC ESTIMATES
# Every session reads the project's wire and layer RC in place of the
# platform's, so a stage report sees what the repair saw.
export LAYER_PARASITICS_FILE = $(SVM_ROOT)/flow/parasitics.tcl

# CLOCK TREE AND REPAIR
# The tree is built from large LVT buffers, sized against M5 wires. Timing is
# repaired after the tree, once the SDC has been read against it.
export PRE_CTS_TCL = $(SVM_ROOT)/flow/pre_cts.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SVM_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# Repair before routing aims 15 ps above zero, because the global route reads
# a few ps optimistic against extraction.
export SETUP_SLACK_MARGIN = 15
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(SVM_ROOT)/flow/grt_repair.tcl

# ROUTING, ECO AND GDS
# The routed database is kept as it left the router, for the ECO stage.
export POST_DETAIL_ROUTE_TCL = $(SVM_ROOT)/flow/eco.tcl

# The SRAM abstract has no layout, so the GDS holds an empty cell for it.
export GDS_ALLOW_EMPTY = fakeram.*

# REPORTS
# The stock metrics time every path again at each stage, so they are skipped.
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(SVM_ROOT)/flow/final_report.tcl
