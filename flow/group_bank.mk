# Group bank partition: ORFS synthesis, then the project's own OpenROAD stages.
# A stage reruns when the content of its scripts or sources changes, so a fresh
# checkout beside an intact build/ rebuilds nothing.

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow

GROUP_BANK_BUILD = build/group_bank
GROUP_BANK_FLOW = flow/group_bank
GROUP_BANK_STAMPS = $(GROUP_BANK_BUILD)/stamps
GROUP_BANK_LOGS = $(GROUP_BANK_BUILD)/logs
GROUP_BANK_SDC = $(wildcard constraints/group_bank/*.sdc)
GROUP_BANK_RTL := $(shell sed -n '/^export VERILOG_FILES/,/^$$/p' $(GROUP_BANK_FLOW)/config.mk | grep -o 'rtl/[A-Za-z0-9_]*\.sv')

# Synthesis
# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 has no scan twin and is barred with the platform's own list.
GROUP_BANK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
GROUP_BANK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(GROUP_BANK_FLOW)/config.mk \
	WORK_HOME=$(GROUP_BANK_BUILD)/orfs \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(GROUP_BANK_DONT_USE)'
GROUP_BANK_ORFS_RESULTS = $(GROUP_BANK_BUILD)/orfs/results/asap7/group_bank/base
GROUP_BANK_ORFS_REPORTS = $(GROUP_BANK_BUILD)/orfs/reports/asap7/group_bank/base

# One OpenROAD session: script, log name, environment, cleanup on failure
define group_bank_openroad
	@mkdir -p $(GROUP_BANK_LOGS) $(GROUP_BANK_BUILD)/reports $(GROUP_BANK_BUILD)/views
	@start=$$(date +%s); \
	BUILD_DIR=$(GROUP_BANK_BUILD) THREADS=$(THREADS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(3) \
		openroad -no_init -no_splash -exit -threads $(THREADS) $(1) > $(GROUP_BANK_LOGS)/$(2).log 2>&1 \
		|| { tail -n 40 $(GROUP_BANK_LOGS)/$(2).log; $(4) exit 1; }; \
	echo "$(2): $$(($$(date +%s) - start)) s" | tee -a $(GROUP_BANK_LOGS)/times.txt
endef

.PHONY: group_bank-synth group_bank-floorplan group_bank-pdn group_bank-taps \
	group_bank-scan group_bank-place group_bank-views group_bank-content \
	group_bank-stitch group_bank-cts group_bank-groute group_bank-route group_bank-eco group_bank-finish \
	group_bank-gds group_bank-final-views group_bank-report
group_bank-synth: $(GROUP_BANK_BUILD)/1_synth.v
group_bank-floorplan: $(GROUP_BANK_BUILD)/2_floorplan.odb
group_bank-pdn: $(GROUP_BANK_BUILD)/3_pdn.odb
group_bank-taps: $(GROUP_BANK_BUILD)/4_taps.odb
group_bank-scan: $(GROUP_BANK_BUILD)/5_scan.odb
group_bank-place: $(GROUP_BANK_BUILD)/6_place.odb
group_bank-views: $(GROUP_BANK_BUILD)/views/group_bank.lef
group_bank-stitch: $(GROUP_BANK_BUILD)/7_stitch.odb
group_bank-cts: $(GROUP_BANK_BUILD)/8_cts.odb
group_bank-groute: $(GROUP_BANK_BUILD)/9_groute.odb
group_bank-route: $(GROUP_BANK_BUILD)/9_route.odb
group_bank-eco: $(GROUP_BANK_BUILD)/10_eco.odb
group_bank-finish: $(GROUP_BANK_BUILD)/final.odb
group_bank-gds: $(GROUP_BANK_BUILD)/final.gds
group_bank-final-views: $(GROUP_BANK_BUILD)/views/final_views.done

# Content stamps
# Each stamp is rewritten only when the hash of its inputs changes, and make
# then compares its time with the stage's output.
group_bank-content: ;

$(GROUP_BANK_STAMPS)/synth: group_bank-content
	@scripts/stamp $@ $(GROUP_BANK_FLOW)/config.mk $(GROUP_BANK_RTL) $(GROUP_BANK_SDC)
$(GROUP_BANK_STAMPS)/floorplan: group_bank-content
	@scripts/stamp $@ $(GROUP_BANK_FLOW)/floorplan.tcl $(GROUP_BANK_FLOW)/platform.tcl
$(GROUP_BANK_STAMPS)/pdn: group_bank-content
	@scripts/stamp $@ $(GROUP_BANK_FLOW)/pdn.tcl
$(GROUP_BANK_STAMPS)/taps: group_bank-content
	@scripts/stamp $@ $(GROUP_BANK_FLOW)/taps.tcl
$(GROUP_BANK_STAMPS)/scan: group_bank-content
	@scripts/stamp $@ $(GROUP_BANK_FLOW)/scan_swap.tcl
$(GROUP_BANK_STAMPS)/place: group_bank-content
	@scripts/stamp $@ $(GROUP_BANK_FLOW)/place.tcl $(GROUP_BANK_FLOW)/checks.tcl $(GROUP_BANK_SDC)
$(GROUP_BANK_STAMPS)/views: group_bank-content
	@scripts/stamp $@ $(GROUP_BANK_FLOW)/views.tcl $(GROUP_BANK_SDC)
$(GROUP_BANK_STAMPS)/stitch: group_bank-content
	@scripts/stamp $@ $(GROUP_BANK_FLOW)/scan_stitch.tcl
$(GROUP_BANK_STAMPS)/cts: group_bank-content
	@scripts/stamp $@ $(GROUP_BANK_FLOW)/cts.tcl flow/fanout_tree.tcl $(GROUP_BANK_SDC)
$(GROUP_BANK_STAMPS)/groute: group_bank-content
	@scripts/stamp $@ $(GROUP_BANK_FLOW)/global_route.tcl $(GROUP_BANK_SDC)
$(GROUP_BANK_STAMPS)/route: group_bank-content
	@scripts/stamp $@ $(GROUP_BANK_FLOW)/route.tcl
$(GROUP_BANK_STAMPS)/eco: group_bank-content
	@scripts/stamp $@ $(GROUP_BANK_FLOW)/eco.tcl flow/eco_slew.tcl $(GROUP_BANK_FLOW)/extract.tcl $(GROUP_BANK_SDC)
$(GROUP_BANK_STAMPS)/finish: group_bank-content
	@scripts/stamp $@ $(GROUP_BANK_FLOW)/finish.tcl
$(GROUP_BANK_STAMPS)/final-views: group_bank-content
	@scripts/stamp $@ $(GROUP_BANK_FLOW)/final_views.tcl $(GROUP_BANK_SDC)

# Stages
# ORFS judges its own steps by time stamps, so its work area is cleared first.
$(GROUP_BANK_BUILD)/1_synth.v: $(GROUP_BANK_STAMPS)/synth
	@mkdir -p $(GROUP_BANK_LOGS) $(GROUP_BANK_BUILD)/reports
	rm -rf $(GROUP_BANK_BUILD)/orfs
	@start=$$(date +%s); \
	$(GROUP_BANK_ORFS) synth > $(GROUP_BANK_LOGS)/1_synth.log 2>&1 \
		|| { tail -n 40 $(GROUP_BANK_LOGS)/1_synth.log; exit 1; }; \
	echo "1_synth: $$(($$(date +%s) - start)) s" | tee -a $(GROUP_BANK_LOGS)/times.txt
	cp $(GROUP_BANK_ORFS_REPORTS)/synth_stat.txt $(GROUP_BANK_BUILD)/reports/synth_stat.txt
	cp $(GROUP_BANK_ORFS_RESULTS)/1_2_yosys.v $@

$(GROUP_BANK_BUILD)/2_floorplan.odb: $(GROUP_BANK_BUILD)/1_synth.v $(GROUP_BANK_STAMPS)/floorplan
	$(call group_bank_openroad,$(GROUP_BANK_FLOW)/floorplan.tcl,2_floorplan)

$(GROUP_BANK_BUILD)/3_pdn.odb: $(GROUP_BANK_BUILD)/2_floorplan.odb $(GROUP_BANK_STAMPS)/pdn
	$(call group_bank_openroad,$(GROUP_BANK_FLOW)/pdn.tcl,3_pdn)

$(GROUP_BANK_BUILD)/4_taps.odb: $(GROUP_BANK_BUILD)/3_pdn.odb $(GROUP_BANK_STAMPS)/taps
	$(call group_bank_openroad,$(GROUP_BANK_FLOW)/taps.tcl,4_taps)

$(GROUP_BANK_BUILD)/5_scan.odb: $(GROUP_BANK_BUILD)/4_taps.odb $(GROUP_BANK_STAMPS)/scan
	$(call group_bank_openroad,$(GROUP_BANK_FLOW)/scan_swap.tcl,5_scan)

# The placed database stands only once it passes the checks in every mode
$(GROUP_BANK_BUILD)/6_place.odb: $(GROUP_BANK_BUILD)/5_scan.odb $(GROUP_BANK_STAMPS)/place
	$(call group_bank_openroad,$(GROUP_BANK_FLOW)/place.tcl,6_place)
	$(call group_bank_openroad,$(GROUP_BANK_FLOW)/checks.tcl,6_checks_func,MODE=func CHECK_DB=$@,rm -f $@;)
	$(call group_bank_openroad,$(GROUP_BANK_FLOW)/checks.tcl,6_checks_shift,MODE=shift CHECK_DB=$@,rm -f $@;)
	$(call group_bank_openroad,$(GROUP_BANK_FLOW)/checks.tcl,6_checks_capture,MODE=capture CHECK_DB=$@,rm -f $@;)

# Each corner's timing model in a session of its own
$(GROUP_BANK_BUILD)/views/group_bank.lef: $(GROUP_BANK_BUILD)/6_place.odb $(GROUP_BANK_STAMPS)/views
	$(call group_bank_openroad,$(GROUP_BANK_FLOW)/views.tcl,7_views_slow,CORNER=slow)
	$(call group_bank_openroad,$(GROUP_BANK_FLOW)/views.tcl,7_views_fast,CORNER=fast)
	$(call group_bank_openroad,$(GROUP_BANK_FLOW)/views.tcl,7_views_typical,CORNER=typical)

# Scan chains, stitched by location on the placed database
$(GROUP_BANK_BUILD)/7_stitch.odb: $(GROUP_BANK_BUILD)/6_place.odb $(GROUP_BANK_STAMPS)/stitch
	$(call group_bank_openroad,$(GROUP_BANK_FLOW)/scan_stitch.tcl,7_stitch)

$(GROUP_BANK_BUILD)/8_cts.odb: $(GROUP_BANK_BUILD)/7_stitch.odb $(GROUP_BANK_STAMPS)/cts
	$(call group_bank_openroad,$(GROUP_BANK_FLOW)/cts.tcl,8_cts)

# Global route and repair. 9_groute.odb is written only without overflow and
# with setup nearly met, and detailed routing starts from it.
$(GROUP_BANK_BUILD)/9_groute.odb: $(GROUP_BANK_BUILD)/8_cts.odb $(GROUP_BANK_STAMPS)/groute
	$(call group_bank_openroad,$(GROUP_BANK_FLOW)/global_route.tcl,9_groute)

$(GROUP_BANK_BUILD)/9_route.odb: $(GROUP_BANK_BUILD)/9_groute.odb $(GROUP_BANK_STAMPS)/route
	$(call group_bank_openroad,$(GROUP_BANK_FLOW)/route.tcl,9_route)

# Timing ECO on the routed database, from its own extraction unless sign-off
# has extracted a newer final database. Without a violation it passes the
# database on unchanged. The slew repair is off here: on this partition every
# detailed route after it stopped on one untouched pin (DRT-1231, run record 07).
GROUP_BANK_ECO_SLEW ?= 0
GROUP_BANK_ECO_SLEW_LIMIT ?= 320
$(GROUP_BANK_BUILD)/10_eco.odb: $(GROUP_BANK_BUILD)/9_route.odb $(GROUP_BANK_STAMPS)/eco
	$(call group_bank_openroad,$(GROUP_BANK_FLOW)/extract.tcl,10_extract,EXTRACT_DB=$< EXTRACT_SPEF=$(GROUP_BANK_BUILD)/eco/route.spef)
	$(call group_bank_openroad,$(GROUP_BANK_FLOW)/eco.tcl,10_eco,ECO_LOG=$(GROUP_BANK_LOGS)/10_eco.log ECO_SLEW=$(GROUP_BANK_ECO_SLEW) ECO_SLEW_LIMIT=$(GROUP_BANK_ECO_SLEW_LIMIT))

$(GROUP_BANK_BUILD)/final.odb: $(GROUP_BANK_BUILD)/10_eco.odb $(GROUP_BANK_STAMPS)/finish
	$(call group_bank_openroad,$(GROUP_BANK_FLOW)/finish.tcl,11_finish)

# Stream out with the platform's layer map. The run-time .lyt names the LEFs
# relative to the DEF's folder, as KLayout reads them from there. The banks
# have no layout in the platform and stay empty cells.
GROUP_BANK_PLATFORM = $(FLOW_HOME)/platforms/asap7
GROUP_BANK_LEFS = $(GROUP_BANK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,L R SL,$(GROUP_BANK_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(GROUP_BANK_PLATFORM)/lef/fakeram_256x128.lef $(GROUP_BANK_PLATFORM)/lef/fakeram_256x64.lef
GROUP_BANK_GDS = $(foreach flavor,L R SL,$(GROUP_BANK_PLATFORM)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

$(GROUP_BANK_BUILD)/final.gds: $(GROUP_BANK_BUILD)/final.odb
	@mkdir -p $(GROUP_BANK_BUILD)/gds $(GROUP_BANK_LOGS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(GROUP_BANK_PLATFORM)/KLayout/asap7.lyt \
		--output $(GROUP_BANK_BUILD)/gds/klayout.lyt \
		--lef-files $(GROUP_BANK_LEFS) \
		--reference-dir $(GROUP_BANK_BUILD)
	@start=$$(date +%s); \
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
		-rd design_name=group_bank \
		-rd in_def=$(GROUP_BANK_BUILD)/final.def \
		-rd in_files="$(GROUP_BANK_GDS)" \
		-rd seal_file="" \
		-rd out_file=$@ \
		-rd tech_file=$(GROUP_BANK_BUILD)/gds/klayout.lyt \
		-rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(GROUP_BANK_LOGS)/12_gds.log 2>&1 \
		|| { tail -n 40 $(GROUP_BANK_LOGS)/12_gds.log; rm -f $@; exit 1; }; \
	echo "12_gds: $$(($$(date +%s) - start)) s" | tee -a $(GROUP_BANK_LOGS)/times.txt

# Views of the final layout, each corner in a session of its own
$(GROUP_BANK_BUILD)/views/final_views.done: $(GROUP_BANK_BUILD)/final.odb $(GROUP_BANK_STAMPS)/final-views
	$(call group_bank_openroad,$(GROUP_BANK_FLOW)/final_views.tcl,13_views_slow,CORNER=slow)
	$(call group_bank_openroad,$(GROUP_BANK_FLOW)/final_views.tcl,13_views_fast,CORNER=fast)
	$(call group_bank_openroad,$(GROUP_BANK_FLOW)/final_views.tcl,13_views_typical,CORNER=typical)
	touch $@

# Timing of one database in one mode and corner, for the run records:
# make -f flow/group_bank.mk group_bank-report REPORT_DB=... MODE=func CORNER=fast LABEL=cts
group_bank-report:
	$(call group_bank_openroad,$(GROUP_BANK_FLOW)/report.tcl,report_$(LABEL)_$(MODE)_$(CORNER),REPORT_DB=$(REPORT_DB) MODE=$(MODE) CORNER=$(CORNER) LABEL=$(LABEL) $(if $(REPORT_SPEF),REPORT_SPEF=$(REPORT_SPEF)))
