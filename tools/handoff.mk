# Hand-off views

# These follow tools/tools.mk, tools/top.mk and tools/checks.mk, whose tools,
# kit paths, run_logged, level folders and extraction rules they use.
HANDOFF         ?= $(BUILD)/handoff
HANDOFF_WORK    ?= $(BUILD)/handoff_work
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func mbist shift

# Final databases of both levels
# The top's come from a metal-only change when ECO names one, and from the
# released top's final database otherwise.
ifneq ($(ECO),)
HANDOFF_TOP_DB     ?= $(ECO_BUILD)/3_eco.odb
HANDOFF_TOP_GDS    ?= $(ECO_BUILD)/eco.gds
HANDOFF_TOP_CHECKS ?= $(ECO_CHECKS)
HANDOFF_MASK_LIST  ?= $(ECO_BUILD)/mask_list.txt
else
HANDOFF_TOP_DB     ?= $(TOP_FINAL_DB)
HANDOFF_TOP_GDS    ?= $(TOP_BUILD)/eco.gds
HANDOFF_TOP_CHECKS ?= $(CHECK_BUILD)
HANDOFF_MASK_LIST  ?=
endif
HANDOFF_TOP_DEF    ?= $(basename $(HANDOFF_TOP_DB)).def
HANDOFF_PART_DB    ?= $(PART_BUILD)/final.odb
HANDOFF_PART_DEF   ?= $(basename $(HANDOFF_PART_DB)).def
HANDOFF_PART_GDS   ?= $(PART_GDS)
HANDOFF_PART_VIEWS ?= $(PART_BUILD)/views

# Libraries of each corner
HANDOFF_CELL_LIB_slow := $(CELL_SLOW)
HANDOFF_CELL_LIB_typ  := $(CELL_TYP)
HANDOFF_CELL_LIB_fast := $(CELL_FAST)
HANDOFF_SRAM_slow := slow_1p08V_125C
HANDOFF_SRAM_typ  := typ_1p20V_25C
HANDOFF_SRAM_fast := fast_1p32V_m55C
handoff_top_libs = $(HANDOFF_CELL_LIB_$(1)) \
  $(foreach macro,$(TOP_MACROS),$(SRAM_DIR)/lib/$(macro)_$(HANDOFF_SRAM_$(1)).lib) \
  $(HANDOFF_PART_VIEWS)/htf_part_$(1).lib
handoff_part_libs = $(HANDOFF_CELL_LIB_$(1)) $(SRAM_DIR)/lib/$(LANE_MACRO)_$(HANDOFF_SRAM_$(1)).lib
HANDOFF_TOP_LIBS  = SLOW_LIBS="$(call handoff_top_libs,slow)" TYP_LIBS="$(call handoff_top_libs,typ)" \
  FAST_LIBS="$(call handoff_top_libs,fast)"
HANDOFF_PART_LIBS = SLOW_LIBS="$(call handoff_part_libs,slow)" TYP_LIBS="$(call handoff_part_libs,typ)" \
  FAST_LIBS="$(call handoff_part_libs,fast)"

HANDOFF_VIEWS := \
  $(HANDOFF)/naivasha_htf.gds $(HANDOFF)/htf_part.gds \
  $(HANDOFF)/naivasha_htf.lef $(HANDOFF)/htf_part.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/naivasha_htf_$(corner).lib $(HANDOFF)/htf_part_$(corner).lib) \
  $(HANDOFF)/naivasha_htf_flat.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/naivasha_htf_$(corner).spef $(HANDOFF)/htf_part_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/naivasha_htf_$(mode).sdc $(HANDOFF)/htf_part_$(mode).sdc) \
  $(HANDOFF)/pin_order.rst $(if $(ECO),$(HANDOFF)/mask_list.txt)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	@$(PYTHON_EXE) scripts/handoff/manifest.py $(HANDOFF) $(if $(ECO),--mask-list)
	@echo "handoff: views in $(HANDOFF)"

# GDS of both levels
$(HANDOFF)/naivasha_htf.gds: $(HANDOFF_TOP_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/htf_part.gds: $(HANDOFF_PART_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Abstracts, each read back beside the technology LEF alone
define handoff_check_lef
	$(call run_logged,HANDOFF_LEF=$(1) HANDOFF_CELL=$(2) HANDOFF_PORTS=$$(awk '/^PINS /{print $$2; exit}' $(3)) $(PNR) scripts/handoff/check_lef.tcl,$(HANDOFF_WORK)/logs/check_$(notdir $(1)).log,read-back $(notdir $(1)))
	@grep -h "^lef check:" $(HANDOFF_WORK)/logs/check_$(notdir $(1)).log
endef

$(HANDOFF)/naivasha_htf.lef: $(HANDOFF_TOP_DB) scripts/handoff/abstract.tcl scripts/handoff/check_lef.tcl
	$(call run_logged,HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_LEF=$@ $(PNR) scripts/handoff/abstract.tcl,$(HANDOFF_WORK)/logs/naivasha_htf.lef.log,abstract naivasha_htf)
	@grep -h "^abstract:" $(HANDOFF_WORK)/logs/naivasha_htf.lef.log
	$(call handoff_check_lef,$@,naivasha_htf,$(HANDOFF_TOP_DEF))

$(HANDOFF)/htf_part.lef: $(HANDOFF_PART_VIEWS)/htf_part.lef scripts/handoff/check_lef.tcl
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_check_lef,$@,htf_part,$(HANDOFF_PART_DEF))

# Parasitics of both levels at every corner
# The extraction writes every corner's file at once, as sign-off extracts.
$(HANDOFF)/naivasha_htf_%.spef: $(HANDOFF_TOP_CHECKS)/naivasha_htf_final_slow.spef
	@mkdir -p $(@D)
	cp $(HANDOFF_TOP_CHECKS)/naivasha_htf_final_$*.spef $@

$(HANDOFF)/htf_part_%.spef: $(PART_FINAL_SPEF)
	@mkdir -p $(@D)
	cp $(CHECK_BUILD)/htf_part_final_$*.spef $@

# Timing views, one session for each corner
$(HANDOFF)/naivasha_htf_%.lib: $(HANDOFF)/naivasha_htf_%.spef $(HANDOFF_TOP_DB) $(HANDOFF_PART_VIEWS)/htf_part.lef $(TOP_SDC) flow/common/corners.tcl scripts/handoff/timing_view.tcl
	$(call run_logged,CORNERS=$* $(HANDOFF_TOP_LIBS) THREADS=$(HANDOFF_THREADS) HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_SPEF=$< HANDOFF_SDC=$(TOP_SDC) HANDOFF_LIB=$@ $(PNR) scripts/handoff/timing_view.tcl,$(HANDOFF_WORK)/logs/$(notdir $@).log,timing view $(notdir $@))
	@grep -h "^timing view:" $(HANDOFF_WORK)/logs/$(notdir $@).log

$(HANDOFF)/htf_part_%.lib: $(HANDOFF_PART_VIEWS)/htf_part.lef
	@mkdir -p $(@D)
	cp $(HANDOFF_PART_VIEWS)/htf_part_$*.lib $@

# Flat netlist, the partition's final netlist with the top's
$(HANDOFF_WORK)/naivasha_htf.v: $(HANDOFF_TOP_DB) scripts/write_netlist.tcl
	$(call run_logged,NETLIST_DB=$< NETLIST_OUT=$@ $(PNR) scripts/write_netlist.tcl,$(HANDOFF_WORK)/logs/naivasha_htf.v.log,netlist naivasha_htf)

$(HANDOFF_WORK)/htf_part.v: $(HANDOFF_PART_DB) scripts/write_netlist.tcl
	$(call run_logged,NETLIST_DB=$< NETLIST_OUT=$@ $(PNR) scripts/write_netlist.tcl,$(HANDOFF_WORK)/logs/htf_part.v.log,netlist htf_part)

$(HANDOFF)/naivasha_htf_flat.v: $(HANDOFF_WORK)/naivasha_htf.v $(HANDOFF_WORK)/htf_part.v scripts/handoff/flat_netlist.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/handoff/flat_netlist.py --top $(HANDOFF_WORK)/naivasha_htf.v --part $(HANDOFF_WORK)/htf_part.v \
	  --macros $(TOP_MACROS) --out $@

# Plain constraints of every mode, each read back in a fresh session
# Both sessions time the slow corner, and the read-back fails on any message
# from the plain file or on a slack that moved.
define handoff_sdc
	$(call run_logged,$(2) THREADS=$(HANDOFF_THREADS) HANDOFF_DB=$(1) HANDOFF_SPEF=$(3) HANDOFF_SDC=$(4) HANDOFF_MODE=$(5) HANDOFF_OUT=$(6) HANDOFF_SLACK=$(HANDOFF_WORK)/$(notdir $(6)).slack $(PNR) scripts/handoff/write_sdc.tcl,$(HANDOFF_WORK)/logs/$(notdir $(6)).log,constraints $(notdir $(6)))
	@grep -h "^write sdc:" $(HANDOFF_WORK)/logs/$(notdir $(6)).log
	$(call run_logged,$(2) THREADS=$(HANDOFF_THREADS) HANDOFF_DB=$(1) HANDOFF_SPEF=$(3) HANDOFF_MODE=$(5) HANDOFF_OUT=$(6) HANDOFF_SLACK=$(HANDOFF_WORK)/$(notdir $(6)).slack $(PNR) scripts/handoff/check_sdc.tcl,$(HANDOFF_WORK)/logs/check_$(notdir $(6)).log,read-back $(notdir $(6)))
	@grep -h "^sdc check:" $(HANDOFF_WORK)/logs/check_$(notdir $(6)).log
endef

$(HANDOFF)/naivasha_htf_%.sdc: $(HANDOFF)/naivasha_htf_slow.spef $(HANDOFF_TOP_DB) $(HANDOFF_PART_VIEWS)/htf_part.lef $(TOP_SDC) flow/common/corners.tcl scripts/handoff/write_sdc.tcl scripts/handoff/check_sdc.tcl
	$(call handoff_sdc,$(HANDOFF_TOP_DB),$(HANDOFF_TOP_LIBS),$<,$(TOP_SDC),$*,$@)

$(HANDOFF)/htf_part_%.sdc: $(HANDOFF)/htf_part_slow.spef $(HANDOFF_PART_DB) $(PART_SDC) flow/common/corners.tcl scripts/handoff/write_sdc.tcl scripts/handoff/check_sdc.tcl
	$(call handoff_sdc,$(HANDOFF_PART_DB),$(HANDOFF_PART_LIBS),$<,$(PART_SDC),$*,$@)

# Mask list of a metal-only change against the released top
$(HANDOFF)/mask_list.txt: $(HANDOFF_MASK_LIST)
	@mkdir -p $(@D)
	cp $< $@

# Pin order of both levels, checked against the specification
$(HANDOFF)/pin_order.rst: $(HANDOFF_TOP_DB) $(HANDOFF_PART_DB) scripts/handoff/pin_table.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/handoff/pin_table.py --top-def $(HANDOFF_TOP_DEF) --part-def $(HANDOFF_PART_DEF) --out $@
