# C0 slice build stages

SLICE_C0_BUILD := $(CURDIR)/build/c0/xab_slice
SLICE_C0_RESULTS := $(SLICE_C0_BUILD)/results/asap7/xab_slice/base
SLICE_C0_REPORTS := $(SLICE_C0_BUILD)/reports/asap7/xab_slice/base
SLICE_C0_NETLIST := $(SLICE_C0_BUILD)/synth/xab_slice.v
SLICE_C0_SDC := constraints/xab_slice_func.sdc
SLICE_C0_VIEWS := $(SLICE_C0_BUILD)/views
SLICE_C0_RTL := rtl/xab_pkg.sv rtl/xab_clock_gate.sv rtl/xab_sram_256x64.sv rtl/xab_fp32_add.sv \
	rtl/xab_slice_lane.sv rtl/xab_slice_queue.sv rtl_c0/xab_slice_sched.sv rtl/xab_slice_clear.sv \
	rtl/xab_slice_drain.sv rtl_c0/xab_slice.sv

# Run the stock flow on C0's settings, from C0's own netlist
SLICE_C0_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/xab_slice_c0/config.mk \
	WORK_HOME=$(SLICE_C0_BUILD) \
	NUM_CORES=4 \
	SYNTH_NETLIST_FILES=$(SLICE_C0_NETLIST) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
	$(SLICE_C0_FLOW_TOOL) \
	-o $(SLICE_C0_RESULTS)/1_2_yosys.v -o $(SLICE_C0_RESULTS)/1_2_yosys.sdc

# Write a stage's database as DEF
slice_c0_def = LAYOUT_DB=$(SLICE_C0_RESULTS)/$(1).odb LAYOUT_DEF=$(SLICE_C0_RESULTS)/$(1).def \
	$(LAYOUT_SCRIPT) flow/common/write_def.tcl

# Report a stage's timing at one corner: stage, corner, tree built
slice_c0_timing = LAYOUT_DB=$(SLICE_C0_RESULTS)/$(1).odb SLICE_SDC=$(SLICE_C0_SDC) SCHEDULER_CELLS="u_sched.*" \
	TIMING_CORNER=$(2) TIMING_CLOCKED=$(3) \
	$(LAYOUT_SCRIPT) flow/xab_slice/report_timing.tcl > $(SLICE_C0_REPORTS)/$(1)_timing_$(2).log \
	&& grep -E "^(wns|tns|worst slack)|Scheduler" $(SLICE_C0_REPORTS)/$(1)_timing_$(2).log

.PHONY: slice-c0-synth slice-c0-floorplan slice-c0-place slice-c0-cts slice-c0-route \
	slice-c0-final slice-c0-views slice-c0-equiv slice-c0-equiv-fault slice-c0-picture ci-slice-c0

slice-c0-synth: $(SLICE_C0_NETLIST)

$(SLICE_C0_NETLIST): $(SLICE_C0_RTL) $(SLICE_C0_SDC) tools/synth/xab_slice.tcl
	mkdir -p $(SLICE_C0_BUILD)/synth $(SLICE_C0_RESULTS) $(SLICE_C0_REPORTS)
	$(SLICE_C0_SYNTH) $(SLICE_C0_BUILD)/synth $(SLICE_C0_SDC) $(SLICE_C0_RTL) > $(SLICE_C0_BUILD)/synth/synth.log 2>&1 \
		|| (tail -20 $(SLICE_C0_BUILD)/synth/synth.log; exit 1)
	grep -E "FLOW-040|^wns|^tns" $(SLICE_C0_BUILD)/synth/synth.log
	cp $(SLICE_C0_NETLIST) $(SLICE_C0_RESULTS)/1_2_yosys.v
	cp $(SLICE_C0_SDC) $(SLICE_C0_RESULTS)/1_2_yosys.sdc
	rm -f $(SLICE_C0_RESULTS)/1_synth.odb

slice-c0-floorplan: $(SLICE_C0_NETLIST)
	$(SLICE_C0_FLOW) floorplan
	$(call slice_c0_def,2_floorplan)

slice-c0-place: slice-c0-floorplan
	$(SLICE_C0_FLOW) place
	$(call slice_c0_def,3_place)
	$(call slice_c0_timing,3_place,SS,0)

slice-c0-cts: slice-c0-place
	$(SLICE_C0_FLOW) cts
	$(call slice_c0_def,4_cts)
	$(call slice_c0_timing,4_cts,SS,1)
	$(call slice_c0_timing,4_cts,FF,1)

slice-c0-route: slice-c0-cts
	$(SLICE_C0_FLOW) route
	$(call slice_c0_def,5_route)

slice-c0-final: slice-c0-route
	$(SLICE_C0_FLOW) finish
	$(call slice_c0_def,6_final)
	mkdir -p $(SLICE_C0_BUILD)/final
	cp $(SLICE_C0_RESULTS)/6_final.def $(SLICE_C0_BUILD)/final/xab_slice.def
	cp $(SLICE_C0_RESULTS)/6_final.gds $(SLICE_C0_BUILD)/final/xab_slice.gds
	$(SIGNOFF) run signoff/xab_slice-c0.toml -j 4 --only slack,clocks,electrical --out $(SLICE_C0_BUILD)/signoff-final

# Placed slice in CI: constraints, banks and supplies, equivalence, early sign-off, floorplan
ci-slice-c0: slice-c0-place
	for sdc in $(SLICE_C0_SDC) $(SLICE_SHIFT_SDC); do \
		LAYOUT_DB=$(SLICE_C0_RESULTS)/3_place.odb CHECK_SDC=$$sdc \
		$(LAYOUT_SCRIPT) flow/xab_slice/ci_checks.tcl > $(SLICE_C0_REPORTS)/ci_checks.log 2>&1 \
			|| { grep -E "FAIL|Error|ERROR" $(SLICE_C0_REPORTS)/ci_checks.log; exit 1; }; \
		if grep -E "STA-036[0-9]|STA-047[0-9]|not found" $(SLICE_C0_REPORTS)/ci_checks.log; then \
			echo "FAIL: $$sdc names something that the placed slice lacks"; exit 1; \
		fi; \
		grep -E "^Check|passed" $(SLICE_C0_REPORTS)/ci_checks.log; \
	done
	LAYOUT_DB=$(SLICE_C0_RESULTS)/3_place.odb LAYOUT_NETLIST=$(SLICE_C0_RESULTS)/3_place.v \
		$(LAYOUT_SCRIPT) flow/common/write_netlist.tcl
	$(SLICE_EQUIV) $(SLICE_C0_BUILD)/equiv $(SLICE_C0_RESULTS)/3_place.v $(SLICE_C0_BUILD)/synth/stages $(SLICE_C0_RTL)
	$(SIGNOFF) run signoff/xab_slice-c0.toml -j 4 --early $(SLICE_C0_RESULTS)/3_place.def \
		--out $(SLICE_C0_BUILD)/signoff-early
	python3 scripts/check_floorplan.py $(SLICE_C0_RESULTS)/3_place.def

# Equivalence of the final slice netlist against the RTL
slice-c0-equiv:
	$(SLICE_EQUIV) $(SLICE_C0_BUILD)/equiv_final $(SLICE_C0_RESULTS)/6_final.v $(SLICE_C0_BUILD)/synth/stages $(SLICE_C0_RTL)

# The proof must fail once a bank gate's enable is planted with a fault
slice-c0-equiv-fault:
	mkdir -p $(SLICE_C0_BUILD)/equiv_fault
	$(PYTHON) tests/faults/swap_driver.py $(SLICE_C0_RESULTS)/6_final.v $(SLICE_C0_BUILD)/equiv_fault/xab_slice.v \
		u_bank0_gate.u_icg ENA
	tests/faults/expect_failure.sh $(SLICE_C0_BUILD)/equiv_fault/equiv.log "Verdict: NOT-EQUIVALENT" \
		$(SLICE_EQUIV) $(SLICE_C0_BUILD)/equiv_fault/work $(SLICE_C0_BUILD)/equiv_fault/xab_slice.v \
		$(SLICE_C0_BUILD)/synth/stages $(SLICE_C0_RTL)

# Abstract views for the tile, one corner a session, from the final layout with its tree
slice-c0-views: $(SLICE_C0_RESULTS)/6_final.odb
	for corner in slow fast typical; do \
		LAYOUT_DB=$< VIEW_CORNER=$$corner VIEW_DIR=$(SLICE_C0_VIEWS) \
		VIEW_CLOCKED=1 SLICE_SDC=$(SLICE_C0_SDC) \
		$(LAYOUT_SCRIPT) flow/xab_slice/views.tcl || exit 1; \
	done

# Layout picture of the final slice
slice-c0-picture:
	PICTURE_DEF=$(SLICE_C0_BUILD)/final/xab_slice.def PICTURE_FILE=$(CURDIR)/doc/figures/xab_slice_c0_final.png \
		PICTURE_HEIGHT=800 PICTURE_LEFS=$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit -threads 1 flow/common/picture.tcl
