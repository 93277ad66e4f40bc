# B0 testbench

B0_BUILD ?= $(CURDIR)/build/b0
B0_TESTS ?= workload conflict_free padding backpressure fp_special order ahb reset_core reset_fabric reset_both \
	pass_over pad_drop

.PHONY: b0-tb b0-four-state

# Copy the bench and add the B0 runs, then run it on the B0 RTL. The runner
# takes the bench, RTL and vectors beside its own link, and the simulator finds
# the included B0 file in the folder that it is started from.
b0-tb: b0-rtl
	rm -rf $(B0_BUILD)/tb
	mkdir -p $(B0_BUILD)/tools/sim
	cp -r tb $(B0_BUILD)/tb
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(B0_BUILD) < eco/tb/b0_bench.patch
	ln -sfn $(CURDIR)/tools/sim/run_bench.sh $(B0_BUILD)/tools/sim/run_bench.sh
	ln -sfn $(CURDIR)/tests $(B0_BUILD)/tests
	cd $(B0_BUILD)/tb && BENCH_BUILD=$(B0_BUILD)/bench BENCH_TESTS="$(B0_TESTS)" bash ../tools/sim/run_bench.sh

# Four-state and random-start runs on the B0 RTL, with the patched bench in a
# folder of their own
B0_XCHECK_RTL = $(B0_BUILD)/rtl/xab_pkg.sv $(filter-out %/xab_pkg.sv,$(sort $(wildcard $(B0_BUILD)/rtl/*.sv)))

b0-four-state: b0-rtl
	rm -rf $(B0_BUILD)/xcheck_tb
	mkdir -p $(B0_BUILD)/xcheck_tb
	cp -r tb $(B0_BUILD)/xcheck_tb/tb
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(B0_BUILD)/xcheck_tb < eco/tb/b0_bench.patch
	XCHECK_BUILD=$(B0_BUILD)/xcheck XCHECK_TB=$(B0_BUILD)/xcheck_tb/tb XCHECK_RTL="$(B0_XCHECK_RTL)" \
		bash tools/sim/xcheck.sh
