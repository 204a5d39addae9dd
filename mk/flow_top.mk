# TOP LEVEL FLOW
TOP_BUILD ?= $(BUILD)/ccu_top
TOP_RTL := $(sort $(wildcard rtl/common/*.v rtl/top/*.v))
TOP_SDC_FUNC := constraints/ccu_top_func.sdc
TOP_SDC_SHIFT := constraints/ccu_top_shift.sdc
TOP_SDC_ALL := $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) constraints/ccu_top_common.sdc
TOP_SETTINGS := flow/ccu_top/settings.tcl
FLOW_HOME ?= /opt/orfs/flow

# SLICE VIEWS
# The top reads the slice through its abstract, its timing views and its GDS, written from two slice databases. The
# implementation views (SLICE_VIEWS) come from the slice's detailed route, filled and extracted as in its final stage
# but without its ECO (SLICE_DB), and serve the top from its floorplan to its detailed route. The final views
# (SLICE_FINAL) come from the slice's final database (SLICE_FINAL_DB) and serve the top's ECO, its final stage, its
# hand-off views and its sign-off. The slice's ECO resizes a few gates inside the slice and moves the arcs of its
# views by less than a picosecond, so the top is not placed again for it, while everything that times the finished
# top reads the finished slice. With SLICE_DB empty, the views already in SLICE_VIEWS are used as they stand.
SLICE_BUILD ?= $(BUILD)/ccu_slice
SLICE_VIEW_STAGE ?= before_eco/6_final
SLICE_DB ?= $(SLICE_BUILD)/$(SLICE_VIEW_STAGE).odb
SLICE_FINAL_DB ?= $(SLICE_BUILD)/6_final.odb

# A view of the routed slice reads the SPEF of its own corner, which the final stage writes beside its database
# (ccu_slice_slow.spef for slow_1p08V_125C).
slice_spef = $(if $(filter %6_final.odb,$(2)),$(dir $(2))ccu_slice_$(firstword $(subst _, ,$(1))).spef)
$(if $(filter %before_eco/6_final.odb,$(SLICE_DB)),$(addprefix $(dir $(SLICE_DB))ccu_slice_,slow.spef typ.spef fast.spef)): \
  $(SLICE_DB) ;
SLICE_VIEWS ?= $(BUILD)/ccu_top/slice_views
SLICE_LEF ?= $(SLICE_VIEWS)/ccu_slice.lef
SLICE_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SLICE_LIB_SLOW ?= $(SLICE_VIEWS)/ccu_slice_slow_1p08V_125C.lib
SLICE_LIB_FAST ?= $(SLICE_VIEWS)/ccu_slice_fast_1p32V_m40C.lib
SLICE_FINAL ?= $(BUILD)/ccu_top/slice_final
SLICE_FINAL_LEF ?= $(SLICE_FINAL)/ccu_slice.lef
SLICE_FINAL_SLOW ?= $(SLICE_FINAL)/ccu_slice_slow_1p08V_125C.lib
SLICE_FINAL_FAST ?= $(SLICE_FINAL)/ccu_slice_fast_1p32V_m40C.lib
SLICE_GDS ?= $(SLICE_BUILD)/6_final.gds
SLICE_RTL_TOP ?= rtl/slice/ccu_slice.v

TOP_BASE_ENV = QT_QPA_PLATFORM=offscreen DESIGN=ccu_top STAGE_DIR=$(TOP_BUILD) FLOW_HOME=$(FLOW_HOME)
TOP_ENV = $(TOP_BASE_ENV) SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB_SLOW) SLICE_LIB_FAST=$(SLICE_LIB_FAST)
TOP_FINAL_ENV = $(TOP_BASE_ENV) SLICE_LEF=$(SLICE_FINAL_LEF) SLICE_LIB=$(SLICE_FINAL_SLOW) SLICE_LIB_FAST=$(SLICE_FINAL_FAST)

.PHONY: synth-ccu_top floorplan-ccu_top scan-ccu_top place-ccu_top cts-ccu_top grt-ccu_top route-ccu_top eco-ccu_top \
  final-ccu_top gds-ccu_top slice-gds-ccu_top abstract-ccu_slice final-views-ccu_slice

# STAMPS
# As in the slice flow, a stage reruns when the content of its inputs changes, never on a date alone. The stamp holds
# the hashes of the prerequisites, the named sections of the top's settings and the variables that the stage reads.
define top_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE slice-gds-ccu_top $(TOP_SETTINGS),$^); \
	  for section in $(2); do sed -n "/^# $$section/,/^$$/p" $(TOP_SETTINGS); done; echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $(@F) changed"; fi
endef

# Stage scripts run from flow/ccu_top/ or, where the generic one serves the top, from flow/.
define run_top_stage
	@mkdir -p $(TOP_BUILD)
	$(or $(3),$(TOP_ENV)) $(OPENROAD) -no_init -exit $(1) > $(TOP_BUILD)/$(2).log 2>&1 || { tail -n 30 $(TOP_BUILD)/$(2).log; exit 1; }
	@grep -h "^FLOORPLAN\|^PLACE\|^SCAN\|^POWER\|^scan\|^CTS\|^ROUTE\|^ECO\|^FINAL" $(TOP_BUILD)/$(2).log || true
endef

abstract-ccu_slice: $(SLICE_LEF) $(foreach corner,$(SLICE_CORNERS),$(SLICE_VIEWS)/ccu_slice_$(corner).lib)
final-views-ccu_slice: $(SLICE_FINAL_LEF) $(foreach corner,$(SLICE_CORNERS),$(SLICE_FINAL)/ccu_slice_$(corner).lib)

# Timing views come from an SDC without the port driver, because write_timing_model would count the driver
# into every arc and the top adds its own. The common file is put in place of the line that sources it, as for the
# hand-off views, since sourcing it would bring the driver back. The abstract is written in the slow corner's session.
define slice_view_rules
$(1)/ccu_slice_views.sdc: constraints/ccu_slice_func.sdc constraints/ccu_slice.sdc
	@mkdir -p $(1)
	sed -e '\|^source constraints/ccu_slice.sdc|{r constraints/ccu_slice.sdc' -e 'd;}' $$< | grep -v "^set_driving_cell" > $$@

$(1)/ccu_slice_ports.odb: $(2) flow/ccu_top/slice_abstract.tcl
	@test -n "$(2)" || { echo "$$@ is missing and no slice database is named"; exit 1; }
	@mkdir -p $(1)
	SLICE_DB=$$< PORTS_DB=$$@ $(OPENROAD) -no_init -exit flow/ccu_top/slice_abstract.tcl > $(1)/ports.log 2>&1 \
	  || { tail -n 30 $(1)/ports.log; exit 1; }

$(1)/ccu_slice_%.lib: $(1)/ccu_slice_ports.odb $(1)/ccu_slice_views.sdc flow/ccu_top/slice_timing.tcl \
    $$$$(call slice_spef,$$$$*,$(2))
	PORTS_DB=$$< SDC=$(1)/ccu_slice_views.sdc CORNER=$$* OUT=$$@ LEF=$(1)/ccu_slice.lef FLOW_HOME=$(FLOW_HOME) \
	  SPEF="$$(call slice_spef,$$*,$(2))" \
	  $(OPENROAD) -no_init -exit flow/ccu_top/slice_timing.tcl > $(1)/timing_$$*.log 2>&1 \
	  || { tail -n 30 $(1)/timing_$$*.log; exit 1; }

$(1)/ccu_slice.lef: $(1)/ccu_slice_slow_1p08V_125C.lib
endef
$(eval $(call slice_view_rules,$(SLICE_VIEWS),$(SLICE_DB)))
$(eval $(call slice_view_rules,$(SLICE_FINAL),$(SLICE_FINAL_DB)))

# SYNTHESIS
synth-ccu_top: $(TOP_BUILD)/1_synth.v

# The slice enters the top's synthesis as a black box with the ports of its RTL.
$(TOP_BUILD)/ccu_slice_blackbox.v: $(SLICE_RTL_TOP)
	@mkdir -p $(TOP_BUILD)
	$(YOSYS) -q -p "read_verilog -sv -lib $<; write_verilog -blackboxes $@"

$(TOP_BUILD)/1_synth.stamp: $(TOP_RTL) $(TOP_BUILD)/ccu_slice_blackbox.v flow/synth.tcl flow/abc.script $(TOP_SETTINGS) FORCE
	$(call top_stamp,,SYNTHESIS)

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.stamp
	DESIGN=ccu_top STAGE_DIR=$(TOP_BUILD) RTL_FILES="$(TOP_RTL) $(TOP_BUILD)/ccu_slice_blackbox.v" \
	  $(YOSYS) -c flow/synth.tcl > $(TOP_BUILD)/1_synth.log 2>&1 || { tail -n 30 $(TOP_BUILD)/1_synth.log; exit 1; }
	@cat $(TOP_BUILD)/synth_summary.rpt

# FLOORPLAN AND POWER GRID
floorplan-ccu_top: $(TOP_BUILD)/3_pdn.odb

$(TOP_BUILD)/2_floorplan.stamp: $(TOP_BUILD)/1_synth.v $(SLICE_LEF) $(SLICE_LIB_SLOW) $(TOP_SDC_ALL) flow/common.tcl \
    $(TOP_SETTINGS) flow/ccu_top/floorplan.tcl flow/ccu_top/pins.tcl flow/ccu_top/spine.tcl FORCE
	$(call top_stamp,,SYNTHESIS CONSTRAINTS FLOORPLAN)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_floorplan.stamp
	$(call run_top_stage,flow/ccu_top/floorplan.tcl,2_floorplan)

$(TOP_BUILD)/3_pdn.stamp: $(TOP_BUILD)/2_floorplan.odb flow/ccu_top/pdn.tcl flow/common.tcl $(TOP_SETTINGS) FORCE
	$(call top_stamp,,SYNTHESIS)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/3_pdn.stamp
	$(call run_top_stage,flow/ccu_top/pdn.tcl,3_pdn)

# SCAN
scan-ccu_top: $(TOP_BUILD)/4_scan.odb

$(TOP_BUILD)/4_scan.stamp: $(TOP_BUILD)/3_pdn.odb flow/scan.tcl flow/common.tcl $(TOP_SETTINGS) FORCE
	$(call top_stamp,,SYNTHESIS)

$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/4_scan.stamp
	$(call run_top_stage,flow/scan.tcl,4_scan)

# PLACEMENT
place-ccu_top: $(TOP_BUILD)/5_place.odb

$(TOP_BUILD)/5_place.stamp: $(TOP_BUILD)/4_scan.odb $(SLICE_LEF) $(SLICE_LIB_SLOW) $(TOP_SDC_ALL) flow/common.tcl \
    $(TOP_SETTINGS) flow/ccu_top/place.tcl flow/ccu_top/spine.tcl flow/ccu_top/pins.tcl flow/ccu_top/scan_stitch.tcl FORCE
	$(call top_stamp,,SYNTHESIS CONSTRAINTS FLOORPLAN PLACEMENT ROUTING)

$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/5_place.stamp
	$(call run_top_stage,flow/ccu_top/place.tcl,5_place)

# CLOCK TREE
cts-ccu_top: $(TOP_BUILD)/6_cts.odb

$(TOP_BUILD)/6_cts.stamp: $(TOP_BUILD)/5_place.odb $(SLICE_LEF) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST) $(TOP_SDC_ALL) \
    flow/common.tcl $(TOP_SETTINGS) flow/ccu_top/corners.tcl flow/ccu_top/cts.tcl flow/ccu_top/clock_tree.tcl FORCE
	$(call top_stamp,,SYNTHESIS CONSTRAINTS CTS)

$(TOP_BUILD)/6_cts.odb: $(TOP_BUILD)/6_cts.stamp
	$(call run_top_stage,flow/ccu_top/cts.tcl,6_cts)

# GLOBAL ROUTE
grt-ccu_top: $(TOP_BUILD)/7_grt.odb

$(TOP_BUILD)/7_grt.stamp: $(TOP_BUILD)/6_cts.odb $(SLICE_LEF) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST) $(TOP_SDC_ALL) \
    flow/common.tcl $(TOP_SETTINGS) flow/ccu_top/corners.tcl flow/ccu_top/grt.tcl FORCE
	$(call top_stamp,,SYNTHESIS CONSTRAINTS CTS ROUTING GLOBAL)

$(TOP_BUILD)/7_grt.odb: $(TOP_BUILD)/7_grt.stamp
	$(call run_top_stage,flow/ccu_top/grt.tcl,7_grt)

# DETAILED ROUTE
route-ccu_top: $(TOP_BUILD)/8_route.odb

$(TOP_BUILD)/8_route.stamp: $(TOP_BUILD)/7_grt.odb $(SLICE_LEF) flow/common.tcl $(TOP_SETTINGS) flow/ccu_top/drt.tcl FORCE
	$(call top_stamp,,SYNTHESIS ROUTING)

$(TOP_BUILD)/8_route.odb: $(TOP_BUILD)/8_route.stamp
	$(call run_top_stage,flow/ccu_top/drt.tcl,8_route)

# ECO
# Sizing, hold buffers, driver buffers and further diode rounds on the routed database, in two sizing rounds on the
# finished slice's views. Only the nets that a round touches are routed again, and each round first extracts the
# database it reads in a session of its own. The second round starts from the first one's routed wires, so it sees the
# detours that the first one's Steiner estimates missed (TE8 ended at +0.10 ns on its estimates and TF10 read
# -0.103 ns). A third round only pads the clocks of registers that still miss on the second round's routed wires.
eco-ccu_top: $(TOP_BUILD)/9_eco_3.odb

ECO_DEPS = $(SLICE_FINAL_LEF) $(SLICE_FINAL_SLOW) $(SLICE_FINAL_FAST) $(TOP_SDC_ALL) flow/common.tcl $(TOP_SETTINGS) \
  flow/ccu_top/corners.tcl flow/ccu_top/eco.tcl flow/ccu_top/wire_over.tcl

$(TOP_BUILD)/9_eco.stamp: $(TOP_BUILD)/8_route.odb $(ECO_DEPS) FORCE
	$(call top_stamp,,SYNTHESIS CONSTRAINTS PLACEMENT CTS ROUTING GLOBAL FINISH ECO)

$(TOP_BUILD)/9_eco_2.stamp: $(TOP_BUILD)/9_eco.odb $(ECO_DEPS) FORCE
	$(call top_stamp,,SYNTHESIS CONSTRAINTS PLACEMENT CTS ROUTING GLOBAL FINISH ECO)

$(TOP_BUILD)/9_eco_3.stamp: $(TOP_BUILD)/9_eco_2.odb $(ECO_DEPS) FORCE
	$(call top_stamp,ECO_MODE=clock,SYNTHESIS CONSTRAINTS PLACEMENT CTS ROUTING GLOBAL FINISH ECO CLOCK)

define eco_round
	@mkdir -p $(TOP_BUILD)
	$(TOP_FINAL_ENV) ECO_IN=$(1) ECO_OUT=$(2) ECO_STEP=extract $(OPENROAD) -no_init -exit flow/ccu_top/eco.tcl \
	  > $(TOP_BUILD)/$(2)_extract.log 2>&1 || { tail -n 30 $(TOP_BUILD)/$(2)_extract.log; exit 1; }
	$(call run_top_stage,flow/ccu_top/eco.tcl,$(2),$(TOP_FINAL_ENV) ECO_IN=$(1) ECO_OUT=$(2) $(3))
endef

$(TOP_BUILD)/9_eco.odb: $(TOP_BUILD)/9_eco.stamp
	$(call eco_round,8_route,9_eco)

$(TOP_BUILD)/9_eco_2.odb: $(TOP_BUILD)/9_eco_2.stamp
	$(call eco_round,9_eco,9_eco_2)

$(TOP_BUILD)/9_eco_3.odb: $(TOP_BUILD)/9_eco_3.stamp
	$(call eco_round,9_eco_2,9_eco_3,ECO_MODE=clock)

# FILL, EXTRACTION AND FINAL TIMING
final-ccu_top: $(TOP_BUILD)/6_final.odb

$(TOP_BUILD)/6_final.stamp: $(TOP_BUILD)/9_eco_3.odb $(SLICE_FINAL_LEF) $(SLICE_FINAL_SLOW) $(SLICE_FINAL_FAST) \
    $(TOP_SDC_ALL) flow/common.tcl $(TOP_SETTINGS) flow/ccu_top/corners.tcl flow/ccu_top/finish.tcl FORCE
	$(call top_stamp,,SYNTHESIS CONSTRAINTS CTS FINISH)

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/6_final.stamp
	$(call run_top_stage,flow/ccu_top/finish.tcl,6_final,$(TOP_FINAL_ENV))

$(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v: $(TOP_BUILD)/6_final.odb ;

# GDS
# The slice's own GDS replaces its abstract. Without it the stage stops, since a top without its slices is no layout.
gds-ccu_top: $(TOP_BUILD)/6_final.gds

slice-gds-ccu_top:
	@test -f "$(SLICE_GDS)" || { echo "gds-ccu_top: the slice GDS $(SLICE_GDS) does not exist (make gds-ccu_slice)"; exit 1; }

$(TOP_BUILD)/6_final.gds.stamp: slice-gds-ccu_top $(TOP_BUILD)/6_final.def $(SLICE_FINAL_LEF) flow/ccu_top/gds.py FORCE
	$(call top_stamp,SLICE_GDS=$(shell sha256sum $(SLICE_GDS)),)

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.gds.stamp
	$(KLAYOUT) -b -rd design=ccu_top -rd def_file=$(TOP_BUILD)/6_final.def -rd out_file=$@ -rd slice_lef=$(SLICE_FINAL_LEF) \
	  -rd slice_gds=$(SLICE_GDS) -r flow/ccu_top/gds.py > $(TOP_BUILD)/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/gds.log; exit 1; }
	@tail -1 $(TOP_BUILD)/gds.log

# HAND-OFF VIEWS
# The top's abstract and its Liberty views, each corner in a session of its own. The abstract comes from the slow
# session.
TOP_VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: views-ccu_top
views-ccu_top: $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_BUILD)/ccu_top_$(corner).lib) $(TOP_BUILD)/ccu_top.lef \
  $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.gds

$(TOP_BUILD)/views.sdc: $(TOP_SDC_FUNC) constraints/ccu_top_common.sdc
	sed -e '\|^source constraints/ccu_top_common.sdc|{r constraints/ccu_top_common.sdc' -e 'd;}' $< \
	  | grep -v "^set_driving_cell" > $@

$(TOP_BUILD)/ccu_top_%.lib: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/views.sdc $(SLICE_FINAL)/ccu_slice_%.lib flow/ccu_top/views.tcl
	STAGE_DIR=$(TOP_BUILD) CORNER=$* SDC=$(TOP_BUILD)/views.sdc SLICE_VIEWS=$(SLICE_FINAL) \
	  $(OPENROAD) -no_init -exit flow/ccu_top/views.tcl > $(TOP_BUILD)/views_$*.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/views_$*.log; exit 1; }

$(TOP_BUILD)/ccu_top.lef: $(TOP_BUILD)/ccu_top_slow_1p08V_125C.lib ;

# LAYOUT PICTURE
image-ccu_top-%: $(TOP_BUILD)/%.odb
	STAGE_DIR=$(TOP_BUILD) STAGE=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init flow/image.tcl > $(TOP_BUILD)/image.log 2>&1
	@ls $(TOP_BUILD)/$*.png

# PICTURE OF THE MERGED GDS
# Activ and Metal2 to Metal5 from the top's GDS with the slices in place, drawn by KLayout.
PICTURE_LAYERS := 1/0,10/0,30/0,50/0,67/0

picture-ccu_top: $(TOP_BUILD)/6_final.gds flow/gds_image.py
	$(PYTHON_EXE) flow/gds_image.py $< $(TOP_BUILD)/6_final_gds.png 900 "$(PICTURE_LAYERS)"
