# Tool commands and rules

# Tools
SYNTH := gatesyn
PNR   := laypnr -exit
EQUIV := eqcheck

# Kit
PDK_ROOT     ?= /opt/pdk
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF     := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_SLOW    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_FAST    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CELL_TYP     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# Lane macro
LANE_MACRO := RM_IHPSG13_2P_256x16_c2_bm_bist
LANE_LEF   := $(SRAM_DIR)/lef/$(LANE_MACRO).lef
LANE_SLOW  := $(SRAM_DIR)/lib/$(LANE_MACRO)_slow_1p08V_125C.lib
LANE_FAST  := $(SRAM_DIR)/lib/$(LANE_MACRO)_fast_1p32V_m55C.lib
LANE_TYP   := $(SRAM_DIR)/lib/$(LANE_MACRO)_typ_1p20V_25C.lib

# Threads, pinned
THREADS ?= 8

export THREADS PLATFORM_DIR TECH_LEF CELL_LEF

# Partition settings for the stage scripts
PART_ENV := SIGNOFF_MODE=func PART_BUILD=$(PART_BUILD) PART_NETLIST=$(PART_NETLIST) PART_SDC=$(PART_SDC) \
  MACRO_LEFS="$(LANE_LEF)" \
  SLOW_LIBS="$(CELL_SLOW) $(LANE_SLOW)" \
  FAST_LIBS="$(CELL_FAST) $(LANE_FAST)" \
  TYP_LIBS="$(CELL_TYP) $(LANE_TYP)"

# Files that the tool steps read
PART_TOOL_FILES := tools/tools.mk tools/synth_part.tcl

# Run a step into its log
# The log keeps the whole output, and its tail is shown when the step fails.
define run_logged
	@mkdir -p $(dir $(2))
	@echo "$(3): running, log in $(2)"
	@$(1) > $(2) 2>&1 || { tail -40 $(2); echo "$(3): failed"; exit 1; }
	@echo "$(3): done"
endef

# Partition synthesis
$(PART_NETLIST): $(PART_BUILD)/synth.inputs
	$(call run_logged,SLOW_CELL_LIB=$(CELL_SLOW) SLOW_MACRO_LIB=$(LANE_SLOW) PART_SDC=$(PART_SDC) $(SYNTH) tools/synth_part.tcl $@ $(PART_BUILD)/synth $(PART_RTL),$(PART_BUILD)/logs/1_synth.log,synthesis)
	@grep -h "FLOW-040" $(PART_BUILD)/logs/1_synth.log || true

# Partition floorplan, scan swap and power grid
$(PART_BUILD)/2_floorplan.odb: $(PART_BUILD)/floorplan.inputs
	$(call run_logged,$(PART_ENV) $(PNR) flow/part/floorplan.tcl,$(PART_BUILD)/logs/2_floorplan.log,floorplan)

# Partition placement, scan stitching and repair
$(PART_BUILD)/3_place.odb: $(PART_BUILD)/place.inputs
	$(call run_logged,$(PART_ENV) $(PNR) flow/part/place.tcl,$(PART_BUILD)/logs/3_place.log,placement)
	@grep -h "^place:" $(PART_BUILD)/logs/3_place.log

# Partition views, one session for each corner
$(PART_VIEWS): $(PART_BUILD)/views.inputs
	$(call run_logged,CORNERS=slow $(PART_ENV) $(PNR) flow/part/views.tcl,$(PART_BUILD)/logs/4_views_slow.log,views slow)
	$(call run_logged,CORNERS=typ $(PART_ENV) $(PNR) flow/part/views.tcl,$(PART_BUILD)/logs/4_views_typ.log,views typ)
	$(call run_logged,CORNERS=fast $(PART_ENV) $(PNR) flow/part/views.tcl,$(PART_BUILD)/logs/4_views_fast.log,views fast)

# Partition equivalence, synthesis netlist against the RTL
# The checker refuses a path through a link and inputs in its own folder, so
# it runs in the real build folder with its inputs one folder below. Values
# that the RTL leaves open (x) may take any value, as the synthesis chose.
PART_EQ = $(shell readlink -f $(PART_BUILD))/eq
$(PART_BUILD)/eq/equivalent: $(PART_NETLIST) tools/equiv_part.yaml
	@rm -rf $(PART_EQ) && mkdir -p $(PART_EQ)/in
	$(call run_logged,$(SYNTH) ref --top htf_part --lib $(CELL_SLOW) --lib $(LANE_SLOW) -o $(PART_EQ)/in/ref.v --findings $(PART_EQ)/in/findings.txt $(PART_RTL),$(PART_BUILD)/logs/5_reference.log,equivalence reference)
	@cp $(PART_NETLIST) $(PART_EQ)/in/net.v
	@sed -e 's|@SLOW_CELL_LIB@|$(CELL_SLOW)|; s|@SLOW_MACRO_LIB@|$(LANE_SLOW)|; s|@STAGES@|$(shell readlink -f $(PART_BUILD))/synth/stages|; s|@THREADS@|$(THREADS)|' tools/equiv_part.yaml > $(PART_EQ)/job.yaml
	$(call run_logged,cd $(PART_EQ) && $(EQUIV) --config job.yaml,$(CURDIR)/$(PART_BUILD)/logs/5_equivalence.log,equivalence)
	@tail -1 $(PART_BUILD)/logs/5_equivalence.log
	@touch $@
