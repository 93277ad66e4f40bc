# Respin B0 of the compact tile and of the 1 GHz grade

# The same change scripts and checks as B0 of 1.0, each on its own A0 database

# Timing of the new sinks and paths with a constraint file for each mode: level, B0 work
# folder, func SDC, shift SDC, then the level's hardened blocks
b0_timing_modes = status=0; \
	for mode_sdc in func:$(3) shift:$(4); do \
		mode=$${mode_sdc%%:*}; \
		sdc=$${mode_sdc\#*:}; \
		for corner in SS FF; do \
			env FLOW_HOME=$(FLOW_HOME) CHECK_SCRIPTS=$(CURDIR)/scripts/checks CHECK_CORNER=$$corner \
				CHECK_MODE=$$mode CHECK_TOP=$(1) CHECK_NETLISTS="$(2)/results/asap7/$(1)/base/6_final.v $(5)" $(6) \
				CHECK_SPEF=$(2)/results/asap7/$(1)/base/6_final.spef CHECK_SDC=$$sdc \
				tools/timing/run_tcl.sh eco/b0_timing.tcl $(2)/reports/asap7/$(1)/base/b0_timing_$${mode}_$$corner.log \
				|| status=1; \
		done; \
	done; \
	exit $$status

# The spare gate that takes a role of the change: B0 work folder, level, role
b0_role = $$($(PYTHON) -c "import json, sys; print(json.load(open(sys.argv[1]))[sys.argv[2]])" \
	$(1)/objects/asap7/$(2)/base/b0_roles.json $(3))

# Scan shift through every chain: netlists, level, chains, clocks, held inputs, build folder
b0_scan = $(PYTHON) scripts/checks/scan_shift.py $(1) --top $(2) --chains $(3) --clocks $(4) --hold $(5) \
	$(SCAN_MODELS) --build $(6)

TILE_SCAN_HOLD := scan_en=1 scan_mode=1 rst_core_n=1 rst_fabric_n=1

# Compact tile

# Change 2 on the routed compact top, which takes the respin's slice of 1.0 in all four places.
# The nearest groups to the change hold the only spares at the west end of the north band, so
# the change spends a group only while every flop keeps one with two free flops within 20 um.
B0_COMPACT_WORK := $(B0_BUILD)/xab_tile_compact
B0_COMPACT_RESULTS := $(B0_COMPACT_WORK)/results/asap7/xab_tile/base
B0_COMPACT_FLOW = ECO_SPARE_REACH=20 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/xab_tile_compact/config.mk WORK_HOME=$(B0_COMPACT_WORK) NUM_CORES=4 \
	SYNTH_NETLIST_FILES=$(B0_COMPACT_RESULTS)/a0_final.v \
	SLICE_VIEWS=$(B0_SLICE_VIEWS) SLICE_GDS=$(B0_SLICE_WORK)/final/xab_slice.gds $(FLOW_TOOL)

.PHONY: compact-b0 compact-b0-checks compact-b0-spares compact-b0-equiv compact-b0-equiv-fault

compact-b0:
	@test -f $(B0_SLICE_VIEWS)/xab_slice_slow.lib -a -f $(B0_SLICE_WORK)/final/xab_slice.gds \
		|| { echo "compact-b0: the respin's slice views and GDS are missing; make slice-b0 slice-b0-views first"; exit 1; }
	$(call b0_layout,xab_tile,$(COMPACT_RESULTS),$(B0_COMPACT_WORK),$(B0_COMPACT_FLOW))

compact-b0-checks:
	$(call b0_layout_checks,xab_tile,$(B0_COMPACT_WORK),change 2)
	$(call b0_timing_modes,xab_tile,$(B0_COMPACT_WORK),constraints/xab_tile_func.sdc,constraints/xab_tile_shift.sdc,\
		$(B0_SLICE_RESULTS)/6_final.v,CHECK_BLOCK_SPEF="xab_slice $(B0_SLICE_RESULTS)/6_final.spef")
	$(call b0_scan,$(B0_COMPACT_WORK)/final/xab_tile.v $(B0_SLICE_RESULTS)/6_final.v,xab_tile,24,clk_core clk_fabric,\
		$(TILE_SCAN_HOLD),$(B0_COMPACT_WORK)/scan)

compact-b0-spares:
	$(call b0_spares,$(B0_COMPACT_WORK)/final/xab_tile.def,$(B0_TILE_LEFS))

# The compact top shares the tile's synthesis, so the proof takes the same stages
compact-b0-equiv:
	$(TILE_B0_EQUIV) $(B0_COMPACT_WORK)/equiv $(B0_COMPACT_WORK)/final/xab_tile.v $(B0_TILE_WORK)/synth/stages \
		$(TILE_A0_STAGES) $(B0_TILE_RTL)

# The proof on a netlist whose event gate of change 2 is inverted
compact-b0-equiv-fault:
	mkdir -p $(B0_COMPACT_WORK)/fault
	$(PYTHON) tests/faults/swap_gate.py $(B0_COMPACT_WORK)/final/xab_tile.v $(B0_COMPACT_WORK)/fault/xab_tile.v \
		$(call b0_role,$(B0_COMPACT_WORK),xab_tile,event) XNOR2x1_ASAP7_75t_R
	tests/faults/expect_failure.sh $(B0_COMPACT_WORK)/fault/equiv.log "Equivalence: not equal" \
		$(TILE_B0_EQUIV) $(B0_COMPACT_WORK)/fault/equiv $(B0_COMPACT_WORK)/fault/xab_tile.v \
		$(B0_TILE_WORK)/synth/stages $(TILE_A0_STAGES) $(B0_TILE_RTL)

# 1 GHz grade

B0_1GHZ_BUILD := $(CURDIR)/build/b0_1ghz

B0_1GHZ_SLICE_WORK := $(B0_1GHZ_BUILD)/xab_slice
B0_1GHZ_SLICE_RESULTS := $(B0_1GHZ_SLICE_WORK)/results/asap7/xab_slice/base
B0_1GHZ_SLICE_VIEWS := $(B0_1GHZ_SLICE_WORK)/views
# The grade's nearest group to change 1 holds two flops, which go to the flops that start the
# count path, since the count flop of the first order stood 13 um from its gates there
B0_1GHZ_SLICE_FLOW = ECO_FLOP_ORDER="pass count0 oldest count1" $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/xab_slice_1ghz/config.mk WORK_HOME=$(B0_1GHZ_SLICE_WORK) NUM_CORES=4 \
	SYNTH_NETLIST_FILES=$(B0_1GHZ_SLICE_RESULTS)/a0_final.v $(FLOW_TOOL)

B0_1GHZ_TILE_WORK := $(B0_1GHZ_BUILD)/xab_tile
B0_1GHZ_TILE_RESULTS := $(B0_1GHZ_TILE_WORK)/results/asap7/xab_tile/base
# The grade's register file stands far from the copies of some signals that change 2 reads, so
# those are read through spare buffers (the first run put 65 um of wire on an INVx1's net)
B0_1GHZ_TILE_FLOW = ECO_FAR_SIGNAL_UM=30 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/xab_tile_1ghz/config.mk WORK_HOME=$(B0_1GHZ_TILE_WORK) NUM_CORES=4 \
	SYNTH_NETLIST_FILES=$(B0_1GHZ_TILE_RESULTS)/a0_final.v \
	SLICE_VIEWS=$(B0_1GHZ_SLICE_VIEWS) SLICE_GDS=$(B0_1GHZ_SLICE_WORK)/final/xab_slice.gds $(FLOW_TOOL)

.PHONY: slice-1ghz-b0 slice-1ghz-b0-views slice-1ghz-b0-synth slice-1ghz-b0-checks slice-1ghz-b0-spares \
	slice-1ghz-b0-equiv slice-1ghz-b0-equiv-fault tile-1ghz-b0 tile-1ghz-b0-synth tile-1ghz-b0-checks \
	tile-1ghz-b0-spares tile-1ghz-b0-equiv tile-1ghz-b0-equiv-fault b0-four-state-1ghz

# Slice

slice-1ghz-b0:
	$(call b0_layout,xab_slice,$(SLICE_1GHZ_RESULTS),$(B0_1GHZ_SLICE_WORK),$(B0_1GHZ_SLICE_FLOW))

slice-1ghz-b0-views:
	for corner in slow fast typical; do \
		LAYOUT_DB=$(B0_1GHZ_SLICE_RESULTS)/6_final.odb VIEW_CORNER=$$corner VIEW_DIR=$(B0_1GHZ_SLICE_VIEWS) \
		VIEW_CLOCKED=1 SLICE_SDC=$(SLICE_1GHZ_SDC) \
		$(LAYOUT_SCRIPT) flow/xab_slice/views.tcl > $(B0_1GHZ_SLICE_VIEWS)_$$corner.log 2>&1 \
			|| { tail -20 $(B0_1GHZ_SLICE_VIEWS)_$$corner.log; exit 1; }; \
	done

slice-1ghz-b0-synth: b0-rtl
	mkdir -p $(B0_1GHZ_SLICE_WORK)/synth
	$(SLICE_1GHZ_SYNTH) $(B0_1GHZ_SLICE_WORK)/synth $(SLICE_1GHZ_SDC) $(B0_SLICE_RTL) \
		> $(B0_1GHZ_SLICE_WORK)/synth/synth.log 2>&1 || (tail -20 $(B0_1GHZ_SLICE_WORK)/synth/synth.log; exit 1)
	grep -E "FLOW-040|^wns|^tns" $(B0_1GHZ_SLICE_WORK)/synth/synth.log

slice-1ghz-b0-checks:
	$(call b0_layout_checks,xab_slice,$(B0_1GHZ_SLICE_WORK),change 1)
	$(call b0_timing_modes,xab_slice,$(B0_1GHZ_SLICE_WORK),$(SLICE_1GHZ_SDC),constraints/xab_slice_shift.sdc)
	$(call b0_scan,$(B0_1GHZ_SLICE_WORK)/final/xab_slice.v,xab_slice,4,clk_core,\
		scan_en=1 scan_mode=1 rst_core_n=1,$(B0_1GHZ_SLICE_WORK)/scan)

slice-1ghz-b0-spares:
	$(call b0_spares,$(B0_1GHZ_SLICE_WORK)/final/xab_slice.def,$(SLICE_LEFS))

slice-1ghz-b0-equiv:
	$(SLICE_B0_EQUIV) $(B0_1GHZ_SLICE_WORK)/equiv $(B0_1GHZ_SLICE_WORK)/final/xab_slice.v \
		$(B0_1GHZ_SLICE_WORK)/synth/stages $(B0_SLICE_RTL)

# The proof on a netlist whose hold of the younger beats lets them pass
slice-1ghz-b0-equiv-fault:
	mkdir -p $(B0_1GHZ_SLICE_WORK)/fault
	$(PYTHON) tests/faults/swap_gate.py $(B0_1GHZ_SLICE_WORK)/final/xab_slice.v $(B0_1GHZ_SLICE_WORK)/fault/xab_slice.v \
		$(call b0_role,$(B0_1GHZ_SLICE_WORK),xab_slice,hold1) OR2x2_ASAP7_75t_R
	tests/faults/expect_failure.sh $(B0_1GHZ_SLICE_WORK)/fault/equiv.log "Verdict: NOT-EQUIVALENT" \
		$(SLICE_B0_EQUIV) $(B0_1GHZ_SLICE_WORK)/fault/equiv $(B0_1GHZ_SLICE_WORK)/fault/xab_slice.v \
		$(B0_1GHZ_SLICE_WORK)/synth/stages $(B0_SLICE_RTL)

# Top, with the grade's respin slice in all four places

tile-1ghz-b0:
	@test -f $(B0_1GHZ_SLICE_VIEWS)/xab_slice_slow.lib -a -f $(B0_1GHZ_SLICE_WORK)/final/xab_slice.gds \
		|| { echo "tile-1ghz-b0: the respin's slice views and GDS are missing; make slice-1ghz-b0 slice-1ghz-b0-views first"; exit 1; }
	$(call b0_layout,xab_tile,$(TILE_1GHZ_RESULTS),$(B0_1GHZ_TILE_WORK),$(B0_1GHZ_TILE_FLOW))

tile-1ghz-b0-synth: b0-rtl
	mkdir -p $(B0_1GHZ_TILE_WORK)/synth
	TILE_CONSTRAINTS=$(CURDIR)/constraints $(TILE_1GHZ_SYNTH) $(B0_1GHZ_TILE_WORK)/synth $(TILE_1GHZ_SDC) $(B0_TILE_RTL) \
		> $(B0_1GHZ_TILE_WORK)/synth/synth.log 2>&1 || (tail -20 $(B0_1GHZ_TILE_WORK)/synth/synth.log; exit 1)
	grep -E "FLOW-040|^wns|^tns" $(B0_1GHZ_TILE_WORK)/synth/synth.log

tile-1ghz-b0-checks:
	$(call b0_layout_checks,xab_tile,$(B0_1GHZ_TILE_WORK),change 2)
	$(call b0_timing_modes,xab_tile,$(B0_1GHZ_TILE_WORK),constraints/xab_tile_1ghz_func.sdc,constraints/xab_tile_shift.sdc,\
		$(B0_1GHZ_SLICE_RESULTS)/6_final.v,CHECK_BLOCK_SPEF="xab_slice $(B0_1GHZ_SLICE_RESULTS)/6_final.spef")
	$(call b0_scan,$(B0_1GHZ_TILE_WORK)/final/xab_tile.v $(B0_1GHZ_SLICE_RESULTS)/6_final.v,xab_tile,24,\
		clk_core clk_fabric,$(TILE_SCAN_HOLD),$(B0_1GHZ_TILE_WORK)/scan)

tile-1ghz-b0-spares:
	$(call b0_spares,$(B0_1GHZ_TILE_WORK)/final/xab_tile.def,\
		$(CELL_LEFS) $(CHECK_PLATFORM)/lef/fakeram_256x128.lef $(B0_1GHZ_SLICE_VIEWS)/xab_slice.lef)

# The grade's top holds SLVT cells, which the proof's libraries must include
tile-1ghz-b0-equiv:
	EQUIV_THRESHOLDS="RVT LVT SLVT" $(TILE_B0_EQUIV) $(B0_1GHZ_TILE_WORK)/equiv $(B0_1GHZ_TILE_WORK)/final/xab_tile.v \
		$(B0_1GHZ_TILE_WORK)/synth/stages $(TILE_1GHZ_BUILD)/synth/stages $(B0_TILE_RTL)

tile-1ghz-b0-equiv-fault:
	mkdir -p $(B0_1GHZ_TILE_WORK)/fault
	$(PYTHON) tests/faults/swap_gate.py $(B0_1GHZ_TILE_WORK)/final/xab_tile.v $(B0_1GHZ_TILE_WORK)/fault/xab_tile.v \
		$(call b0_role,$(B0_1GHZ_TILE_WORK),xab_tile,event) XNOR2x1_ASAP7_75t_R
	EQUIV_THRESHOLDS="RVT LVT SLVT" tests/faults/expect_failure.sh $(B0_1GHZ_TILE_WORK)/fault/equiv.log \
		"Equivalence: not equal" $(TILE_B0_EQUIV) $(B0_1GHZ_TILE_WORK)/fault/equiv $(B0_1GHZ_TILE_WORK)/fault/xab_tile.v \
		$(B0_1GHZ_TILE_WORK)/synth/stages $(TILE_1GHZ_BUILD)/synth/stages $(B0_TILE_RTL)

# Four-state and random-start reset runs of the B0 RTL at the grade's period
b0-four-state-1ghz: b0-rtl
	rm -rf $(B0_1GHZ_BUILD)/xcheck_tb
	mkdir -p $(B0_1GHZ_BUILD)/xcheck_tb
	cp -r tb $(B0_1GHZ_BUILD)/xcheck_tb/tb
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(B0_1GHZ_BUILD)/xcheck_tb < eco/tb/b0_bench.patch
	PERIOD_NS=1.000 XCHECK_BUILD=$(B0_1GHZ_BUILD)/xcheck XCHECK_TB=$(B0_1GHZ_BUILD)/xcheck_tb/tb \
		XCHECK_RTL="$(B0_XCHECK_RTL)" bash tools/sim/xcheck.sh

# Early sign-off of the respins, on the patched RTL's synthesis, since CI builds no routed A0
.PHONY: ci-b0 ci-b0-slice-1ghz ci-b0-tile-1ghz ci-b0-compact

ci-b0:
	$(MAKE) --no-print-directory -j 3 ci-b0-slice-1ghz ci-b0-tile-1ghz ci-b0-compact

ci-b0-slice-1ghz: slice-1ghz-b0-synth
	$(SIGNOFF) run signoff/xab_slice-1ghz-b0.toml -j 2 --early $(B0_1GHZ_SLICE_WORK)/synth/xab_slice.v \
		--out $(B0_1GHZ_SLICE_WORK)/signoff-early

ci-b0-tile-1ghz: tile-1ghz-b0-synth
	$(SIGNOFF) run signoff/xab_tile-1ghz-b0.toml -j 2 --early $(B0_1GHZ_TILE_WORK)/synth/xab_tile.v \
		--out $(B0_1GHZ_TILE_WORK)/signoff-early

ci-b0-compact: tile-b0-synth
	$(SIGNOFF) run signoff/xab_tile-compact-b0.toml -j 2 --early $(B0_TILE_WORK)/synth/xab_tile.v \
		--out $(B0_COMPACT_WORK)/signoff-early

# Power split of each respin's tile, from its sign-off run and its slice's
.PHONY: compact-b0-power tile-1ghz-b0-power

compact-b0-power:
	$(PYTHON) scripts/power_split.py build/signoff/xab_tile-compact-b0 build/signoff/xab_slice-b0/report.json

tile-1ghz-b0-power:
	$(PYTHON) scripts/power_split.py build/signoff/xab_tile-1ghz-b0 build/signoff/xab_slice-1ghz-b0/report.json
