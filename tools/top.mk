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

# From the tree on, both corners and eight threads
TOP_FAST_LIBS := $(CELL_FAST) $(foreach macro,$(TOP_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib) \
  $(PART_BUILD)/views/htf_part_fast.lib
TOP_LATE_THREADS := 8
TOP_LATE_ENV = $(TOP_ENV) CORNERS="slow fast" FAST_LIBS="$(TOP_FAST_LIBS)" \
  TOP_PART_LIB=$(abspath $(TOP_PART_LIB)) THREADS=$(TOP_LATE_THREADS)
TOP_LATE_FLOW := $(TOP_FLOW) $(PART_BUILD)/views/htf_part_fast.lib flow/part/stages.tcl flow/top/stages.tcl

.PHONY: synth-top equiv-top floorplan-top pdn-top place-top cts-top route-top eco-top gds-top gds-eco-top clean-top

synth-top: $(TOP_NETLIST)
equiv-top: $(TOP_BUILD)/eq/equivalent
floorplan-top: $(TOP_BUILD)/2_1_floorplan.odb
pdn-top: $(TOP_BUILD)/2_2_pdn.odb
place-top: $(TOP_BUILD)/3_place.odb
cts-top: $(TOP_BUILD)/4_cts.odb
route-top: $(TOP_BUILD)/final.odb
eco-top: $(TOP_BUILD)/7_eco.odb
gds-top: $(TOP_BUILD)/final.gds $(TOP_BUILD)/eco.gds
gds-eco-top: $(TOP_BUILD)/eco.gds

$(TOP_BUILD)/synth.inputs: $(PART_VIEWS) FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) $(TOP_PART_LIB) tools/top.mk tools/synth_top.tcl)

$(TOP_BUILD)/floorplan.inputs: $(TOP_NETLIST) FORCE
	$(call stamp,$(TOP_NETLIST) $(TOP_SDC) $(TOP_PART_LEF) $(TOP_PART_LIB) $(TOP_FLOW) flow/top/floorplan.tcl)

$(TOP_BUILD)/pdn.inputs: $(TOP_BUILD)/2_1_floorplan.odb FORCE
	$(call stamp,$(TOP_BUILD)/2_1_floorplan.odb $(TOP_FLOW) flow/top/pdn.tcl)

$(TOP_BUILD)/place.inputs: $(TOP_BUILD)/2_2_pdn.odb FORCE
	$(call stamp,$(TOP_BUILD)/2_2_pdn.odb $(TOP_SDC) $(TOP_FLOW) flow/part/scan_swap.tcl flow/top/scan_stitch.tcl flow/top/reset_tree.tcl flow/top/place.tcl flow/top/spares.tcl flow/common/spares.tcl)

$(TOP_BUILD)/cts.inputs: $(TOP_BUILD)/3_place.odb FORCE
	$(call stamp,$(TOP_BUILD)/3_place.odb $(TOP_SDC) $(TOP_LATE_FLOW) flow/top/rails.tcl flow/top/clock_trunk.tcl flow/top/cts.tcl)

$(TOP_BUILD)/route.inputs: $(TOP_BUILD)/4_cts.odb FORCE
	$(call stamp,$(TOP_BUILD)/4_cts.odb $(TOP_SDC) $(TOP_LATE_FLOW) flow/common/parasitics.tcl flow/top/route.tcl)

$(TOP_BUILD)/eco.inputs: $(TOP_BUILD)/final.odb FORCE
	$(call stamp,$(TOP_BUILD)/final.odb $(TOP_SDC) $(TOP_LATE_FLOW) flow/top/eco.tcl scripts/extract_spef.tcl flow/common/parasitics.tcl scripts/report_timing.tcl)

$(TOP_BUILD)/gds.inputs: $(TOP_BUILD)/final.odb $(PART_GDS) FORCE
	$(call stamp,$(TOP_BUILD)/final.def $(PART_GDS) $(TOP_PART_LEF) flow/top/gds.py tools/top.mk)

$(TOP_BUILD)/gds_eco.inputs: $(TOP_BUILD)/7_eco.odb $(PART_GDS) FORCE
	$(call stamp,$(TOP_BUILD)/7_eco.def $(PART_GDS) $(TOP_PART_LEF) flow/top/gds.py tools/top.mk)

# Top synthesis, with the partition as a black box timed by its slow view
$(TOP_NETLIST): $(TOP_BUILD)/synth.inputs
	$(call run_logged,$(TOP_ENV) TOP_SYNTH_DIR=$(abspath $(TOP_BUILD)/synth) TOP_RTL="$(TOP_RTL)" $(SYNTH) tools/synth_top.tcl,$(TOP_BUILD)/logs/1_synth.log,top synthesis)
	@grep -h "FLOW-040" $(TOP_BUILD)/logs/1_synth.log || true

# Top equivalence, synthesis netlist against the RTL
# The partitions and SRAMs are compared at their pins through their slow
# Liberty views, because the stage files name htf_part and only a library can
# define it for the checker. The scan outputs are taken off the reference and
# a copy of the netlist, and scan_en is held at 0, as in the partition's job
# after global placement. TOP_EQ_NETLIST can name another netlist to check.
TOP_EQ         = $(shell readlink -f $(TOP_BUILD))/eq
TOP_EQ_NETLIST ?= $(TOP_NETLIST)
TOP_EQ_REF_RTL ?= $(TOP_RTL)
comma          := ,
TOP_EQ_LIBS     = $(subst ' ','$(comma) ',$(patsubst %,'%',$(shell readlink -f $(TOP_SLOW_LIBS))))
$(TOP_BUILD)/eq/equivalent: $(TOP_EQ_NETLIST) tools/equiv_top.yaml
	@rm -rf $(TOP_EQ) && mkdir -p $(TOP_EQ)/in
	$(call run_logged,$(SYNTH) ref --top naivasha_htf --lib $(CELL_SLOW) $(foreach macro,$(TOP_MACROS),--lib $(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib) --blackbox htf_part --remove-port scan_out -o $(TOP_EQ)/in/ref.v --findings $(TOP_EQ)/in/findings.txt $(TOP_EQ_REF_RTL),$(TOP_BUILD)/logs/1_reference.log,top equivalence reference)
	@perl -0777 -pe 's/,\s*scan_out\s*,/,/; s/\boutput\s+\[15:0\]\s+scan_out;/wire [15:0] scan_out;/' $(TOP_EQ_NETLIST) > $(TOP_EQ)/in/net.v
	@sed -e "s|@LIBS@|$(TOP_EQ_LIBS)|; s|@STAGES@|$(shell readlink -f $(TOP_BUILD))/synth/stages|; s|@THREADS@|$(THREADS)|" tools/equiv_top.yaml > $(TOP_EQ)/job.yaml
	$(call run_logged,cd $(TOP_EQ) && $(EQUIV) --config job.yaml,$(CURDIR)/$(TOP_BUILD)/logs/1_equivalence.log,top equivalence)
	@tail -1 $(TOP_BUILD)/logs/1_equivalence.log
	@touch $@

# Top synthesis against another synthesis netlist of the same function
# TOP_EQ_OTHER names it, such as release 1.7's synthesis of the RTL with ECO 1
# patched in, which the folded sources must equal. Both netlists drop
# scan_out, as the reference does above.
TOP_EQ_OTHER ?=
TOP_EQ_N      = $(shell readlink -f $(TOP_BUILD))/eq_netlist
.PHONY: equiv-top-netlist
equiv-top-netlist: $(TOP_NETLIST) tools/equiv_top.yaml
	@if [ ! -f "$(TOP_EQ_OTHER)" ]; then echo "top netlist equivalence: FAIL, TOP_EQ_OTHER '$(TOP_EQ_OTHER)' is no file"; exit 1; fi
	@rm -rf $(TOP_EQ_N) && mkdir -p $(TOP_EQ_N)/in
	@perl -0777 -pe 's/,\s*scan_out\s*,/,/; s/\boutput\s+\[15:0\]\s+scan_out;/wire [15:0] scan_out;/' $(TOP_EQ_OTHER) > $(TOP_EQ_N)/in/ref.v
	@perl -0777 -pe 's/,\s*scan_out\s*,/,/; s/\boutput\s+\[15:0\]\s+scan_out;/wire [15:0] scan_out;/' $(TOP_NETLIST) > $(TOP_EQ_N)/in/net.v
	@sed -e "s|@LIBS@|$(TOP_EQ_LIBS)|; s|@STAGES@|$(shell readlink -f $(TOP_BUILD))/synth/stages|; s|@THREADS@|$(THREADS)|" tools/equiv_top.yaml > $(TOP_EQ_N)/job.yaml
	$(call run_logged,cd $(TOP_EQ_N) && $(EQUIV) --config job.yaml,$(CURDIR)/$(TOP_BUILD)/logs/1_equivalence_netlist.log,top netlist equivalence)
	@tail -1 $(TOP_BUILD)/logs/1_equivalence_netlist.log

# Top floorplan, power grid and placement
$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/floorplan.inputs
	$(call run_logged,$(TOP_ENV) $(PNR) flow/top/floorplan.tcl,$(TOP_BUILD)/logs/2_1_floorplan.log,top floorplan)

$(TOP_BUILD)/2_2_pdn.odb: $(TOP_BUILD)/pdn.inputs
	$(call run_logged,$(TOP_ENV) $(PNR) flow/top/pdn.tcl,$(TOP_BUILD)/logs/2_2_pdn.log,top power grid)

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/place.inputs
	$(call run_logged,$(TOP_ENV) $(PNR) flow/top/place.tcl,$(TOP_BUILD)/logs/3_place.log,top placement)
	@grep -h "^place:" $(TOP_BUILD)/logs/3_place.log

# Top clock tree, with setup and hold repair at both corners
$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/cts.inputs
	$(call run_logged,$(TOP_LATE_ENV) $(PNR) flow/top/cts.tcl,$(TOP_BUILD)/logs/4_cts.log,top clock tree)
	@grep -h "^cts:" $(TOP_BUILD)/logs/4_cts.log

# Top global and detailed route, antennas and fill
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/route.inputs
	$(call run_logged,$(TOP_LATE_ENV) $(PNR) flow/top/route.tcl,$(TOP_BUILD)/logs/5_route.log,top route)
	@grep -h "^route:" $(TOP_BUILD)/logs/5_route.log
	@grep -h "^Total  " $(TOP_BUILD)/logs/5_route.log | sed 's/^Total */route: global route resources, demand, usage, overflow H \/ V \/ total: /'
	@grep -h "Number of violations" $(TOP_BUILD)/logs/5_route.log | tail -1 | sed 's/.*=/route: router violations left:/'

# Top hold ECO in shift, on the routed design
# The repair session holds all three modes, and the stage's report times
# each mode and corner in a session of its own on the extracted ECO, as
# sign-off and make timing-top do, since a shared session sets the port
# budgets of a mode by the order the modes are read in. The six sessions
# run side by side.
TOP_ECO_SPEF := $(TOP_BUILD)/parasitics/7_eco
define eco_report
	$(call run_logged,SPEF_DEF=$(TOP_BUILD)/7_eco.def SPEF_PREFIX=$(TOP_ECO_SPEF) SPEF_LEFS="$(TOP_LEFS)" SPEF_RULES=$(RC_RULES) KIT_TECH_LEF=$(KIT_TECH_LEF) $(OPENROAD) scripts/extract_spef.tcl,$(TOP_BUILD)/logs/7_eco_spef.log,top eco extraction)
	@failed=""; \
	for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	  case $$corner in slow) libs="$(TOP_LIBS_slow)";; fast) libs="$(TOP_LIBS_fast)";; esac; \
	  REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_LIBS="$$libs" REPORT_LEFS="$(TOP_LEFS)" \
	    REPORT_DEF=$(TOP_BUILD)/7_eco.def REPORT_SPEF=$(TOP_ECO_SPEF)_$$corner.spef REPORT_SDC=$(TOP_SDC) \
	    REPORT_OUT=$(TOP_BUILD)/reports/7_eco_$${mode}_$$corner.rpt \
	    $(OPENROAD) scripts/report_timing.tcl > $(TOP_BUILD)/logs/7_eco_$${mode}_$$corner.log 2>&1 & \
	done; done; wait; \
	for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	  log=$(TOP_BUILD)/logs/7_eco_$${mode}_$$corner.log; \
	  if grep -q "^timing: " $$log; then grep -h "^timing: " $$log | sed 's/^timing:/eco: report/'; else tail -20 $$log; fi; \
	  grep -q "^timing: .* setup .* hold " $$log && ! grep -q "FAIL" $$log || failed="$$failed $$mode/$$corner"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "eco: report FAIL in$$failed"; exit 1; fi
endef

$(TOP_BUILD)/7_eco.odb: $(TOP_BUILD)/eco.inputs
	$(call run_logged,$(TOP_LATE_ENV) $(PNR) flow/top/eco.tcl,$(TOP_BUILD)/logs/7_eco.log,top eco)
	@grep -h "^eco:" $(TOP_BUILD)/logs/7_eco.log
	@grep -h "Number of violations" $(TOP_BUILD)/logs/7_eco.log | tail -1 | sed 's/.*=/eco: router violations left:/'
	$(eco_report)

# Top GDS, the routed design with the partitions', SRAMs' and cells' layouts
TOP_GDS_FILES := $(CELL_GDS) $(foreach macro,$(TOP_MACROS),$(SRAM_DIR)/gds/$(macro).gds) $(PART_GDS)
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.inputs
	$(call run_logged,$(TOP_ENV) CELL_GDS="$(TOP_GDS_FILES)" $(PYTHON_EXE) flow/top/gds.py,$(TOP_BUILD)/logs/6_gds.log,top gds)
	@grep -h "^gds:" $(TOP_BUILD)/logs/6_gds.log

# Top GDS of the ECO, which sign-off reads
$(TOP_BUILD)/eco.gds: $(TOP_BUILD)/gds_eco.inputs
	$(call run_logged,$(TOP_ENV) TOP_DEF=$(abspath $(TOP_BUILD)/7_eco.def) TOP_GDS=$(abspath $@) CELL_GDS="$(TOP_GDS_FILES)" $(PYTHON_EXE) flow/top/gds.py,$(TOP_BUILD)/logs/7_eco_gds.log,top eco gds)
	@grep -h "^gds:" $(TOP_BUILD)/logs/7_eco_gds.log

clean-top:
	rm -rf $(TOP_BUILD)
