# Hand-off views of both levels

HANDOFF_REV ?= A0
HANDOFF_ROOT ?= $(CURDIR)/build/handoff
HANDOFF_DIR = $(HANDOFF_ROOT)/$(HANDOFF_REV)
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_SLICE_DB ?= $(SLICE_RESULTS)
HANDOFF_TILE_DB ?= $(TILE_RESULTS)
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_FLOW := flow/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# Sessions of one level: level, database folder, SRAM views, block models (%s for the corner)
handoff_env = HANDOFF_DESIGN=$(1) HANDOFF_DB=$(2) HANDOFF_SRAMS="$(3)" HANDOFF_BLOCK_LIBS="$(4)" \
	HANDOFF_VIEWS=$(HANDOFF_DIR)/$(1) HANDOFF_WORK=$(HANDOFF_LOGS)/$(1)

# Run a session into its log, and show the log's end when it stops: script, log, settings
handoff_run = $(3) $(LAYOUT_SCRIPT) $(1) > $(2) 2>&1 || { tail -20 $(2); echo "FAIL: $(1), log $(2)"; exit 1; }

# Write every view of one level from its final database
define handoff_views
	@echo "handoff: $(1) from $(2)"
	@for view in odb def gds; do \
		test -f $(2)/6_final.$$view || { echo "FAIL: no 6_final.$$view in $(2)"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_LOGS)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_LOGS)/$(1)
	cp $(2)/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	$(call handoff_run,flow/common/write_netlist.tcl,$(HANDOFF_LOGS)/$(1)/netlist.log,\
		LAYOUT_DB=$(2)/6_final.odb LAYOUT_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v)
	for corner in $(HANDOFF_CORNERS); do \
		$(call handoff_run,$(HANDOFF_FLOW)/corner_views.tcl,$(HANDOFF_LOGS)/$(1)/views_$$corner.log,\
			$(call handoff_env,$(1),$(2),$(3),$(4)) HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF_CONSTRAINTS)/$(1)_func.sdc); \
		grep "^handoff:" $(HANDOFF_LOGS)/$(1)/views_$$corner.log; \
	done
	for mode in $(HANDOFF_MODES); do \
		$(call handoff_run,$(HANDOFF_FLOW)/mode_sdc.tcl,$(HANDOFF_LOGS)/$(1)/sdc_$$mode.log,\
			$(call handoff_env,$(1),$(2),$(3),$(4)) HANDOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF_CONSTRAINTS)/$(1)_$$mode.sdc); \
		grep "^handoff:" $(HANDOFF_LOGS)/$(1)/sdc_$$mode.log; \
	done
	$(PYTHON) $(HANDOFF_FLOW)/pin_table.py $(2)/6_final.def --design $(1) > $(HANDOFF_DIR)/$(1)/$(1)_pins.rst
endef

# Read every view of one level back in fresh sessions
define handoff_checks
	$(call check_timing,$(HANDOFF_FLOW)/check_abstract.tcl,$(HANDOFF_LOGS)/$(1)/check_abstract.log,\
		HANDOFF_DESIGN=$(1) HANDOFF_CHECK_LEF=$(HANDOFF_DIR)/$(1)/$(1).lef \
		HANDOFF_CHECK_LIB=$(HANDOFF_DIR)/$(1)/$(1)_%s.lib HANDOFF_CHECK_DEF=$(2)/6_final.def)
	for corner in $(HANDOFF_CORNERS); do \
		$(call check_timing,$(HANDOFF_FLOW)/check_parasitics.tcl,$(HANDOFF_LOGS)/$(1)/check_spef_$$corner.log,\
			$(call handoff_env,$(1),$(2),$(3),$(4)) HANDOFF_CORNER=$$corner \
			HANDOFF_CHECK_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$$corner.spef) || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do \
		$(call check_timing,$(HANDOFF_FLOW)/check_sdc.tcl,$(HANDOFF_LOGS)/$(1)/check_sdc_$$mode.log,\
			$(call handoff_env,$(1),$(2),$(3),$(4)) HANDOFF_MODE=$$mode \
			HANDOFF_CHECK_SDC=$(HANDOFF_DIR)/$(1)/$(1)_$$mode.sdc \
			HANDOFF_CHECK_SLACK=$(HANDOFF_LOGS)/$(1)/$(1)_$$mode.slack) || exit 1; \
	done
endef

HANDOFF_SLICE_MODELS = $(HANDOFF_DIR)/xab_slice/xab_slice_%s.lib

.PHONY: handoff handoff-slice handoff-tile handoff-faults

# Views of both levels, checked, with the commit and a checksum of every file
handoff: handoff-slice handoff-tile
	cd $(HANDOFF_DIR) && { \
		echo "revision $(HANDOFF_REV)"; \
		echo "commit $$(git -C $(CURDIR) rev-parse HEAD)"; \
		echo "files changed against it: $$(GIT_OPTIONAL_LOCKS=0 git -C $(CURDIR) status --porcelain --untracked-files=no | wc -l)"; \
		echo "xab_slice from $(HANDOFF_SLICE_DB)"; \
		echo "xab_tile from $(HANDOFF_TILE_DB)"; \
		sha256sum xab_slice/* xab_tile/*; \
	} > manifest.txt
	@echo "handoff: $(HANDOFF_DIR), files listed in manifest.txt"

handoff-slice:
	$(call handoff_views,xab_slice,$(HANDOFF_SLICE_DB),fakeram_256x64,)
	$(call handoff_checks,xab_slice,$(HANDOFF_SLICE_DB),fakeram_256x64,)

# The tile's models and constraint checks take the slice's hand-off models
handoff-tile: handoff-slice
	$(call handoff_views,xab_tile,$(HANDOFF_TILE_DB),fakeram_256x128,$(HANDOFF_SLICE_MODELS))
	$(call handoff_checks,xab_tile,$(HANDOFF_TILE_DB),fakeram_256x128,$(HANDOFF_SLICE_MODELS))

# Each hand-off check on a bad input made from the slice's views, each of which must fail
HANDOFF_FAULTS = $(HANDOFF_LOGS)/faults

handoff-faults:
	mkdir -p $(HANDOFF_FAULTS)
	$(FAULTS)/expect_failure.sh $(HANDOFF_FAULTS)/sdc.log "FAIL: .*does not read.*sources" \
		$(call check_timing,$(HANDOFF_FLOW)/check_sdc.tcl,$(HANDOFF_FAULTS)/sdc_run.log,\
		$(call handoff_env,xab_slice,$(HANDOFF_SLICE_DB),fakeram_256x64,) HANDOFF_MODE=func \
		HANDOFF_CHECK_SDC=constraints/xab_slice_func.sdc HANDOFF_CHECK_SLACK=$(HANDOFF_LOGS)/xab_slice/xab_slice_func.slack)
	cp $(HANDOFF_DIR)/xab_slice/xab_slice_slow.lib $(HANDOFF_DIR)/xab_slice/xab_slice_typical.lib $(HANDOFF_FAULTS)/
	sed 's/^library (xab_slice_slow)/library (xab_slice_fast)/' $(HANDOFF_DIR)/xab_slice/xab_slice_slow.lib \
		> $(HANDOFF_FAULTS)/xab_slice_fast.lib
	$(FAULTS)/expect_failure.sh $(HANDOFF_FAULTS)/abstract.log "FAIL: .*no faster" \
		$(call check_timing,$(HANDOFF_FLOW)/check_abstract.tcl,$(HANDOFF_FAULTS)/abstract_run.log,\
		HANDOFF_DESIGN=xab_slice HANDOFF_CHECK_LEF=$(HANDOFF_DIR)/xab_slice/xab_slice.lef \
		HANDOFF_CHECK_LIB=$(HANDOFF_FAULTS)/xab_slice_%s.lib HANDOFF_CHECK_DEF=$(HANDOFF_SLICE_DB)/6_final.def)
	sed '/^  PIN dr_credit$$/,/^  END dr_credit$$/d' $(HANDOFF_DIR)/xab_slice/xab_slice.lef > $(HANDOFF_FAULTS)/missing_pin.lef
	$(FAULTS)/expect_failure.sh $(HANDOFF_FAULTS)/pins.log "FAIL: .*differ from the abstract" \
		$(call check_timing,$(HANDOFF_FLOW)/check_abstract.tcl,$(HANDOFF_FAULTS)/pins_run.log,\
		HANDOFF_DESIGN=xab_slice HANDOFF_CHECK_LEF=$(HANDOFF_FAULTS)/missing_pin.lef \
		HANDOFF_CHECK_LIB=$(HANDOFF_DIR)/xab_slice/xab_slice_%s.lib HANDOFF_CHECK_DEF=$(HANDOFF_SLICE_DB)/6_final.def)
	awk '/^\*D_NET/ { nets++ } nets <= 1000' $(HANDOFF_DIR)/xab_slice/xab_slice_slow.spef > $(HANDOFF_FAULTS)/short.spef
	$(FAULTS)/expect_failure.sh $(HANDOFF_FAULTS)/spef.log "FAIL: .*have no parasitics" \
		$(call check_timing,$(HANDOFF_FLOW)/check_parasitics.tcl,$(HANDOFF_FAULTS)/spef_run.log,\
		$(call handoff_env,xab_slice,$(HANDOFF_SLICE_DB),fakeram_256x64,) HANDOFF_CORNER=slow \
		HANDOFF_CHECK_SPEF=$(HANDOFF_FAULTS)/short.spef)

# The same views of the respin B0, from its ECO results
.PHONY: handoff-b0
handoff-b0:
	$(MAKE) --no-print-directory handoff HANDOFF_REV=B0 \
		HANDOFF_SLICE_DB=$(B0_SLICE_RESULTS) HANDOFF_TILE_DB=$(B0_TILE_RESULTS)

# The compact tile's views, with the A0 slice that it places
.PHONY: handoff-compact
handoff-compact:
	$(MAKE) --no-print-directory handoff HANDOFF_REV=compact \
		HANDOFF_SLICE_DB=$(SLICE_RESULTS) HANDOFF_TILE_DB=$(COMPACT_RESULTS)

# The 1 GHz grade's views of both levels. The sessions take each mode's constraints by the
# release file names, so the grade's function constraints are copied in under those names.
HANDOFF_1GHZ_CONSTRAINTS = $(HANDOFF_ROOT)/1ghz/logs/constraints

.PHONY: handoff-1ghz
handoff-1ghz:
	rm -rf $(HANDOFF_1GHZ_CONSTRAINTS)
	mkdir -p $(HANDOFF_1GHZ_CONSTRAINTS)
	cp constraints/xab_slice_1ghz_func.sdc $(HANDOFF_1GHZ_CONSTRAINTS)/xab_slice_func.sdc
	cp constraints/xab_tile_1ghz_func.sdc $(HANDOFF_1GHZ_CONSTRAINTS)/xab_tile_func.sdc
	cp constraints/xab_slice_shift.sdc constraints/xab_tile_shift.sdc $(HANDOFF_1GHZ_CONSTRAINTS)/
	$(MAKE) --no-print-directory handoff HANDOFF_REV=1ghz HANDOFF_CONSTRAINTS=$(HANDOFF_1GHZ_CONSTRAINTS) \
		HANDOFF_SLICE_DB=$(SLICE_1GHZ_RESULTS) HANDOFF_TILE_DB=$(TILE_1GHZ_RESULTS)

# The compact tile's respin, with the respin's slice of 1.0 that it places
.PHONY: handoff-compact-b0
handoff-compact-b0:
	$(MAKE) --no-print-directory handoff HANDOFF_REV=compact-B0 \
		HANDOFF_SLICE_DB=$(B0_SLICE_RESULTS) HANDOFF_TILE_DB=$(B0_COMPACT_RESULTS)

# The grade's respin, on the grade's constraints as handoff-1ghz copies them
HANDOFF_1GHZ_B0_CONSTRAINTS = $(HANDOFF_ROOT)/1ghz-B0/logs/constraints

.PHONY: handoff-1ghz-b0
handoff-1ghz-b0:
	rm -rf $(HANDOFF_1GHZ_B0_CONSTRAINTS)
	mkdir -p $(HANDOFF_1GHZ_B0_CONSTRAINTS)
	cp constraints/xab_slice_1ghz_func.sdc $(HANDOFF_1GHZ_B0_CONSTRAINTS)/xab_slice_func.sdc
	cp constraints/xab_tile_1ghz_func.sdc $(HANDOFF_1GHZ_B0_CONSTRAINTS)/xab_tile_func.sdc
	cp constraints/xab_slice_shift.sdc constraints/xab_tile_shift.sdc $(HANDOFF_1GHZ_B0_CONSTRAINTS)/
	$(MAKE) --no-print-directory handoff HANDOFF_REV=1ghz-B0 HANDOFF_CONSTRAINTS=$(HANDOFF_1GHZ_B0_CONSTRAINTS) \
		HANDOFF_SLICE_DB=$(B0_1GHZ_SLICE_RESULTS) HANDOFF_TILE_DB=$(B0_1GHZ_TILE_RESULTS)

# Revision C0 of the compact tile, with its own slice, on the release constraints
.PHONY: handoff-c0
handoff-c0:
	$(MAKE) --no-print-directory handoff HANDOFF_REV=C0 \
		HANDOFF_SLICE_DB=$(SLICE_C0_RESULTS) HANDOFF_TILE_DB=$(TILE_C0_RESULTS)
