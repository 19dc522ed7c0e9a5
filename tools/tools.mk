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
CELL_GDS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
KIT_TECH_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
RCX_RULES    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Lane macro
LANE_MACRO := RM_IHPSG13_2P_256x16_c2_bm_bist
LANE_LEF   := $(SRAM_DIR)/lef/$(LANE_MACRO).lef
LANE_SLOW  := $(SRAM_DIR)/lib/$(LANE_MACRO)_slow_1p08V_125C.lib
LANE_FAST  := $(SRAM_DIR)/lib/$(LANE_MACRO)_fast_1p32V_m55C.lib
LANE_TYP   := $(SRAM_DIR)/lib/$(LANE_MACRO)_typ_1p20V_25C.lib
LANE_GDS   := $(SRAM_DIR)/gds/$(LANE_MACRO).gds

# Python with the layout database module
PYTHON_EXE ?= python3

# Threads, pinned
THREADS ?= 8

export THREADS PLATFORM_DIR TECH_LEF CELL_LEF KIT_TECH_LEF RCX_RULES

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

# Partition global placement, scan stitching and the stage's checks
$(PART_BUILD)/3_1_gplace.odb: $(PART_BUILD)/gplace.inputs
	$(call run_logged,$(PART_ENV) $(PNR) flow/part/gplace.tcl,$(PART_BUILD)/logs/3_1_gplace.log,global placement)
	@grep -h "^gplace:" $(PART_BUILD)/logs/3_1_gplace.log

# Partition constraints in every mode, on the global placement
define check_constraints
	$(call run_logged,$(PART_ENV) SIGNOFF_MODE=$(1) $(PNR) flow/part/check_constraints.tcl,$(PART_BUILD)/logs/3_1_constraints_$(1).log,constraints $(1))
	@grep -h "^constraints:" $(PART_BUILD)/logs/3_1_constraints_$(1).log
endef

$(PART_BUILD)/3_1_gplace.constraints: $(PART_BUILD)/3_1_gplace.odb $(PART_SDC) flow/part/check_constraints.tcl
	$(call check_constraints,func)
	$(call check_constraints,mbist)
	$(call check_constraints,shift)
	@touch $@

# Partition port buffers, repair and detailed placement
$(PART_BUILD)/3_place.odb: $(PART_BUILD)/place.inputs
	$(call run_logged,$(PART_ENV) $(PNR) flow/part/place.tcl,$(PART_BUILD)/logs/3_place.log,placement)
	@grep -h "^place:" $(PART_BUILD)/logs/3_place.log

# Partition clock tree, with setup and hold repair at both corners
$(PART_BUILD)/4_cts.odb: $(PART_BUILD)/cts.inputs
	$(call run_logged,$(PART_ENV) $(PNR) flow/part/cts.tcl,$(PART_BUILD)/logs/4_cts.log,clock tree)
	@grep -h "^cts:" $(PART_BUILD)/logs/4_cts.log

# Partition global and detailed route, antennas and fill
$(PART_BUILD)/final.odb: $(PART_BUILD)/route.inputs
	$(call run_logged,$(PART_ENV) $(PNR) flow/part/route.tcl,$(PART_BUILD)/logs/5_route.log,route)
	@grep -h "^route:" $(PART_BUILD)/logs/5_route.log
	@grep -h "^Total  " $(PART_BUILD)/logs/5_route.log | sed 's/^Total */route: global route resources, demand, usage, overflow H \/ V \/ total: /'
	@grep -h "Number of violations" $(PART_BUILD)/logs/5_route.log | tail -1 | sed 's/.*=/route: router violations left:/'

# Partition views, one session for each corner
# Each reads the corner's SPEF, extracted as sign-off extracts.
$(PART_VIEWS): $(PART_BUILD)/views.inputs
	$(call run_logged,CORNERS=slow VIEWS_SPEF=$(PART_VIEW_SPEF)_slow.spef $(PART_ENV) $(PNR) flow/part/views.tcl,$(PART_BUILD)/logs/7_views_slow.log,views slow)
	$(call run_logged,CORNERS=typ VIEWS_SPEF=$(PART_VIEW_SPEF)_typ.spef $(PART_ENV) $(PNR) flow/part/views.tcl,$(PART_BUILD)/logs/7_views_typ.log,views typ)
	$(call run_logged,CORNERS=fast VIEWS_SPEF=$(PART_VIEW_SPEF)_fast.spef $(PART_ENV) $(PNR) flow/part/views.tcl,$(PART_BUILD)/logs/7_views_fast.log,views fast)

# Partition equivalence, synthesis netlist against the RTL
# The checker refuses a path through a link and inputs in its own folder, so
# it runs in the real build folder with its inputs one folder below. Values
# that the RTL leaves open (x) may take any value, as the synthesis chose.
# PART_EQ_REF_RTL names other RTL for the reference, such as an earlier
# commit's, to prove that an RTL change kept every register's function.
PART_EQ = $(shell readlink -f $(PART_BUILD))/eq
PART_EQ_REF_RTL ?= $(PART_RTL)
$(PART_BUILD)/eq/equivalent: $(PART_NETLIST) tools/equiv_part.yaml
	@rm -rf $(PART_EQ) && mkdir -p $(PART_EQ)/in
	$(call run_logged,$(SYNTH) ref --top htf_part --lib $(CELL_SLOW) --lib $(LANE_SLOW) -o $(PART_EQ)/in/ref.v --findings $(PART_EQ)/in/findings.txt $(PART_EQ_REF_RTL),$(PART_BUILD)/logs/5_reference.log,equivalence reference)
	@cp $(PART_NETLIST) $(PART_EQ)/in/net.v
	@sed -e 's|@SLOW_CELL_LIB@|$(CELL_SLOW)|; s|@SLOW_MACRO_LIB@|$(LANE_SLOW)|; s|@STAGES@|$(shell readlink -f $(PART_BUILD))/synth/stages|; s|@THREADS@|$(THREADS)|' tools/equiv_part.yaml > $(PART_EQ)/job.yaml
	$(call run_logged,cd $(PART_EQ) && $(EQUIV) --config job.yaml,$(CURDIR)/$(PART_BUILD)/logs/5_equivalence.log,equivalence)
	@tail -1 $(PART_BUILD)/logs/5_equivalence.log
	@touch $@

# Partition equivalence, global placement netlist against the RTL
# The scan flops are stitched by then, so the job of the synthesis check is
# reused with scan_en held at 0. The scan outputs, which the RTL ties low, are
# taken off the reference and off a copy of the netlist.
PART_GPLACE_EQ = $(shell readlink -f $(PART_BUILD))/eq_gplace
$(PART_BUILD)/eq_gplace/equivalent: $(PART_BUILD)/3_1_gplace.odb tools/equiv_part.yaml
	@rm -rf $(PART_GPLACE_EQ) && mkdir -p $(PART_GPLACE_EQ)/in
	$(call run_logged,$(SYNTH) ref --top htf_part --lib $(CELL_SLOW) --lib $(LANE_SLOW) --remove-port scan_out -o $(PART_GPLACE_EQ)/in/ref.v --findings $(PART_GPLACE_EQ)/in/findings.txt $(PART_RTL),$(PART_BUILD)/logs/3_2_reference.log,equivalence reference after global placement)
	@perl -0777 -pe 's/,\s*scan_out\s*\)/)/; s/\(\s*scan_out\s*,/(/; s/,\s*scan_out\s*,/,/; s/\boutput\s+\[3:0\]\s+scan_out;/wire [3:0] scan_out;/' $(PART_BUILD)/3_1_gplace.v > $(PART_GPLACE_EQ)/in/net.v
	@sed -e 's|@SLOW_CELL_LIB@|$(CELL_SLOW)|; s|@SLOW_MACRO_LIB@|$(LANE_SLOW)|; s|@STAGES@|$(shell readlink -f $(PART_BUILD))/synth/stages|; s|@THREADS@|$(THREADS)|; s|^mode: replace$$|mode: replace\nconstants: {scan_en: 0}|' tools/equiv_part.yaml > $(PART_GPLACE_EQ)/job.yaml
	$(call run_logged,cd $(PART_GPLACE_EQ) && $(EQUIV) --config job.yaml,$(CURDIR)/$(PART_BUILD)/logs/3_2_equivalence.log,equivalence after global placement)
	@tail -1 $(PART_BUILD)/logs/3_2_equivalence.log
	@touch $@

# Floorplan and scan check on a saved database
define check_floorplan
	$(call run_logged,CHECK_DB=$(1) CHECK_FLOW=$(2) $(PNR) scripts/check_floorplan.tcl,$(3),floorplan check)
	@grep -h "^  \|^check floorplan:" $(3)
endef
