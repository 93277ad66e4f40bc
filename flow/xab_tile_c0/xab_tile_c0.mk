# C0 tile build stages

TILE_C0_BUILD := $(CURDIR)/build/c0/xab_tile
TILE_C0_RESULTS := $(TILE_C0_BUILD)/results/asap7/xab_tile/base
TILE_C0_REPORTS := $(TILE_C0_BUILD)/reports/asap7/xab_tile/base
TILE_C0_NETLIST := $(TILE_C0_BUILD)/synth/xab_tile.v
TILE_C0_SDC := flow/xab_tile/layout.sdc
TILE_C0_CONSTRAINT_FILES := constraints/xab_tile_func.sdc constraints/xab_tile_shift.sdc
TILE_C0_FINAL := $(TILE_C0_BUILD)/final
TILE_C0_RTL := rtl/xab_pkg.sv rtl/xab_clock_gate.sv rtl/xab_sram_256x128.sv rtl/xab_reset_sync.sv \
	rtl/xab_sync_bit.sv rtl_c0/xab_pulse_sync.sv rtl/xab_tile_bridge.sv rtl/xab_tile_control.sv \
	rtl_c0/xab_tile_egress.sv rtl_c0/xab_tile_ingress.sv rtl_c0/xab_tile_kvbuf.sv rtl_c0/xab_tile_regs.sv \
	rtl_c0/xab_slice.sv rtl_c0/xab_tile.sv
TILE_C0_SLICE_VIEWS ?= $(CURDIR)/build/c0/xab_slice/views
TILE_C0_SLICE_GDS ?= $(CURDIR)/build/c0/xab_slice/final/xab_slice.gds

.PHONY: tile-c0-synth

tile-c0-synth: $(TILE_C0_NETLIST)

$(TILE_C0_NETLIST): $(TILE_C0_RTL) $(TILE_C0_SDC) $(TILE_C0_CONSTRAINT_FILES) tools/synth/xab_tile.tcl
	mkdir -p $(TILE_C0_BUILD)/synth $(TILE_C0_RESULTS) $(TILE_C0_REPORTS)
	TILE_CONSTRAINTS=$(CURDIR)/constraints $(TILE_C0_SYNTH) $(TILE_C0_BUILD)/synth $(TILE_C0_SDC) $(TILE_C0_RTL) \
		> $(TILE_C0_BUILD)/synth/synth.log 2>&1 || (tail -20 $(TILE_C0_BUILD)/synth/synth.log; exit 1)
	grep -E "FLOW-040|^wns|^tns" $(TILE_C0_BUILD)/synth/synth.log
	cp $(TILE_C0_NETLIST) $(TILE_C0_RESULTS)/1_2_yosys.v
	cp $(TILE_C0_SDC) $(TILE_C0_RESULTS)/1_2_yosys.sdc
	rm -f $(TILE_C0_RESULTS)/1_synth.odb

# Run the stock flow on C0's settings, from C0's own netlist
TILE_C0_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/xab_tile_c0/config.mk \
	WORK_HOME=$(TILE_C0_BUILD) \
	NUM_CORES=4 \
	SYNTH_NETLIST_FILES=$(TILE_C0_NETLIST) \
	SLICE_VIEWS=$(TILE_C0_SLICE_VIEWS) \
	SLICE_GDS=$(TILE_C0_SLICE_GDS) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
	$(TILE_C0_FLOW_TOOL) \
	-o $(TILE_C0_RESULTS)/1_2_yosys.v -o $(TILE_C0_RESULTS)/1_2_yosys.sdc

# Write a stage's database as DEF
tile_c0_def = LAYOUT_DB=$(TILE_C0_RESULTS)/$(1).odb LAYOUT_DEF=$(TILE_C0_RESULTS)/$(1).def \
	$(LAYOUT_SCRIPT) flow/common/write_def.tcl

.PHONY: tile-c0-floorplan tile-c0-place tile-c0-cts tile-c0-route tile-c0-final

tile-c0-floorplan: $(TILE_C0_NETLIST)
	$(TILE_C0_FLOW) floorplan
	$(call tile_c0_def,2_floorplan)

tile-c0-place: tile-c0-floorplan
	$(TILE_C0_FLOW) place
	$(call tile_c0_def,3_place)
	set -o pipefail; LAYOUT_DB=$(TILE_C0_RESULTS)/3_place.odb TILE_CONSTRAINTS=$(CURDIR)/constraints \
		TILE_REPORT_THRESHOLDS="L R SL" \
		SLICE_VIEWS=$(TILE_C0_SLICE_VIEWS) $(LAYOUT_SCRIPT) flow/xab_tile/report_placed.tcl \
		| tee $(TILE_C0_REPORTS)/3_place_summary.log

# Repair hold in a session of its own: stage, database, corner. The repaired database keeps its
# stage's name, so a hash of it marks the repair done, and a rerun of make repairs again only
# a database that its flow stage has written anew.
tile_c0_hold = if sha1sum --status -c $(TILE_C0_RESULTS)/$(2).hold_sha1 2>/dev/null; then \
		echo "Hold: $(2) is repaired already"; \
	else \
		HOLD_STAGE=$(1) HOLD_CORNER=$(3) HOLD_IN_DB=$(TILE_C0_RESULTS)/$(2).odb HOLD_OUT_DB=$(TILE_C0_RESULTS)/$(2)_hold.odb \
		COMMON_FLOW_DIR=$(CURDIR)/flow/common SLICE_VIEWS=$(TILE_C0_SLICE_VIEWS) TILE_CONSTRAINTS=$(CURDIR)/constraints \
		TILE_LAYOUT_SDC=$(CURDIR)/$(TILE_C0_SDC) HOLD_SLACK_MARGIN=15 RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
		DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" $(TILE_C0_FLOW_TOOL) \
		$(LAYOUT_SCRIPT) flow/xab_tile_1ghz/hold_corner.tcl > $(TILE_C0_BUILD)/logs/asap7/xab_tile/base/$(2)_hold_$(3).log 2>&1 \
		|| { tail -20 $(TILE_C0_BUILD)/logs/asap7/xab_tile/base/$(2)_hold_$(3).log; exit 1; }; \
		grep -E "^worst slack|RSZ-0032|^Hold" $(TILE_C0_BUILD)/logs/asap7/xab_tile/base/$(2)_hold_$(3).log; \
		mv $(TILE_C0_RESULTS)/$(2)_hold.odb $(TILE_C0_RESULTS)/$(2).odb && \
		sha1sum $(TILE_C0_RESULTS)/$(2).odb > $(TILE_C0_RESULTS)/$(2).hold_sha1; \
	fi

tile-c0-cts: tile-c0-place
	$(TILE_C0_FLOW) $(TILE_C0_RESULTS)/4_1_cts.odb
	$(call tile_c0_hold,tree,4_1_cts,FF)
	$(TILE_C0_FLOW) cts
	$(call tile_c0_def,4_cts)

tile-c0-route: tile-c0-cts
	$(TILE_C0_FLOW) $(TILE_C0_RESULTS)/5_2_route.odb
	$(call tile_c0_hold,routed,5_2_route,FF)
	$(TILE_C0_FLOW) route
	$(call tile_c0_def,5_route)

# Finish, then take the unneeded hold buffers out of the handshake outputs and buffer the pins
# past their slew limit on the routed database, and run the final report and GDS merge again
tile-c0-final: tile-c0-route
	$(TILE_C0_FLOW) finish
	cp $(TILE_C0_RESULTS)/6_final.odb $(TILE_C0_RESULTS)/eco_start.odb
	cp $(TILE_C0_RESULTS)/6_final.sdc $(TILE_C0_RESULTS)/eco_start.sdc
	ECO_START_DB=eco_start.odb ECO_START_SDC=eco_start.sdc HOLD_SLACK_MARGIN=15 \
		$(TILE_C0_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/xab_tile_1ghz/output_eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	grep "^ECO" $(TILE_C0_BUILD)/logs/asap7/xab_tile/base/6_0_eco.log
	cp $(TILE_C0_RESULTS)/6_1_fill.odb $(TILE_C0_RESULTS)/eco_slew_start.odb
	ECO_START_DB=eco_slew_start.odb ECO_START_SDC=eco_start.sdc \
		$(TILE_C0_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/xab_tile_c0/slew_eco.tcl RUN_LOG_NAME_STEM=6_0_slew_eco
	grep "^ECO" $(TILE_C0_BUILD)/logs/asap7/xab_tile/base/6_0_slew_eco.log
	cp $(TILE_C0_RESULTS)/eco_start.sdc $(TILE_C0_RESULTS)/6_1_fill.sdc
	cp $(TILE_C0_RESULTS)/eco_start.sdc $(TILE_C0_RESULTS)/6_final.sdc
	$(TILE_C0_FLOW) do-6_report do-gds
	$(call tile_c0_def,6_final)
	mkdir -p $(TILE_C0_FINAL)
	cp $(TILE_C0_RESULTS)/6_final.def $(TILE_C0_FINAL)/xab_tile.def
	cp $(TILE_C0_RESULTS)/6_final.gds $(TILE_C0_FINAL)/xab_tile.gds

.PHONY: tile-c0-picture tile-c0-equiv tile-c0-equiv-fault tile-c0-hold ci-tile-c0

# Layout picture of the final tile
tile-c0-picture:
	PICTURE_DEF=$(TILE_C0_FINAL)/xab_tile.def PICTURE_FILE=$(CURDIR)/doc/figures/xab_tile_c0_final.png \
		PICTURE_HEIGHT=800 PICTURE_LEFS="$(TILE_C0_PICTURE_LEFS)" QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit -threads 1 flow/common/picture.tcl

TILE_C0_PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(TILE_C0_SLICE_VIEWS)/xab_slice.lef

# Equivalence of the final tile against the RTL, with the slices as boxes
tile-c0-equiv:
	EQUIV_THRESHOLDS="RVT LVT SLVT" $(TILE_EQUIV) $(TILE_C0_BUILD)/equiv_final $(TILE_C0_RESULTS)/6_final.v $(TILE_C0_BUILD)/synth/stages $(TILE_C0_RTL)

# The proof must fail once a K/V gate's enable is planted with a fault
tile-c0-equiv-fault:
	mkdir -p $(TILE_C0_BUILD)/equiv_fault
	$(PYTHON) tests/faults/swap_driver.py $(TILE_C0_RESULTS)/6_final.v $(TILE_C0_BUILD)/equiv_fault/xab_tile.v \
		u_kvbuf.u_k0_gate.u_icg ENA
	EQUIV_THRESHOLDS="RVT LVT SLVT" tests/faults/expect_failure.sh $(TILE_C0_BUILD)/equiv_fault/equiv.log \
		"Verdict: NOT-EQUIVALENT" $(TILE_EQUIV) $(TILE_C0_BUILD)/equiv_fault/work $(TILE_C0_BUILD)/equiv_fault/xab_tile.v \
		$(TILE_C0_BUILD)/synth/stages $(TILE_C0_RTL)

# Hold buffers by cause
tile-c0-hold:
	$(MAKE) --no-print-directory hold-groups HOLD_RESULTS=$(TILE_C0_RESULTS) HOLD_VIEWS=$(TILE_C0_SLICE_VIEWS) \
		HOLD_LAYOUT_SDC=$(CURDIR)/$(TILE_C0_SDC) HOLD_BUILD=$(CURDIR)/build/hold_groups/c0_xab_tile

# Constraints of C0 against its limits, on the synthesized netlist
ci-tile-c0: $(TILE_C0_NETLIST)
	$(SIGNOFF) run signoff/xab_tile-c0.toml --early $(TILE_C0_NETLIST)
