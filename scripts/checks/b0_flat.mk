# Flat timing of every B0 top over its four B0 slices

# Both modes at both corners, with A0's script and constraints: log folder, top results, slice
# results, func SDC, shift SDC
b0_flat_timing = status=0; \
	for mode_sdc in func:$(strip $(4)) shift:$(strip $(5)); do \
		mode=$${mode_sdc%%:*}; \
		sdc=$${mode_sdc\#*:}; \
		for corner in SS FF; do \
			$(call check_timing,$(CHECKS)/flat_timing.tcl,$(1)/flat_$${mode}_$${corner}.log,\
				CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_TOP=xab_tile \
				CHECK_NETLISTS="$(2)/6_final.v $(3)/6_final.v" CHECK_SPEF=$(2)/6_final.spef \
				CHECK_BLOCK_SPEF="xab_slice $(3)/6_final.spef" CHECK_SDC=$$sdc) \
				|| status=1; \
		done; \
	done; \
	exit $$status

.PHONY: check-flat-b0 check-flat-compact-b0 check-flat-1ghz-b0

check-flat-b0:
	$(call b0_flat_timing,$(CHECKS_BUILD)/b0/xab_tile,$(B0_TILE_RESULTS),$(B0_SLICE_RESULTS),\
		constraints/xab_tile_func.sdc,constraints/xab_tile_shift.sdc)

check-flat-compact-b0:
	$(call b0_flat_timing,$(CHECKS_BUILD)/b0/xab_tile_compact,$(B0_COMPACT_RESULTS),$(B0_SLICE_RESULTS),\
		constraints/xab_tile_func.sdc,constraints/xab_tile_shift.sdc)

check-flat-1ghz-b0:
	$(call b0_flat_timing,$(CHECKS_BUILD)/b0/xab_tile_1ghz,$(B0_1GHZ_TILE_RESULTS),$(B0_1GHZ_SLICE_RESULTS),\
		$(TILE_1GHZ_FUNC_SDC),$(TILE_1GHZ_SHIFT_SDC))
