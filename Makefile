# Sicamous-SVM build, test and sign-off
SHELL := /bin/bash
CONFIG := signoff/svm_slice.toml
JOBS ?= 8

export TMPDIR := /tmp

.PHONY: all test ci function picture model clean

all: test

# FUNCTION
function:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out build/ci/function

picture:
	SVM_ODB=$(PLACED_ODB) SVM_PNG=build/placed.png QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit scripts/layout_picture.tcl

model:
	$(MAKE) -C model model

# LAYOUT THROUGH GLOBAL PLACEMENT
include flow/flow.mk

# CI ENTRY
test ci:
	bash scripts/ci.sh

clean:
	rm -rf build/ci build/flow
