# Metal-only change tool steps

# These follow tools/tools.mk, tools/top.mk and tools/checks.mk, whose tools,
# kit paths, run_logged, level folders and extraction rules they use, and the
# change's settings of the Makefile (ECO and the ECO_* paths). Every step
# starts from the released top's final database as make rebuilds it.
# The paths are spelled out, since the change's checks run with the top's
# final database and check folder pointed at the change's.
ECO_START_DB       := $(TOP_BUILD)/7_eco.odb
ECO_START_SPEF     := $(BUILD)/checks/naivasha_htf_final_slow.spef
ECO_START_SEGMENTS := $(TOP_BUILD)/scan_segments.txt
ECO_ENV = ECO_BUILD=$(abspath $(ECO_BUILD)) ECO_START_DB=$(abspath $(ECO_START_DB)) \
  ECO_START_SPEF=$(abspath $(ECO_START_SPEF)) ECO_START_SEGMENTS=$(abspath $(ECO_START_SEGMENTS)) \
  ECO_LEFS="$(TOP_LEFS)" TOP_SDC=$(abspath $(TOP_SDC)) CORNERS=slow SLOW_LIBS="$(TOP_SLOW_LIBS)" \
  THREADS=$(TOP_LATE_THREADS)

.PHONY: eco eco-edit eco-route eco-gds
eco: eco-named $(ECO_BUILD)/eco.gds
eco-edit: eco-named $(ECO_BUILD)/1_edit.odb
eco-route: eco-named $(ECO_BUILD)/3_eco.odb
eco-gds: eco-named $(ECO_BUILD)/eco.gds

$(ECO_BUILD)/edit.inputs: $(ECO_START_DB) $(ECO_START_SPEF) FORCE
	$(call stamp,$(ECO_START_DB) $(ECO_START_SPEF) $(ECO_START_SEGMENTS) $(TOP_SDC) flow/common/corners.tcl flow/common/spares.tcl flow/top/eco_lib.tcl $(ECO_EDIT) tools/eco.mk)

$(ECO_BUILD)/route.inputs: $(ECO_BUILD)/1_edit.odb FORCE
	$(call stamp,$(ECO_BUILD)/1_edit.def $(ECO_BUILD)/changed_nets.txt flow/top/eco_route.tcl flow/top/eco_splice.py flow/top/eco_final.tcl tools/eco.mk)

$(ECO_BUILD)/gds.inputs: $(ECO_BUILD)/3_eco.odb $(PART_GDS) FORCE
	$(call stamp,$(ECO_BUILD)/3_eco.def $(PART_GDS) $(TOP_PART_LEF) flow/top/gds.py tools/top.mk)

# Rewire the spares on the released database
$(ECO_BUILD)/1_edit.odb: $(ECO_BUILD)/edit.inputs
	$(call run_logged,$(ECO_ENV) $(PNR) $(ECO_EDIT),$(ECO_BUILD)/logs/1_edit.log,$(ECO) edit)
	@grep -h "^$(ECO): \([0-9]* spare\|[0-9]* nets\|edit written\)" $(ECO_BUILD)/logs/1_edit.log

# Route the changed nets with every other net held, splice and check
$(ECO_BUILD)/3_eco.odb: $(ECO_BUILD)/route.inputs
	$(call run_logged,$(ECO_ENV) $(PNR) flow/top/eco_route.tcl,$(ECO_BUILD)/logs/2_route.log,eco route)
	@grep -h "^eco route:\|^Violations left" $(ECO_BUILD)/logs/2_route.log
	$(call run_logged,python3 flow/top/eco_splice.py $(ECO_BUILD)/1_edit.def $(ECO_BUILD)/2_route.def $(ECO_BUILD)/changed_nets.txt $(ECO_BUILD)/3_eco.def,$(ECO_BUILD)/logs/3_splice.log,eco splice)
	@grep -h "^eco splice:" $(ECO_BUILD)/logs/3_splice.log
	$(call run_logged,$(ECO_ENV) $(PNR) flow/top/eco_final.tcl,$(ECO_BUILD)/logs/3_final.log,eco final)
	@grep -h "^eco final:\|Number of violations" $(ECO_BUILD)/logs/3_final.log

# GDS of the change
$(ECO_BUILD)/eco.gds: $(ECO_BUILD)/gds.inputs
	$(call run_logged,$(TOP_ENV) TOP_DEF=$(abspath $(ECO_BUILD)/3_eco.def) TOP_GDS=$(abspath $@) CELL_GDS="$(TOP_GDS_FILES)" $(PYTHON_EXE) flow/top/gds.py,$(ECO_BUILD)/logs/4_gds.log,eco gds)
	@grep -h "^gds:" $(ECO_BUILD)/logs/4_gds.log

# Netlist and parasitics of the change, for the hand-off and the checks
ifneq ($(abspath $(CHECK_BUILD)),$(abspath $(ECO_CHECKS)))
$(ECO_CHECKS)/naivasha_htf_final.v: $(ECO_BUILD)/3_eco.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	$(call write_netlist,$<,$@)

$(ECO_CHECKS)/naivasha_htf_final_slow.spef: $(ECO_BUILD)/3_eco.odb $(EXTRACT_FILES)
	@mkdir -p $(@D)
	$(call extract_spef,$(ECO_BUILD)/3_eco.def,$(ECO_CHECKS)/naivasha_htf_final,$(TOP_LEFS))
endif

# Dont-touch marks of the spares on both levels' final databases
.PHONY: dont-touch
dont-touch: $(PART_BUILD)/final.odb $(TOP_FINAL_INPUT)
	$(call run_logged,CHECK_DB=$(PART_BUILD)/final.odb $(PNR) scripts/check_dont_touch.tcl,$(CHECK_BUILD)/logs/dont_touch_part.log,dont_touch partition)
	@grep -h "^dont_touch:" $(CHECK_BUILD)/logs/dont_touch_part.log
	$(call run_logged,CHECK_DB=$(TOP_FINAL_DB) $(PNR) scripts/check_dont_touch.tcl,$(CHECK_BUILD)/logs/dont_touch_top.log,dont_touch top)
	@grep -h "^dont_touch:" $(CHECK_BUILD)/logs/dont_touch_top.log
