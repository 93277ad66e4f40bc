# Slice build stages

SIGNOFF ?= signoff
SLICE_BUILD := $(CURDIR)/build/xab_slice
SLICE_RESULTS := $(SLICE_BUILD)/results/asap7/xab_slice/base
SLICE_REPORTS := $(SLICE_BUILD)/reports/asap7/xab_slice/base
SLICE_NETLIST := $(SLICE_BUILD)/synth/xab_slice.v
SLICE_SDC := constraints/xab_slice_func.sdc
SLICE_SHIFT_SDC := constraints/xab_slice_shift.sdc
SLICE_RTL := rtl/xab_pkg.sv rtl/xab_clock_gate.sv rtl/xab_sram_256x64.sv rtl/xab_fp32_add.sv \
	$(filter-out rtl/xab_slice.sv,$(wildcard rtl/xab_slice_*.sv)) rtl/xab_slice.sv

# Run the stock flow on the slice's settings, from the netlist that synthesis left
SLICE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/xab_slice/config.mk \
	WORK_HOME=$(SLICE_BUILD) \
	NUM_CORES=4 \
	SYNTH_NETLIST_FILES=$(SLICE_NETLIST) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
	$(SLICE_FLOW_TOOL) \
	-o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc

# Write a stage's database as DEF
slice_def = LAYOUT_DB=$(SLICE_RESULTS)/$(1).odb LAYOUT_DEF=$(SLICE_RESULTS)/$(1).def \
	$(LAYOUT_SCRIPT) flow/common/write_def.tcl

# Report a stage's timing at one corner: stage, corner, tree built
slice_timing = LAYOUT_DB=$(SLICE_RESULTS)/$(1).odb SLICE_SDC=$(SLICE_SDC) SCHEDULER_CELLS="u_sched.*" \
	TIMING_CORNER=$(2) TIMING_CLOCKED=$(3) \
	$(LAYOUT_SCRIPT) flow/xab_slice/report_timing.tcl > $(SLICE_REPORTS)/$(1)_timing_$(2).log \
	&& grep -E "^(wns|tns|worst slack)|Scheduler" $(SLICE_REPORTS)/$(1)_timing_$(2).log

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-views slice-picture ci-slice slice-equiv

slice-synth: $(SLICE_NETLIST)

$(SLICE_NETLIST): $(SLICE_RTL) $(SLICE_SDC) tools/synth/xab_slice.tcl
	mkdir -p $(SLICE_BUILD)/synth $(SLICE_RESULTS) $(SLICE_REPORTS)
	$(SLICE_SYNTH) $(SLICE_BUILD)/synth $(SLICE_SDC) $(SLICE_RTL) > $(SLICE_BUILD)/synth/synth.log 2>&1 \
		|| (tail -20 $(SLICE_BUILD)/synth/synth.log; exit 1)
	grep -E "FLOW-040|^wns|^tns" $(SLICE_BUILD)/synth/synth.log
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	rm -f $(SLICE_RESULTS)/1_synth.odb

slice-floorplan: $(SLICE_NETLIST)
	$(SLICE_FLOW) floorplan
	$(call slice_def,2_floorplan)

slice-place: slice-floorplan
	$(SLICE_FLOW) place
	$(call slice_def,3_place)
	$(call slice_timing,3_place,SS,0)

slice-cts: slice-place
	$(SLICE_FLOW) cts
	$(call slice_def,4_cts)
	$(call slice_timing,4_cts,SS,1)
	$(call slice_timing,4_cts,FF,1)

slice-route: slice-cts
	$(SLICE_FLOW) route
	$(call slice_def,5_route)

slice-final: slice-route
	$(SLICE_FLOW) finish
	$(call slice_def,6_final)
	mkdir -p $(SLICE_BUILD)/final
	cp $(SLICE_RESULTS)/6_final.def $(SLICE_BUILD)/final/xab_slice.def
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_BUILD)/final/xab_slice.gds
	$(SIGNOFF) run signoff/xab_slice.toml -j 4 --only slack,clocks,electrical

# Placed slice in CI: constraints, banks and supplies, equivalence, early sign-off, floorplan
ci-slice: slice-place
	for sdc in $(SLICE_SDC) $(SLICE_SHIFT_SDC); do \
		LAYOUT_DB=$(SLICE_RESULTS)/3_place.odb CHECK_SDC=$$sdc \
		$(LAYOUT_SCRIPT) flow/xab_slice/ci_checks.tcl > $(SLICE_REPORTS)/ci_checks.log 2>&1 \
			|| { grep -E "FAIL|Error|ERROR" $(SLICE_REPORTS)/ci_checks.log; exit 1; }; \
		if grep -E "STA-036[0-9]|STA-047[0-9]|not found" $(SLICE_REPORTS)/ci_checks.log; then \
			echo "FAIL: $$sdc names something that the placed slice lacks"; exit 1; \
		fi; \
		grep -E "^Check|passed" $(SLICE_REPORTS)/ci_checks.log; \
	done
	LAYOUT_DB=$(SLICE_RESULTS)/3_place.odb LAYOUT_NETLIST=$(SLICE_RESULTS)/3_place.v \
		$(LAYOUT_SCRIPT) flow/common/write_netlist.tcl
	$(SLICE_EQUIV) $(SLICE_BUILD)/equiv $(SLICE_RESULTS)/3_place.v $(SLICE_BUILD)/synth/stages $(SLICE_RTL)
	$(SIGNOFF) run signoff/xab_slice.toml -j 4 --early $(SLICE_RESULTS)/3_place.def
	python3 scripts/check_floorplan.py $(SLICE_RESULTS)/3_place.def

# Equivalence of the final slice netlist against the RTL
slice-equiv:
	$(SLICE_EQUIV) $(SLICE_BUILD)/equiv_final $(SLICE_RESULTS)/6_final.v $(SLICE_BUILD)/synth/stages $(SLICE_RTL)

# Abstract views for the tile, one corner a session, from the final layout with its tree
SLICE_VIEW_STAGE ?= 6_final
SLICE_VIEW_CLOCKED ?= 1

slice-views: $(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).odb
	for corner in slow fast typical; do \
		LAYOUT_DB=$< VIEW_CORNER=$$corner VIEW_DIR=$(SLICE_BUILD)/views \
		VIEW_CLOCKED=$(SLICE_VIEW_CLOCKED) SLICE_SDC=$(SLICE_SDC) \
		$(LAYOUT_SCRIPT) flow/xab_slice/views.tcl || exit 1; \
	done

# Layout picture of the final slice
slice-picture:
	PICTURE_DEF=$(SLICE_BUILD)/final/xab_slice.def PICTURE_FILE=$(CURDIR)/doc/figures/xab_slice_final.png \
		PICTURE_HEIGHT=800 PICTURE_LEFS=$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit -threads 1 flow/common/picture.tcl
