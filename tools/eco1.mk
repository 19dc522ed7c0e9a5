# ECO 1 tool steps

# These follow tools/tools.mk, tools/top.mk and tools/checks.mk, whose tools,
# kit paths, run_logged, level folders and extraction rules they use, and the
# ECO settings of the Makefile. Every step starts from the released top's
# final database as make rebuilds it.
# The paths are spelled out, since the ECO's checks run with the top's
# final database and check folder pointed at the ECO's.
ECO1_START_DB       := $(TOP_BUILD)/7_eco.odb
ECO1_START_SPEF     := $(BUILD)/checks/naivasha_htf_final_slow.spef
ECO1_START_SEGMENTS := $(TOP_BUILD)/scan_segments.txt
ECO1_ENV = ECO_BUILD=$(abspath $(ECO1_BUILD)) ECO_START_DB=$(abspath $(ECO1_START_DB)) \
  ECO_START_SPEF=$(abspath $(ECO1_START_SPEF)) ECO_START_SEGMENTS=$(abspath $(ECO1_START_SEGMENTS)) \
  ECO_LEFS="$(TOP_LEFS)" TOP_SDC=$(abspath $(TOP_SDC)) CORNERS=slow SLOW_LIBS="$(TOP_SLOW_LIBS)" \
  THREADS=$(TOP_LATE_THREADS)

.PHONY: eco1 eco1-edit eco1-route eco1-gds
eco1: $(ECO1_BUILD)/eco1.gds
eco1-edit: $(ECO1_BUILD)/1_edit.odb
eco1-route: $(ECO1_BUILD)/3_eco1.odb
eco1-gds: $(ECO1_BUILD)/eco1.gds

$(ECO1_BUILD)/edit.inputs: $(ECO1_START_DB) $(ECO1_START_SPEF) FORCE
	$(call stamp,$(ECO1_START_DB) $(ECO1_START_SPEF) $(ECO1_START_SEGMENTS) $(TOP_SDC) flow/common/corners.tcl flow/common/spares.tcl flow/top/eco1_edit.tcl tools/eco1.mk)

$(ECO1_BUILD)/route.inputs: $(ECO1_BUILD)/1_edit.odb FORCE
	$(call stamp,$(ECO1_BUILD)/1_edit.def $(ECO1_BUILD)/changed_nets.txt flow/top/eco1_route.tcl flow/top/eco1_splice.py flow/top/eco1_final.tcl tools/eco1.mk)

$(ECO1_BUILD)/gds.inputs: $(ECO1_BUILD)/3_eco1.odb $(PART_GDS) FORCE
	$(call stamp,$(ECO1_BUILD)/3_eco1.def $(PART_GDS) $(TOP_PART_LEF) flow/top/gds.py tools/top.mk)

# Rewire the spares on the released database
$(ECO1_BUILD)/1_edit.odb: $(ECO1_BUILD)/edit.inputs
	$(call run_logged,$(ECO1_ENV) $(PNR) flow/top/eco1_edit.tcl,$(ECO1_BUILD)/logs/1_edit.log,eco1 edit)
	@grep -h "^eco1: \(sites\|x:\|uv:\|read bit [0-9]: enters\|STATUS\|[0-9]* spare\|[0-9]* nets\)" $(ECO1_BUILD)/logs/1_edit.log

# Route the changed nets with every other net held, splice and check
$(ECO1_BUILD)/3_eco1.odb: $(ECO1_BUILD)/route.inputs
	$(call run_logged,$(ECO1_ENV) $(PNR) flow/top/eco1_route.tcl,$(ECO1_BUILD)/logs/2_route.log,eco1 route)
	@grep -h "^eco1 route:\|^Violations left" $(ECO1_BUILD)/logs/2_route.log
	$(call run_logged,python3 flow/top/eco1_splice.py $(ECO1_BUILD)/1_edit.def $(ECO1_BUILD)/2_route.def $(ECO1_BUILD)/changed_nets.txt $(ECO1_BUILD)/3_eco1.def,$(ECO1_BUILD)/logs/3_splice.log,eco1 splice)
	@grep -h "^eco1 splice:" $(ECO1_BUILD)/logs/3_splice.log
	$(call run_logged,$(ECO1_ENV) $(PNR) flow/top/eco1_final.tcl,$(ECO1_BUILD)/logs/3_final.log,eco1 final)
	@grep -h "^eco1 final:\|Number of violations" $(ECO1_BUILD)/logs/3_final.log

# GDS of the ECO
$(ECO1_BUILD)/eco1.gds: $(ECO1_BUILD)/gds.inputs
	$(call run_logged,$(TOP_ENV) TOP_DEF=$(abspath $(ECO1_BUILD)/3_eco1.def) TOP_GDS=$(abspath $@) CELL_GDS="$(TOP_GDS_FILES)" $(PYTHON_EXE) flow/top/gds.py,$(ECO1_BUILD)/logs/4_gds.log,eco1 gds)
	@grep -h "^gds:" $(ECO1_BUILD)/logs/4_gds.log

# Netlist and parasitics of the ECO, for the hand-off and the checks
ifneq ($(abspath $(CHECK_BUILD)),$(abspath $(ECO1_CHECKS)))
$(ECO1_CHECKS)/naivasha_htf_final.v: $(ECO1_BUILD)/3_eco1.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	$(call write_netlist,$<,$@)

$(ECO1_CHECKS)/naivasha_htf_final_slow.spef: $(ECO1_BUILD)/3_eco1.odb $(EXTRACT_FILES)
	@mkdir -p $(@D)
	$(call extract_spef,$(ECO1_BUILD)/3_eco1.def,$(ECO1_CHECKS)/naivasha_htf_final,$(TOP_LEFS))
endif

# Dont-touch marks of the spares on both levels' final databases
.PHONY: dont-touch
dont-touch: $(PART_BUILD)/final.odb $(TOP_FINAL_INPUT)
	$(call run_logged,CHECK_DB=$(PART_BUILD)/final.odb $(PNR) scripts/check_dont_touch.tcl,$(CHECK_BUILD)/logs/dont_touch_part.log,dont_touch partition)
	@grep -h "^dont_touch:" $(CHECK_BUILD)/logs/dont_touch_part.log
	$(call run_logged,CHECK_DB=$(TOP_FINAL_DB) $(PNR) scripts/check_dont_touch.tcl,$(CHECK_BUILD)/logs/dont_touch_top.log,dont_touch top)
	@grep -h "^dont_touch:" $(CHECK_BUILD)/logs/dont_touch_top.log
