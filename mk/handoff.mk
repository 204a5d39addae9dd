# HAND-OFF
# Every view is copied from the rule that makes it, so a view that its rule fails to write stops the copy.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_RC := slow typ fast
HANDOFF_MODES := func shift

.PHONY: handoff handoff-ccu_slice handoff-ccu_top handoff-check-bad

handoff: handoff-ccu_slice handoff-ccu_top

handoff_views = $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).lef $(1).v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) \
  $(foreach rc,$(HANDOFF_RC),$(1)_$(rc).spef) $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc))

define handoff_copy
$(HANDOFF)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# SPEF
# The final stages write a SPEF per corner beside their database.
$(foreach rc,$(HANDOFF_RC),$(SLICE_BUILD)/ccu_slice_$(rc).spef): $(SLICE_BUILD)/6_final.odb ;
$(foreach rc,$(HANDOFF_RC),$(TOP_BUILD)/ccu_top_$(rc).spef): $(TOP_BUILD)/6_final.odb ;

# SLICE
# The slice's abstract and timing views are the ones the finished top is timed with, whose pins carry the bus names
# of the slice's netlist.
$(eval $(call handoff_copy,ccu_slice/ccu_slice.gds,$(SLICE_BUILD)/6_final.gds))
$(eval $(call handoff_copy,ccu_slice/ccu_slice.lef,$(SLICE_FINAL_LEF)))
$(eval $(call handoff_copy,ccu_slice/ccu_slice.v,$(SLICE_BUILD)/6_final.v))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,ccu_slice/ccu_slice_$(corner).lib,$(SLICE_FINAL)/ccu_slice_$(corner).lib)))
$(foreach rc,$(HANDOFF_RC),$(eval $(call handoff_copy,ccu_slice/ccu_slice_$(rc).spef,$(SLICE_BUILD)/ccu_slice_$(rc).spef)))

# TOP
$(eval $(call handoff_copy,ccu_top/ccu_top.gds,$(TOP_BUILD)/6_final.gds))
$(eval $(call handoff_copy,ccu_top/ccu_top.lef,$(TOP_BUILD)/ccu_top.lef))
$(eval $(call handoff_copy,ccu_top/ccu_top.v,$(TOP_BUILD)/6_final.v))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,ccu_top/ccu_top_$(corner).lib,$(TOP_BUILD)/ccu_top_$(corner).lib)))
$(foreach rc,$(HANDOFF_RC),$(eval $(call handoff_copy,ccu_top/ccu_top_$(rc).spef,$(TOP_BUILD)/ccu_top_$(rc).spef)))

# SDC PER MODE
# Each mode's file with the file it sources written in place. The port budgets still call at_mean_arrival from the
# sign-off's sdc.tcl, which picks the reference register in the session that reads them.
$(HANDOFF)/ccu_slice/ccu_slice_%.sdc: constraints/ccu_slice_%.sdc constraints/ccu_slice.sdc
	@mkdir -p $(@D)
	{ echo "# Written by make handoff from $^"; \
	  awk '/^source constraints\//{while ((getline line < $$2) > 0) print line; close($$2); next} {print}' $<; } > $@

$(HANDOFF)/ccu_top/ccu_top_%.sdc: constraints/ccu_top_%.sdc constraints/ccu_top_common.sdc
	@mkdir -p $(@D)
	{ echo "# Written by make handoff from $^"; \
	  awk '/^source constraints\//{while ((getline line < $$2) > 0) print line; close($$2); next} {print}' $<; } > $@

# CHECK
# Every view must be there, not empty, and of its design; the list of checksums is written only when all are.
define handoff_check
	@cd $(1) && missing=0; \
	for file in $(notdir $(call handoff_views,$(2))); do \
	  case $$file in \
	    *.gds)  test "$$(od -An -tx1 -N4 $$file 2>/dev/null | tr -d ' ')" = 00060002 ;; \
	    *.lef)  grep -q "^MACRO $(2)$$" $$file ;; \
	    *.v)    grep -q "^module $(2) " $$file ;; \
	    *.lib)  grep -q "^library ($${file%.lib})" $$file && grep -q "cell (\"*$(2)\"*)" $$file ;; \
	    *.spef) grep -q "^\*DESIGN \"$(2)\"" $$file ;; \
	    *.sdc)  grep -q "^create_clock" $$file && ! grep -q "^source constraints/" $$file ;; \
	  esac 2>/dev/null && test -s $$file || { echo "FAIL $(1)/$$file"; missing=$$((missing + 1)); }; \
	done; \
	test $$missing -eq 0 || { echo "$(2): $$missing views missing or wrong"; exit 1; }; \
	sha256sum $(notdir $(call handoff_views,$(2))) > SHA256SUMS; \
	ls -l $(notdir $(call handoff_views,$(2))) | awk '{print $$5, $$9}'
endef

handoff-ccu_slice: $(call handoff_views,ccu_slice)
	$(call handoff_check,$(HANDOFF)/ccu_slice,ccu_slice)

handoff-ccu_top: $(call handoff_views,ccu_top)
	$(call handoff_check,$(HANDOFF)/ccu_top,ccu_top)

# A broken copy of the slice's views must fail on exactly the four views spoiled here.
HANDOFF_BAD := $(BUILD)/handoff_bad/ccu_slice
handoff-check-bad: handoff-ccu_slice
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD) && cp $(HANDOFF)/ccu_slice/* $(HANDOFF_BAD)/
	rm $(HANDOFF_BAD)/ccu_slice_fast_1p32V_m40C.lib
	: > $(HANDOFF_BAD)/ccu_slice_typ.spef
	sed -i 's/^MACRO ccu_slice$$/MACRO ccu_slice_copy/' $(HANDOFF_BAD)/ccu_slice.lef
	echo "source constraints/ccu_slice.sdc" >> $(HANDOFF_BAD)/ccu_slice_shift.sdc
	! $(MAKE) --no-print-directory handoff-check-dir HANDOFF_DIR=$(HANDOFF_BAD) > $(HANDOFF_BAD)/../check.log 2>&1
	@cat $(HANDOFF_BAD)/../check.log
	@for view in ccu_slice_fast_1p32V_m40C.lib ccu_slice_typ.spef ccu_slice.lef ccu_slice_shift.sdc; do \
	  grep -q "^FAIL .*/$$view$$" $(HANDOFF_BAD)/../check.log || { echo "the check missed $$view"; exit 1; }; \
	done
	@test $$(grep -c "^FAIL" $(HANDOFF_BAD)/../check.log) -eq 4 || { echo "the check failed a good view"; exit 1; }

# The check alone, on a folder of slice views made elsewhere.
.PHONY: handoff-check-dir
handoff-check-dir:
	$(call handoff_check,$(HANDOFF_DIR),ccu_slice)
