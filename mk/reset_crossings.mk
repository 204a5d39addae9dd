# RESET CROSSINGS
RESET_CROSSINGS_DIR ?= $(BUILD)/reset_crossings
RESET_CROSSINGS_RTL := $(sort $(wildcard rtl/common/*.v rtl/top/*.v)) $(TOP_BUILD)/ccu_slice_blackbox.v
RESET_CROSSINGS_TABLE := scripts/reset_crossings_ccu_top.tsv
RESET_CROSSINGS = python3 scripts/reset_crossings.py --table $(RESET_CROSSINGS_TABLE) \
  --slice-blackbox $(TOP_BUILD)/ccu_slice_blackbox.v

.PHONY: reset-crossings-ccu_top reset-crossings-bad

reset-crossings-ccu_top: $(RESET_CROSSINGS_RTL) scripts/reset_crossings.py $(RESET_CROSSINGS_TABLE)
	@mkdir -p $(RESET_CROSSINGS_DIR)
	set -o pipefail; $(RESET_CROSSINGS) --rtl rtl --out $(RESET_CROSSINGS_DIR)/ccu_top 2>&1 \
	  | tee $(RESET_CROSSINGS_DIR)/ccu_top.log

# A copy of the top asserts the register domain's reset state in clk_main asynchronously again. The check must
# fail and name a crossing from that state.
RESET_CROSSINGS_BAD := $(BUILD)/reset_crossings_bad

reset-crossings-bad: tests/cases/reset_crossing_bad.sed $(RESET_CROSSINGS_RTL) scripts/reset_crossings.py \
    $(RESET_CROSSINGS_TABLE)
	@rm -rf $(RESET_CROSSINGS_BAD)
	@mkdir -p $(RESET_CROSSINGS_BAD)/rtl
	cp -r rtl/common rtl/top $(RESET_CROSSINGS_BAD)/rtl/
	sed -i -f $< $(RESET_CROSSINGS_BAD)/rtl/top/ccu_top.v
	! cmp -s rtl/top/ccu_top.v $(RESET_CROSSINGS_BAD)/rtl/top/ccu_top.v
	! $(RESET_CROSSINGS) --rtl $(RESET_CROSSINGS_BAD)/rtl --out $(RESET_CROSSINGS_BAD)/check \
	  > $(RESET_CROSSINGS_BAD)/check.log 2>&1
	@grep "^failed\|^unmatched\|^FAIL" $(RESET_CROSSINGS_BAD)/check.log
	@grep -q "^failed .*  <-  u_reg_reset_in_main\.stage2 " $(RESET_CROSSINGS_BAD)/check.log \
	  || { echo "reset-crossings-bad: no crossing from the reset state was named"; exit 1; }
