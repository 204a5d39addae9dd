# MAIN RESET WITH SKEW AT ASSERTION
# Icarus on the register port and register file: the main reset reaches one chosen flip-flop of the register
# file 100 ps after the others, 50 ps before each clk_main edge of a read from its data load on. A read whose
# result was loaded must keep it (tb/ccu_reg_reset_skew_tb.sv). A run passes when its last line is
# RESET SKEW PASS and the simulator ends cleanly.
RESET_SKEW_DIR ?= $(BUILD)/checks/reset_skew
RESET_SKEW_RTL := $(sort $(wildcard rtl/common/*.v)) rtl/top/ccu_reg_port.v
RESET_SKEW_BENCH := tb/sg13g2_slgcp_1.sv tb/ccu_reg_reset_skew_tb.sv

# $(1) register file source, $(2) run folder; the shell status is the verdict
reset_skew_run = { mkdir -p $(2) \
  && iverilog -g2012 -DFUNCTIONAL -s ccu_reg_reset_skew_tb -o $(2)/bench.vvp $(RESET_SKEW_RTL) $(1) $(RESET_SKEW_BENCH) \
     > $(2)/build.log 2>&1 \
  && timeout 600 vvp -n $(2)/bench.vvp > $(2)/run.log 2>&1 \
  && grep -v -e '^\$$finish' -e '^ *$$' -e 'finish called' $(2)/run.log | tail -n 1 | grep -q '^RESET SKEW PASS'; }

.PHONY: reset-skew reset-skew-bad

reset-skew: rtl/top/ccu_reg_file.v $(RESET_SKEW_RTL) $(RESET_SKEW_BENCH)
	@if $(call reset_skew_run,rtl/top/ccu_reg_file.v,$(RESET_SKEW_DIR)/rtl); then \
	  grep "^RESET SKEW" $(RESET_SKEW_DIR)/rtl/run.log; \
	else \
	  tail -n 20 $(RESET_SKEW_DIR)/rtl/build.log $(RESET_SKEW_DIR)/rtl/run.log 2>/dev/null; exit 1; \
	fi

# A copy of the register file whose local load enable is formed from busy and the inverted finished and issued
# again. The bench must build, run and fail on it, naming a change of the read data in the reset.
reset-skew-bad: tests/cases/reg_reset_skew_bad.sed rtl/top/ccu_reg_file.v $(RESET_SKEW_RTL) $(RESET_SKEW_BENCH)
	@rm -rf $(RESET_SKEW_DIR)/bad
	@mkdir -p $(RESET_SKEW_DIR)/bad
	sed -f $< rtl/top/ccu_reg_file.v > $(RESET_SKEW_DIR)/bad/ccu_reg_file.v
	! cmp -s rtl/top/ccu_reg_file.v $(RESET_SKEW_DIR)/bad/ccu_reg_file.v
	! $(call reset_skew_run,$(RESET_SKEW_DIR)/bad/ccu_reg_file.v,$(RESET_SKEW_DIR)/bad)
	@grep "^RESET SKEW FAIL" $(RESET_SKEW_DIR)/bad/run.log
	@grep -q "access_rdata changed" $(RESET_SKEW_DIR)/bad/run.log \
	  || { echo "reset-skew-bad: the bench did not name a change of the read data in the reset"; exit 1; }
