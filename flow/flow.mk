FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := $(CURDIR)/build/flow
FLOW_CONFIG := $(CURDIR)/flow/config.mk
FLOW_VARIANT ?= base
FLOW_CPUS ?= 0-7
FLOW_THREADS ?= 8
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/svm_slice/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/svm_slice/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/svm_slice/$(FLOW_VARIANT)
PLACED_ODB := $(FLOW_RESULTS)/3_place.odb

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: synth floorplan place cts grt route final eco stage-report flow-ci check-placed check-floorplan check-final check-latency check-sources check-m7 early

# SAVED STAGES
# Stages are judged current by the content of their inputs (scripts/flow_stamps.py),
# so that a fresh checkout keeps the results that its sources still give.
STAMPS = python3 scripts/flow_stamps.py --results $(FLOW_RESULTS) --logs $(FLOW_LOGS) \
	--settings '$(FLOW_DONT_USE) $(NORM_LANES)' \
	--eco-settings 'rounds=$(ECO_ROUNDS) route_all=$(ECO_ROUTE_ALL) attempts=$(ECO_ROUTE_ATTEMPTS)'

synth:
	$(STAMPS) refresh
	$(ORFS) synth
	$(STAMPS) record synth

floorplan:
	$(STAMPS) refresh
	$(ORFS) floorplan
	$(STAMPS) record synth floorplan

place:
	$(STAMPS) refresh
	$(ORFS) place
	$(STAMPS) record synth floorplan place

cts:
	$(STAMPS) refresh
	$(ORFS) cts
	$(STAMPS) record synth floorplan place cts

grt:
	$(STAMPS) refresh
	$(ORFS) 5_1_grt
	$(STAMPS) record synth floorplan place cts grt

# The routed database before the ECO stage.
route:
	$(STAMPS) refresh
	$(ORFS) 5_2_route
	$(STAMPS) record synth floorplan place cts grt route

# Through the clock tree and routing, the ECO stage on the routed database,
# then fill, the final database and the GDS. A failed ECO leaves the routed
# database as it was, and make final then fails once the GDS is written.
final:
	$(STAMPS) refresh
	$(ORFS) 5_2_route
	$(STAMPS) record synth floorplan place cts grt route
	status=0; $(MAKE) --no-print-directory eco && $(STAMPS) record eco || { status=1; echo "final: the ECO stage failed"; }; \
		$(ORFS) finish && $(STAMPS) record finish && exit $$status

# ECO ON THE ROUTED DATABASE
# Each round works on the extracted wires of the one before, with clock tree
# edits, setup and hold repair at SS, TT and FF, a detailed route and
# extraction, each session on a saved database of its own. The rounds end
# when one changes nothing, and the result replaces the routed database.
# ECO_ROUNDS=0 extracts the routed database once and passes it on unchanged.
ECO_ROUNDS ?= 1

# Each round routes every net again by default, clock nets too, along the
# kept global routes. ECO_ROUTE_ALL=0 routes the changed nets alone among the
# kept wires. When that stops on pins without access points (DRT-1231), the
# nets of those pins' cells are routed too, up to ECO_ROUTE_ATTEMPTS times,
# and then every net. The layout of record does not use it; it last ran at
# 087a29e (runs, ECO trial on run reset).
ECO_ROUTE_ALL ?= 1
ECO_ROUTE_ATTEMPTS ?= 3
ECO_RUN = $(ORFS) CORNERS='slow typical fast' TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' run
ECO_SCRIPTS = flow/eco_common.tcl flow/eco_extract.tcl flow/eco_clocks.tcl flow/eco_repair.tcl \
	flow/eco_route.tcl

eco: $(FLOW_RESULTS)/5_2_route_eco.odb

$(FLOW_RESULTS)/5_2_route_eco.odb: $(FLOW_RESULTS)/5_2_route_pre_eco.odb $(ECO_SCRIPTS)
	rm -f $@ $(FLOW_RESULTS)/5_2_eco_*
	cp $(FLOW_RESULTS)/5_2_route_pre_eco.odb $(FLOW_RESULTS)/5_2_eco_0.odb
	echo "# The ECO sessions load the design without constraints (flow/eco_common.tcl)." \
		> $(FLOW_RESULTS)/5_2_eco_unconstrained.sdc
	ECO_ODB=5_2_eco_0.odb ECO_SPEF=5_2_eco_0.spef $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl \
		RUN_LOG_NAME_STEM=5_2_eco_0_extract
	set -e; last=0; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
		export ECO_ROUND=$$round; \
		$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_clocks.tcl RUN_LOG_NAME_STEM=5_2_eco_$${round}_clocks; \
		ECO_ROUTE_ALL=$(ECO_ROUTE_ALL) $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_2_eco_$${round}_repair; \
		test -f $(FLOW_RESULTS)/5_2_eco_$${round}_placed.odb || break; \
		routed=0; \
		if [ "$(ECO_ROUTE_ALL)" = 0 ]; then \
			for attempt in $$(seq 1 $(ECO_ROUTE_ATTEMPTS)); do \
				log=$(FLOW_LOGS)/5_2_eco_$${round}_route_$$attempt.log; \
				if ECO_ROUTE_ALL=0 $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl \
					RUN_LOG_NAME_STEM=5_2_eco_$${round}_route_$$attempt; then routed=1; break; fi; \
				pins=$$(sed -n 's/.*ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log); \
				[ -n "$$pins" ] || break; \
				echo "$$pins" >> $(FLOW_RESULTS)/5_2_eco_$${round}_access; \
			done; \
		fi; \
		[ $$routed = 1 ] || ECO_ROUTE_ALL=1 $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco_$${round}_route_all; \
		ECO_ODB=5_2_eco_$$round.odb ECO_SPEF=5_2_eco_$$round.spef $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl \
			RUN_LOG_NAME_STEM=5_2_eco_$${round}_extract; \
		last=$$round; \
	done; \
	test -f $(FLOW_RESULTS)/5_2_eco_$${ECO_ROUND}_placed.odb && echo "eco: round $(ECO_ROUNDS) still changed the design"; \
	cp $(FLOW_RESULTS)/5_2_eco_$$last.odb $@
	cp $@ $(FLOW_RESULTS)/5_2_route.odb

# Slack of a saved stage, such as STAGE=4_cts or STAGE=5_1_grt.
STAGE ?= 5_1_grt

stage-report:
	STAGE_ODB=$(STAGE).odb STAGE_SDC=$(STAGE).sdc $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=$(STAGE)_report

# Checks of the final database: floorplan, scan and sign-off feed points.
check-final:
	SVM_ODB=$(FLOW_RESULTS)/6_final.odb SVM_SDC=constraints/svm_slice_flow.sdc \
	SVM_LIBS="$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
		openroad -exit -no_splash -threads 8 flow/check_placed.tcl
	SVM_ODB=$(FLOW_RESULTS)/6_final.odb SVM_SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb SVM_CONFIG=$(FLOW_CONFIG) \
		openroad -exit -no_splash -threads 8 scripts/check_floorplan.tcl

# Mean clk and ctrl_clk latencies of the final database at SS and FF.
check-latency:
	SVM_ODB=$(FLOW_RESULTS)/6_final.odb SVM_SPEF=$(FLOW_RESULTS)/6_final.spef SVM_SDC=constraints/svm_slice_func.sdc \
	SVM_SLOW_LIBS="$$($(ORFS) print-WC_NLDM_LIB_FILES print-ADDITIONAL_LIBS | sed -n 's/^[A-Z_]*: //p' | tr '\n' ' ')" \
	SVM_FAST_LIBS="$$($(ORFS) print-BC_NLDM_LIB_FILES print-ADDITIONAL_LIBS | sed -n 's/^[A-Z_]*: //p' | tr '\n' ' ')" \
		openroad -exit -no_splash -threads 4 scripts/check_clock_latency.tcl

check-sources:
	python3 scripts/check_sources.py $(CONFIG) $(FLOW_REPORTS)/power_sources.toml

check-m7:
	python3 scripts/check_m7_tracks.py $(FLOW_RESULTS)/6_final.def

# CI: THROUGH DETAILED PLACEMENT
flow-ci: place
	$(MAKE) --no-print-directory check-placed check-floorplan
	@echo "placed database: $(PLACED_ODB)"

# Checks of the placed database: constraints, macros and supplies.
check-placed:
	SVM_ODB=$(PLACED_ODB) SVM_SDC=constraints/svm_slice_flow.sdc \
	SVM_LIBS="$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
		openroad -exit -no_splash -threads 8 flow/check_placed.tcl

check-floorplan:
	SVM_ODB=$(PLACED_ODB) SVM_SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb SVM_CONFIG=$(FLOW_CONFIG) \
		openroad -exit -no_splash -threads 8 scripts/check_floorplan.tcl

early: $(PLACED_ODB)
	signoff run signoff/svm_slice.toml --early $(PLACED_ODB)

# PROJECT CHECKS
# Four-state simulation of the RTL and of each netlist after reset, and the
# shift simulation of the final netlist against the chain order that the
# placed database holds.
CHECKS_OUT ?= build/checks
XPROP_NETLISTS ?= $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/6_final.v
SCAN_REFERENCE ?= $(PLACED_ODB)
SCAN_NETLIST ?= $(FLOW_RESULTS)/6_final.v

.PHONY: check-xprop check-scan

check-xprop:
	python3 scripts/check_xprop.py --out $(CHECKS_OUT)/xprop/rtl
	status=0; for netlist in $(XPROP_NETLISTS); do \
		python3 scripts/check_xprop.py --netlist $$netlist --out $(CHECKS_OUT)/xprop/$$(basename $$netlist .v) || status=1; \
	done; exit $$status

check-scan:
	python3 scripts/check_scan_chains.py --reference $(SCAN_REFERENCE) --netlist $(SCAN_NETLIST) --out $(CHECKS_OUT)/scan

# POWER
# Power of the final netlist on the testbench's idle, two-user and full-load
# runs, against the specification's ratios. POWER_SPEF=estimate takes wire
# estimates from the placement instead, for a database that is not routed.
POWER_NETLIST ?= $(FLOW_RESULTS)/6_final.v
POWER_ODB ?= $(FLOW_RESULTS)/6_final.odb
POWER_SPEF ?= $(FLOW_RESULTS)/6_final.spef
POWER_JOBS ?= 1

# The same report on an earlier stage, such as STAGE=4_cts, with wire
# estimates from the placement. It judges an RTL or flow change before
# routing, and its figures are not the final netlist's.
POWER_STAGE ?= 4_cts

.PHONY: power-report power-estimate

power-estimate:
	NETLIST_STAGE=$(POWER_STAGE) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_netlist.tcl RUN_LOG_NAME_STEM=$(POWER_STAGE)_netlist
	python3 scripts/power_report.py --netlist $(FLOW_RESULTS)/$(POWER_STAGE).v --odb $(FLOW_RESULTS)/$(POWER_STAGE).odb \
		--spef estimate --libs "$$($(ORFS) print-TC_NLDM_LIB_FILES print-ADDITIONAL_LIBS | sed -n 's/^[A-Z_]*: //p')" \
		--jobs $(POWER_JOBS) --out build/power_estimate/$(FLOW_VARIANT)

power-report:
	python3 scripts/power_report.py --netlist $(POWER_NETLIST) --odb $(POWER_ODB) --spef $(POWER_SPEF) \
		--libs "$$($(ORFS) print-TC_NLDM_LIB_FILES print-ADDITIONAL_LIBS | sed -n 's/^[A-Z_]*: //p')" \
		--jobs $(POWER_JOBS) --out build/power

# HAND-OFF VIEWS
# GDS, LEF, Liberty for each corner, netlist, SPEF and an SDC for each mode,
# from the final database. Each corner's Liberty comes from a session of its
# own. The GDS and the netlist are the final stage's own files, which sign-off
# and the project's checks read. The kit's extraction rules hold a single
# corner, so one SPEF serves SS, TT and FF alike.
VIEWS_OUT ?= build/views/$(FLOW_VARIANT)
VIEW_THREADS ?= 4
VIEW_CORNERS := slow:WC_NLDM_LIB_FILES typical:TC_NLDM_LIB_FILES fast:BC_NLDM_LIB_FILES
VIEW_FILES := svm_slice.gds svm_slice.lef svm_slice_slow.lib svm_slice_typical.lib svm_slice_fast.lib \
	svm_slice.v svm_slice.spef svm_slice_func.sdc svm_slice_shift.sdc
VIEW_RUN = VIEW_ODB=$(FLOW_RESULTS)/6_final.odb VIEW_SPEF=$(FLOW_RESULTS)/6_final.spef VIEW_OUT=$(VIEWS_OUT) \
	openroad -exit -no_splash -threads $(VIEW_THREADS) flow/views.tcl

.PHONY: views check-views

views:
	mkdir -p $(VIEWS_OUT)
	rm -f $(addprefix $(VIEWS_OUT)/,$(VIEW_FILES))
	set -e; for entry in $(VIEW_CORNERS); do \
		corner=$${entry%%:*}; \
		libs="$$($(ORFS) print-$${entry#*:} print-ADDITIONAL_LIBS | sed -n 's/^[A-Z_]*: //p' | tr '\n' ' ')"; \
		VIEW_LIBS="$$libs" VIEW_SDC=constraints/svm_slice_func.sdc VIEW_MODE=func VIEW_CORNER=$$corner $(VIEW_RUN); \
	done
	VIEW_LIBS="$$($(ORFS) print-WC_NLDM_LIB_FILES print-ADDITIONAL_LIBS | sed -n 's/^[A-Z_]*: //p' | tr '\n' ' ')" \
	VIEW_SDC=constraints/svm_slice_shift.sdc VIEW_MODE=shift VIEW_CORNER=slow $(VIEW_RUN)
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS_OUT)/svm_slice.gds
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS_OUT)/svm_slice.v
	cp $(FLOW_RESULTS)/6_final.spef $(VIEWS_OUT)/svm_slice.spef
	$(MAKE) --no-print-directory check-views

# Every view present and not empty, and the LEF's pins and obstructions.
check-views:
	python3 scripts/check_views.py --lef $(VIEWS_OUT)/svm_slice.lef $(addprefix $(VIEWS_OUT)/,$(VIEW_FILES))

# STATIC DROP OF THE PLACED DATABASE
# A vectorless estimate at TT with the bump feed points, ahead of routing.
# Sign-off's ir check judges the routed layout at full-load power.
DROP_OUT ?= build/drop/$(FLOW_VARIANT)

.PHONY: placed-drop

placed-drop:
	mkdir -p $(DROP_OUT)
	set -o pipefail; DROP_ODB=$(PLACED_ODB) DROP_SOURCES=$(FLOW_REPORTS)/power_sources.toml DROP_VOLTAGE=0.7 DROP_OUT=$(DROP_OUT) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	DROP_LIBS="$$($(ORFS) print-TC_NLDM_LIB_FILES print-ADDITIONAL_LIBS | sed -n 's/^[A-Z_]*: //p' | tr '\n' ' ')" \
		openroad -exit -no_splash -threads 4 flow/placed_drop.tcl 2>&1 | tee $(DROP_OUT)/drop.log
