# Hold buffers of a routed tile by cause

HOLD_RESULTS ?= $(TILE_RESULTS)
HOLD_VIEWS ?= $(SLICE_VIEWS)
HOLD_BUILD ?= $(CURDIR)/build/hold_groups
HOLD_LOG ?= $(HOLD_BUILD)/hold_groups.log
HOLD_LAYOUT_SDC ?= $(CURDIR)/flow/xab_tile/layout.sdc

# Stages in flow order; a buffer counts to the first that holds it
HOLD_STAGE_DEFS = placement $(HOLD_RESULTS)/3_place.def tree $(HOLD_RESULTS)/4_cts.def \
	global_route $(HOLD_BUILD)/5_1_grt.def detailed_route $(HOLD_RESULTS)/6_final.def

hold_groups = env FLOW_HOME=$(FLOW_HOME) TILE_CONSTRAINTS=$(CURDIR)/constraints HOLD_CORNER=FF \
	HOLD_DEF=$(HOLD_RESULTS)/6_final.def HOLD_SPEF=$(1) HOLD_SDC=$(HOLD_LAYOUT_SDC) \
	HOLD_SLICE_VIEWS=$(HOLD_VIEWS) HOLD_MIN_BUFFERS=$(2) HOLD_STAGES="$(HOLD_STAGE_DEFS)" \
	openroad -no_init -exit -threads 4 scripts/hold_groups.tcl

.PHONY: hold-groups hold-groups-fault

# The global route stage keeps no DEF of its own
$(HOLD_BUILD)/5_1_grt.def: $(HOLD_RESULTS)/5_1_grt.odb
	mkdir -p $(HOLD_BUILD)
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(LAYOUT_SCRIPT) flow/common/write_def.tcl

hold-groups: $(HOLD_BUILD)/5_1_grt.def
	set -o pipefail; $(call hold_groups,$(HOLD_RESULTS)/6_final.spef,1) 2>&1 | tee $(HOLD_LOG)

# Expect a loud failure on a missing SPEF
hold-groups-fault: $(HOLD_BUILD)/5_1_grt.def
	! $(call hold_groups,$(HOLD_BUILD)/missing.spef,1) > $(HOLD_BUILD)/fault.log 2>&1
	grep "^FAIL: missing input $(HOLD_BUILD)/missing.spef" $(HOLD_BUILD)/fault.log
