# Grouped-convolution engine: build, check and sign-off targets.
# Stages live in flow/LEVEL.mk; every stage writes under build/LEVEL.

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
export TMPDIR := /tmp

.PHONY: all ci test cases cases-check model-test signoff signoff-function own-checks \
	signoff-run-group_bank signoff-run-gconv_engine \
	four-state scan-shift proof-scan-enable

all: gconv_engine-place

include flow/group_bank.mk
include flow/gconv_engine.mk
include flow/checks.mk
include flow/views.mk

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

# Proof of the scan-enable launch edges that the shift and capture
# constraints give the retiming register, and its failure on broken dividers
proof-scan-enable:
	bash scripts/prove_scan_enable_launch.sh

# Floorplan targets
check-floorplan-%: build/%/6_place.odb
	openroad -python -exit scripts/check_floorplan.py $* $<

# CI: the README's test command
ci test:
	bash scripts/ci.sh

# Layout pictures for the run records
runs/%.png: build/%.odb scripts/layout_png.tcl scripts/common.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen LAYOUT_DB=$< LAYOUT_PNG=$@ openroad -no_init -no_splash -exit scripts/layout_png.tcl

# Own simulations on the final netlists
four-state:
	@status=0; for level in group_bank gconv_engine; do \
		bash scripts/four_state_reset.sh $$level final || status=1; \
	done; exit $$status

# With each level's SDF at SS and FF; the top takes about an hour a corner
scan-shift:
	bash scripts/scan_shift_corners.sh

# The project's own checks of what signoff does not measure. Each one runs,
# whatever the others gave, and the target fails if any failed.
OWN_CHECKS = check-floorplan-group_bank check-floorplan-gconv_engine \
	check-slvt-group_bank check-slvt-gconv_engine \
	check-hold-group_bank check-hold-gconv_engine \
	check-chains-group_bank check-chains-gconv_engine \
	check-skew-group_bank check-skew-gconv_engine \
	check-scan-enable flat-timing ir-shift-group_bank ir-shift-gconv_engine \
	four-state scan-shift proof-scan-enable test-checks

# OWN_CHECKS_SKIP names checks that a caller has already run.
OWN_CHECKS_SKIP ?=

own-checks:
	@status=0; for check in $(filter-out $(OWN_CHECKS_SKIP),$(OWN_CHECKS)); do \
		echo "== $$check"; $(MAKE) --no-print-directory $$check || { status=1; echo "FAILED $$check"; }; \
	done; exit $$status

# Every level from a clean checkout to GDS, then sign-off and the own checks.
# The top reads the partition's final views, so the levels are built in turn.
# The partition's sign-off run (about two hours, most of it drc) goes beside
# the top's flow, on the cores that the flow leaves: up to 8 threads for the
# flow (12 in detailed routing, when the partition's run has long ended) and
# 6 for sign-off. The views, the top's sign-off run and the
# scan shift simulation (about an hour a corner at the top) then run side by
# side, and the own checks that read sign-off's parasitics come after them.
# The top's sign-off comes after the partition's, since its check 'levels'
# reads that run's verdict.
SIGNOFF_SIDE_BY_SIDE := views signoff-run-gconv_engine scan-shift
SIGNOFF_CORES_group_bank := 8
SIGNOFF_CORES_gconv_engine := 8
SIGNOFF_CORES_BESIDE_FLOW := 6
# The target that the top's sign-off waits for; empty where the partition's
# run has already been made in the same 'make signoff'.
SIGNOFF_TOP_AFTER ?= signoff-run-group_bank

# Each run's figures go to runs/signoff.csv
SIGNOFF_FLAGS ?= --record

signoff-run-group_bank:
	signoff run signoff/group_bank.toml -j $(SIGNOFF_CORES_group_bank) $(SIGNOFF_FLAGS)

signoff-run-gconv_engine: $(SIGNOFF_TOP_AFTER)
	signoff run signoff/gconv_engine.toml -j $(SIGNOFF_CORES_gconv_engine) $(SIGNOFF_FLAGS)

signoff:
	@status=0; \
	$(MAKE) --no-print-directory group_bank-gds group_bank-final-views || status=1; \
	$(MAKE) --no-print-directory gconv_engine-gds & top_flow=$$!; \
	$(MAKE) --no-print-directory signoff-run-group_bank SIGNOFF_CORES_group_bank=$(SIGNOFF_CORES_BESIDE_FLOW) || status=1; \
	wait $$top_flow || status=1; \
	$(MAKE) --no-print-directory -k -j 4 $(SIGNOFF_SIDE_BY_SIDE) SIGNOFF_TOP_AFTER= || status=1; \
	$(MAKE) --no-print-directory own-checks OWN_CHECKS_SKIP=scan-shift || status=1; \
	exit $$status
