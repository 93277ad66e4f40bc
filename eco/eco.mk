# Revision B0 sources

B0_BUILD := $(CURDIR)/build/b0
B0_RTL_PATCHES := eco/rtl/change1_sched.patch eco/rtl/change2_pad_drop.patch
B0_RTL_SUMS := $(B0_BUILD)/rtl.sha256
B0_RTL_DONE := $(B0_BUILD)/rtl/.patched

.PHONY: b0-rtl b0-rtl-sums

b0-rtl: $(B0_RTL_DONE)

# Rewrite the checksums only when a source or patch has changed, so that the
# copy is made again on content and not on file dates
$(B0_RTL_SUMS): b0-rtl-sums
	@mkdir -p $(B0_BUILD)
	@sha256sum rtl/* $(B0_RTL_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "b0-rtl: sources or patches changed"; fi

# Copy the A0 RTL and apply the changes in order. A hunk that needs an offset
# or fuzz fails too, because the patches are written against this RTL.
$(B0_RTL_DONE): $(B0_RTL_SUMS)
	rm -rf $(B0_BUILD)/rtl
	cp -r rtl $(B0_BUILD)/rtl
	for patch_file in $(B0_RTL_PATCHES); do \
		echo "b0-rtl: applying $$patch_file"; \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(B0_BUILD) \
			< $$patch_file > $(B0_BUILD)/patch.log 2>&1; \
		status=$$?; \
		cat $(B0_BUILD)/patch.log; \
		if [ $$status -ne 0 ] || grep -qE "offset|fuzz|FAILED|ignored" $(B0_BUILD)/patch.log; then \
			echo "b0-rtl: $$patch_file does not apply cleanly"; \
			rm -rf $(B0_BUILD)/rtl; \
			exit 1; \
		fi; \
	done
	touch $@

# B0 bench
include eco/tb/b0_bench.mk
