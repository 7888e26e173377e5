# Scan shift simulation of every chain, with Poppy and the kit's cell models

SCAN_BUILD     ?= $(abspath build/checks/scan)
SCAN_SIMULATOR  = poppy sim --threads $(CHECK_THREADS) --timescale 1ns/1ps -nospecify
SCAN_ARGUMENTS  = --part $(CHECK_PART_NETLIST) --top $(CHECK_TOP_NETLIST) --part-name $(CHECK_PART_NAME) \
  --top-name $(CHECK_TOP_NAME) --cells $(CHECK_PLATFORM)/verilog/stdcell --macros $(foreach sram,$(CHECK_SRAMS),tb/models/$(sram).v)

.PHONY: scan-shift scan-shift-cut

# Shift a pattern through every chain of both levels
scan-shift: check-netlists
	SCAN_SIMULATOR="$(SCAN_SIMULATOR)" $(CHECK_PIN) python3 scripts/scan_shift_sim.py $(SCAN_ARGUMENTS) --out $(SCAN_BUILD)

# The same with one scan connection cut in a copy of the partition: this run must fail
scan-shift-cut: check-netlists
	@SCAN_SIMULATOR="$(SCAN_SIMULATOR)" $(CHECK_PIN) python3 scripts/scan_shift_sim.py $(SCAN_ARGUMENTS) \
	  --out $(SCAN_BUILD)_cut --cut ; \
	  status=$$? ; test $$status -ne 0 && echo "scan-shift-cut: the cut chain fails, as it must"
