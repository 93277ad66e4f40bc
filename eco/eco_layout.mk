# Metal-only respin B0 of both levels

PYTHON ?= /usr/bin/python3
B0_BUILD ?= $(CURDIR)/build/b0
B0_RTL_DIR ?= $(B0_BUILD)/rtl

# Routed A0 of each level, as the flow stages leave it
SLICE_A0_RESULTS ?= $(CURDIR)/build/xab_slice/results/asap7/xab_slice/base
TILE_A0_RESULTS ?= $(CURDIR)/build/xab_tile/results/asap7/xab_tile/base

# Synthesis stages of the A0 tile, which name the unchanged logic of the routed netlist
TILE_A0_STAGES ?= $(CURDIR)/build/xab_tile/synth/stages

B0_SLICE_WORK := $(B0_BUILD)/xab_slice
B0_SLICE_RESULTS := $(B0_SLICE_WORK)/results/asap7/xab_slice/base
B0_SLICE_VIEWS := $(B0_SLICE_WORK)/views
B0_SLICE_RTL = $(patsubst rtl/%,$(B0_RTL_DIR)/%,$(SLICE_RTL))

B0_TILE_WORK := $(B0_BUILD)/xab_tile
B0_TILE_RESULTS := $(B0_TILE_WORK)/results/asap7/xab_tile/base
B0_TILE_RTL = $(patsubst rtl/%,$(B0_RTL_DIR)/%,$(TILE_RTL))

B0_TILE_LEFS = $(CELL_LEFS) $(CHECK_PLATFORM)/lef/fakeram_256x128.lef $(B0_SLICE_VIEWS)/xab_slice.lef
B0_LEFS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The stock flow on each level's settings, in the respin's own work folder
B0_SLICE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/xab_slice/config.mk WORK_HOME=$(B0_SLICE_WORK) NUM_CORES=4 \
	SYNTH_NETLIST_FILES=$(B0_SLICE_RESULTS)/a0_final.v $(FLOW_TOOL)
B0_TILE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/xab_tile/config.mk WORK_HOME=$(B0_TILE_WORK) NUM_CORES=4 \
	SYNTH_NETLIST_FILES=$(B0_TILE_RESULTS)/a0_final.v \
	SLICE_VIEWS=$(B0_SLICE_VIEWS) SLICE_GDS=$(B0_SLICE_WORK)/final/xab_slice.gds $(FLOW_TOOL)

.PHONY: slice-b0 slice-b0-synth slice-b0-views slice-b0-checks slice-b0-spares slice-b0-equiv tile-b0 \
	tile-b0-synth tile-b0-equiv tile-b0-equiv-fault tile-b0-checks tile-b0-spares

# A level's respin: level, A0 results, B0 work folder, flow call. Copy A0's final files, find the
# nets that the change joins, make the change and route it, then run the flow's final report and
# GDS merge and write the netlist.
b0_layout = \
	mkdir -p $(3)/results/asap7/$(1)/base $(3)/objects/asap7/$(1)/base $(3)/reports/asap7/$(1)/base \
		$(3)/logs/asap7/$(1)/base $(3)/final && \
	for kind in odb sdc v def gds; do \
		cp $(2)/6_final.$$kind $(3)/results/asap7/$(1)/base/a0_final.$$kind || exit 1; \
	done && \
	$(PYTHON) eco/b0_nets.py find $(1) $(3)/results/asap7/$(1)/base/a0_final.v \
		--output $(3)/objects/asap7/$(1)/base/a0_nets.tcl && \
	ECO_START_DB=a0_final.odb ECO_START_SDC=a0_final.sdc ECO_PYTHON=$(PYTHON) \
	ECO_NETS=$(3)/objects/asap7/$(1)/base/a0_nets.tcl \
		$(4) run RUN_SCRIPT=$(CURDIR)/eco/$(1)_b0.tcl RUN_LOG_NAME_STEM=6_0_b0 && \
	cp $(3)/results/asap7/$(1)/base/a0_final.sdc $(3)/results/asap7/$(1)/base/6_1_fill.sdc && \
	cp $(3)/results/asap7/$(1)/base/a0_final.sdc $(3)/results/asap7/$(1)/base/6_final.sdc && \
	$(4) do-6_report do-gds && \
	LAYOUT_DB=$(3)/results/asap7/$(1)/base/6_final.odb LAYOUT_NETLIST=$(3)/final/$(1).v \
		$(LAYOUT_SCRIPT) flow/common/write_netlist.tcl && \
	cp $(3)/results/asap7/$(1)/base/6_final.def $(3)/final/$(1).def && \
	cp $(3)/results/asap7/$(1)/base/6_final.gds $(3)/final/$(1).gds

# Checks of a level's respin against A0: level, B0 work folder, change, XOR options. Cells and
# places kept, the GDS below M1 unchanged, and the map of the spares
b0_layout_checks = \
	$(PYTHON) eco/compare_cells.py $(2)/results/asap7/$(1)/base/a0_final.def $(2)/final/$(1).def && \
	$(PYTHON) eco/gds_xor.py $(4) $(2)/results/asap7/$(1)/base/a0_final.gds $(2)/final/$(1).gds && \
	$(PYTHON) eco/spare_map.py $(2)/results/asap7/$(1)/base/a0_final.def $(2)/final/$(1).def \
		--lef $(B0_LEFS) --change "$(3)" --roles $(2)/objects/asap7/$(1)/base/b0_roles.json \
		--output $(2)/final/$(1)_spares.csv

# Spares of a respin's layout: DEF, LEF files. Only the cells that no change uses count, and the
# spare flops that a change uses need a group within reach like every other flop.
b0_spares = $(PYTHON) scripts/checks/spares.py $(1) --lef $(2) --share 3 --reach 20 --free-only

# Timing of the new sinks and paths: level, B0 work folder, SDC stem, then the settings for the
# level's hardened blocks
b0_timing = status=0; \
	for mode in func shift; do \
		for corner in SS FF; do \
			env FLOW_HOME=$(FLOW_HOME) CHECK_SCRIPTS=$(CURDIR)/scripts/checks CHECK_CORNER=$$corner \
				CHECK_MODE=$$mode CHECK_TOP=$(1) CHECK_NETLISTS="$(2)/results/asap7/$(1)/base/6_final.v $(4)" $(5) \
				CHECK_SPEF=$(2)/results/asap7/$(1)/base/6_final.spef CHECK_SDC=constraints/$(3)_$$mode.sdc \
				tools/timing/run_tcl.sh eco/b0_timing.tcl $(2)/reports/asap7/$(1)/base/b0_timing_$${mode}_$$corner.log \
				|| status=1; \
		done; \
	done; \
	exit $$status

# Slice

slice-b0:
	$(call b0_layout,xab_slice,$(SLICE_A0_RESULTS),$(B0_SLICE_WORK),$(B0_SLICE_FLOW))

# Synthesis of the patched RTL, for the sign-off's equivalence and the proof hints
slice-b0-synth: b0-rtl
	mkdir -p $(B0_SLICE_WORK)/synth
	$(SLICE_SYNTH) $(B0_SLICE_WORK)/synth $(SLICE_SDC) $(B0_SLICE_RTL) > $(B0_SLICE_WORK)/synth/synth.log 2>&1 \
		|| (tail -20 $(B0_SLICE_WORK)/synth/synth.log; exit 1)
	grep -E "FLOW-040|^wns|^tns" $(B0_SLICE_WORK)/synth/synth.log

slice-b0-equiv:
	$(SLICE_B0_EQUIV) $(B0_SLICE_WORK)/equiv $(B0_SLICE_WORK)/final/xab_slice.v $(B0_SLICE_WORK)/synth/stages \
		$(B0_SLICE_RTL)

# Views for the tile, one corner a session, as A0's
slice-b0-views:
	for corner in slow fast typical; do \
		LAYOUT_DB=$(B0_SLICE_RESULTS)/6_final.odb VIEW_CORNER=$$corner VIEW_DIR=$(B0_SLICE_VIEWS) \
		VIEW_CLOCKED=1 SLICE_SDC=$(SLICE_SDC) \
		$(LAYOUT_SCRIPT) flow/xab_slice/views.tcl > $(B0_SLICE_VIEWS)_$$corner.log 2>&1 \
			|| { tail -20 $(B0_SLICE_VIEWS)_$$corner.log; exit 1; }; \
	done

slice-b0-checks:
	$(call b0_layout_checks,xab_slice,$(B0_SLICE_WORK),change 1)
	$(call b0_timing,xab_slice,$(B0_SLICE_WORK),xab_slice)
	$(PYTHON) scripts/checks/scan_shift.py $(B0_SLICE_WORK)/final/xab_slice.v --top xab_slice --chains 4 \
		--clocks clk_core --hold scan_en=1 scan_mode=1 rst_core_n=1 \
		$(SCAN_MODELS) --build $(B0_SLICE_WORK)/scan

slice-b0-spares:
	$(call b0_spares,$(B0_SLICE_WORK)/final/xab_slice.def,$(SLICE_LEFS))

# Top, with the respin's slice in all four places

tile-b0:
	@test -f $(B0_SLICE_VIEWS)/xab_slice_slow.lib -a -f $(B0_SLICE_WORK)/final/xab_slice.gds \
		|| { echo "tile-b0: the respin's slice views and GDS are missing; make slice-b0 slice-b0-views first"; exit 1; }
	$(call b0_layout,xab_tile,$(TILE_A0_RESULTS),$(B0_TILE_WORK),$(B0_TILE_FLOW))

# The tile's XOR takes the slices' insides too, unless TILE_XOR_ARGS = --block xab_slice leaves
# them to the slice's own XOR, as for an A0 tile that was built on another A0 slice
TILE_XOR_ARGS ?=

tile-b0-synth: b0-rtl
	mkdir -p $(B0_TILE_WORK)/synth
	TILE_CONSTRAINTS=$(CURDIR)/constraints $(TILE_SYNTH) $(B0_TILE_WORK)/synth $(TILE_SDC) $(B0_TILE_RTL) \
		> $(B0_TILE_WORK)/synth/synth.log 2>&1 || (tail -20 $(B0_TILE_WORK)/synth/synth.log; exit 1)
	grep -E "FLOW-040|^wns|^tns" $(B0_TILE_WORK)/synth/synth.log

tile-b0-equiv:
	$(TILE_B0_EQUIV) $(B0_TILE_WORK)/equiv $(B0_TILE_WORK)/final/xab_tile.v $(B0_TILE_WORK)/synth/stages \
		$(TILE_A0_STAGES) \
		$(B0_TILE_RTL)

# The tile check on a netlist whose event gate of change 2 is inverted
tile-b0-equiv-fault:
	mkdir -p $(B0_TILE_WORK)/fault
	$(PYTHON) tests/faults/swap_gate.py $(B0_TILE_WORK)/final/xab_tile.v $(B0_TILE_WORK)/fault/xab_tile.v \
		spare_1_xor XNOR2x1_ASAP7_75t_R
	tests/faults/expect_failure.sh $(B0_TILE_WORK)/fault/equiv.log "Equivalence: not equal" \
		$(TILE_B0_EQUIV) $(B0_TILE_WORK)/fault/equiv $(B0_TILE_WORK)/fault/xab_tile.v \
		$(B0_TILE_WORK)/synth/stages $(TILE_A0_STAGES) $(B0_TILE_RTL)

tile-b0-checks:
	$(call b0_layout_checks,xab_tile,$(B0_TILE_WORK),change 2,$(TILE_XOR_ARGS))
	$(call b0_timing,xab_tile,$(B0_TILE_WORK),xab_tile,$(B0_SLICE_RESULTS)/6_final.v,\
		CHECK_BLOCK_SPEF="xab_slice $(B0_SLICE_RESULTS)/6_final.spef")
	$(PYTHON) scripts/checks/scan_shift.py $(B0_TILE_WORK)/final/xab_tile.v $(B0_SLICE_RESULTS)/6_final.v \
		--top xab_tile --chains 24 --clocks clk_core clk_fabric \
		--hold scan_en=1 scan_mode=1 rst_core_n=1 rst_fabric_n=1 \
		$(SCAN_MODELS) --build $(B0_TILE_WORK)/scan

tile-b0-spares:
	$(call b0_spares,$(B0_TILE_WORK)/final/xab_tile.def,$(B0_TILE_LEFS))
