# Project checks beyond the sign-off command

PYTHON ?= /usr/bin/python3
CHECKS_BUILD ?= $(CURDIR)/build/checks
CHECKS := scripts/checks
FAULTS := tests/faults
CHECK_PLATFORM = $(FLOW_HOME)/platforms/asap7
export CHECK_THREADS ?= 3

# Final views of each level
SLICE_FINAL_DEF ?= build/xab_slice/final/xab_slice.def
SLICE_FINAL_NETLIST ?= $(SLICE_RESULTS)/6_final.v
SLICE_FINAL_SPEF ?= $(SLICE_RESULTS)/6_final.spef
TILE_FINAL_DEF ?= build/xab_tile/final/xab_tile.def
TILE_FINAL_NETLIST ?= $(TILE_RESULTS)/6_final.v
TILE_FINAL_SPEF ?= $(TILE_RESULTS)/6_final.spef
COMPACT_FINAL_DEF ?= build/xab_tile_compact/final/xab_tile.def
COMPACT_FINAL_NETLIST ?= $(COMPACT_RESULTS)/6_final.v
COMPACT_FINAL_SPEF ?= $(COMPACT_RESULTS)/6_final.spef
SLICE_LEF ?= $(SLICE_VIEWS)/xab_slice.lef

CELL_LEFS = $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SLICE_LEFS = $(CELL_LEFS) $(CHECK_PLATFORM)/lef/fakeram_256x64.lef
TILE_LEFS = $(CELL_LEFS) $(CHECK_PLATFORM)/lef/fakeram_256x128.lef $(SLICE_LEF)

# Timing runs in the router: script, log, then variables
check_timing = env FLOW_HOME=$(FLOW_HOME) $(3) tools/timing/run_tcl.sh $(1) $(2)

.PHONY: checks check-slice check-tile check-scan check-flat check-faults \
	check-slice-utilization check-slice-slvt check-slice-spares check-slice-scheduler \
	check-tile-channels check-tile-slvt check-tile-spares check-tile-feed-points \
	check-scan-slice check-scan-tile check-flat-slice \
	checks-compact check-compact check-compact-channels check-compact-slvt check-compact-spares \
	check-compact-feed-points check-scan-compact check-flat-compact

checks: check-slice check-scan-slice check-tile check-scan-tile check-flat

# Slice
check-slice: check-slice-utilization check-slice-slvt check-slice-spares check-slice-scheduler

check-slice-utilization:
	$(PYTHON) $(CHECKS)/utilization.py $(SLICE_FINAL_DEF) --lef $(SLICE_LEFS) --target 56 --tolerance 1

check-slice-slvt:
	$(PYTHON) $(CHECKS)/slvt_share.py $(SLICE_FINAL_DEF) --lef $(SLICE_LEFS) --limit 28

check-slice-spares:
	$(PYTHON) $(CHECKS)/spares.py $(SLICE_FINAL_DEF) --lef $(SLICE_LEFS) \
		--share 3 --reach 20 --near '^u_sched\.' --near-count 2

check-slice-scheduler:
	$(call check_timing,$(CHECKS)/scheduler_paths.tcl,$(CHECKS_BUILD)/xab_slice/scheduler_SS.log,\
		CHECK_CORNER=SS CHECK_TOP=xab_slice CHECK_NETLISTS=$(SLICE_FINAL_NETLIST) \
		CHECK_SPEF=$(SLICE_FINAL_SPEF) CHECK_SDC=$(SLICE_SDC) CHECK_TARGET_PS=120)

# Tile
check-tile: check-tile-channels check-tile-slvt check-tile-spares check-tile-feed-points

check-tile-channels:
	$(PYTHON) $(CHECKS)/channels.py $(TILE_FINAL_DEF) --lef $(TILE_LEFS) --block xab_slice --count 4 --max-channel 10

check-tile-slvt:
	$(PYTHON) $(CHECKS)/slvt_share.py $(TILE_FINAL_DEF) --lef $(TILE_LEFS) --limit 28

check-tile-spares:
	$(PYTHON) $(CHECKS)/spares.py $(TILE_FINAL_DEF) --lef $(TILE_LEFS) --share 3 --reach 20

check-tile-feed-points:
	$(PYTHON) scripts/feed_points.py $(TILE_FINAL_DEF) --check signoff/xab_tile.toml

# Scan shift on the final netlists
SCAN_MODELS = --cells $(CHECK_PLATFORM)/verilog/stdcell \
	--memories $(CHECK_PLATFORM)/verilog/fakeram_256x64.v $(CHECK_PLATFORM)/verilog/fakeram_256x128.v

check-scan: check-scan-slice check-scan-tile

check-scan-slice:
	$(PYTHON) $(CHECKS)/scan_shift.py $(SLICE_FINAL_NETLIST) --top xab_slice --chains 4 \
		--clocks clk_core --hold scan_en=1 scan_mode=1 rst_core_n=1 \
		$(SCAN_MODELS) --build $(CHECKS_BUILD)/xab_slice/scan

check-scan-tile:
	$(PYTHON) $(CHECKS)/scan_shift.py $(TILE_FINAL_NETLIST) $(SLICE_FINAL_NETLIST) --top xab_tile --chains 24 \
		--clocks clk_core clk_fabric --hold scan_en=1 scan_mode=1 rst_core_n=1 rst_fabric_n=1 \
		$(SCAN_MODELS) --build $(CHECKS_BUILD)/xab_tile/scan

# Flat timing of the tile with the slices' own parasitics, both modes at both corners
check-flat:
	status=0; \
	for mode in func shift; do \
		for corner in SS FF; do \
			$(call check_timing,$(CHECKS)/flat_timing.tcl,$(CHECKS_BUILD)/xab_tile/flat_$${mode}_$${corner}.log,\
				CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_TOP=xab_tile \
				CHECK_NETLISTS="$(TILE_FINAL_NETLIST) $(SLICE_FINAL_NETLIST)" CHECK_SPEF=$(TILE_FINAL_SPEF) \
				CHECK_BLOCK_SPEF="xab_slice $(SLICE_FINAL_SPEF)" CHECK_SDC=constraints/xab_tile_$${mode}.sdc) \
				|| status=1; \
		done; \
	done; \
	exit $$status

# The same script on the slice alone, while the tile is not routed
check-flat-slice:
	status=0; \
	for mode in func shift; do \
		for corner in SS FF; do \
			$(call check_timing,$(CHECKS)/flat_timing.tcl,$(CHECKS_BUILD)/xab_slice/flat_$${mode}_$${corner}.log,\
				CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_TOP=xab_slice \
				CHECK_NETLISTS=$(SLICE_FINAL_NETLIST) CHECK_SPEF=$(SLICE_FINAL_SPEF) \
				CHECK_SDC=constraints/xab_slice_$${mode}.sdc) \
				|| status=1; \
		done; \
	done; \
	exit $$status

# Compact tile, which places the same A0 slices on its own outline
checks-compact: check-compact check-scan-compact check-flat-compact

check-compact: check-compact-channels check-compact-slvt check-compact-spares check-compact-feed-points

check-compact-channels:
	$(PYTHON) $(CHECKS)/channels.py $(COMPACT_FINAL_DEF) --lef $(TILE_LEFS) --block xab_slice --count 4 --max-channel 10

check-compact-slvt:
	$(PYTHON) $(CHECKS)/slvt_share.py $(COMPACT_FINAL_DEF) --lef $(TILE_LEFS) --limit 28

check-compact-spares:
	$(PYTHON) $(CHECKS)/spares.py $(COMPACT_FINAL_DEF) --lef $(TILE_LEFS) --share 3 --reach 20

check-compact-feed-points:
	$(PYTHON) scripts/feed_points.py $(COMPACT_FINAL_DEF) --check signoff/xab_tile-compact.toml

check-scan-compact:
	$(PYTHON) $(CHECKS)/scan_shift.py $(COMPACT_FINAL_NETLIST) $(SLICE_FINAL_NETLIST) --top xab_tile --chains 24 \
		--clocks clk_core clk_fabric --hold scan_en=1 scan_mode=1 rst_core_n=1 rst_fabric_n=1 \
		$(SCAN_MODELS) --build $(CHECKS_BUILD)/xab_tile_compact/scan

check-flat-compact:
	status=0; \
	for mode in func shift; do \
		for corner in SS FF; do \
			$(call check_timing,$(CHECKS)/flat_timing.tcl,$(CHECKS_BUILD)/xab_tile_compact/flat_$${mode}_$${corner}.log,\
				CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_TOP=xab_tile \
				CHECK_NETLISTS="$(COMPACT_FINAL_NETLIST) $(SLICE_FINAL_NETLIST)" CHECK_SPEF=$(COMPACT_FINAL_SPEF) \
				CHECK_BLOCK_SPEF="xab_slice $(SLICE_FINAL_SPEF)" CHECK_SDC=constraints/xab_tile_$${mode}.sdc) \
				|| status=1; \
		done; \
	done; \
	exit $$status

# Each check on a bad input made from the slice's final views
FAULT_BUILD := $(CHECKS_BUILD)/faults
expect_failure = $(FAULTS)/expect_failure.sh $(FAULT_BUILD)/$(1).log

check-faults:
	mkdir -p $(FAULT_BUILD)
	$(PYTHON) $(FAULTS)/widen_rows.py $(SLICE_FINAL_DEF) $(FAULT_BUILD)/wide_rows.def 162
	$(call expect_failure,utilization) "FAIL: utilization" \
		$(PYTHON) $(CHECKS)/utilization.py $(FAULT_BUILD)/wide_rows.def --lef $(SLICE_LEFS)
	$(call expect_failure,channels) "FAIL: a channel" \
		$(PYTHON) $(CHECKS)/channels.py $(FAULTS)/tile_wide_channel.def --lef $(FAULTS)/xab_slice_outline.lef
	$(PYTHON) $(FAULTS)/swap_to_slvt.py $(SLICE_FINAL_DEF) $(FAULT_BUILD)/slvt.def 3
	$(call expect_failure,slvt) "FAIL: SLVT share" \
		$(PYTHON) $(CHECKS)/slvt_share.py $(FAULT_BUILD)/slvt.def --lef $(SLICE_LEFS)
	$(PYTHON) $(FAULTS)/drop_spares.py $(SLICE_FINAL_DEF) $(FAULT_BUILD)/few_spares.def '^u_sched\.'
	$(call expect_failure,spares) "FAIL: .*(share|groups beside|more than)" \
		$(PYTHON) $(CHECKS)/spares.py $(FAULT_BUILD)/few_spares.def --lef $(SLICE_LEFS) --near '^u_sched\.'
	$(PYTHON) $(FAULTS)/stuck_scan_enable.py $(SLICE_FINAL_NETLIST) $(FAULT_BUILD)/stuck_scan_enable.v
	$(call expect_failure,scan) "FAIL: scan shift" \
		$(PYTHON) $(CHECKS)/scan_shift.py $(FAULT_BUILD)/stuck_scan_enable.v --top xab_slice --chains 4 \
		--clocks clk_core --hold scan_en=1 scan_mode=1 rst_core_n=1 $(SCAN_MODELS) --build $(FAULT_BUILD)/scan
	$(PYTHON) $(FAULTS)/tight_clock.py $(SLICE_SDC) $(FAULT_BUILD)/tight_clock.sdc 80
	$(call expect_failure,flat) "FAIL: flat timing" \
		$(call check_timing,$(CHECKS)/flat_timing.tcl,$(FAULT_BUILD)/flat_run.log,\
		CHECK_CORNER=SS CHECK_MODE=func CHECK_TOP=xab_slice CHECK_NETLISTS=$(SLICE_FINAL_NETLIST) \
		CHECK_SPEF=$(SLICE_FINAL_SPEF) CHECK_SDC=$(FAULT_BUILD)/tight_clock.sdc)
	$(PYTHON) $(FAULTS)/tight_clock.py constraints/xab_tile_func.sdc $(FAULT_BUILD)/tile_tight_clock.sdc 60
	$(call expect_failure,flat_groups) "FAIL: flat timing" \
		$(call check_timing,$(CHECKS)/flat_timing.tcl,$(FAULT_BUILD)/tile_flat_run.log,\
		CHECK_CORNER=SS CHECK_MODE=func CHECK_TOP=xab_tile \
		CHECK_NETLISTS="$(TILE_FINAL_NETLIST) $(SLICE_FINAL_NETLIST)" CHECK_SPEF=$(TILE_FINAL_SPEF) \
		CHECK_BLOCK_SPEF="xab_slice $(SLICE_FINAL_SPEF)" CHECK_SDC=$(FAULT_BUILD)/tile_tight_clock.sdc)
	$(PYTHON) $(FAULTS)/move_feed_point.py signoff/xab_tile.toml $(FAULT_BUILD)/moved_feed_point.toml 1.0
	$(call expect_failure,feed_points) "FAIL: feed points" \
		$(PYTHON) scripts/feed_points.py $(TILE_FINAL_DEF) --check $(FAULT_BUILD)/moved_feed_point.toml
	$(call expect_failure,scheduler) "FAIL: scheduler decision paths" \
		$(call check_timing,$(CHECKS)/scheduler_paths.tcl,$(FAULT_BUILD)/scheduler_run.log,\
		CHECK_CORNER=SS CHECK_TOP=xab_slice CHECK_NETLISTS=$(SLICE_FINAL_NETLIST) \
		CHECK_SPEF=$(SLICE_FINAL_SPEF) CHECK_SDC=$(FAULT_BUILD)/tight_clock.sdc CHECK_TARGET_PS=120)
