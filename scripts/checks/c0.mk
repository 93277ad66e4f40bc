# Own checks of revision C0

# Final views of C0
SLICE_C0_FINAL_DEF ?= build/c0/xab_slice/final/xab_slice.def
SLICE_C0_FINAL_NETLIST ?= $(SLICE_C0_RESULTS)/6_final.v
SLICE_C0_FINAL_SPEF ?= $(SLICE_C0_RESULTS)/6_final.spef
TILE_C0_FINAL_DEF ?= build/c0/xab_tile/final/xab_tile.def
TILE_C0_FINAL_NETLIST ?= $(TILE_C0_RESULTS)/6_final.v
TILE_C0_FINAL_SPEF ?= $(TILE_C0_RESULTS)/6_final.spef
SLICE_C0_LEF ?= $(SLICE_C0_VIEWS)/xab_slice.lef
TILE_C0_LEFS = $(CELL_LEFS) $(CHECK_PLATFORM)/lef/fakeram_256x128.lef $(SLICE_C0_LEF)

# Constraints of each mode; scan shift keeps the release constraints
SLICE_C0_FUNC_SDC ?= constraints/xab_slice_func.sdc
TILE_C0_FUNC_SDC ?= constraints/xab_tile_func.sdc
TILE_C0_SHIFT_SDC ?= constraints/xab_tile_shift.sdc

# Change 1 is in C0's scheduler, so its decision paths need only close
SLICE_C0_SCHEDULER_TARGET_PS ?= 0

.PHONY: checks-c0 check-slice-c0 check-tile-c0 \
	check-slice-c0-utilization check-slice-c0-slvt check-slice-c0-spares check-slice-c0-scheduler \
	check-tile-c0-channels check-tile-c0-slvt check-tile-c0-spares check-tile-c0-feed-points \
	check-scan-c0 check-flat-c0 tile-c0-power

checks-c0: check-slice-c0 check-tile-c0 check-scan-c0 check-flat-c0

# Slice
check-slice-c0: check-slice-c0-utilization check-slice-c0-slvt check-slice-c0-spares check-slice-c0-scheduler

check-slice-c0-utilization:
	$(PYTHON) $(CHECKS)/utilization.py $(SLICE_C0_FINAL_DEF) --lef $(SLICE_LEFS) --target 56 --tolerance 1

check-slice-c0-slvt:
	$(PYTHON) $(CHECKS)/slvt_share.py $(SLICE_C0_FINAL_DEF) --lef $(SLICE_LEFS) --limit 28

check-slice-c0-spares:
	$(PYTHON) $(CHECKS)/spares.py $(SLICE_C0_FINAL_DEF) --lef $(SLICE_LEFS) \
		--share 3 --reach 20 --near '^u_sched\.' --near-count 2

check-slice-c0-scheduler:
	$(call check_timing,$(CHECKS)/scheduler_paths.tcl,$(CHECKS_BUILD)/c0_xab_slice/scheduler_SS.log,\
		CHECK_CORNER=SS CHECK_TOP=xab_slice CHECK_NETLISTS=$(SLICE_C0_FINAL_NETLIST) \
		CHECK_SPEF=$(SLICE_C0_FINAL_SPEF) CHECK_SDC=$(SLICE_C0_FUNC_SDC) \
		CHECK_TARGET_PS=$(SLICE_C0_SCHEDULER_TARGET_PS))

# Tile
check-tile-c0: check-tile-c0-channels check-tile-c0-slvt check-tile-c0-spares check-tile-c0-feed-points

check-tile-c0-channels:
	$(PYTHON) $(CHECKS)/channels.py $(TILE_C0_FINAL_DEF) --lef $(TILE_C0_LEFS) --block xab_slice --count 4 --max-channel 10

check-tile-c0-slvt:
	$(PYTHON) $(CHECKS)/slvt_share.py $(TILE_C0_FINAL_DEF) --lef $(TILE_C0_LEFS) --limit 28

check-tile-c0-spares:
	$(PYTHON) $(CHECKS)/spares.py $(TILE_C0_FINAL_DEF) --lef $(TILE_C0_LEFS) --share 3 --reach 20

# C0 is a drop-in for the compact tile, so its straps must give the compact feed points too.
check-tile-c0-feed-points:
	$(PYTHON) scripts/feed_points.py $(TILE_C0_FINAL_DEF) --check signoff/xab_tile-c0.toml
	$(PYTHON) scripts/feed_points.py $(TILE_C0_FINAL_DEF) --check signoff/xab_tile-compact.toml

# Scan shift through all 24 chains of the tile and its slices
check-scan-c0:
	$(PYTHON) $(CHECKS)/scan_shift.py $(TILE_C0_FINAL_NETLIST) $(SLICE_C0_FINAL_NETLIST) --top xab_tile --chains 24 \
		--clocks clk_core clk_fabric --hold scan_en=1 scan_mode=1 rst_core_n=1 rst_fabric_n=1 \
		$(SCAN_MODELS) --build $(CHECKS_BUILD)/c0_xab_tile/scan

# Flat timing of the tile with the four slices, both modes at both corners
check-flat-c0:
	status=0; \
	for mode_sdc in func:$(TILE_C0_FUNC_SDC) shift:$(TILE_C0_SHIFT_SDC); do \
		mode=$${mode_sdc%%:*}; \
		sdc=$${mode_sdc#*:}; \
		for corner in SS FF; do \
			$(call check_timing,$(CHECKS)/flat_timing.tcl,$(CHECKS_BUILD)/c0_xab_tile/flat_$${mode}_$${corner}.log,\
				CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_TOP=xab_tile \
				CHECK_NETLISTS="$(TILE_C0_FINAL_NETLIST) $(SLICE_C0_FINAL_NETLIST)" CHECK_SPEF=$(TILE_C0_FINAL_SPEF) \
				CHECK_BLOCK_SPEF="xab_slice $(SLICE_C0_FINAL_SPEF)" CHECK_SDC=$$sdc) \
				|| status=1; \
		done; \
	done; \
	exit $$status

# Bench of C0: the locked bench with B0's own runs, copied beside C0's builds for its design files
C0_BENCH := build/c0/bench

.PHONY: c0-bench bench-c0 ci-c0

c0-bench:
	rm -rf $(C0_BENCH)
	mkdir -p $(C0_BENCH)
	cp -r tb $(C0_BENCH)/tb
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(C0_BENCH) < eco/tb/b0_bench.patch

# Bench runs of C0 on the tile, whose slice configuration runs the same twelve; the mutants and
# coverage of C0 run in make signoff
bench-c0: c0-bench
	$(SIGNOFF) run signoff/xab_tile-c0.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/function-xab_tile-c0

# Early sign-off of C0 in CI: the placed slice with its own checks, the tile on its synthesized netlist
ci-c0: c0-bench ci-slice-c0 ci-tile-c0

# Power split of the C0 tile, with the C0 slice
tile-c0-power:
	$(PYTHON) scripts/power_split.py build/signoff/xab_tile-c0 build/signoff/xab_slice-c0/report.json

# Four-state and random-start reset runs of C0's RTL with the B0 bench, the file list taken from the
# tile's design file. The four-state run's trace then gives the 40 SRAM clocks at every core edge.
C0_XCHECK_BUILD ?= $(CURDIR)/build/c0/xcheck
C0_XCHECK_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/xab_tile-c0.json"))["files"]))')
C0_GATED_CLOCKS = --signal '^xab_tile_tb\.rst_core_n$$' \
	--signal '^xab_tile_tb\.dut\.u_slice[0-3]\.u_bank[0-7]_gate\.gated_clk$$' \
	--signal '^xab_tile_tb\.dut\.u_kvbuf\.u_[kv][0-3]_gate\.gated_clk$$'
C0_GATED_TABLE = $(C0_XCHECK_BUILD)/gated_clocks.csv

.PHONY: c0-four-state c0-four-state-fault

c0-four-state:
	@test -n "$(C0_XCHECK_RTL)" || { echo "c0-four-state: no file list in designs/xab_tile-c0.json"; exit 1; }
	rm -rf $(C0_XCHECK_BUILD)
	mkdir -p $(C0_XCHECK_BUILD)/bench
	cp -r tb $(C0_XCHECK_BUILD)/bench/tb
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(C0_XCHECK_BUILD)/bench < eco/tb/b0_bench.patch
	status=0; \
	XCHECK_BUILD=$(C0_XCHECK_BUILD)/runs XCHECK_TB=$(C0_XCHECK_BUILD)/bench/tb XCHECK_RTL="$(C0_XCHECK_RTL)" \
		XCHECK_VCD=$(C0_XCHECK_BUILD)/four_state.vcd bash tools/sim/xcheck.sh || status=1; \
	$(PYTHON) tools/sim/trace_table.py $(C0_XCHECK_BUILD)/four_state.vcd --clock xab_tile_tb.clk_core \
		$(C0_GATED_CLOCKS) --out $(C0_GATED_TABLE) \
		&& $(PYTHON) $(CHECKS)/gated_clocks.py $(C0_GATED_TABLE) --reset xab_tile_tb.rst_core_n --count 40 \
		|| status=1; \
	exit $$status

# The gated clock check on the same table with one bank clock of slice 2 made unknown after reset
c0-four-state-fault:
	test -f $(C0_GATED_TABLE) || $(MAKE) --no-print-directory c0-four-state
	mkdir -p $(FAULT_BUILD)
	$(PYTHON) $(FAULTS)/unknown_gated_clock.py $(C0_GATED_TABLE) $(FAULT_BUILD)/c0_unknown_gated_clock.csv \
		xab_tile_tb.dut.u_slice2.u_bank5_gate.gated_clk
	$(call expect_failure,c0_gated_clocks) "FAIL: gated clocks: 1 unknown" \
		$(PYTHON) $(CHECKS)/gated_clocks.py $(FAULT_BUILD)/c0_unknown_gated_clock.csv \
		--reset xab_tile_tb.rst_core_n --count 40

# Queue occupancy proof on C0's scheduler, with its must-fail short loop
C0_PROOF_BUILD ?= build/c0/formal

.PHONY: proof-c0

proof-c0:
	bash formal/run.sh $(C0_PROOF_BUILD) queue_bound_c0.sby

# Pipeline model with change 1 as C0 has it, and its exact bounds, outside CI
C0_MODEL_BUILD ?= build/c0/model

.PHONY: model-c0

model-c0:
	bash model/murphi/run.sh $(C0_MODEL_BUILD) "slice_pipeline_b0 slice_pipeline_b0_two_passes slice_pipeline_b0_six_cycles"
