# MODELS
VERILATOR ?= verilator
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# The kit's clock-gate model needs timing checks to drive its delayed pins, so the bench uses its own latch model
SIM_MODELS := tb/sg13g2_slgcp_1.sv \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v

SIM_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique -j 4 -O1

# BENCHES
BENCH_COMMON := model/ccu_ref_model.sv tb/ccu_core_model.sv tb/ccu_l2_model.sv

ccu_slice_SIM_RTL := $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/slice/*.v))
ccu_slice_BENCH := $(BENCH_COMMON) tb/ccu_slice_tb.sv
ccu_slice_RUNS := latency bypass handover buffers evict ecc sweep random regs mix table putm

ccu_top_SIM_RTL := $(ccu_slice_SIM_RTL) $(sort $(wildcard rtl/top/*.v))
ccu_top_BENCH := $(BENCH_COMMON) tb/ccu_reg_host.sv tb/ccu_top_tb.sv
ccu_top_DEFINES := -DCCU_PROBES                 # the slice port probes and cycle observer
ccu_top_RUNS := workload latency contended reset_main reset_reg ecc regs random review buffers stream stalls putm_queue

.SECONDEXPANSION:
.PHONY: sim-slice sim-top FORCE
.PRECIOUS: $(BUILD)/bench/%/bench
FORCE:

sim-slice: $(BUILD)/bench/ccu_slice/runs
sim-top: $(BUILD)/bench/ccu_top/runs

$(BUILD)/bench/%/bench: $$($$*_SIM_RTL) $$($$*_BENCH) $(SIM_MODELS)
	@mkdir -p $(@D)
	$(VERILATOR) $(SIM_FLAGS) $($*_DEFINES) --top-module $*_tb --Mdir $(@D)/obj -o ../bench \
	  $(SIM_MODELS) $($*_SIM_RTL) $($*_BENCH) > $(@D)/build.log 2>&1 || { grep -m5 '%Error' $(@D)/build.log; exit 1; }

# RUNS
# A run passes when its last line is BENCH PASS and no failure or error was printed
$(BUILD)/bench/%/runs: $(BUILD)/bench/%/bench FORCE
	@failed=0; \
	for run in $($*_RUNS); do \
	  log=$(@D)/run.$$run.log; \
	  start=$$(date +%s%N); \
	  timeout 120 $< +verilator+seed+1 +test=$$run +period_ns=7.5 > $$log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$$' $$log | tail -1); \
	  if grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log || [ "$$last" != "BENCH PASS" ]; then \
	    printf 'FAIL %-12s %6d ms  %s\n' $$run $$milliseconds "$$(grep -m1 -e 'BENCH FAIL' -e '%Error' $$log)"; failed=1; \
	  else \
	    printf 'PASS %-12s %6d ms  %s\n' $$run $$milliseconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  fi; \
	done; \
	exit $$failed

# LANE CREDIT CHECK ON A BAD INPUT
# The request crossbar is given one credit more than a link lane holds. The probed bench must then stop on the
# lane buffer's overflow check in the stream run; the target fails if that run passes.
CREDIT_BAD := $(BUILD)/bench/credit_bad
.PHONY: sim-top-credit-bad
sim-top-credit-bad: tests/cases/lane_credits_bad.sed
	@rm -rf $(CREDIT_BAD)
	@mkdir -p $(CREDIT_BAD)/rtl
	cp rtl/top/*.v $(CREDIT_BAD)/rtl/
	sed -i -f $< $(CREDIT_BAD)/rtl/ccu_request_xbar.v
	! cmp -s rtl/top/ccu_request_xbar.v $(CREDIT_BAD)/rtl/ccu_request_xbar.v
	$(VERILATOR) $(SIM_FLAGS) $(ccu_top_DEFINES) --top-module ccu_top_tb --Mdir $(CREDIT_BAD)/obj -o ../bench \
	  $(SIM_MODELS) $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/slice/*.v)) $(CREDIT_BAD)/rtl/*.v \
	  $(ccu_top_BENCH) > $(CREDIT_BAD)/build.log 2>&1 || { grep -m5 '%Error' $(CREDIT_BAD)/build.log; exit 1; }
	! timeout 120 $(CREDIT_BAD)/bench +verilator+seed+1 +test=stream +period_ns=7.5 > $(CREDIT_BAD)/run.stream.log 2>&1
	grep -m1 'lane buffer overflow' $(CREDIT_BAD)/run.stream.log
