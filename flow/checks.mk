# Project checks beside signoff: SLVT share, hold buffers, scan chains, flat skew,
# scan-enable timing, flat timing and the IR drop in scan shift. Every run keeps
# going through its modes and corners and fails at the end if any of them failed.

FLOW_HOME ?= /opt/orfs/flow
CHECKS_THREADS := 2
CHECKS_ENV := PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 THREADS=$(CHECKS_THREADS)
CHECKS_OPENROAD := $(CHECKS_ENV) openroad -no_init -no_splash -exit -threads $(CHECKS_THREADS)
CHECKS_STA := $(CHECKS_ENV) sta -no_init -exit -threads $(CHECKS_THREADS)
CHECKS_LEVELS := group_bank gconv_engine
CHECKS_CORNERS := slow fast

CHECKS_SLVT := $(addprefix check-slvt-,$(CHECKS_LEVELS))
CHECKS_HOLD := $(addprefix check-hold-,$(CHECKS_LEVELS))
CHECKS_CHAINS := $(addprefix check-chains-,$(CHECKS_LEVELS))

.PHONY: $(CHECKS_SLVT) $(CHECKS_HOLD) $(CHECKS_CHAINS) $(addprefix check-skew-,$(CHECKS_LEVELS)) \
	check-scan-enable flat-timing ir-shift-group_bank ir-shift-gconv_engine test-checks

# Database checks, on the level's latest stage
# Static patterns, since make runs no implicit rule for a phony target.
$(CHECKS_SLVT): check-slvt-%:
	LEVEL=$* $(CHECKS_OPENROAD) scripts/check_slvt_share.tcl

$(CHECKS_HOLD): check-hold-%:
	LEVEL=$* $(CHECKS_OPENROAD) scripts/check_hold_buffers.tcl

$(CHECKS_CHAINS): check-chains-%:
	$(CHECKS_OPENROAD) -python scripts/check_chains.py $*

# Skew
# The partition is judged alone from its database; the top is read flat in sta,
# so each partition's registers count in its column's clocks.
check-skew-group_bank:
	@status=0; for mode in func shift; do for corner in $(CHECKS_CORNERS); do \
		LEVEL=group_bank MODE=$$mode CORNER=$$corner $(CHECKS_OPENROAD) scripts/check_skew.tcl || status=1; \
	done; done; exit $$status

check-skew-gconv_engine:
	@status=0; for mode in func shift; do for corner in $(CHECKS_CORNERS); do \
		LEVEL=gconv_engine MODE=$$mode CORNER=$$corner $(CHECKS_STA) scripts/check_skew.tcl || status=1; \
	done; done; exit $$status

# Flat timing, one corner a session
check-scan-enable:
	@status=0; for corner in $(CHECKS_CORNERS); do \
		CORNER=$$corner $(CHECKS_STA) scripts/check_scan_enable.tcl || status=1; \
	done; exit $$status

flat-timing:
	@status=0; for mode in func shift capture; do for corner in $(CHECKS_CORNERS); do \
		MODE=$$mode CORNER=$$corner $(CHECKS_STA) scripts/flat_timing.tcl || status=1; \
	done; done; exit $$status

# IR drop in scan shift
# The top gives each partition the power of the partition's own run, so that
# run comes first, and the top goes ahead whatever the partition's verdict.
ir-shift-group_bank:
	LEVEL=group_bank $(CHECKS_OPENROAD) scripts/ir_shift.tcl

ir-shift-gconv_engine:
	@status=0; \
	LEVEL=group_bank $(CHECKS_OPENROAD) scripts/ir_shift.tcl || status=1; \
	LEVEL=gconv_engine $(CHECKS_OPENROAD) scripts/ir_shift.tcl || status=1; \
	exit $$status

# Each check must fail on its planted fault
test-checks:
	@status=0; for test in scripts/tests/test_*.sh; do \
		echo "== $$test"; $(CHECKS_ENV) bash $$test || status=1; \
	done; exit $$status
