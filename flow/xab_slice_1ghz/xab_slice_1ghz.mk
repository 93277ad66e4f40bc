# 1 GHz slice build stages

SLICE_1GHZ_BUILD := $(CURDIR)/build/xab_slice_1ghz
SLICE_1GHZ_RESULTS := $(SLICE_1GHZ_BUILD)/results/asap7/xab_slice/base
SLICE_1GHZ_REPORTS := $(SLICE_1GHZ_BUILD)/reports/asap7/xab_slice/base
SLICE_1GHZ_NETLIST := $(SLICE_1GHZ_BUILD)/synth/xab_slice.v
SLICE_1GHZ_SDC := constraints/xab_slice_1ghz_func.sdc
SLICE_1GHZ_VIEWS := $(SLICE_1GHZ_BUILD)/views

# Run the stock flow on the grade's settings, from the grade's own netlist
SLICE_1GHZ_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/xab_slice_1ghz/config.mk \
	WORK_HOME=$(SLICE_1GHZ_BUILD) \
	NUM_CORES=4 \
	SYNTH_NETLIST_FILES=$(SLICE_1GHZ_NETLIST) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
	$(SLICE_1GHZ_FLOW_TOOL) \
	-o $(SLICE_1GHZ_RESULTS)/1_2_yosys.v -o $(SLICE_1GHZ_RESULTS)/1_2_yosys.sdc

# Write a stage's database as DEF
slice_1ghz_def = LAYOUT_DB=$(SLICE_1GHZ_RESULTS)/$(1).odb LAYOUT_DEF=$(SLICE_1GHZ_RESULTS)/$(1).def \
	$(LAYOUT_SCRIPT) flow/common/write_def.tcl

# Report a stage's timing at one corner: stage, corner, tree built
slice_1ghz_timing = LAYOUT_DB=$(SLICE_1GHZ_RESULTS)/$(1).odb SLICE_SDC=$(SLICE_1GHZ_SDC) SCHEDULER_CELLS="u_sched.*" \
	TIMING_CORNER=$(2) TIMING_CLOCKED=$(3) \
	$(LAYOUT_SCRIPT) flow/xab_slice/report_timing.tcl > $(SLICE_1GHZ_REPORTS)/$(1)_timing_$(2).log \
	&& grep -E "^(wns|tns|worst slack)|Scheduler" $(SLICE_1GHZ_REPORTS)/$(1)_timing_$(2).log

.PHONY: slice-1ghz-synth slice-1ghz-floorplan slice-1ghz-place slice-1ghz-cts slice-1ghz-route \
	slice-1ghz-final slice-1ghz-views slice-1ghz-equiv slice-1ghz-picture ci-slice-1ghz

slice-1ghz-synth: $(SLICE_1GHZ_NETLIST)

$(SLICE_1GHZ_NETLIST): $(SLICE_RTL) $(SLICE_1GHZ_SDC) tools/synth/xab_slice.tcl
	mkdir -p $(SLICE_1GHZ_BUILD)/synth $(SLICE_1GHZ_RESULTS) $(SLICE_1GHZ_REPORTS)
	$(SLICE_1GHZ_SYNTH) $(SLICE_1GHZ_BUILD)/synth $(SLICE_1GHZ_SDC) $(SLICE_RTL) > $(SLICE_1GHZ_BUILD)/synth/synth.log 2>&1 \
		|| (tail -20 $(SLICE_1GHZ_BUILD)/synth/synth.log; exit 1)
	grep -E "FLOW-040|^wns|^tns" $(SLICE_1GHZ_BUILD)/synth/synth.log
	cp $(SLICE_1GHZ_NETLIST) $(SLICE_1GHZ_RESULTS)/1_2_yosys.v
	cp $(SLICE_1GHZ_SDC) $(SLICE_1GHZ_RESULTS)/1_2_yosys.sdc
	rm -f $(SLICE_1GHZ_RESULTS)/1_synth.odb

slice-1ghz-floorplan: $(SLICE_1GHZ_NETLIST)
	$(SLICE_1GHZ_FLOW) floorplan
	$(call slice_1ghz_def,2_floorplan)

slice-1ghz-place: slice-1ghz-floorplan
	$(SLICE_1GHZ_FLOW) place
	$(call slice_1ghz_def,3_place)
	$(call slice_1ghz_timing,3_place,SS,0)

slice-1ghz-cts: slice-1ghz-place
	$(SLICE_1GHZ_FLOW) cts
	$(call slice_1ghz_def,4_cts)
	$(call slice_1ghz_timing,4_cts,SS,1)
	$(call slice_1ghz_timing,4_cts,FF,1)

slice-1ghz-route: slice-1ghz-cts
	$(SLICE_1GHZ_FLOW) route
	$(call slice_1ghz_def,5_route)

slice-1ghz-final: slice-1ghz-route
	$(SLICE_1GHZ_FLOW) finish
	$(call slice_1ghz_def,6_final)
	mkdir -p $(SLICE_1GHZ_BUILD)/final
	cp $(SLICE_1GHZ_RESULTS)/6_final.def $(SLICE_1GHZ_BUILD)/final/xab_slice.def
	cp $(SLICE_1GHZ_RESULTS)/6_final.gds $(SLICE_1GHZ_BUILD)/final/xab_slice.gds
	$(SIGNOFF) run signoff/xab_slice-1ghz.toml -j 4 --only slack,clocks,electrical --out $(SLICE_1GHZ_BUILD)/signoff-final

# Placed slice in CI: constraints, banks and supplies, equivalence, early sign-off, floorplan
ci-slice-1ghz: slice-1ghz-place
	for sdc in $(SLICE_1GHZ_SDC) $(SLICE_SHIFT_SDC); do \
		LAYOUT_DB=$(SLICE_1GHZ_RESULTS)/3_place.odb CHECK_SDC=$$sdc \
		$(LAYOUT_SCRIPT) flow/xab_slice/ci_checks.tcl > $(SLICE_1GHZ_REPORTS)/ci_checks.log 2>&1 \
			|| { grep -E "FAIL|Error|ERROR" $(SLICE_1GHZ_REPORTS)/ci_checks.log; exit 1; }; \
		if grep -E "STA-036[0-9]|STA-047[0-9]|not found" $(SLICE_1GHZ_REPORTS)/ci_checks.log; then \
			echo "FAIL: $$sdc names something that the placed slice lacks"; exit 1; \
		fi; \
		grep -E "^Check|passed" $(SLICE_1GHZ_REPORTS)/ci_checks.log; \
	done
	LAYOUT_DB=$(SLICE_1GHZ_RESULTS)/3_place.odb LAYOUT_NETLIST=$(SLICE_1GHZ_RESULTS)/3_place.v \
		$(LAYOUT_SCRIPT) flow/common/write_netlist.tcl
	$(SLICE_EQUIV) $(SLICE_1GHZ_BUILD)/equiv $(SLICE_1GHZ_RESULTS)/3_place.v $(SLICE_1GHZ_BUILD)/synth/stages $(SLICE_RTL)
	$(SIGNOFF) run signoff/xab_slice-1ghz.toml -j 4 --early $(SLICE_1GHZ_RESULTS)/3_place.def \
		--out $(SLICE_1GHZ_BUILD)/signoff-early
	python3 scripts/check_floorplan.py $(SLICE_1GHZ_RESULTS)/3_place.def

# Equivalence of the final slice netlist against the RTL
slice-1ghz-equiv:
	$(SLICE_EQUIV) $(SLICE_1GHZ_BUILD)/equiv_final $(SLICE_1GHZ_RESULTS)/6_final.v $(SLICE_1GHZ_BUILD)/synth/stages $(SLICE_RTL)

# Abstract views for the tile, one corner a session, from the final layout with its tree
slice-1ghz-views: $(SLICE_1GHZ_RESULTS)/6_final.odb
	for corner in slow fast typical; do \
		LAYOUT_DB=$< VIEW_CORNER=$$corner VIEW_DIR=$(SLICE_1GHZ_VIEWS) \
		VIEW_CLOCKED=1 SLICE_SDC=$(SLICE_1GHZ_SDC) \
		$(LAYOUT_SCRIPT) flow/xab_slice/views.tcl || exit 1; \
	done

# Layout picture of the final slice
slice-1ghz-picture:
	PICTURE_DEF=$(SLICE_1GHZ_BUILD)/final/xab_slice.def PICTURE_FILE=$(CURDIR)/doc/figures/xab_slice_1ghz_final.png \
		PICTURE_HEIGHT=800 PICTURE_LEFS=$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit -threads 1 flow/common/picture.tcl

# Hold buffers of the routed slice by cause: make slice-1ghz-hold, or with
# SLICE_1GHZ_HOLD_RESULTS=build/xab_slice/results/asap7/xab_slice/base for release 1.1
SLICE_1GHZ_HOLD_RESULTS ?= $(SLICE_1GHZ_RESULTS)
SLICE_1GHZ_HOLD_SDC ?= $(SLICE_1GHZ_SDC)
SLICE_1GHZ_HOLD_BUILD ?= $(SLICE_1GHZ_BUILD)/hold_groups

.PHONY: slice-1ghz-hold
slice-1ghz-hold:
	mkdir -p $(SLICE_1GHZ_HOLD_BUILD)
	LAYOUT_DB=$(SLICE_1GHZ_HOLD_RESULTS)/5_1_grt.odb LAYOUT_DEF=$(SLICE_1GHZ_HOLD_BUILD)/5_1_grt.def \
		$(LAYOUT_SCRIPT) flow/common/write_def.tcl
	set -o pipefail; env FLOW_HOME=$(FLOW_HOME) HOLD_CORNER=FF HOLD_DEF=$(SLICE_1GHZ_HOLD_RESULTS)/6_final.def \
		HOLD_SPEF=$(SLICE_1GHZ_HOLD_RESULTS)/6_final.spef HOLD_SDC=$(SLICE_1GHZ_HOLD_SDC) \
		HOLD_SLICE_VIEWS=none HOLD_MACROS=fakeram_256x64 HOLD_MIN_BUFFERS=1 \
		HOLD_STAGES="placement $(SLICE_1GHZ_HOLD_RESULTS)/3_place.def tree $(SLICE_1GHZ_HOLD_RESULTS)/4_cts.def \
		global_route $(SLICE_1GHZ_HOLD_BUILD)/5_1_grt.def detailed_route $(SLICE_1GHZ_HOLD_RESULTS)/6_final.def" \
		openroad -no_init -exit -threads 4 scripts/hold_groups.tcl 2>&1 | tee $(SLICE_1GHZ_HOLD_BUILD)/hold_groups.log
