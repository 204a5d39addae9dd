# TOP LEVEL FLOW
TOP_BUILD ?= $(BUILD)/ccu_top
TOP_RTL := $(sort $(wildcard rtl/common/*.v rtl/top/*.v))
TOP_SDC_FUNC := constraints/ccu_top_func.sdc
TOP_SDC_SHIFT := constraints/ccu_top_shift.sdc
TOP_SDC_ALL := $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) constraints/ccu_top_common.sdc
FLOW_HOME ?= /opt/orfs/flow

# SLICE VIEWS
# The top reads the slice through its abstract and its timing views, written from the slice stage named here.
SLICE_BUILD ?= $(BUILD)/ccu_slice
SLICE_VIEW_STAGE ?= 5_place
SLICE_VIEWS ?= $(BUILD)/ccu_top/slice_views
SLICE_LEF ?= $(SLICE_VIEWS)/ccu_slice.lef
SLICE_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SLICE_LIB_SLOW ?= $(SLICE_VIEWS)/ccu_slice_slow_1p08V_125C.lib

SLICE_RTL_TOP ?= rtl/slice/ccu_slice.v
TOP_ENV = QT_QPA_PLATFORM=offscreen DESIGN=ccu_top STAGE_DIR=$(TOP_BUILD) FLOW_HOME=$(FLOW_HOME) SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB_SLOW)

# Stage scripts run from flow/ccu_top/ or, where the generic one serves the top, from flow/.
define run_top_stage
	@mkdir -p $(TOP_BUILD)
	$(TOP_ENV) openroad -no_init -exit $(1) > $(TOP_BUILD)/$(2).log 2>&1 || { tail -n 30 $(TOP_BUILD)/$(2).log; exit 1; }
	@grep -h "^FLOORPLAN\|^PLACE\|^SCAN\|^POWER\|^scan" $(TOP_BUILD)/$(2).log || true
endef

.PHONY: synth-ccu_top floorplan-ccu_top place-ccu_top abstract-ccu_slice

abstract-ccu_slice: $(SLICE_VIEWS)/ccu_slice.lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_VIEWS)/ccu_slice_$(corner).lib)

# Timing views come from an SDC without the port driver, because write_timing_model would count the driver
# into every arc and the top adds its own.
$(SLICE_VIEWS)/ccu_slice_views.sdc: constraints/ccu_slice_func.sdc constraints/ccu_slice.sdc
	@mkdir -p $(SLICE_VIEWS)
	cat $^ | grep -v "^set_driving_cell" > $@

$(SLICE_VIEWS)/ccu_slice_ports.odb: $(SLICE_BUILD)/$(SLICE_VIEW_STAGE).odb flow/ccu_top/slice_abstract.tcl
	@mkdir -p $(SLICE_VIEWS)
	SLICE_DB=$< PORTS_DB=$@ openroad -no_init -exit flow/ccu_top/slice_abstract.tcl > $(SLICE_VIEWS)/ports.log 2>&1 \
	  || { tail -n 30 $(SLICE_VIEWS)/ports.log; exit 1; }

$(SLICE_VIEWS)/ccu_slice_%.lib: $(SLICE_VIEWS)/ccu_slice_ports.odb $(SLICE_VIEWS)/ccu_slice_views.sdc flow/ccu_top/slice_timing.tcl
	PORTS_DB=$< SDC=$(SLICE_VIEWS)/ccu_slice_views.sdc CORNER=$* OUT=$@ LEF=$(SLICE_VIEWS)/ccu_slice.lef FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit flow/ccu_top/slice_timing.tcl > $(SLICE_VIEWS)/timing_$*.log 2>&1 \
	  || { tail -n 30 $(SLICE_VIEWS)/timing_$*.log; exit 1; }

# The abstract is written in the slow corner's session.
$(SLICE_VIEWS)/ccu_slice.lef: $(SLICE_VIEWS)/ccu_slice_slow_1p08V_125C.lib

synth-ccu_top: $(TOP_BUILD)/1_synth.v

# The slice enters the top's synthesis as a black box with the ports of its RTL.
$(TOP_BUILD)/ccu_slice_blackbox.v: $(SLICE_RTL_TOP)
	@mkdir -p $(TOP_BUILD)
	yosys -q -p "read_verilog -sv -lib $<; write_verilog -blackboxes $@"

$(TOP_BUILD)/1_synth.v: $(TOP_RTL) $(TOP_BUILD)/ccu_slice_blackbox.v flow/synth.tcl flow/abc.script flow/ccu_top/settings.tcl
	@mkdir -p $(TOP_BUILD)
	DESIGN=ccu_top STAGE_DIR=$(TOP_BUILD) RTL_FILES="$(TOP_RTL) $(TOP_BUILD)/ccu_slice_blackbox.v" \
	  yosys -c flow/synth.tcl > $(TOP_BUILD)/1_synth.log 2>&1 || { tail -n 30 $(TOP_BUILD)/1_synth.log; exit 1; }
	@cat $(TOP_BUILD)/synth_summary.rpt

floorplan-ccu_top: $(TOP_BUILD)/3_pdn.odb

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(SLICE_LEF) $(SLICE_LIB_SLOW) $(TOP_SDC_ALL) flow/common.tcl \
    flow/ccu_top/settings.tcl flow/ccu_top/floorplan.tcl flow/ccu_top/pins.tcl flow/ccu_top/spine.tcl
	$(call run_top_stage,flow/ccu_top/floorplan.tcl,2_floorplan)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb flow/ccu_top/pdn.tcl
	$(call run_top_stage,flow/ccu_top/pdn.tcl,3_pdn)

$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/3_pdn.odb flow/scan.tcl
	$(call run_top_stage,flow/scan.tcl,4_scan)

place-ccu_top: $(TOP_BUILD)/5_place.odb

$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/4_scan.odb flow/ccu_top/settings.tcl flow/ccu_top/place.tcl flow/ccu_top/spine.tcl \
    flow/ccu_top/pins.tcl flow/ccu_top/scan_stitch.tcl
	$(call run_top_stage,flow/ccu_top/place.tcl,5_place)
