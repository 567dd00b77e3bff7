# Grouped-convolution engine: build, check and sign-off targets.
# Stages live in flow/LEVEL.mk; every stage writes under build/LEVEL.

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
export TMPDIR := /tmp

.PHONY: all ci test cases cases-check model-test signoff signoff-function

all: gconv_engine-place

include flow/group_bank.mk
include flow/gconv_engine.mk

# Reference model and bench cases
model-test:
	python3 model/test_model.py

cases:
	python3 model/make_cases.py

cases-check: cases
	git diff --exit-code --stat -- tests/cases

# Function checks of both levels
signoff-function:
	signoff run signoff/group_bank.toml --only lock,design,bench
	signoff run signoff/gconv_engine.toml --only lock,design,bench,mutants

# Floorplan targets
check-floorplan-%: build/%/6_place.odb
	openroad -python -exit scripts/check_floorplan.py $* $<

# CI: the README's test command
ci test:
	bash scripts/ci.sh

# Layout pictures for the run records
runs/%.png: build/%.odb scripts/layout_png.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen LAYOUT_DB=$< LAYOUT_PNG=$@ openroad -no_init -no_splash -exit scripts/layout_png.tcl
