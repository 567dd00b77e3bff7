# Top level: ORFS synthesis, then our own OpenROAD stages

THREADS ?= 8
ROUTE_THREADS ?= 12
# The ECO's detailed route stopped at 12 threads without a message in its
# third pass (run record 13), so it runs at 8.
ECO_ROUTE_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow

GCONV_BUILD := build/gconv_engine
GCONV_FLOW := flow/gconv_engine
GCONV_STAMPS := $(GCONV_BUILD)/stamps
GCONV_VIEWS := build/group_bank/views
GCONV_VT := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' $(GCONV_FLOW)/config.mk)

# Synthesis
GCONV_ORFS_WORK := $(CURDIR)/$(GCONV_BUILD)/orfs
GCONV_ORFS_NETLIST := $(GCONV_ORFS_WORK)/results/asap7/gconv_engine/base/1_2_yosys.v
GCONV_ORFS_REPORTS := $(GCONV_ORFS_WORK)/reports/asap7/gconv_engine/base
GCONV_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

GCONV_SYNTH_INPUTS := $(sort $(wildcard rtl/*.sv)) $(GCONV_FLOW)/config.mk $(GCONV_FLOW)/synth_keep.tcl

# OpenROAD stages
GCONV_OPENROAD := PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 GCONV_BUILD=$(GCONV_BUILD) \
	GCONV_VIEWS=$(GCONV_VIEWS) GCONV_VT="$(GCONV_VT)" \
	GCONV_THREADS=$(THREADS) GCONV_ROUTE_THREADS=$(ROUTE_THREADS) \
	openroad -exit -no_init -threads $(THREADS)
GCONV_COMMON := $(GCONV_FLOW)/setup.tcl
GCONV_SDC := $(wildcard constraints/gconv_engine/*.sdc)
GCONV_PARTITION_LEF = $(wildcard $(GCONV_VIEWS)/*.lef)
GCONV_PARTITION_SLOW = $(wildcard $(GCONV_VIEWS)/*slow*.lib)
GCONV_PARTITION_VIEWS = $(wildcard $(GCONV_VIEWS)/*.lib) $(GCONV_PARTITION_LEF)

# Repair in one mode: mode, parasitics, input, output, routing gate, label
GCONV_HOLD_MARGIN ?= 15
define gconv_mode_repair
	REPAIR_MODE=$(1) REPAIR_PARASITICS=$(2) REPAIR_INPUT=$(3) REPAIR_OUTPUT=$(4) REPAIR_GATE=$(5) \
		REPAIR_LABEL=$(6) REPAIR_HOLD_MARGIN=$(GCONV_HOLD_MARGIN) REPAIR_CORNERS="$(or $(7),slow fast)" \
		$(GCONV_OPENROAD) $(GCONV_FLOW)/mode_repair.tcl > $(GCONV_BUILD)/logs/$(6).log 2>&1
endef

# Stage report at one corner and mode: stage, corner, mode, parasitics
define gconv_report
	GCONV_STAGE=$(1) GCONV_CORNER=$(2) GCONV_MODE=$(3) GCONV_PARASITICS=$(4) \
		$(GCONV_OPENROAD) $(GCONV_FLOW)/report.tcl > $(GCONV_BUILD)/logs/$(1)_$(3)_$(2).log 2>&1
endef

.PHONY: gconv_engine-synth gconv_engine-floorplan gconv_engine-pdn gconv_engine-taps \
	gconv_engine-scan gconv_engine-place gconv_engine-stitch gconv_engine-cts \
	gconv_engine-groute gconv_engine-route gconv_engine-finish gconv_engine-gds gconv_engine-eco gconv_engine-vt \
	gconv_engine-clean FORCE

gconv_engine-synth: $(GCONV_BUILD)/1_synth.v
gconv_engine-floorplan: $(GCONV_BUILD)/2_floorplan.odb
gconv_engine-pdn: $(GCONV_BUILD)/3_pdn.odb
gconv_engine-taps: $(GCONV_BUILD)/4_taps.odb
gconv_engine-scan: $(GCONV_BUILD)/5_scan.odb
gconv_engine-place: $(GCONV_BUILD)/6_place.odb
gconv_engine-stitch: $(GCONV_BUILD)/7_stitch.odb
gconv_engine-cts: $(GCONV_BUILD)/8_cts.odb
gconv_engine-groute: $(GCONV_BUILD)/9_groute.odb
gconv_engine-route: $(GCONV_BUILD)/9_route.odb
gconv_engine-eco: $(GCONV_BUILD)/10_eco_wires.odb
gconv_engine-vt: $(GCONV_BUILD)/10_vt.odb
gconv_engine-finish: $(GCONV_BUILD)/final.odb
gconv_engine-gds: $(GCONV_BUILD)/final.gds

# Stamps
# A stamp changes only with the content of its stage's inputs, so a fresh
# checkout or a touched file alone redoes nothing.
FORCE:

$(GCONV_STAMPS)/synth: FORCE
	@scripts/stamp $@ $(GCONV_SYNTH_INPUTS)

$(GCONV_STAMPS)/floorplan: FORCE
	@scripts/stamp $@ $(GCONV_COMMON) $(GCONV_FLOW)/floorplan.tcl $(GCONV_PARTITION_LEF)

$(GCONV_STAMPS)/pdn: FORCE
	@scripts/stamp $@ $(GCONV_COMMON) $(GCONV_FLOW)/pdn.tcl

$(GCONV_STAMPS)/taps: FORCE
	@scripts/stamp $@ $(GCONV_COMMON) $(GCONV_FLOW)/taps.tcl

$(GCONV_STAMPS)/scan: FORCE
	@scripts/stamp $@ $(GCONV_COMMON) $(GCONV_FLOW)/scan_swap.tcl

$(GCONV_STAMPS)/place: FORCE
	@scripts/stamp $@ $(GCONV_COMMON) $(GCONV_FLOW)/place.tcl $(GCONV_SDC) $(GCONV_PARTITION_SLOW)

$(GCONV_STAMPS)/cts_tree: FORCE
	@scripts/stamp $@ $(GCONV_COMMON) $(GCONV_FLOW)/cts.tcl $(GCONV_FLOW)/clock_report.tcl flow/fanout_tree.tcl \
		$(GCONV_SDC) $(GCONV_PARTITION_VIEWS)

$(GCONV_STAMPS)/cts: FORCE
	@scripts/stamp $@ $(GCONV_COMMON) $(GCONV_FLOW)/mode_repair.tcl $(GCONV_FLOW)/clock_report.tcl \
		$(GCONV_SDC) $(GCONV_PARTITION_VIEWS)

$(GCONV_STAMPS)/groute: FORCE
	@scripts/stamp $@ $(GCONV_COMMON) $(GCONV_FLOW)/global_route.tcl $(GCONV_FLOW)/north_inputs.tcl \
		$(GCONV_FLOW)/eco_nets.tcl $(GCONV_FLOW)/mode_repair.tcl $(GCONV_FLOW)/clock_report.tcl $(GCONV_SDC)
$(GCONV_STAMPS)/route: FORCE
	@scripts/stamp $@ $(GCONV_COMMON) $(GCONV_FLOW)/route.tcl $(GCONV_FLOW)/north_inputs.tcl $(GCONV_SDC) \
		$(GCONV_PARTITION_VIEWS)

$(GCONV_STAMPS)/eco: FORCE
	@scripts/stamp $@ $(GCONV_COMMON) $(GCONV_FLOW)/eco.tcl flow/eco_slew.tcl $(GCONV_FLOW)/extract.tcl \
		$(GCONV_FLOW)/eco_nets.tcl $(GCONV_FLOW)/spef_without_nets.py \
		$(GCONV_FLOW)/column_balance.tcl $(GCONV_FLOW)/phase0_balance.tcl $(GCONV_FLOW)/clock_report.tcl \
		$(GCONV_SDC) $(GCONV_PARTITION_VIEWS)

$(GCONV_STAMPS)/eco_wires: FORCE
	@scripts/stamp $@ $(GCONV_COMMON) $(GCONV_FLOW)/eco_wires.tcl flow/eco_slew.tcl $(GCONV_FLOW)/eco_nets.tcl

$(GCONV_STAMPS)/vt: FORCE
	@scripts/stamp $@ $(GCONV_COMMON) $(GCONV_FLOW)/eco_vt.tcl flow/eco_slew.tcl $(GCONV_FLOW)/apply_swaps.py $(GCONV_FLOW)/clock_report.tcl $(GCONV_FLOW)/extract.tcl $(GCONV_SDC) $(GCONV_PARTITION_VIEWS)

$(GCONV_STAMPS)/finish: FORCE
	@scripts/stamp $@ $(GCONV_COMMON) $(GCONV_FLOW)/finish.tcl

$(GCONV_STAMPS)/gds: FORCE
	@scripts/stamp $@ $(GCONV_FLOW)/gds.sh build/group_bank/final.gds

$(GCONV_STAMPS)/stitch: FORCE
	@scripts/stamp $@ $(GCONV_COMMON) $(GCONV_FLOW)/stitch.tcl build/group_bank/reports/scan_summary.txt

# The ORFS work area is cleared first, so that its own timestamps can't keep
# an old netlist after a content change.
$(GCONV_BUILD)/1_synth.v: $(GCONV_STAMPS)/synth
	rm -rf $(GCONV_ORFS_WORK)
	mkdir -p $(GCONV_BUILD)/logs $(GCONV_BUILD)/reports
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(GCONV_FLOW)/config.mk \
		WORK_HOME=$(GCONV_ORFS_WORK) NUM_CORES=$(THREADS) \
		DONT_USE_CELLS="$(GCONV_DONT_USE)" $(GCONV_ORFS_NETLIST) \
		> $(GCONV_BUILD)/logs/1_synth.log 2>&1
	cp $(GCONV_ORFS_REPORTS)/synth_stat.txt $(GCONV_BUILD)/reports/synth_stat.txt
	cp $(GCONV_ORFS_NETLIST) $@

$(GCONV_BUILD)/2_floorplan.odb: $(GCONV_BUILD)/1_synth.v $(GCONV_STAMPS)/floorplan
	$(GCONV_OPENROAD) $(GCONV_FLOW)/floorplan.tcl > $(GCONV_BUILD)/logs/2_floorplan.log 2>&1

# The sign-off configuration lists the bump sites that this stage writes;
# the stage fails if they differ (scripts/bump_sources.py rewrites them).
$(GCONV_BUILD)/3_pdn.odb: $(GCONV_BUILD)/2_floorplan.odb $(GCONV_STAMPS)/pdn
	$(GCONV_OPENROAD) $(GCONV_FLOW)/pdn.tcl > $(GCONV_BUILD)/logs/3_pdn.log 2>&1
	python3 scripts/bump_sources.py --check $(GCONV_BUILD)/bumps.csv signoff/gconv_engine.toml || { rm -f $@; exit 1; }

$(GCONV_BUILD)/4_taps.odb: $(GCONV_BUILD)/3_pdn.odb $(GCONV_STAMPS)/taps
	$(GCONV_OPENROAD) $(GCONV_FLOW)/taps.tcl > $(GCONV_BUILD)/logs/4_taps.log 2>&1

$(GCONV_BUILD)/5_scan.odb: $(GCONV_BUILD)/4_taps.odb $(GCONV_STAMPS)/scan
	$(GCONV_OPENROAD) $(GCONV_FLOW)/scan_swap.tcl > $(GCONV_BUILD)/logs/5_scan.log 2>&1

$(GCONV_BUILD)/6_place.odb: $(GCONV_BUILD)/5_scan.odb $(GCONV_STAMPS)/place
	$(GCONV_OPENROAD) $(GCONV_FLOW)/place.tcl > $(GCONV_BUILD)/logs/6_place.log 2>&1

$(GCONV_BUILD)/7_stitch.odb: $(GCONV_BUILD)/6_place.odb $(GCONV_STAMPS)/stitch
	$(GCONV_OPENROAD) $(GCONV_FLOW)/stitch.tcl > $(GCONV_BUILD)/logs/7_stitch.log 2>&1

# The trees, then the mode repairs, each redone when its own inputs change
$(GCONV_BUILD)/8_cts_func.odb: $(GCONV_BUILD)/7_stitch.odb $(GCONV_STAMPS)/cts_tree
	$(GCONV_OPENROAD) $(GCONV_FLOW)/cts.tcl > $(GCONV_BUILD)/logs/8_cts.log 2>&1

$(GCONV_BUILD)/8_cts.odb: $(GCONV_BUILD)/8_cts_func.odb $(GCONV_STAMPS)/cts
	$(call gconv_mode_repair,shift,placement,8_cts_func,8_cts_shift_slow,0,8_cts_shift_slow,slow)
	$(call gconv_mode_repair,shift,placement,8_cts_shift_slow,8_cts_shift,0,8_cts_shift_fast,fast)
	$(call gconv_mode_repair,capture,placement,8_cts_shift,8_cts_capture_slow,0,8_cts_capture_slow,slow)
	$(call gconv_mode_repair,capture,placement,8_cts_capture_slow,8_cts_capture,0,8_cts_capture_fast,fast)
	$(call gconv_mode_repair,func,placement,8_cts_capture,8_cts,0,8_cts_guard)
	$(call gconv_report,8_cts,slow,func,placement)
	$(call gconv_report,8_cts,fast,func,placement)
	$(call gconv_report,8_cts,slow,shift,placement)
	$(call gconv_report,8_cts,fast,shift,placement)

# Detailed routing starts from a global route with no overflow and setup
# within 50 ps, which the global-route stage checks before it writes.
$(GCONV_BUILD)/9_groute.odb: $(GCONV_BUILD)/8_cts.odb $(GCONV_STAMPS)/groute
	$(GCONV_OPENROAD) $(GCONV_FLOW)/global_route.tcl > $(GCONV_BUILD)/logs/9_groute.log 2>&1
	$(call gconv_mode_repair,shift,global,9_groute_func,9_groute_shift_slow,0,9_groute_shift_slow,slow)
	$(call gconv_mode_repair,shift,global,9_groute_shift_slow,9_groute_shift,0,9_groute_shift_fast,fast)
	$(call gconv_mode_repair,capture,global,9_groute_shift,9_groute_capture_slow,0,9_groute_capture_slow,slow)
	$(call gconv_mode_repair,capture,global,9_groute_capture_slow,9_groute_capture,0,9_groute_capture_fast,fast)
	$(call gconv_mode_repair,func,global,9_groute_capture,9_groute,1,9_groute_guard)
$(GCONV_BUILD)/9_route.odb: $(GCONV_BUILD)/9_groute.odb $(GCONV_STAMPS)/route
	$(GCONV_OPENROAD) $(GCONV_FLOW)/route.tcl > $(GCONV_BUILD)/logs/9_route.log 2>&1

# Timing ECO on the routed database, in two rounds of one pass a mode. The
# passes of a round work one after another on the extraction of the round's
# first input, and only its last pass routes the nets that they changed, so
# that a round costs one detailed route: each took about an hour however few
# nets changed (run records 17 and 21), and top E's four passes with a
# change took over four hours. The second round reads the first's result on
# a new extraction and routes again only if it changes a net. A pass without
# a violation passes the database on unchanged. Slew is repaired in the
# functional passes only, by repair_design on the nets of the pins over the
# limit alone (see eco.tcl): on all 102 long spine nets of top B that repair
# left the detailed route at 5,311 violations after its first pass (run
# record 15), and on top D's routed database only one net (394.9 ps) and
# four pins at 320 to 324 ps were left over 310 ps (run record 17). The
# threshold-voltage stage below takes what is left.
GCONV_ECO_SLEW ?= 1
GCONV_ECO_SLEW_LIMIT ?= 310
# Extraction of a routed database for the round that starts from it
define gconv_eco_extract
	EXTRACT_DB=$(GCONV_BUILD)/$(1).odb EXTRACT_SPEF=$(GCONV_BUILD)/eco/$(1).spef \
		$(GCONV_OPENROAD) $(GCONV_FLOW)/extract.tcl > $(GCONV_BUILD)/logs/10_extract_$(1).log 2>&1
endef
# The test modes take one corner a pass (see mode_repair.tcl): mode, input,
# output, slew repair, corners, log name, the round's first input (whose
# extraction the pass reads), routing (0 or 1), round.
define gconv_eco
	ECO_MODE=$(1) ECO_INPUT=$(GCONV_BUILD)/$(2).odb ECO_OUTPUT=$(GCONV_BUILD)/$(3).odb \
		ECO_SPEF=$(GCONV_BUILD)/eco/$(7).spef ECO_ROUTE=$(8) ECO_ROUND=$(9) ECO_LOG=$(GCONV_BUILD)/logs/10_eco_$(6).log \
		ECO_SLEW=$(4) ECO_SLEW_LIMIT=$(GCONV_ECO_SLEW_LIMIT) ECO_CORNERS="$(5)" ECO_ROUTE_THREADS=$(ECO_ROUTE_THREADS) \
		$(GCONV_OPENROAD) $(GCONV_FLOW)/eco.tcl > $(GCONV_BUILD)/logs/10_eco_$(6).log 2>&1
endef

# Each pass is a target of its own, so that a stopped run resumes at the
# pass that it stopped in. A pass is redone when the pass before it or the
# stage's inputs change.
# First round, on the route stage's extraction
$(GCONV_BUILD)/10_eco_func.odb: $(GCONV_BUILD)/9_route.odb $(GCONV_STAMPS)/eco
	$(call gconv_eco_extract,9_route)
	$(call gconv_eco,func,9_route,10_eco_func,$(GCONV_ECO_SLEW),slow fast,func,9_route,0,)
$(GCONV_BUILD)/10_eco_shift_slow.odb: $(GCONV_BUILD)/10_eco_func.odb $(GCONV_STAMPS)/eco
	$(call gconv_eco,shift,10_eco_func,10_eco_shift_slow,0,slow,shift_slow,9_route,0,)
$(GCONV_BUILD)/10_eco_shift.odb: $(GCONV_BUILD)/10_eco_shift_slow.odb $(GCONV_STAMPS)/eco
	$(call gconv_eco,shift,10_eco_shift_slow,10_eco_shift,0,fast,shift_fast,9_route,0,)
$(GCONV_BUILD)/10_eco_capture_slow.odb: $(GCONV_BUILD)/10_eco_shift.odb $(GCONV_STAMPS)/eco
	$(call gconv_eco,capture,10_eco_shift,10_eco_capture_slow,0,slow,capture_slow,9_route,0,)
$(GCONV_BUILD)/10_eco_a.odb: $(GCONV_BUILD)/10_eco_capture_slow.odb $(GCONV_STAMPS)/eco
	$(call gconv_eco,capture,10_eco_capture_slow,10_eco_a,0,fast,capture_fast,9_route,1,)
# Second round, on the first round's extraction
$(GCONV_BUILD)/10_eco_b_func.odb: $(GCONV_BUILD)/10_eco_a.odb $(GCONV_STAMPS)/eco
	$(call gconv_eco_extract,10_eco_a)
	$(call gconv_eco,func,10_eco_a,10_eco_b_func,$(GCONV_ECO_SLEW),slow fast,func_b,10_eco_a,0,b)
$(GCONV_BUILD)/10_eco_b_shift_slow.odb: $(GCONV_BUILD)/10_eco_b_func.odb $(GCONV_STAMPS)/eco
	$(call gconv_eco,shift,10_eco_b_func,10_eco_b_shift_slow,0,slow,shift_slow_b,10_eco_a,0,b)
$(GCONV_BUILD)/10_eco_b_shift.odb: $(GCONV_BUILD)/10_eco_b_shift_slow.odb $(GCONV_STAMPS)/eco
	$(call gconv_eco,shift,10_eco_b_shift_slow,10_eco_b_shift,0,fast,shift_fast_b,10_eco_a,0,b)
$(GCONV_BUILD)/10_eco_b_capture_slow.odb: $(GCONV_BUILD)/10_eco_b_shift.odb $(GCONV_STAMPS)/eco
	$(call gconv_eco,capture,10_eco_b_shift,10_eco_b_capture_slow,0,slow,capture_slow_b,10_eco_a,0,b)
$(GCONV_BUILD)/10_eco.odb: $(GCONV_BUILD)/10_eco_b_capture_slow.odb $(GCONV_STAMPS)/eco
	$(call gconv_eco,capture,10_eco_b_capture_slow,10_eco,0,fast,capture_fast_b,10_eco_a,1,b)
# Nets that the passes left without wires are routed again (see
# eco_wires.tcl), at the route stage's thread count, since nothing else runs
# beside it.
$(GCONV_BUILD)/10_eco_wires.odb: $(GCONV_BUILD)/10_eco.odb $(GCONV_STAMPS)/eco_wires
	WIRES_INPUT=$(GCONV_BUILD)/10_eco.odb WIRES_OUTPUT=$@ WIRES_LOG=$(GCONV_BUILD)/logs/10_eco_wires.log \
		WIRES_ROUTE_THREADS=$(ROUTE_THREADS) \
		$(GCONV_OPENROAD) $(GCONV_FLOW)/eco_wires.tcl > $(GCONV_BUILD)/logs/10_eco_wires.log 2>&1
# Setup and slew by threshold-voltage swaps alone, on the ECO's own
# extraction, with the ECO's slew limit (see eco_vt.tcl)
$(GCONV_BUILD)/10_vt.odb: $(GCONV_BUILD)/10_eco_wires.odb $(GCONV_STAMPS)/vt
	EXTRACT_DB=$(GCONV_BUILD)/10_eco_wires.odb EXTRACT_SPEF=$(GCONV_BUILD)/eco/10_eco_wires.spef \
		$(GCONV_OPENROAD) $(GCONV_FLOW)/extract.tcl > $(GCONV_BUILD)/logs/10_extract_vt.log 2>&1
	VT_SPEF=$(GCONV_BUILD)/eco/10_eco_wires.spef VT_SWAPS=$(GCONV_BUILD)/eco/vt_swaps.txt VT_SLEW_LIMIT=$(GCONV_ECO_SLEW_LIMIT) \
		$(GCONV_OPENROAD) $(GCONV_FLOW)/eco_vt.tcl > $(GCONV_BUILD)/logs/10_vt.log 2>&1
	GCONV_BUILD=$(GCONV_BUILD) VT_SWAPS=$(GCONV_BUILD)/eco/vt_swaps.txt \
		openroad -python -no_splash -exit $(GCONV_FLOW)/apply_swaps.py >> $(GCONV_BUILD)/logs/10_vt.log 2>&1

$(GCONV_BUILD)/final.odb: $(GCONV_BUILD)/10_vt.odb $(GCONV_STAMPS)/finish
	$(GCONV_OPENROAD) $(GCONV_FLOW)/finish.tcl > $(GCONV_BUILD)/logs/final.log 2>&1
$(GCONV_BUILD)/final.gds: $(GCONV_BUILD)/final.odb $(GCONV_STAMPS)/gds
	$(GCONV_FLOW)/gds.sh $(GCONV_BUILD) $(FLOW_HOME)/platforms/asap7 $(GCONV_VIEWS) \
		build/group_bank/final.gds > $(GCONV_BUILD)/logs/final_gds.log 2>&1

gconv_engine-clean:
	rm -rf $(GCONV_BUILD)
