YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff

# RTL FILES
ccu_slice_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ccu_slice.json"))["files"]))')

FLOW_COMMON := flow/common.tcl flow/$$*/settings.tcl

.SECONDEXPANSION:
.PHONY: FORCE place check-floorplan-bad
FLOW_DESIGNS := ccu_slice
.SECONDARY: $(foreach design,$(FLOW_DESIGNS),$(addprefix $(BUILD)/$(design)/, \
  1_synth.stamp 1_synth.v 2_floorplan.stamp 2_floorplan.odb 3_pdn.stamp 3_pdn.odb 4_scan.stamp 4_scan.odb 5_place.stamp))
FORCE:

# STAMPS
# A stage reruns when the content of its inputs changes, never on a date alone. Its stamp holds the hashes of the
# prerequisite files, the named sections of the design's settings and the variables that the stage reads, and it is
# rewritten only when that text changes.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE %/settings.tcl,$^); \
	  for section in $(2); do sed -n "/^# $$section/,/^$$/p" flow/$*/settings.tcl; done; echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $(@F) changed"; fi
endef

# The second argument puts further variables in the stage's environment.
define openroad_stage
	$(2) DESIGN=$* STAGE_DIR=$(@D) $(OPENROAD) -no_init -exit flow/$(1).tcl > $(@D)/$(1).log 2>&1 || \
	  { tail -20 $(@D)/$(1).log; exit 1; }
endef

# SYNTHESIS
$(BUILD)/%/1_synth.stamp: $$($$*_RTL) flow/synth.tcl flow/abc.script flow/$$*/settings.tcl FORCE
	$(call stamp,RTL_PARAMS=$(RTL_PARAMS),SYNTHESIS)

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.stamp
	DESIGN=$* STAGE_DIR=$(@D) RTL_FILES="$($*_RTL)" RTL_PARAMS="$(RTL_PARAMS)" \
	  $(YOSYS) -q -l $(@D)/1_synth.log -c flow/synth.tcl || { tail -20 $(@D)/1_synth.log; exit 1; }
	@cat $(@D)/synth_summary.rpt

# FLOORPLAN
$(BUILD)/%/2_floorplan.stamp: $(BUILD)/%/1_synth.v flow/floorplan.tcl flow/$$*/floorplan.tcl $(FLOW_COMMON) \
    $$(wildcard constraints/$$**.sdc) FORCE
	$(call stamp,,SYNTHESIS CONSTRAINTS FLOORPLAN)

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.stamp
	$(call openroad_stage,floorplan)

# POWER GRID
$(BUILD)/%/3_pdn.stamp: $(BUILD)/%/2_floorplan.odb flow/pdn.tcl flow/$$*/pdn.tcl $(FLOW_COMMON) FORCE
	$(call stamp,,SYNTHESIS)

$(BUILD)/%/3_pdn.odb: $(BUILD)/%/3_pdn.stamp
	$(call openroad_stage,pdn)

# SCAN
$(BUILD)/%/4_scan.stamp: $(BUILD)/%/3_pdn.odb flow/scan.tcl $(FLOW_COMMON) FORCE
	$(call stamp,,SYNTHESIS)

$(BUILD)/%/4_scan.odb: $(BUILD)/%/4_scan.stamp
	$(call openroad_stage,scan)

# PLACEMENT
$(BUILD)/%/5_place.stamp: $(BUILD)/%/4_scan.odb flow/place.tcl flow/scan_chains.tcl $(FLOW_COMMON) $$(wildcard flow/$$*/sram_registers.tcl) \
    $$(wildcard constraints/$$**.sdc) FORCE
	$(call stamp,,SYNTHESIS CONSTRAINTS PLACEMENT)

$(BUILD)/%/5_place.odb: $(BUILD)/%/5_place.stamp
	$(call openroad_stage,place)
	@grep -E "^(tns|wns|worst slack)|^Design area" $(@D)/place.log

# STAGE TARGETS
synth-%: $(BUILD)/%/1_synth.v ;
floorplan-%: $(BUILD)/%/2_floorplan.odb ;
pdn-%: $(BUILD)/%/3_pdn.odb ;
scan-%: $(BUILD)/%/4_scan.odb ;
place-%: $(BUILD)/%/5_place.odb ;

place: place-ccu_slice

# FLOORPLAN AND SCAN CHECK
check-floorplan-%: $(BUILD)/%/5_place.odb
	DESIGN=$* ODB=$< $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The check must reject a small floorplan that breaks every target, and name each miss.
FLOORPLAN_BAD_MISSES := "start utilization setting" "signal routing stops at Metal5" "four scan chains" \
  "pins on Metal2 to Metal5" "utilization" "R0 MX R0 MX" "against the west core edge" "registers on its data pins" "column spans the core height" \
  "supply pins VDD and VSS" "every signal port on the east edge" "L2 pins in the lower half" "database routing layers" \
  "no signal wire above Metal5" "every register is a scan flop" "every scan flop on a chain" "chains balanced"

check-floorplan-bad:
	@mkdir -p $(BUILD)/checks
	! DESIGN=ccu_slice DEF=tests/cases/floorplan_bad.def SETTINGS=tests/cases/floorplan_bad_settings.tcl \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/checks/floorplan_bad.log 2>&1
	@for miss in $(FLOORPLAN_BAD_MISSES); do \
	  grep -q "^FAIL .*$$miss" $(BUILD)/checks/floorplan_bad.log || { echo "check_floorplan missed: $$miss"; exit 1; }; \
	done
	@grep -c "^FAIL" $(BUILD)/checks/floorplan_bad.log | sed 's/$$/ misses found in the bad floorplan/'

# EARLY SIGN-OFF
early-%: $(BUILD)/%/5_place.odb
	$(SIGNOFF) run signoff/$*.toml --early $<

# LAYOUT PICTURE
image-%: $(BUILD)/%/5_place.odb
	STAGE_DIR=$(<D) STAGE=5_place QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init flow/image.tcl > $(<D)/image.log 2>&1
	@ls $(<D)/5_place.png

# CLOCK TREE
$(BUILD)/%/6_cts.stamp: $(BUILD)/%/5_place.odb flow/cts.tcl $(FLOW_COMMON) $$(wildcard constraints/$$**.sdc) FORCE
	$(call stamp,,SYNTHESIS CONSTRAINTS CTS)

$(BUILD)/%/6_cts.odb: $(BUILD)/%/6_cts.stamp
	$(call openroad_stage,cts)
	@grep -E "^(tns|wns|worst slack)|^Design area" $(@D)/cts.log

# GLOBAL ROUTE
$(BUILD)/%/7_grt.stamp: $(BUILD)/%/6_cts.odb flow/grt.tcl $(FLOW_COMMON) $$(wildcard constraints/$$**.sdc) FORCE
	$(call stamp,,SYNTHESIS CONSTRAINTS PLACEMENT CTS ROUTING)

$(BUILD)/%/7_grt.odb: $(BUILD)/%/7_grt.stamp
	$(call openroad_stage,grt)
	@grep -E "^(tns|wns|worst slack)|^Design area|^Total|GRT-0101" $(@D)/grt.log

# DETAILED ROUTE
$(BUILD)/%/8_route.stamp: $(BUILD)/%/7_grt.odb flow/drt.tcl $(FLOW_COMMON) FORCE
	$(call stamp,,SYNTHESIS ROUTING)

$(BUILD)/%/8_route.odb: $(BUILD)/%/8_route.stamp
	$(call openroad_stage,drt)
	@grep -E "DRT-0199|^Design area" $(@D)/drt.log | tail -2

# ECO
# Repairs on the routed database. The routed database is extracted in a first session (ECO_STEP=extract), because
# extraction reorders the wires that the router must read back. The final stage reads the ECO's database.
$(BUILD)/%/9_eco.stamp: $(BUILD)/%/8_route.odb flow/eco.tcl $(FLOW_COMMON) $$(wildcard constraints/$$**.sdc) FORCE
	$(call stamp,,SYNTHESIS CONSTRAINTS PLACEMENT CTS ROUTING FINISH ECO)

$(BUILD)/%/9_eco.odb: $(BUILD)/%/9_eco.stamp
	DESIGN=$* STAGE_DIR=$(@D) ECO_STEP=extract $(OPENROAD) -no_init -exit flow/eco.tcl > $(@D)/eco_extract.log 2>&1 || \
	  { tail -20 $(@D)/eco_extract.log; exit 1; }
	$(call openroad_stage,eco)
	@grep -E "^(tns|wns|worst slack)|^ECO|DRT-0199" $(@D)/eco.log | tail -10

# FILL, EXTRACTION AND FINAL TIMING
$(BUILD)/%/6_final.stamp: $(BUILD)/%/9_eco.odb flow/finish.tcl $(FLOW_COMMON) $$(wildcard constraints/$$**.sdc) FORCE
	$(call stamp,,SYNTHESIS CONSTRAINTS CTS FINISH)

$(BUILD)/%/6_final.odb: $(BUILD)/%/6_final.stamp
	$(call openroad_stage,finish)
	@grep -E "^(tns|wns|worst slack)|^Design area" $(@D)/finish.log

$(BUILD)/%/6_final.def $(BUILD)/%/6_final.v: $(BUILD)/%/6_final.odb ;

# The same stage on the detailed route before the ECO, in a folder of its own, for the views that the top is built on.
$(BUILD)/%/before_eco/6_final.stamp: $(BUILD)/%/8_route.odb flow/finish.tcl $(FLOW_COMMON) $$(wildcard constraints/$$**.sdc) FORCE
	$(call stamp,,SYNTHESIS CONSTRAINTS CTS FINISH)

$(BUILD)/%/before_eco/6_final.odb: $(BUILD)/%/before_eco/6_final.stamp
	$(call openroad_stage,finish,FINAL_IN=$(BUILD)/$*/8_route.odb)

# GDS
KLAYOUT ?= klayout

$(BUILD)/%/6_final.gds.stamp: $(BUILD)/%/6_final.def flow/gds.py FORCE
	$(call stamp,,)

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.gds.stamp
	$(KLAYOUT) -b -rd design=$* -rd def_file=$(@D)/6_final.def -rd out_file=$@ -r flow/gds.py > $(@D)/gds.log 2>&1 || \
	  { tail -20 $(@D)/gds.log; exit 1; }
	@tail -1 $(@D)/gds.log

# HAND-OFF VIEWS
# Each Liberty view is written in a session with its own corner alone. The abstract comes from the slow session.
VIEW_CORNERS := slow typ fast
VIEW_LIBS := $(foreach design,$(FLOW_DESIGNS),$(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(design)/$(design)_$(corner).lib))

$(BUILD)/%/views.sdc: constraints/$$*_func.sdc constraints/$$*.sdc
	sed -e '\|^source constraints/$*.sdc|{r constraints/$*.sdc' -e 'd;}' $< | grep -v "^set_driving_cell" > $@

$(BUILD)/%/views.stamp: $(BUILD)/%/6_final.odb $(BUILD)/%/views.sdc flow/views.tcl $(FLOW_COMMON) FORCE
	$(call stamp,,SYNTHESIS CTS)

$(VIEW_LIBS): $(BUILD)/%.lib: $$(@D)/views.stamp
	DESIGN=$(notdir $(@D)) STAGE_DIR=$(@D) CORNER=$(lastword $(subst _, ,$*)) $(OPENROAD) -no_init -exit flow/views.tcl \
	  > $(@D)/views_$(lastword $(subst _, ,$*)).log 2>&1 || { tail -20 $(@D)/views_$(lastword $(subst _, ,$*)).log; exit 1; }

$(foreach design,$(FLOW_DESIGNS),$(BUILD)/$(design)/$(design).lef): $(BUILD)/%.lef: $(BUILD)/%_slow.lib ;

.SECONDARY: $(foreach design,$(FLOW_DESIGNS),$(addprefix $(BUILD)/$(design)/, 5_place.odb 6_cts.stamp 6_cts.odb \
  7_grt.stamp 7_grt.odb 8_route.stamp 8_route.odb 9_eco.stamp 9_eco.odb 6_final.stamp 6_final.odb 6_final.def 6_final.v 6_final.gds.stamp \
  views.sdc views.stamp before_eco/6_final.stamp before_eco/6_final.odb))

# STAGE TARGETS AFTER PLACEMENT
cts-%: $(BUILD)/%/6_cts.odb ;
grt-%: $(BUILD)/%/7_grt.odb ;
route-%: $(BUILD)/%/8_route.odb ;
eco-%: $(BUILD)/%/9_eco.odb ;
final-%: $(BUILD)/%/6_final.odb ;
gds-%: $(BUILD)/%/6_final.gds ;
views-%: $(BUILD)/%/$$*.lef $$(foreach corner,$(VIEW_CORNERS),$(BUILD)/%/$$*_$$(corner).lib) $(BUILD)/%/6_final.v ;
