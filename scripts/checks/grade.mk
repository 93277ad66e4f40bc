# Own checks of the 1 GHz grade

# Final views of the grade
SLICE_1GHZ_FINAL_DEF ?= build/xab_slice_1ghz/final/xab_slice.def
SLICE_1GHZ_FINAL_NETLIST ?= $(SLICE_1GHZ_RESULTS)/6_final.v
SLICE_1GHZ_FINAL_SPEF ?= $(SLICE_1GHZ_RESULTS)/6_final.spef
TILE_1GHZ_FINAL_DEF ?= build/xab_tile_1ghz/final/xab_tile.def
TILE_1GHZ_FINAL_NETLIST ?= $(TILE_1GHZ_RESULTS)/6_final.v
TILE_1GHZ_FINAL_SPEF ?= $(TILE_1GHZ_RESULTS)/6_final.spef
SLICE_1GHZ_LEF ?= $(SLICE_1GHZ_VIEWS)/xab_slice.lef
TILE_1GHZ_LEFS = $(CELL_LEFS) $(CHECK_PLATFORM)/lef/fakeram_256x128.lef $(SLICE_1GHZ_LEF)

# Constraints of each mode; scan shift keeps the release constraints
SLICE_1GHZ_FUNC_SDC ?= constraints/xab_slice_1ghz_func.sdc
TILE_1GHZ_FUNC_SDC ?= constraints/xab_tile_1ghz_func.sdc
TILE_1GHZ_SHIFT_SDC ?= constraints/xab_tile_shift.sdc

# The grade has a respin too, so its scheduler keeps the reserve that change 1 needs
SLICE_1GHZ_SCHEDULER_TARGET_PS ?= 120

.PHONY: checks-1ghz check-slice-1ghz check-tile-1ghz \
	check-slice-1ghz-utilization check-slice-1ghz-slvt check-slice-1ghz-spares check-slice-1ghz-scheduler \
	check-tile-1ghz-channels check-tile-1ghz-slvt check-tile-1ghz-spares check-tile-1ghz-feed-points \
	check-scan-1ghz check-flat-1ghz xcheck-1ghz tile-1ghz-power

checks-1ghz: check-slice-1ghz check-tile-1ghz check-scan-1ghz check-flat-1ghz

# Slice
check-slice-1ghz: check-slice-1ghz-utilization check-slice-1ghz-slvt check-slice-1ghz-spares check-slice-1ghz-scheduler

check-slice-1ghz-utilization:
	$(PYTHON) $(CHECKS)/utilization.py $(SLICE_1GHZ_FINAL_DEF) --lef $(SLICE_LEFS) --target 56 --tolerance 1

check-slice-1ghz-slvt:
	$(PYTHON) $(CHECKS)/slvt_share.py $(SLICE_1GHZ_FINAL_DEF) --lef $(SLICE_LEFS) --limit 28

check-slice-1ghz-spares:
	$(PYTHON) $(CHECKS)/spares.py $(SLICE_1GHZ_FINAL_DEF) --lef $(SLICE_LEFS) \
		--share 3 --reach 20 --near '^u_sched\.' --near-count 2

check-slice-1ghz-scheduler:
	$(call check_timing,$(CHECKS)/scheduler_paths.tcl,$(CHECKS_BUILD)/xab_slice_1ghz/scheduler_SS.log,\
		CHECK_CORNER=SS CHECK_TOP=xab_slice CHECK_NETLISTS=$(SLICE_1GHZ_FINAL_NETLIST) \
		CHECK_SPEF=$(SLICE_1GHZ_FINAL_SPEF) CHECK_SDC=$(SLICE_1GHZ_FUNC_SDC) \
		CHECK_TARGET_PS=$(SLICE_1GHZ_SCHEDULER_TARGET_PS))

# Tile
check-tile-1ghz: check-tile-1ghz-channels check-tile-1ghz-slvt check-tile-1ghz-spares check-tile-1ghz-feed-points

check-tile-1ghz-channels:
	$(PYTHON) $(CHECKS)/channels.py $(TILE_1GHZ_FINAL_DEF) --lef $(TILE_1GHZ_LEFS) --block xab_slice --count 4 --max-channel 10

check-tile-1ghz-slvt:
	$(PYTHON) $(CHECKS)/slvt_share.py $(TILE_1GHZ_FINAL_DEF) --lef $(TILE_1GHZ_LEFS) --limit 28

check-tile-1ghz-spares:
	$(PYTHON) $(CHECKS)/spares.py $(TILE_1GHZ_FINAL_DEF) --lef $(TILE_1GHZ_LEFS) --share 3 --reach 20

# The grade is a drop-in for the compact tile, so its straps must give the compact feed points too.
check-tile-1ghz-feed-points:
	$(PYTHON) scripts/feed_points.py $(TILE_1GHZ_FINAL_DEF) --check signoff/xab_tile-1ghz.toml
	$(PYTHON) scripts/feed_points.py $(TILE_1GHZ_FINAL_DEF) --check signoff/xab_tile-compact.toml

# Scan shift through all 24 chains of the tile and its slices
check-scan-1ghz:
	$(PYTHON) $(CHECKS)/scan_shift.py $(TILE_1GHZ_FINAL_NETLIST) $(SLICE_1GHZ_FINAL_NETLIST) --top xab_tile --chains 24 \
		--clocks clk_core clk_fabric --hold scan_en=1 scan_mode=1 rst_core_n=1 rst_fabric_n=1 \
		$(SCAN_MODELS) --build $(CHECKS_BUILD)/xab_tile_1ghz/scan

# Flat timing of the tile with the four slices, both modes at both corners
check-flat-1ghz:
	status=0; \
	for mode_sdc in func:$(TILE_1GHZ_FUNC_SDC) shift:$(TILE_1GHZ_SHIFT_SDC); do \
		mode=$${mode_sdc%%:*}; \
		sdc=$${mode_sdc#*:}; \
		for corner in SS FF; do \
			$(call check_timing,$(CHECKS)/flat_timing.tcl,$(CHECKS_BUILD)/xab_tile_1ghz/flat_$${mode}_$${corner}.log,\
				CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_TOP=xab_tile \
				CHECK_NETLISTS="$(TILE_1GHZ_FINAL_NETLIST) $(SLICE_1GHZ_FINAL_NETLIST)" CHECK_SPEF=$(TILE_1GHZ_FINAL_SPEF) \
				CHECK_BLOCK_SPEF="xab_slice $(SLICE_1GHZ_FINAL_SPEF)" CHECK_SDC=$$sdc) \
				|| status=1; \
		done; \
	done; \
	exit $$status

# Four-state and random-start reset runs at the grade's period
XCHECK_1GHZ_BUILD ?= $(CURDIR)/build/xcheck_1ghz

xcheck-1ghz:
	PERIOD_NS=1.000 XCHECK_BUILD=$(XCHECK_1GHZ_BUILD) bash tools/sim/xcheck.sh

# Power split of the grade's tile, with the grade's slice
tile-1ghz-power:
	$(PYTHON) scripts/power_split.py build/signoff/xab_tile-1ghz build/signoff/xab_slice-1ghz/report.json
