# Crayfish-XAB tile build

SHELL := /bin/bash
PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff

export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all ci model model-test proof signoff bench-slice bench-tile early-tile

all: signoff

# Team tools and the flow stages of each level
include tools/tools.mk
include flow/xab_slice/xab_slice.mk
include flow/xab_tile/xab_tile.mk
include flow/xab_tile_compact/xab_tile_compact.mk
include flow/xab_slice_1ghz/xab_slice_1ghz.mk
include flow/xab_tile_1ghz/xab_tile_1ghz.mk
include flow/xab_slice_c0/xab_slice_c0.mk
include flow/xab_tile_c0/xab_tile_c0.mk
include scripts/checks/checks.mk
include scripts/checks/grade.mk
include scripts/checks/c0.mk
include scripts/grade/paths.mk
include scripts/hold_groups.mk
include scripts/sram_duty.mk
include flow/handoff.mk
include eco/eco.mk
include eco/eco_layout.mk
include eco/eco_revisions.mk
include scripts/checks/b0_flat.mk

# Reference model tests
model-test:
	$(PYTHON) -m pytest -q model

# Protocol models, outside CI
model:
	bash model/murphi/run.sh build/model

# Queue occupancy proof
proof:
	bash formal/run.sh build/formal

# Function checks at both levels: bench, coverage and mutants
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
SIGNOFF_CORES ?= 6

bench-tile:
	$(SIGNOFF) run signoff/xab_tile.toml -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out build/signoff/function-xab_tile

bench-slice:
	$(SIGNOFF) run signoff/xab_slice.toml -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out build/signoff/function-xab_slice

# Full rebuild and sign-off, outside CI
signoff:
	bash scripts/signoff.sh

# Continuous integration
ci:
	bash scripts/ci.sh
