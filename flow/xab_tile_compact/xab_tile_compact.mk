# Compact tile build stages

COMPACT_BUILD := $(CURDIR)/build/xab_tile_compact
COMPACT_RESULTS := $(COMPACT_BUILD)/results/asap7/xab_tile/base
COMPACT_REPORTS := $(COMPACT_BUILD)/reports/asap7/xab_tile/base
COMPACT_FINAL := $(COMPACT_BUILD)/final

# Run the stock flow on the compact settings, from the tile's own netlist
COMPACT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/xab_tile_compact/config.mk \
	WORK_HOME=$(COMPACT_BUILD) \
	NUM_CORES=4 \
	SYNTH_NETLIST_FILES=$(TILE_NETLIST) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
	$(COMPACT_FLOW_TOOL) \
	-o $(COMPACT_RESULTS)/1_2_yosys.v -o $(COMPACT_RESULTS)/1_2_yosys.sdc

# Write a stage's database as DEF
compact_def = LAYOUT_DB=$(COMPACT_RESULTS)/$(1).odb LAYOUT_DEF=$(COMPACT_RESULTS)/$(1).def \
	$(LAYOUT_SCRIPT) flow/common/write_def.tcl

.PHONY: compact-floorplan compact-place compact-cts compact-route compact-final compact-picture \
	compact-figures compact-feed-points compact-early compact-equiv ci-compact

# Take the netlist and constraints of the tile, whose synthesis this build shares
$(COMPACT_RESULTS)/1_2_yosys.v: $(TILE_NETLIST)
	mkdir -p $(COMPACT_RESULTS) $(COMPACT_REPORTS)
	cp $(TILE_NETLIST) $@
	cp $(TILE_SDC) $(COMPACT_RESULTS)/1_2_yosys.sdc
	rm -f $(COMPACT_RESULTS)/1_synth.odb

compact-floorplan: $(COMPACT_RESULTS)/1_2_yosys.v
	$(COMPACT_FLOW) floorplan
	$(call compact_def,2_floorplan)

compact-place: compact-floorplan
	$(COMPACT_FLOW) place
	$(call compact_def,3_place)
	set -o pipefail; LAYOUT_DB=$(COMPACT_RESULTS)/3_place.odb TILE_CONSTRAINTS=$(CURDIR)/constraints \
		SLICE_VIEWS=$(SLICE_VIEWS) $(LAYOUT_SCRIPT) flow/xab_tile/report_placed.tcl \
		| tee $(COMPACT_REPORTS)/3_place_summary.log

compact-cts: compact-place
	$(COMPACT_FLOW) cts
	$(call compact_def,4_cts)

compact-route: compact-cts
	$(COMPACT_FLOW) route
	$(call compact_def,5_route)

compact-final: compact-route
	$(COMPACT_FLOW) finish
	$(call compact_def,6_final)
	mkdir -p $(COMPACT_FINAL)
	cp $(COMPACT_RESULTS)/6_final.def $(COMPACT_FINAL)/xab_tile.def
	cp $(COMPACT_RESULTS)/6_final.gds $(COMPACT_FINAL)/xab_tile.gds

# Layout picture of the compact tile
compact-picture:
	PICTURE_DEF=$(COMPACT_FINAL)/xab_tile.def PICTURE_FILE=$(CURDIR)/doc/figures/xab_tile_compact_final.png \
		PICTURE_HEIGHT=800 PICTURE_LEFS="$(TILE_PICTURE_LEFS)" QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit -threads 1 flow/common/picture.tcl

# Band figures of a stage: make compact-figures STAGE=3_place
STAGE ?= 6_final
compact-figures:
	$(PYTHON) scripts/floorplan_figures.py $(COMPACT_RESULTS)/$(STAGE).def --lef $(TILE_LEFS)

# Feed points of the compact outline, written into its sign-off configuration
compact-feed-points:
	$(PYTHON) scripts/feed_points.py $(COMPACT_RESULTS)/2_floorplan.def --update signoff/xab_tile-compact.toml

# Constraints and taps of the compact tile before routing
compact-early: $(COMPACT_RESULTS)/3_place.odb
	$(SIGNOFF) run signoff/xab_tile-compact.toml --early $(COMPACT_RESULTS)/3_place.odb --out build/signoff/early-xab_tile-compact

# Constraints of the compact tile against its limits, on the synthesized netlist
ci-compact: $(TILE_NETLIST)
	$(SIGNOFF) run signoff/xab_tile-compact.toml --early $(TILE_NETLIST)

# Equivalence of the final compact tile against the RTL, with the slices as boxes
compact-equiv:
	$(TILE_EQUIV) $(COMPACT_BUILD)/equiv_final $(COMPACT_RESULTS)/6_final.v $(TILE_BUILD)/synth/stages $(TILE_RTL)

# Power split and hold buffers by cause, of the 1.0 tile and the compact tile
.PHONY: tile-power compact-power tile-hold compact-hold power-split-fault
tile-power:
	$(PYTHON) scripts/power_split.py build/signoff/xab_tile build/signoff/xab_slice/report.json

compact-power:
	$(PYTHON) scripts/power_split.py build/signoff/xab_tile-compact build/signoff/xab_slice/report.json

tile-hold:
	$(MAKE) --no-print-directory hold-groups HOLD_BUILD=$(CURDIR)/build/hold_groups/xab_tile

compact-hold:
	$(MAKE) --no-print-directory hold-groups HOLD_RESULTS=$(COMPACT_RESULTS) \
		HOLD_BUILD=$(CURDIR)/build/hold_groups/xab_tile_compact

# The power split must fail on a report folder without its instance table
power-split-fault:
	mkdir -p build/checks/faults/power_split
	cp build/signoff/xab_tile/report.json build/checks/faults/power_split/
	$(FAULTS)/expect_failure.sh build/checks/faults/power_split.log "FAIL: cannot read the instance power table" \
		$(PYTHON) scripts/power_split.py build/checks/faults/power_split build/signoff/xab_slice/report.json
