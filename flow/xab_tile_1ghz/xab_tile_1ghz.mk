# 1 GHz tile build stages

TILE_1GHZ_BUILD := $(CURDIR)/build/xab_tile_1ghz
TILE_1GHZ_RESULTS := $(TILE_1GHZ_BUILD)/results/asap7/xab_tile/base
TILE_1GHZ_REPORTS := $(TILE_1GHZ_BUILD)/reports/asap7/xab_tile/base
TILE_1GHZ_NETLIST := $(TILE_1GHZ_BUILD)/synth/xab_tile.v
TILE_1GHZ_SDC := flow/xab_tile_1ghz/layout.sdc
TILE_1GHZ_CONSTRAINT_FILES := constraints/xab_tile_1ghz_func.sdc constraints/xab_tile_shift.sdc
TILE_1GHZ_FINAL := $(TILE_1GHZ_BUILD)/final
TILE_1GHZ_SLICE_VIEWS ?= $(CURDIR)/build/xab_slice_1ghz/views
TILE_1GHZ_SLICE_GDS ?= $(CURDIR)/build/xab_slice_1ghz/final/xab_slice.gds

.PHONY: tile-1ghz-synth

tile-1ghz-synth: $(TILE_1GHZ_NETLIST)

$(TILE_1GHZ_NETLIST): $(TILE_RTL) $(TILE_1GHZ_SDC) $(TILE_1GHZ_CONSTRAINT_FILES) tools/synth/xab_tile.tcl
	mkdir -p $(TILE_1GHZ_BUILD)/synth $(TILE_1GHZ_RESULTS) $(TILE_1GHZ_REPORTS)
	TILE_CONSTRAINTS=$(CURDIR)/constraints $(TILE_1GHZ_SYNTH) $(TILE_1GHZ_BUILD)/synth $(TILE_1GHZ_SDC) $(TILE_RTL) \
		> $(TILE_1GHZ_BUILD)/synth/synth.log 2>&1 || (tail -20 $(TILE_1GHZ_BUILD)/synth/synth.log; exit 1)
	grep -E "FLOW-040|^wns|^tns" $(TILE_1GHZ_BUILD)/synth/synth.log
	cp $(TILE_1GHZ_NETLIST) $(TILE_1GHZ_RESULTS)/1_2_yosys.v
	cp $(TILE_1GHZ_SDC) $(TILE_1GHZ_RESULTS)/1_2_yosys.sdc
	rm -f $(TILE_1GHZ_RESULTS)/1_synth.odb

# Run the stock flow on the grade's settings, from the grade's own netlist
TILE_1GHZ_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/xab_tile_1ghz/config.mk \
	WORK_HOME=$(TILE_1GHZ_BUILD) \
	NUM_CORES=4 \
	SYNTH_NETLIST_FILES=$(TILE_1GHZ_NETLIST) \
	SLICE_VIEWS=$(TILE_1GHZ_SLICE_VIEWS) \
	SLICE_GDS=$(TILE_1GHZ_SLICE_GDS) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
	$(TILE_1GHZ_FLOW_TOOL) \
	-o $(TILE_1GHZ_RESULTS)/1_2_yosys.v -o $(TILE_1GHZ_RESULTS)/1_2_yosys.sdc

# Write a stage's database as DEF
tile_1ghz_def = LAYOUT_DB=$(TILE_1GHZ_RESULTS)/$(1).odb LAYOUT_DEF=$(TILE_1GHZ_RESULTS)/$(1).def \
	$(LAYOUT_SCRIPT) flow/common/write_def.tcl

.PHONY: tile-1ghz-floorplan tile-1ghz-place tile-1ghz-cts tile-1ghz-route tile-1ghz-final

tile-1ghz-floorplan: $(TILE_1GHZ_NETLIST)
	$(TILE_1GHZ_FLOW) floorplan
	$(call tile_1ghz_def,2_floorplan)

tile-1ghz-place: tile-1ghz-floorplan
	$(TILE_1GHZ_FLOW) place
	$(call tile_1ghz_def,3_place)
	set -o pipefail; LAYOUT_DB=$(TILE_1GHZ_RESULTS)/3_place.odb TILE_CONSTRAINTS=$(CURDIR)/constraints \
		TILE_FUNC_SDC=xab_tile_1ghz_func.sdc TILE_REPORT_THRESHOLDS="L R SL" \
		SLICE_VIEWS=$(TILE_1GHZ_SLICE_VIEWS) $(LAYOUT_SCRIPT) flow/xab_tile/report_placed.tcl \
		| tee $(TILE_1GHZ_REPORTS)/3_place_summary.log

# Repair hold in a session of its own: stage, database, corner. The repaired database keeps its
# stage's name, so a hash of it marks the repair done, and a rerun of make repairs again only
# a database that its flow stage has written anew.
tile_1ghz_hold = if sha1sum --status -c $(TILE_1GHZ_RESULTS)/$(2).hold_sha1 2>/dev/null; then \
		echo "Hold: $(2) is repaired already"; \
	else \
		HOLD_STAGE=$(1) HOLD_CORNER=$(3) HOLD_IN_DB=$(TILE_1GHZ_RESULTS)/$(2).odb HOLD_OUT_DB=$(TILE_1GHZ_RESULTS)/$(2)_hold.odb \
		COMMON_FLOW_DIR=$(CURDIR)/flow/common SLICE_VIEWS=$(TILE_1GHZ_SLICE_VIEWS) TILE_CONSTRAINTS=$(CURDIR)/constraints \
		TILE_LAYOUT_SDC=$(CURDIR)/$(TILE_1GHZ_SDC) HOLD_SLACK_MARGIN=15 RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
		DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" $(TILE_1GHZ_FLOW_TOOL) \
		$(LAYOUT_SCRIPT) flow/xab_tile_1ghz/hold_corner.tcl > $(TILE_1GHZ_BUILD)/logs/asap7/xab_tile/base/$(2)_hold_$(3).log 2>&1 \
		|| { tail -20 $(TILE_1GHZ_BUILD)/logs/asap7/xab_tile/base/$(2)_hold_$(3).log; exit 1; }; \
		grep -E "^worst slack|RSZ-0032|^Hold" $(TILE_1GHZ_BUILD)/logs/asap7/xab_tile/base/$(2)_hold_$(3).log; \
		mv $(TILE_1GHZ_RESULTS)/$(2)_hold.odb $(TILE_1GHZ_RESULTS)/$(2).odb && \
		sha1sum $(TILE_1GHZ_RESULTS)/$(2).odb > $(TILE_1GHZ_RESULTS)/$(2).hold_sha1; \
	fi

tile-1ghz-cts: tile-1ghz-place
	$(TILE_1GHZ_FLOW) $(TILE_1GHZ_RESULTS)/4_1_cts.odb
	$(call tile_1ghz_hold,tree,4_1_cts,FF)
	$(TILE_1GHZ_FLOW) cts
	$(call tile_1ghz_def,4_cts)

tile-1ghz-route: tile-1ghz-cts
	$(TILE_1GHZ_FLOW) $(TILE_1GHZ_RESULTS)/5_2_route.odb
	$(call tile_1ghz_hold,routed,5_2_route,FF)
	$(TILE_1GHZ_FLOW) route
	$(call tile_1ghz_def,5_route)

# Finish, then take the unneeded hold buffers out of the handshake outputs on the routed database
# and run the final report and GDS merge again on the result
tile-1ghz-final: tile-1ghz-route
	$(TILE_1GHZ_FLOW) finish
	cp $(TILE_1GHZ_RESULTS)/6_final.odb $(TILE_1GHZ_RESULTS)/eco_start.odb
	cp $(TILE_1GHZ_RESULTS)/6_final.sdc $(TILE_1GHZ_RESULTS)/eco_start.sdc
	ECO_START_DB=eco_start.odb ECO_START_SDC=eco_start.sdc HOLD_SLACK_MARGIN=15 \
		$(TILE_1GHZ_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/xab_tile_1ghz/output_eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	grep "^ECO" $(TILE_1GHZ_BUILD)/logs/asap7/xab_tile/base/6_0_eco.log
	cp $(TILE_1GHZ_RESULTS)/eco_start.sdc $(TILE_1GHZ_RESULTS)/6_1_fill.sdc
	cp $(TILE_1GHZ_RESULTS)/eco_start.sdc $(TILE_1GHZ_RESULTS)/6_final.sdc
	$(TILE_1GHZ_FLOW) do-6_report do-gds
	$(call tile_1ghz_def,6_final)
	mkdir -p $(TILE_1GHZ_FINAL)
	cp $(TILE_1GHZ_RESULTS)/6_final.def $(TILE_1GHZ_FINAL)/xab_tile.def
	cp $(TILE_1GHZ_RESULTS)/6_final.gds $(TILE_1GHZ_FINAL)/xab_tile.gds

.PHONY: tile-1ghz-picture tile-1ghz-equiv tile-1ghz-hold ci-tile-1ghz

# Layout picture of the final tile
tile-1ghz-picture:
	PICTURE_DEF=$(TILE_1GHZ_FINAL)/xab_tile.def PICTURE_FILE=$(CURDIR)/doc/figures/xab_tile_1ghz_final.png \
		PICTURE_HEIGHT=800 PICTURE_LEFS="$(TILE_1GHZ_PICTURE_LEFS)" QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit -threads 1 flow/common/picture.tcl

TILE_1GHZ_PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(TILE_1GHZ_SLICE_VIEWS)/xab_slice.lef

# Equivalence of the final tile against the RTL, with the slices as boxes
tile-1ghz-equiv:
	EQUIV_THRESHOLDS="RVT LVT SLVT" $(TILE_EQUIV) $(TILE_1GHZ_BUILD)/equiv_final $(TILE_1GHZ_RESULTS)/6_final.v $(TILE_1GHZ_BUILD)/synth/stages $(TILE_RTL)

# Hold buffers by cause
tile-1ghz-hold:
	$(MAKE) --no-print-directory hold-groups HOLD_RESULTS=$(TILE_1GHZ_RESULTS) HOLD_VIEWS=$(TILE_1GHZ_SLICE_VIEWS) \
		HOLD_LAYOUT_SDC=$(CURDIR)/$(TILE_1GHZ_SDC) HOLD_BUILD=$(CURDIR)/build/hold_groups/xab_tile_1ghz

# Constraints of the grade against its limits, on the synthesized netlist
ci-tile-1ghz: $(TILE_1GHZ_NETLIST)
	$(SIGNOFF) run signoff/xab_tile-1ghz.toml --early $(TILE_1GHZ_NETLIST)
