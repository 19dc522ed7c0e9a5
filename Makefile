# Naivasha-HTF build

.PHONY: all synth-part equiv-part floorplan-part place-part views-part clean-part FORCE
all: views-part

BUILD      := build
PART_BUILD := $(BUILD)/part

# Partition sources
PART_RTL := \
  rtl/htf_part.sv \
  rtl/htf_lane.sv \
  rtl/htf_vote_hist.sv \
  rtl/htf_march.sv \
  rtl/htf_dp_ram.sv \
  rtl/htf_clock_gate.sv
PART_SDC     := constraints/htf_part.sdc
PART_NETLIST := $(PART_BUILD)/synth/htf_part.v
PART_VIEWS   := $(PART_BUILD)/views/htf_part.lef

# Partition stages
synth-part: $(PART_NETLIST)
equiv-part: $(PART_BUILD)/eq/equivalent
floorplan-part: $(PART_BUILD)/2_floorplan.odb
place-part: $(PART_BUILD)/3_place.odb
views-part: $(PART_VIEWS)

# Stamp the inputs of each stage by content
# A stamp is rewritten only when the hashes of its files change, so a stage
# reruns when an input's contents change and not when only its date does.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

$(PART_BUILD)/synth.inputs: FORCE
	$(call stamp,$(PART_RTL) $(PART_SDC) $(PART_TOOL_FILES))

$(PART_BUILD)/floorplan.inputs: $(PART_NETLIST) FORCE
	$(call stamp,$(PART_NETLIST) $(PART_SDC) flow/common/corners.tcl flow/part/floorplan.tcl flow/part/scan_swap.tcl flow/part/pdn.tcl tools/tools.mk)

$(PART_BUILD)/place.inputs: $(PART_BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(PART_BUILD)/2_floorplan.odb $(PART_SDC) flow/common/corners.tcl flow/part/place.tcl flow/part/scan_stitch.tcl tools/tools.mk)

$(PART_BUILD)/views.inputs: $(PART_BUILD)/3_place.odb FORCE
	$(call stamp,$(PART_BUILD)/3_place.odb $(PART_SDC) flow/common/corners.tcl flow/part/views.tcl tools/tools.mk)

include tools/tools.mk
include tools/top.mk

clean-part:
	rm -rf $(PART_BUILD)
