# Release 1.1 layouts timed at the 1 GHz grade's period

GRADE_BASE ?= $(CURDIR)/build
GRADE_BUILD ?= $(CURDIR)/build/grade_paths
GRADE_SWAP_ROUNDS ?= 4

grade_paths = env FLOW_HOME=$(FLOW_HOME) GRADE_CORNER=$(2) GRADE_MARGIN_PS=200 GRADE_SWAP=$(5) GRADE_SWAPPED=$(7) \
	GRADE_DEF=$(GRADE_BASE)/signoff/$(1)/layout/final.def GRADE_SPEF=$(GRADE_BASE)/signoff/$(1)/parasitics/$(2).spef \
	GRADE_SDC=$(3) GRADE_LIBS="$(4)" GRADE_LEFS="$(6)" GRADE_OUT=$(GRADE_BUILD)/$(1) \
	$(LAYOUT_SCRIPT) scripts/grade/period_paths.tcl > $(GRADE_BUILD)/$(1)_$(2).log 2>&1 \
	|| { tail -n 5 $(GRADE_BUILD)/$(1)_$(2).log; exit 1; }; \
	grep -E "^(worst|swap|max|min|PASS)" $(GRADE_BUILD)/$(1)_$(2).log

.PHONY: grade-paths

# Time the slice and the compact tile at SS with the grade's constraints, then group the endpoints
grade-paths:
	mkdir -p $(GRADE_BUILD)
	$(call grade_paths,xab_slice,SS,constraints/xab_slice_1ghz_func.sdc,,$(GRADE_SWAP_ROUNDS),)
	$(call grade_paths,xab_tile-compact,SS,constraints/xab_tile_1ghz_func.sdc,$(GRADE_BASE)/xab_slice/views/xab_slice_slow.lib,$(GRADE_SWAP_ROUNDS),$(GRADE_BASE)/xab_slice/views/xab_slice.lef)
	$(call grade_paths,xab_slice,FF,constraints/xab_slice_1ghz_func.sdc,,0,,$(GRADE_BUILD)/xab_slice.swapped.cells)
	$(call grade_paths,xab_tile-compact,FF,constraints/xab_tile_1ghz_func.sdc,$(GRADE_BASE)/xab_slice/views/xab_slice_fast.lib,0,$(GRADE_BASE)/xab_slice/views/xab_slice.lef,$(GRADE_BUILD)/xab_tile-compact.swapped.cells)
	$(PYTHON) scripts/grade/period_groups.py $(GRADE_BUILD)/xab_slice.SS.max --level slice --label "slice setup at SS"
	$(PYTHON) scripts/grade/period_groups.py $(GRADE_BUILD)/xab_slice.SS.swapped.max --level slice --label "slice setup at SS, failing paths in SLVT"
	$(PYTHON) scripts/grade/period_groups.py $(GRADE_BUILD)/xab_tile-compact.SS.max --level tile --label "compact tile setup at SS"
	$(PYTHON) scripts/grade/period_groups.py $(GRADE_BUILD)/xab_tile-compact.SS.swapped.max --level tile --label "compact tile setup at SS, failing paths in SLVT"
	$(PYTHON) scripts/grade/period_groups.py $(GRADE_BUILD)/xab_slice.FF.min --level slice --label "slice hold at FF"
	$(PYTHON) scripts/grade/period_groups.py $(GRADE_BUILD)/xab_slice.FF.swapped.min --level slice --label "slice hold at FF, failing paths in SLVT"
	$(PYTHON) scripts/grade/period_groups.py $(GRADE_BUILD)/xab_tile-compact.FF.min --level tile --label "compact tile hold at FF"
	$(PYTHON) scripts/grade/period_groups.py $(GRADE_BUILD)/xab_tile-compact.FF.swapped.min --level tile --label "compact tile hold at FF, failing paths in SLVT"
