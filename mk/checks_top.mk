# TOP FLOORPLAN CHECK
# The latest stage of the top is checked unless ODB names another database.
CHECKS_TOP_DIR ?= $(BUILD)/checks/top
TOP_CHECK_STAGES := 6_final 8_route 7_grt 6_cts 5_place
top_check_odb = $(or $(ODB),$(firstword $(wildcard $(patsubst %,$(BUILD)/ccu_top/%.odb,$(TOP_CHECK_STAGES)))),$(BUILD)/ccu_top/5_place.odb)
CHECK_OPENROAD = timeout 3600 $(OPENROAD) -no_init -exit -threads 2

.PHONY: check-floorplan-ccu_top check-floorplan-top-bad clock-report-ccu_slice clock-report-ccu_top clock-report-bad \
  clock-report-top-bad

check-floorplan-ccu_top:
	@mkdir -p $(CHECKS_TOP_DIR)
	ODB=$(top_check_odb) $(CHECK_OPENROAD) scripts/check_floorplan_top.tcl > $(CHECKS_TOP_DIR)/floorplan.log 2>&1; \
	  status=$$?; \
	  grep -e "^PASS" -e "^FAIL" -e "^INFO" -e "^check_floorplan_top" $(CHECKS_TOP_DIR)/floorplan.log; \
	  [ $$status -eq 0 ] && grep -q "^check_floorplan_top: all passed" $(CHECKS_TOP_DIR)/floorplan.log

# A broken copy of the top must fail on exactly the items that it breaks, and a missing database must fail too.
FLOORPLAN_TOP_BAD_MISSES := "signal routing stops at TopMetal1 in the settings" "channel limit in the settings" \
  "every slice inside the core" "u_slice1 north-east in MY" \
  "channel between u_slice0 and u_slice2" "channel between u_slice1 and u_slice3" "u_slice1 pins on its west edge" \
  "every signal port placed" "core ports on the north edge" "L2 ports on the south edge" "west port centres within the channel" \
  "clk_main and rst_main_n on the north edge" "database routing layers end at TopMetal1" \
  "no signal wire above TopMetal1" "TopMetal2 carries supply only" "VSS fed at both ends" \
  "the top RTL gives slice n" "chain 0:" "chain 1:" "chain 17 on clk_main alone" "chain 18 traced" \
  "chain 20 does not end" "every top scan flop on chains 16 to 20"
FLOORPLAN_TOP_BAD := $(CHECKS_TOP_DIR)/bad

check-floorplan-top-bad: tests/cases/floorplan_top_bad.tcl tests/cases/floorplan_top_bad.sed \
    tests/cases/floorplan_top_bad_settings.tcl
	@mkdir -p $(FLOORPLAN_TOP_BAD)
	ODB=$(top_check_odb) BAD_ODB=$(FLOORPLAN_TOP_BAD)/top_bad.odb $(CHECK_OPENROAD) tests/cases/floorplan_top_bad.tcl \
	  > $(FLOORPLAN_TOP_BAD)/break.log 2>&1 || { tail -5 $(FLOORPLAN_TOP_BAD)/break.log; exit 1; }
	sed -f tests/cases/floorplan_top_bad.sed rtl/top/ccu_top.v > $(FLOORPLAN_TOP_BAD)/ccu_top.v
	! cmp -s rtl/top/ccu_top.v $(FLOORPLAN_TOP_BAD)/ccu_top.v
	! ODB=$(FLOORPLAN_TOP_BAD)/top_bad.odb TOP_RTL=$(FLOORPLAN_TOP_BAD)/ccu_top.v SETTINGS=tests/cases/floorplan_top_bad_settings.tcl \
	  $(CHECK_OPENROAD) scripts/check_floorplan_top.tcl > $(FLOORPLAN_TOP_BAD)/check.log 2>&1
	@grep "^FAIL" $(FLOORPLAN_TOP_BAD)/check.log
	@for miss in $(FLOORPLAN_TOP_BAD_MISSES); do \
	  grep -q "^FAIL $$miss" $(FLOORPLAN_TOP_BAD)/check.log || { echo "check_floorplan_top missed: $$miss"; exit 1; }; \
	done
	@[ $$(grep -c "^FAIL" $(FLOORPLAN_TOP_BAD)/check.log) -eq 23 ] \
	  || { echo "check-floorplan-top-bad: misses other than the 23 named"; exit 1; }
	! ODB=$(FLOORPLAN_TOP_BAD)/absent.odb $(CHECK_OPENROAD) scripts/check_floorplan_top.tcl > $(FLOORPLAN_TOP_BAD)/absent.log 2>&1
	@grep "^FAIL .*absent.odb cannot be read" $(FLOORPLAN_TOP_BAD)/absent.log

# CLOCK REPORT
# Each corner runs in a session of its own, on build/DESIGN/6_final.odb and the SPEF beside it unless ODB and
# SPEF_DIR name others. PRE_ROUTE=1 allows a database before routing, timed with placement parasitics.
CLOCK_REPORT_DIR ?= $(BUILD)/checks/clock_report

define clock_report
	@mkdir -p $(CLOCK_REPORT_DIR)
	@for corner in slow fast; do \
	  log=$(CLOCK_REPORT_DIR)/$(1)_$$corner.log; \
	  DESIGN=$(1) CORNER=$$corner ODB="$(ODB)" SPEF_DIR="$(SPEF_DIR)" PRE_ROUTE="$(PRE_ROUTE)" SLICE_VIEWS="$(SLICE_FINAL)" \
	    FLOW_HOME=$(FLOW_HOME) $(CHECK_OPENROAD) scripts/clock_report.tcl > $$log 2>&1; \
	  status=$$?; \
	  sed -n '/^clock report of/,$$p' $$log | grep -v "^\[INFO"; \
	  [ $$status -eq 0 ] && grep -q "^clock_report: done" $$log || failed=1; \
	done; \
	[ -z "$$failed" ]
endef

clock-report-ccu_slice:
	$(call clock_report,ccu_slice)

clock-report-ccu_top:
	$(call clock_report,ccu_top)

# The report must refuse a database without a clock tree, a routed one without its SPEF, and a slice whose csr_
# inputs reach no register and whose scan outputs are renamed.
CLOCK_REPORT_BAD := $(CLOCK_REPORT_DIR)/bad

CLOCK_BAD_ODB ?= $(BUILD)/ccu_slice/5_place.odb

clock-report-bad: $(CLOCK_BAD_ODB) tests/cases/clock_report_bad.tcl
	@mkdir -p $(CLOCK_REPORT_BAD)
	! DESIGN=ccu_slice CORNER=slow ODB=$< PRE_ROUTE=1 FLOW_HOME=$(FLOW_HOME) $(CHECK_OPENROAD) scripts/clock_report.tcl \
	  > $(CLOCK_REPORT_BAD)/no_tree.log 2>&1
	ln -sf $(abspath $<) $(CLOCK_REPORT_BAD)/6_final.odb
	! DESIGN=ccu_slice CORNER=slow ODB=$(CLOCK_REPORT_BAD)/6_final.odb FLOW_HOME=$(FLOW_HOME) $(CHECK_OPENROAD) \
	  scripts/clock_report.tcl > $(CLOCK_REPORT_BAD)/no_spef.log 2>&1
	ODB=$< BAD_ODB=$(CLOCK_REPORT_BAD)/csr_open.odb $(CHECK_OPENROAD) tests/cases/clock_report_bad.tcl \
	  > $(CLOCK_REPORT_BAD)/csr_open_write.log 2>&1 || { tail -5 $(CLOCK_REPORT_BAD)/csr_open_write.log; exit 1; }
	! DESIGN=ccu_slice CORNER=slow ODB=$(CLOCK_REPORT_BAD)/csr_open.odb PRE_ROUTE=1 FLOW_HOME=$(FLOW_HOME) \
	  $(CHECK_OPENROAD) scripts/clock_report.tcl > $(CLOCK_REPORT_BAD)/csr_open.log 2>&1
	@grep -h "^FAIL" $(CLOCK_REPORT_BAD)/no_tree.log $(CLOCK_REPORT_BAD)/no_spef.log $(CLOCK_REPORT_BAD)/csr_open.log
	@grep -q "^FAIL clk_main has no clock tree" $(CLOCK_REPORT_BAD)/no_tree.log \
	  && [ $$(grep -c "^FAIL" $(CLOCK_REPORT_BAD)/no_tree.log) -eq 1 ] \
	  && grep -q "^FAIL missing file $(CLOCK_REPORT_BAD)/ccu_slice_slow.spef" $(CLOCK_REPORT_BAD)/no_spef.log \
	  && [ $$(grep -c "^FAIL" $(CLOCK_REPORT_BAD)/no_spef.log) -eq 1 ] \
	  && grep -q "^FAIL clk_main has no clock tree" $(CLOCK_REPORT_BAD)/csr_open.log \
	  && grep -q "^FAIL csr_ in: none of 43 ports reaches a clk_main register" $(CLOCK_REPORT_BAD)/csr_open.log \
	  && grep -q "^FAIL scan_ out has no port" $(CLOCK_REPORT_BAD)/csr_open.log \
	  && [ $$(grep -c "^FAIL" $(CLOCK_REPORT_BAD)/csr_open.log) -eq 3 ] \
	  || { echo "clock-report-bad: the failures were not the ones named"; exit 1; }

# The routed top with u_slice2's response outputs left open and u_slice3 renamed must fail on those two alone.
CLOCK_TOP_BAD_ODB ?= $(BUILD)/ccu_top/6_final.odb

clock-report-top-bad: $(CLOCK_TOP_BAD_ODB) tests/cases/clock_report_top_bad.tcl
	@mkdir -p $(CLOCK_REPORT_BAD)
	ODB=$< BAD_ODB=$(CLOCK_REPORT_BAD)/top_open.odb $(CHECK_OPENROAD) tests/cases/clock_report_top_bad.tcl \
	  > $(CLOCK_REPORT_BAD)/top_open_write.log 2>&1 || { tail -5 $(CLOCK_REPORT_BAD)/top_open_write.log; exit 1; }
	! DESIGN=ccu_top CORNER=slow ODB=$(CLOCK_REPORT_BAD)/top_open.odb SPEF_DIR=$(dir $(abspath $<)) \
	  SLICE_VIEWS="$(SLICE_FINAL)" FLOW_HOME=$(FLOW_HOME) $(CHECK_OPENROAD) scripts/clock_report.tcl \
	  > $(CLOCK_REPORT_BAD)/top_open.log 2>&1
	@grep -h "^FAIL" $(CLOCK_REPORT_BAD)/top_open.log
	@grep -q "^FAIL u_slice2 rsp_ out: none of 73 pins reaches a clk_main register" $(CLOCK_REPORT_BAD)/top_open.log \
	  && grep -q "^FAIL u_slice3 is not a ccu_slice instance of the top" $(CLOCK_REPORT_BAD)/top_open.log \
	  && [ $$(grep -c "^FAIL" $(CLOCK_REPORT_BAD)/top_open.log) -eq 2 ] \
	  || { echo "clock-report-top-bad: the failures were not the ones named"; rm -f $(CLOCK_REPORT_BAD)/top_open.odb; exit 1; }
	@rm -f $(CLOCK_REPORT_BAD)/top_open.odb
