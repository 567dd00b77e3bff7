# Group bank partition: ORFS synthesis, then the project's own OpenROAD stages.
# A stage reruns when the content of its scripts or sources changes, so a fresh
# checkout beside an intact build/ rebuilds nothing.

THREADS ?= 4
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
	group_bank-scan group_bank-place group_bank-views group_bank-content
group_bank-synth: $(GROUP_BANK_BUILD)/1_synth.v
group_bank-floorplan: $(GROUP_BANK_BUILD)/2_floorplan.odb
group_bank-pdn: $(GROUP_BANK_BUILD)/3_pdn.odb
group_bank-taps: $(GROUP_BANK_BUILD)/4_taps.odb
group_bank-scan: $(GROUP_BANK_BUILD)/5_scan.odb
group_bank-place: $(GROUP_BANK_BUILD)/6_place.odb
group_bank-views: $(GROUP_BANK_BUILD)/views/group_bank.lef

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
