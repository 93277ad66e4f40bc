# Tile build stages

TILE_BUILD := $(CURDIR)/build/xab_tile
TILE_RESULTS := $(TILE_BUILD)/results/asap7/xab_tile/base
TILE_REPORTS := $(TILE_BUILD)/reports/asap7/xab_tile/base
TILE_NETLIST := $(TILE_BUILD)/synth/xab_tile.v
TILE_SDC := flow/xab_tile/layout.sdc
TILE_CONSTRAINT_FILES := constraints/xab_tile_func.sdc constraints/xab_tile_shift.sdc
TILE_RTL := rtl/xab_pkg.sv rtl/xab_clock_gate.sv rtl/xab_sram_256x128.sv rtl/xab_reset_sync.sv \
	rtl/xab_sync_bit.sv rtl/xab_pulse_sync.sv $(sort $(wildcard rtl/xab_tile_*.sv)) \
	rtl/xab_slice.sv rtl/xab_tile.sv
TILE_FINAL := $(TILE_BUILD)/final
SLICE_VIEWS ?= $(CURDIR)/build/xab_slice/views

# Run the stock flow on the tile's settings, from the netlist that synthesis left
TILE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/xab_tile/config.mk \
	WORK_HOME=$(TILE_BUILD) \
	NUM_CORES=3 \
	SYNTH_NETLIST_FILES=$(TILE_NETLIST) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
	$(TILE_FLOW_TOOL) \
	-o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc

# Write a stage's database as DEF
tile_def = LAYOUT_DB=$(TILE_RESULTS)/$(1).odb LAYOUT_DEF=$(TILE_RESULTS)/$(1).def \
	$(LAYOUT_SCRIPT) flow/common/write_def.tcl

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-picture ci-tile tile-equiv

tile-synth: $(TILE_NETLIST)

$(TILE_NETLIST): $(TILE_RTL) $(TILE_SDC) $(TILE_CONSTRAINT_FILES) tools/synth/xab_tile.tcl
	mkdir -p $(TILE_BUILD)/synth $(TILE_RESULTS) $(TILE_REPORTS)
	TILE_CONSTRAINTS=$(CURDIR)/constraints $(TILE_SYNTH) $(TILE_BUILD)/synth $(TILE_SDC) $(TILE_RTL) \
		> $(TILE_BUILD)/synth/synth.log 2>&1 || (tail -20 $(TILE_BUILD)/synth/synth.log; exit 1)
	grep -E "FLOW-040|^wns|^tns" $(TILE_BUILD)/synth/synth.log
	cp $(TILE_NETLIST) $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	rm -f $(TILE_RESULTS)/1_synth.odb

tile-floorplan: $(TILE_NETLIST)
	$(TILE_FLOW) floorplan
	$(call tile_def,2_floorplan)

tile-place: tile-floorplan
	$(TILE_FLOW) place
	$(call tile_def,3_place)
	set -o pipefail; LAYOUT_DB=$(TILE_RESULTS)/3_place.odb TILE_CONSTRAINTS=$(CURDIR)/constraints \
		SLICE_VIEWS=$(SLICE_VIEWS) $(LAYOUT_SCRIPT) flow/xab_tile/report_placed.tcl \
		| tee $(TILE_REPORTS)/3_place_summary.log

tile-cts: tile-place
	$(TILE_FLOW) cts
	$(call tile_def,4_cts)

tile-route: tile-cts
	$(TILE_FLOW) route
	$(call tile_def,5_route)

tile-final: tile-route
	$(TILE_FLOW) finish
	$(call tile_def,6_final)
	mkdir -p $(TILE_FINAL)
	cp $(TILE_RESULTS)/6_final.def $(TILE_FINAL)/xab_tile.def
	cp $(TILE_RESULTS)/6_final.gds $(TILE_FINAL)/xab_tile.gds

# Layout picture of the final tile
tile-picture:
	PICTURE_DEF=$(TILE_FINAL)/xab_tile.def PICTURE_FILE=$(CURDIR)/doc/figures/xab_tile_final.png \
		PICTURE_HEIGHT=800 PICTURE_LEFS="$(TILE_PICTURE_LEFS)" QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit -threads 1 flow/common/picture.tcl

TILE_PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(SLICE_VIEWS)/xab_slice.lef

# Constraints of the tile against its limits, on the synthesized netlist
ci-tile: $(TILE_NETLIST)
	$(SIGNOFF) run signoff/xab_tile.toml --early $(TILE_NETLIST)

# Equivalence of the final tile netlist against the RTL, with the slices as boxes
tile-equiv:
	$(TILE_EQUIV) $(TILE_BUILD)/equiv_final $(TILE_RESULTS)/6_final.v $(TILE_BUILD)/synth/stages $(TILE_RTL)
