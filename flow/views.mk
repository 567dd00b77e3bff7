# Hand-off views and reports of both levels, from their final databases

FLOW_HOME ?= /opt/orfs/flow

# Everything is written under HANDOFF_BUILD/LEVEL/handoff. A copy of the
# build folder with the final databases and the partition's views can take
# the place of build.
HANDOFF_BUILD ?= build
HANDOFF_THREADS ?= 2
HANDOFF_LEVELS := group_bank gconv_engine
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift capture
HANDOFF_PARTITION_VIEWS = $(HANDOFF_BUILD)/group_bank/views

# Extraction corners as name:index into the platform's rules. The rules hold
# one model, which the timing sessions read at every corner.
HANDOFF_RC_CORNERS := nominal:0
HANDOFF_RC_NAMES := $(foreach pair,$(HANDOFF_RC_CORNERS),$(firstword $(subst :, ,$(pair))))
HANDOFF_TIMING_RC := $(firstword $(HANDOFF_RC_NAMES))

# The budgets' reference registers are picked at one corner
HANDOFF_SDC_CORNER ?= typical

# Reports
HANDOFF_REPORT_MODES := func shift
HANDOFF_HOLD_CORNERS := slow fast

# Toggle probability of inputs and register outputs a cycle of the mode's
# clock. Shift takes random scan data; func has no vectors here.
HANDOFF_FUNC_TOGGLE ?= 0.2
HANDOFF_SHIFT_TOGGLE ?= 0.5

# The gds targets build under build/ only, so a copy is taken as it stands
ifeq ($(HANDOFF_BUILD),build)
HANDOFF_GDS_TARGET = $(1)-gds
endif

# The top is timed with the partition's final views
HANDOFF_PARTITION_DONE = $(HANDOFF_PARTITION_VIEWS)/final_views.done

.PHONY: views handoff-reports handoff-content $(addprefix views-,$(HANDOFF_LEVELS)) \
	$(addprefix handoff-reports-,$(HANDOFF_LEVELS))

views: $(addprefix views-,$(HANDOFF_LEVELS))
handoff-reports: $(addprefix handoff-reports-,$(HANDOFF_LEVELS))
handoff-content: ;

# One OpenROAD session of a level: level, script, log name, environment.
# A failed session takes its target with it.
define handoff_openroad
	@mkdir -p $(HANDOFF_BUILD)/$(1)/handoff/logs
	@start=$$$$(date +%s); \
	LEVEL=$(1) LEVEL_BUILD=$(HANDOFF_BUILD)/$(1) HANDOFF_DIR=$(HANDOFF_BUILD)/$(1)/handoff \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 THREADS=$(HANDOFF_THREADS) RC_CORNER=$(HANDOFF_TIMING_RC) \
	GCONV_BUILD=$(HANDOFF_BUILD)/gconv_engine GCONV_VIEWS=$(HANDOFF_PARTITION_VIEWS) GCONV_VT="$(GCONV_VT)" $(4) \
		openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) $(2) \
		> $(HANDOFF_BUILD)/$(1)/handoff/logs/$(3).log 2>&1 \
		|| { tail -n 30 $(HANDOFF_BUILD)/$(1)/handoff/logs/$(3).log; rm -f $$@; exit 1; }; \
	echo "$(1) $(3): $$$$(($$$$(date +%s) - start)) s" | tee -a $(HANDOFF_BUILD)/$(1)/handoff/logs/times.txt
endef

# IR sessions draw their maps without a window
handoff_ir_env = QT_QPA_PLATFORM=offscreen BUMPS=$(HANDOFF_BUILD)/gconv_engine/bumps.csv \
	TOGGLE=$(if $(filter func,$(1)),$(HANDOFF_FUNC_TOGGLE),$(HANDOFF_SHIFT_TOGGLE)) \
	PARTITION_REPORT=$(HANDOFF_BUILD)/group_bank/handoff/reports/ir_$(1).txt

# Views and reports of one level
define handoff_level
$(1)_HANDOFF := $(HANDOFF_BUILD)/$(1)/handoff
$(1)_FINAL := $(HANDOFF_BUILD)/$(1)/final.odb
$(1)_SPEF := $$($(1)_HANDOFF)/$(1)_$(HANDOFF_TIMING_RC).spef
$(1)_VIEWS := $(1).gds $(1).lef $(1).v $(1)_pg.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) \
	$(foreach rc,$(HANDOFF_RC_NAMES),$(1)_$(rc).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)
$(1)_REPORTS := placed.png routed.png \
	$(foreach mode,$(HANDOFF_REPORT_MODES),$(foreach corner,$(HANDOFF_HOLD_CORNERS),hold_$(mode)_$(corner).txt)) \
	$(foreach mode,$(HANDOFF_REPORT_MODES),ir_$(mode).txt ir_$(mode)_VDD.png ir_$(mode)_VSS.png)

views-$(1): $$(addprefix $$($(1)_HANDOFF)/,$$($(1)_VIEWS))
	@flow/handoff/check_files.sh "$(1) views" $$^

handoff-reports-$(1): $$(addprefix $$($(1)_HANDOFF)/reports/,$$($(1)_REPORTS))
	@flow/handoff/check_files.sh "$(1) reports" $$^

# Content stamps
$(1)_TIMING_INPUTS := flow/handoff/level.tcl $(wildcard constraints/$(1)/*.sdc) \
	$(if $(filter gconv_engine,$(1)),flow/gconv_engine/setup.tcl,flow/group_bank/platform.tcl)
$$($(1)_HANDOFF)/stamps/extract: handoff-content
	@scripts/stamp $$@ flow/handoff/level.tcl flow/handoff/extract.tcl
$$($(1)_HANDOFF)/stamps/netlist: handoff-content
	@scripts/stamp $$@ flow/handoff/level.tcl flow/handoff/netlist.tcl
$$($(1)_HANDOFF)/stamps/liberty: handoff-content
	@scripts/stamp $$@ $$($(1)_TIMING_INPUTS) flow/handoff/liberty.tcl
$$($(1)_HANDOFF)/stamps/sdc: handoff-content
	@scripts/stamp $$@ $$($(1)_TIMING_INPUTS) flow/handoff/sdc.tcl
$$($(1)_HANDOFF)/stamps/hold: handoff-content
	@scripts/stamp $$@ $$($(1)_TIMING_INPUTS) flow/handoff/hold.tcl
$$($(1)_HANDOFF)/stamps/ir: handoff-content
	@scripts/stamp $$@ $$($(1)_TIMING_INPUTS) flow/handoff/ir.tcl scripts/power_grid.tcl scripts/common.tcl
$$($(1)_HANDOFF)/stamps/layout: handoff-content
	@scripts/stamp $$@ flow/handoff/layout.tcl scripts/common.tcl

# Layout
$$($(1)_HANDOFF)/$(1).gds: $(HANDOFF_BUILD)/$(1)/final.gds | $(call HANDOFF_GDS_TARGET,$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_HANDOFF)/$(1).v: $$($(1)_FINAL) $$($(1)_HANDOFF)/stamps/netlist
	$(call handoff_openroad,$(1),flow/handoff/netlist.tcl,netlist)

$$($(1)_HANDOFF)/$(1)_pg.v: $$($(1)_HANDOFF)/$(1).v

# Parasitics, one session an extraction corner
$(foreach pair,$(HANDOFF_RC_CORNERS),
$$($(1)_HANDOFF)/$(1)_$(firstword $(subst :, ,$(pair))).spef: $$($(1)_FINAL) $$($(1)_HANDOFF)/stamps/extract
	$(call handoff_openroad,$(1),flow/handoff/extract.tcl,extract_$(firstword $(subst :, ,$(pair))),RC_CORNER=$(firstword $(subst :, ,$(pair))) RC_INDEX=$(lastword $(subst :, ,$(pair))))
)

# Timing models, one session a corner, since with several corners loaded
# the fast model takes slow delays
$(foreach corner,$(HANDOFF_CORNERS),
$$($(1)_HANDOFF)/$(1)_$(corner).lib: $$($(1)_FINAL) $$($(1)_SPEF) $$($(1)_HANDOFF)/stamps/liberty $(if $(filter gconv_engine,$(1)),$(HANDOFF_PARTITION_DONE))
	$(call handoff_openroad,$(1),flow/handoff/liberty.tcl,liberty_$(corner),CORNER=$(corner))
)

# Mode constraints
$(foreach mode,$(HANDOFF_MODES),
$$($(1)_HANDOFF)/$(1)_$(mode).sdc: $$($(1)_FINAL) $$($(1)_SPEF) $$($(1)_HANDOFF)/stamps/sdc $(if $(filter gconv_engine,$(1)),$(HANDOFF_PARTITION_DONE))
	$(call handoff_openroad,$(1),flow/handoff/sdc.tcl,sdc_$(mode),MODE=$(mode) CORNER=$(HANDOFF_SDC_CORNER))
)

# Hold reports
$(foreach mode,$(HANDOFF_REPORT_MODES),$(foreach corner,$(HANDOFF_HOLD_CORNERS),
$$($(1)_HANDOFF)/reports/hold_$(mode)_$(corner).txt: $$($(1)_FINAL) $$($(1)_SPEF) $$($(1)_HANDOFF)/stamps/hold $(if $(filter gconv_engine,$(1)),$(HANDOFF_PARTITION_DONE))
	$(call handoff_openroad,$(1),flow/handoff/hold.tcl,hold_$(mode)_$(corner),MODE=$(mode) CORNER=$(corner))
))

# IR drop, with its maps drawn in the same session. The top gives each
# partition the power of the partition's own report.
$(foreach mode,$(HANDOFF_REPORT_MODES),
$$($(1)_HANDOFF)/reports/ir_$(mode).txt: $$($(1)_FINAL) $$($(1)_SPEF) $$($(1)_HANDOFF)/stamps/ir $(if $(filter gconv_engine,$(1)),$(HANDOFF_PARTITION_DONE) $(HANDOFF_BUILD)/gconv_engine/bumps.csv $(HANDOFF_BUILD)/group_bank/handoff/reports/ir_$(mode).txt)
	$(call handoff_openroad,$(1),flow/handoff/ir.tcl,ir_$(mode),MODE=$(mode) $(call handoff_ir_env,$(mode)))
$$($(1)_HANDOFF)/reports/ir_$(mode)_VDD.png $$($(1)_HANDOFF)/reports/ir_$(mode)_VSS.png: $$($(1)_HANDOFF)/reports/ir_$(mode).txt
)

# Layout pictures
$$($(1)_HANDOFF)/reports/routed.png: $$($(1)_FINAL) $$($(1)_HANDOFF)/stamps/layout
	$(call handoff_openroad,$(1),flow/handoff/layout.tcl,layout,QT_QPA_PLATFORM=offscreen)
$$($(1)_HANDOFF)/reports/placed.png: $$($(1)_HANDOFF)/reports/routed.png
endef

# The partition's abstract is the one the top was built with
$(HANDOFF_BUILD)/group_bank/handoff/group_bank.lef: $(HANDOFF_PARTITION_DONE)
	@mkdir -p $(@D)
	cp $(HANDOFF_PARTITION_VIEWS)/group_bank.lef $@

$(HANDOFF_BUILD)/gconv_engine/handoff/gconv_engine.lef: $(HANDOFF_BUILD)/gconv_engine/handoff/gconv_engine.v

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
