SHELL := /bin/bash
CONFIG := signoff/svm_slice.toml
JOBS ?= 8

export TMPDIR := /tmp

.PHONY: all test ci function check-tcl-scope check-reset-split prove-survivors picture picture-final picture-congestion model signoff signoff-record clean

all: test

# FUNCTION
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/ci/function

# Variables of the flow's hook scripts that would depend on the frame that
# the flow sources them in.
check-tcl-scope:
	python3 scripts/check_tcl_scope.py

# A reset that the clock gates and the flops of one handshake see at different
# edges. The bench forces nets inside the RTL, so it stands apart from the
# sign-off bench, which runs on netlists too.
check-reset-split:
	python3 scripts/check_reset_split.py --out build/checks/reset_split

# Proofs that the faults which survive sign-off's mutants check cannot be seen
# at the ports.
prove-survivors:
	python3 formal/prove.py --out build/formal

picture:
	SVM_ODB=$(PLACED_ODB) SVM_PNG=build/placed.png QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit scripts/layout_picture.tcl

picture-final:
	SVM_ODB=$(FLOW_RESULTS)/6_final.odb SVM_PNG=build/routed.png SVM_ROUTED=1 QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit scripts/layout_picture.tcl
	convert build/routed.png -resize 60% -colors 64 doc/routed.png

# Congestion of the globally routed design.
picture-congestion:
	SVM_ODB=$(FLOW_RESULTS)/5_1_grt.odb SVM_REPORT=build/congestion.rpt SVM_PNG=build/congestion.png \
	SVM_PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -threads 3 -exit scripts/congestion_picture.tcl
	convert build/congestion.png -resize 60% -colors 64 doc/congestion.png

model:
	$(MAKE) -C model model

# LAYOUT AND PROJECT CHECKS
include flow/flow.mk

# SIGN-OFF
# Everything from a clean checkout: the layout, the project's own checks and
# every sign-off check in both modes. signoff-record renews runs/signoff.csv.
signoff:
	bash scripts/signoff.sh

signoff-record:
	SIGNOFF_ARGS=--record bash scripts/signoff.sh

# WORST PATHS OF THE LAST SIGN-OFF
.PHONY: paths
paths:
	python3 scripts/worst_paths.py --run $(RUN) --commit $$(git rev-parse --short HEAD) --out runs/paths_$(RUN).rst

# MEMORY BIST RECORD
.PHONY: bist-record
bist-record:
	python3 scripts/bist_record.py --signoff build/signoff/svm_slice --out build/signoff/bist_record.rst

# CI ENTRY
test ci:
	bash scripts/ci.sh

clean:
	rm -rf build/ci build/flow
