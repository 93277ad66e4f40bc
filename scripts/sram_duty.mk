# SRAM clock duty at the sustained workload

DUTY_BUILD ?= $(CURDIR)/build/sram_duty
DUTY_VCD = $(DUTY_BUILD)/workload.vcd
DUTY_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
DUTY_RTL = rtl/xab_pkg.sv $(filter-out rtl/xab_pkg.sv,$(wildcard rtl/*.sv))

.PHONY: sram-duty sram-duty-fault

# Trace of the workload run on A0's RTL
$(DUTY_VCD): $(DUTY_RTL) tb/xab_tile_tb.sv tools/sim/workload_trace.sh
	bash tools/sim/workload_trace.sh $@

sram-duty: $(DUTY_VCD)
	set -o pipefail; $(PYTHON) scripts/sram_duty.py $(DUTY_VCD) --liberty $(DUTY_LIBERTY) --kv-enables \
		| tee $(DUTY_BUILD)/sram_duty.log

# The count must fail on a trace that lacks the ce_in of one bank
sram-duty-fault: $(DUTY_VCD)
	$(PYTHON) tests/faults/drop_vcd_signal.py $(DUTY_VCD) $(DUTY_BUILD)/no_ce.vcd \
		xab_tile_tb.dut.u_slice2.u_bank5.u_ram.ce_in
	tests/faults/expect_failure.sh $(DUTY_BUILD)/fault.log "^FAIL: the trace has no ce_in or no clk for the SRAM" \
		$(PYTHON) scripts/sram_duty.py $(DUTY_BUILD)/no_ce.vcd --liberty $(DUTY_LIBERTY)
	rm -f $(DUTY_BUILD)/no_ce.vcd
