# FLAT TIMING
# Both netlists are read in sta with the top's SPEF and the slice's SPEF once for each instance, in one session for
# each corner and mode. TOP_SPEF=none times the top's own nets without parasitics, for work before the top is
# routed. Every figure of such a run is an estimate, and it writes to a folder of its own.
STA ?= sta
FLAT_THREADS ?= 4
SLICE_FLAT_DIR ?= $(BUILD)/ccu_slice
TOP_FLAT_DIR ?= $(BUILD)/ccu_top
FLAT_SLICE_NETLIST ?= $(SLICE_FLAT_DIR)/6_final.v
FLAT_TOP_NETLIST ?= $(TOP_FLAT_DIR)/6_final.v
FLAT_SLICE_SPEF_slow ?= $(SLICE_FLAT_DIR)/ccu_slice_slow.spef
FLAT_SLICE_SPEF_fast ?= $(SLICE_FLAT_DIR)/ccu_slice_fast.spef
FLAT_TOP_SPEF_slow ?= $(if $(filter none,$(TOP_SPEF)),none,$(TOP_FLAT_DIR)/ccu_top_slow.spef)
FLAT_TOP_SPEF_fast ?= $(if $(filter none,$(TOP_SPEF)),none,$(TOP_FLAT_DIR)/ccu_top_fast.spef)
FLAT_BUILD ?= $(BUILD)/flat$(if $(filter none,$(TOP_SPEF)),-estimate)
BUDGET_TABLE ?= $(if $(filter none,$(TOP_SPEF)),$(FLAT_BUILD)/budget_table.rst,runs/budget_table_after.rst)

.PHONY: flat-timing budget-table flat-timing-bad

# level, corner, mode
define flat_session
	@mkdir -p $(FLAT_BUILD)/$(1)_$(2)_$(3)
	LEVEL=$(1) CORNER=$(2) MODE=$(3) OUT=$(FLAT_BUILD)/$(1)_$(2)_$(3) THREADS=$(FLAT_THREADS) \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) \
	  SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_SPEF=$(FLAT_SLICE_SPEF_$(2)) \
	  $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT_BUILD)/$(1)_$(2)_$(3).log 2>&1 || \
	  { tail -n 3 $(FLAT_BUILD)/$(1)_$(2)_$(3).log; exit 1; }
	@grep -E "^(ESTIMATE|setup WNS|u_slice|top )" $(FLAT_BUILD)/$(1)_$(2)_$(3)/summary.txt | sed 's/^/$(1) $(2) $(3): /'
endef

flat-timing:
	$(call flat_session,flat,slow,func)
	$(call flat_session,flat,fast,func)
	$(call flat_session,flat,slow,shift)
	$(call flat_session,flat,fast,shift)

# The slice alone against its own budgets gives the other half of each port's figures.
budget-table: flat-timing
	$(call flat_session,slice,slow,func)
	$(call flat_session,slice,fast,func)
	FLAT_RUN=$(FLAT_RUN) tclsh scripts/budget_table.tcl $(FLAT_BUILD) $(BUDGET_TABLE)

# BAD INPUTS
# A small top with four slice instances passes as it stands. Each case then breaks one input, and the script must
# stop on it with the reason given.
FLAT_CASES := tests/cases/flat
FLAT_BAD := $(BUILD)/flat-bad
FLAT_SMALL = LEVEL=flat CORNER=slow MODE=func THREADS=1 TOP_NETLIST=$(FLAT_CASES)/ccu_top.v \
  TOP_SPEF=$(FLAT_CASES)/ccu_top.spef SLICE_NETLIST=$(FLAT_CASES)/ccu_slice.v SLICE_SPEF=$(FLAT_CASES)/ccu_slice.spef \
  SDC=$(FLAT_CASES)/ccu_top.sdc

# case, expected reason, changed inputs
define flat_bad_case
	@mkdir -p $(FLAT_BAD)/$(1)
	@! env $(FLAT_SMALL) OUT=$(FLAT_BAD)/$(1) $(3) $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl \
	  > $(FLAT_BAD)/$(1).log 2>&1 || { echo "flat_timing passed the bad case $(1)"; exit 1; }
	@grep -q "$(2)" $(FLAT_BAD)/$(1).log || { echo "flat_timing stopped $(1) for another reason:"; tail -n 2 $(FLAT_BAD)/$(1).log; exit 1; }
	@echo "$(1): $$(grep -m1 '^Error' $(FLAT_BAD)/$(1).log)"
endef

flat-timing-bad:
	@mkdir -p $(FLAT_BAD)/small
	@env $(FLAT_SMALL) OUT=$(FLAT_BAD)/small $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl \
	  > $(FLAT_BAD)/small.log 2>&1 || { echo "flat_timing fails the small top as it stands:"; tail -n 3 $(FLAT_BAD)/small.log; exit 1; }
	sed '/^\*D_NET valid_q /,/^\*END/d' $(FLAT_CASES)/ccu_top.spef > $(FLAT_BAD)/top_without_valid_q.spef
	sed '/^\*D_NET valid_in /,/^\*END/d' $(FLAT_CASES)/ccu_slice.spef > $(FLAT_BAD)/slice_without_valid_in.spef
	sed 's/^module ccu_slice /module ccu_slice_old /' $(FLAT_CASES)/ccu_slice.v > $(FLAT_BAD)/slice_renamed.v
	sed '/u_slice3 (/,/;/s/\.req_ready(ready3)/.req_ready()/' $(FLAT_CASES)/ccu_top.v > $(FLAT_BAD)/top_open_pin.v
	sed '$$a set_input_delay -clock clk_main 1.0 [get_ports core1_req_valid]' $(FLAT_CASES)/ccu_top.sdc > $(FLAT_BAD)/warning.sdc
	$(call flat_bad_case,missing_spef,missing or empty input,TOP_SPEF=$(FLAT_BAD)/ccu_top_slow.spef)
	$(call flat_bad_case,mismatched_spef,read_spef,TOP_SPEF=$(FLAT_CASES)/ccu_slice.spef)
	$(call flat_bad_case,unannotated_net,parasitics do not cover every net,TOP_SPEF=$(FLAT_BAD)/top_without_valid_q.spef)
	$(call flat_bad_case,unannotated_slice_net,drivers inside the slices unannotated,TOP_SPEF=none SLICE_SPEF=$(FLAT_BAD)/slice_without_valid_in.spef)
	$(call flat_bad_case,unlinked_instance,link_design,SLICE_NETLIST=$(FLAT_BAD)/slice_renamed.v)
	$(call flat_bad_case,open_slice_pin,not connected in the top,TOP_NETLIST=$(FLAT_BAD)/top_open_pin.v)
	$(call flat_bad_case,sdc_warning,read_sdc,SDC=$(FLAT_BAD)/warning.sdc)
	@echo "flat_timing stopped on all 7 bad inputs"
