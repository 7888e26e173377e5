# Simulation with Poppy: unit tests, the top-level bench in four states, the X check

SIM_THREADS ?= 4
SIM_BUILD   := build/sim
SIM_RUNS    := workload back_to_back evict wrap sinks clear reset_traffic reset_min registers rotation admission \
               reset_async
SIM_RANDOM_RUNS  := reset_async
SIM_RANDOM_SEEDS := 1 2 3 4
SIM_MODELS  := $(wildcard tb/models/*.v)
SIM_RTL     := $(wildcard rtl/*.v)
POPPY       := poppy sim --threads $(SIM_THREADS) --timescale 1ns/1ps

SIM_BUILD_N2 := build/sim_n2
SIM_N2       := -D KVC_N2

.PHONY: unit bench-4state bench-random xcheck unit-n2 bench-n2-4state xcheck-n2

# Unit tests of the partition, the rotator, the phase engine, the registers and the write scheduler
unit:
	@mkdir -p $(SIM_BUILD)
	@for test in kvc_rotator kvc_part kvc_phase_engine kvc_regs kvc_write_sched ; do \
	  echo "unit: $$test" ; \
	  $(POPPY) -f tests/unit/$$test.f --top $${test}_tb > $(SIM_BUILD)/$$test.log 2>&1 \
	    || { tail -20 $(SIM_BUILD)/$$test.log ; exit 1 ; } ; \
	  tail -1 $(SIM_BUILD)/$$test.log ; \
	done
	@echo "unit: kvc_top_smoke"
	@$(POPPY) --top kvc_top_smoke_tb -G SEED=1 $(SIM_RTL) $(SIM_MODELS) tests/unit/kvc_top_smoke_tb.sv \
	  > $(SIM_BUILD)/kvc_top_smoke.log 2>&1 || { tail -20 $(SIM_BUILD)/kvc_top_smoke.log ; exit 1 ; }
	@tail -1 $(SIM_BUILD)/kvc_top_smoke.log

# Every run of the top-level bench in four states
bench-4state:
	@mkdir -p $(SIM_BUILD)
	@for run in $(SIM_RUNS) ; do \
	  echo "bench-4state: $$run" ; \
	  $(POPPY) --top kvc_tb $(SIM_RTL) $(SIM_MODELS) tb/kvc_tb.sv +test=$$run +period_ns=1.0 \
	    > $(SIM_BUILD)/bench_$$run.log 2>&1 || { tail -20 $(SIM_BUILD)/bench_$$run.log ; exit 1 ; } ; \
	  grep -E '^(FIGURE|BENCH)' $(SIM_BUILD)/bench_$$run.log ; \
	done

# Reset runs with kvc_top in two states from random start values
bench-random:
	@mkdir -p $(SIM_BUILD)
	@for run in $(SIM_RANDOM_RUNS) ; do for seed in $(SIM_RANDOM_SEEDS) ; do \
	  echo "bench-random: $$run, start values $$seed" ; \
	  $(POPPY) --two-state=random:$$seed --two-state-module kvc_top --top kvc_tb $(SIM_RTL) $(SIM_MODELS) \
	    tb/kvc_tb.sv +test=$$run +period_ns=1.0 > $(SIM_BUILD)/random_$${run}_$$seed.log 2>&1 \
	    || { tail -20 $(SIM_BUILD)/random_$${run}_$$seed.log ; exit 1 ; } ; \
	  grep -E '^BENCH' $(SIM_BUILD)/random_$${run}_$$seed.log ; \
	done ; done

# Control outputs known after both resets, from an unknown start
xcheck:
	@mkdir -p $(SIM_BUILD)
	@echo "xcheck: control outputs after reset"
	@$(POPPY) --top kvc_xcheck_tb $(SIM_RTL) $(SIM_MODELS) tests/xcheck/kvc_xcheck_tb.sv \
	  > $(SIM_BUILD)/xcheck.log 2>&1 || { tail -20 $(SIM_BUILD)/xcheck.log ; exit 1 ; }
	@tail -1 $(SIM_BUILD)/xcheck.log

# The same for the derivative
xcheck-n2:
	@mkdir -p $(SIM_BUILD)
	@echo "xcheck-n2: control outputs of kvc_top_n2 after reset"
	@$(POPPY) -D KVC_N2 --top kvc_xcheck_tb $(SIM_RTL) $(SIM_MODELS) tests/xcheck/kvc_xcheck_tb.sv \
	  > $(SIM_BUILD)/xcheck_n2.log 2>&1 || { tail -20 $(SIM_BUILD)/xcheck_n2.log ; exit 1 ; }
	@tail -1 $(SIM_BUILD)/xcheck_n2.log

# Unit tests of the two-rotator partition and phase engine, and the smoke test of kvc_top_n2
unit-n2:
	@mkdir -p $(SIM_BUILD_N2)
	@for test in kvc_part kvc_phase_engine ; do \
	  echo "unit-n2: $$test" ; \
	  $(POPPY) $(SIM_N2) -f tests/unit/$$test.f --top $${test}_tb > $(SIM_BUILD_N2)/$$test.log 2>&1 \
	    || { tail -20 $(SIM_BUILD_N2)/$$test.log ; exit 1 ; } ; \
	  tail -1 $(SIM_BUILD_N2)/$$test.log ; \
	done
	@echo "unit-n2: kvc_top_smoke"
	@$(POPPY) $(SIM_N2) --top kvc_top_smoke_tb -G SEED=1 $(SIM_RTL) $(SIM_MODELS) tests/unit/kvc_top_smoke_tb.sv \
	  > $(SIM_BUILD_N2)/kvc_top_smoke.log 2>&1 || { tail -20 $(SIM_BUILD_N2)/kvc_top_smoke.log ; exit 1 ; }
	@tail -1 $(SIM_BUILD_N2)/kvc_top_smoke.log

# Every run of the top-level bench on kvc_top_n2 in four states, with the cases of tests/cases_n2
bench-n2-4state:
	@mkdir -p $(SIM_BUILD_N2)
	@for run in $(SIM_RUNS) ; do \
	  echo "bench-n2-4state: $$run" ; \
	  $(POPPY) $(SIM_N2) --top kvc_tb $(SIM_RTL) $(SIM_MODELS) tb/kvc_tb.sv +test=$$run +period_ns=1.0 \
	    > $(SIM_BUILD_N2)/bench_$$run.log 2>&1 || { tail -20 $(SIM_BUILD_N2)/bench_$$run.log ; exit 1 ; } ; \
	  grep -E '^(FIGURE|BENCH)' $(SIM_BUILD_N2)/bench_$$run.log ; \
	done
