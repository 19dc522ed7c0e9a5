# Top tool steps

# Top settings
# These follow tools/tools.mk, whose tools, kit paths and run_logged they use.
TOP_BUILD     := $(BUILD)/top
TOP_RTL       := $(sort $(wildcard rtl/*.sv))
TOP_SDC       := constraints/naivasha_htf.sdc
TOP_NETLIST   := $(TOP_BUILD)/synth/naivasha_htf.v
TOP_PART_LEF  := $(PART_BUILD)/views/htf_part.lef
TOP_PART_LIB  := $(PART_BUILD)/views/htf_part_slow.lib
TOP_MACROS    := RM_IHPSG13_1P_512x32_c2_bm_bist $(LANE_MACRO)
TOP_MACRO_LEFS := $(foreach macro,$(TOP_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
TOP_SLOW_LIBS := $(CELL_SLOW) $(foreach macro,$(TOP_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib) $(TOP_PART_LIB)
TOP_THREADS   := 4
TOP_FLOW      := flow/common/corners.tcl flow/top/libraries.tcl tools/top.mk

# Every top step sees the slow corner alone and four threads
TOP_ENV = TOP_BUILD=$(abspath $(TOP_BUILD)) TOP_SDC=$(abspath $(TOP_SDC)) \
  TOP_NETLIST=$(abspath $(TOP_NETLIST)) TOP_PART_LEF=$(abspath $(TOP_PART_LEF)) \
  TOP_MACRO_LEFS="$(TOP_MACRO_LEFS)" TOP_SLOW_LIBS="$(TOP_SLOW_LIBS)" SLOW_LIBS="$(TOP_SLOW_LIBS)" \
  CORNERS=slow THREADS=$(TOP_THREADS) TOP_THREADS=$(TOP_THREADS)

.PHONY: synth-top floorplan-top pdn-top place-top clean-top

synth-top: $(TOP_NETLIST)
floorplan-top: $(TOP_BUILD)/2_1_floorplan.odb
pdn-top: $(TOP_BUILD)/2_2_pdn.odb
place-top: $(TOP_BUILD)/3_place.odb

$(TOP_BUILD)/synth.inputs: $(PART_VIEWS) FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) $(TOP_PART_LIB) tools/top.mk tools/synth_top.tcl)

$(TOP_BUILD)/floorplan.inputs: $(TOP_NETLIST) FORCE
	$(call stamp,$(TOP_NETLIST) $(TOP_SDC) $(TOP_PART_LEF) $(TOP_PART_LIB) $(TOP_FLOW) flow/top/floorplan.tcl)

$(TOP_BUILD)/pdn.inputs: $(TOP_BUILD)/2_1_floorplan.odb FORCE
	$(call stamp,$(TOP_BUILD)/2_1_floorplan.odb $(TOP_FLOW) flow/top/pdn.tcl)

$(TOP_BUILD)/place.inputs: $(TOP_BUILD)/2_2_pdn.odb FORCE
	$(call stamp,$(TOP_BUILD)/2_2_pdn.odb $(TOP_SDC) $(TOP_FLOW) flow/part/scan_swap.tcl flow/top/scan_stitch.tcl flow/top/place.tcl)

# Top synthesis, with the partition as a black box timed by its slow view
$(TOP_NETLIST): $(TOP_BUILD)/synth.inputs
	$(call run_logged,$(TOP_ENV) TOP_SYNTH_DIR=$(abspath $(TOP_BUILD)/synth) TOP_RTL="$(TOP_RTL)" $(SYNTH) tools/synth_top.tcl,$(TOP_BUILD)/logs/1_synth.log,top synthesis)
	@grep -h "FLOW-040" $(TOP_BUILD)/logs/1_synth.log || true

# Top floorplan, power grid and placement
$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/floorplan.inputs
	$(call run_logged,$(TOP_ENV) $(PNR) flow/top/floorplan.tcl,$(TOP_BUILD)/logs/2_1_floorplan.log,top floorplan)

$(TOP_BUILD)/2_2_pdn.odb: $(TOP_BUILD)/pdn.inputs
	$(call run_logged,$(TOP_ENV) $(PNR) flow/top/pdn.tcl,$(TOP_BUILD)/logs/2_2_pdn.log,top power grid)

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/place.inputs
	$(call run_logged,$(TOP_ENV) $(PNR) flow/top/place.tcl,$(TOP_BUILD)/logs/3_place.log,top placement)
	@grep -h "^place:" $(TOP_BUILD)/logs/3_place.log

clean-top:
	rm -rf $(TOP_BUILD)
