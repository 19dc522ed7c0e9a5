# Naivasha-HTF build

.PHONY: all ci pictures check-floorplan-part check-floorplan-part-routed check-floorplan-top check-floorplan-top-routed synth-part equiv-part equiv-gplace-part floorplan-part gplace-part place-part cts-part route-part gds-part views-part clean-part FORCE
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
PART_GDS     := $(PART_BUILD)/final.gds

# Partition stages
synth-part: $(PART_NETLIST)
equiv-part: $(PART_BUILD)/eq/equivalent
equiv-gplace-part: $(PART_BUILD)/eq_gplace/equivalent
floorplan-part: $(PART_BUILD)/2_floorplan.odb
gplace-part: $(PART_BUILD)/3_1_gplace.odb $(PART_BUILD)/3_1_gplace.constraints
place-part: $(PART_BUILD)/3_place.odb
cts-part: $(PART_BUILD)/4_cts.odb
route-part: $(PART_BUILD)/final.odb
gds-part: $(PART_GDS)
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

$(PART_BUILD)/gplace.inputs: $(PART_BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(PART_BUILD)/2_floorplan.odb $(PART_SDC) flow/common/corners.tcl flow/part/gplace.tcl flow/part/scan_stitch.tcl tools/tools.mk)

$(PART_BUILD)/place.inputs: $(PART_BUILD)/3_1_gplace.odb FORCE
	$(call stamp,$(PART_BUILD)/3_1_gplace.odb $(PART_SDC) flow/common/corners.tcl flow/part/place.tcl flow/part/spares.tcl flow/common/spares.tcl tools/tools.mk)

$(PART_BUILD)/cts.inputs: $(PART_BUILD)/3_place.odb FORCE
	$(call stamp,$(PART_BUILD)/3_place.odb $(PART_SDC) flow/common/corners.tcl flow/part/cts.tcl flow/part/macro_clock.tcl flow/part/stages.tcl tools/tools.mk)

$(PART_BUILD)/route.inputs: $(PART_BUILD)/4_cts.odb FORCE
	$(call stamp,$(PART_BUILD)/4_cts.odb $(PART_SDC) flow/common/corners.tcl flow/part/route.tcl flow/part/stages.tcl tools/tools.mk)

$(PART_BUILD)/gds.inputs: $(PART_BUILD)/final.odb FORCE
	$(call stamp,$(PART_BUILD)/final.def flow/part/gds.py tools/tools.mk)

PART_VIEW_SPEF := $(BUILD)/checks/htf_part_final
$(PART_BUILD)/views.inputs: $(PART_BUILD)/final.odb $(PART_VIEW_SPEF)_slow.spef FORCE
	$(call stamp,$(PART_BUILD)/final.odb $(PART_VIEW_SPEF)_slow.spef $(PART_VIEW_SPEF)_fast.spef $(PART_VIEW_SPEF)_typ.spef $(PART_SDC) flow/common/corners.tcl flow/part/views.tcl tools/tools.mk)

# Partition GDS, the routed design with the kit's cell and macro layouts
$(PART_GDS): $(PART_BUILD)/gds.inputs
	$(call run_logged,$(PART_ENV) CELL_GDS="$(CELL_GDS) $(LANE_GDS)" $(PYTHON_EXE) flow/part/gds.py,$(PART_BUILD)/logs/6_gds.log,gds)
	@grep -h "^gds:" $(PART_BUILD)/logs/6_gds.log

include tools/tools.mk
include tools/top.mk
include tools/checks.mk

# Clock plan of both levels at each corner
# Each macro's lead on the registers' mean and the port registers' spread,
# on the extracted layout, in a session for each level and corner. The
# partition's macros must lead by at least CLOCK_PLAN_LEAD at the slow
# corner, where the read-data paths bind; at the fast corner every delay,
# the lead with them, is about half as long.
CLOCK_PLAN_LEAD ?= 0.2
.PHONY: clock-plan
clock-plan: $(PART_FINAL_SPEF) $(TOP_FINAL_SPEF) scripts/report_clock_plan.tcl
	@mkdir -p $(CHECK_BUILD)/logs $(CHECK_BUILD)/timing
	@failed=""; \
	for level in part top; do for corner in $(TIMING_CORNERS); do \
	  case $$level in \
	    part) name=htf_part; lefs="$(PART_LEFS)"; def=$(PART_BUILD)/final.def; sdc=$(PART_SDC); \
	          case $$corner in slow) libs="$(PART_LIBS_slow)";; fast) libs="$(PART_LIBS_fast)";; esac;; \
	    top)  name=naivasha_htf; lefs="$(TOP_LEFS)"; def=$(TOP_FINAL_DEF); sdc=$(TOP_SDC); \
	          case $$corner in slow) libs="$(TOP_LIBS_slow)";; fast) libs="$(TOP_LIBS_fast)";; esac;; \
	  esac; \
	  log=$(CHECK_BUILD)/logs/clock_plan_$${name}_$$corner.log; \
	  REPORT_CORNER=$$corner REPORT_LIBS="$$libs" REPORT_LEFS="$$lefs" REPORT_DEF=$$def \
	    REPORT_SPEF=$(CHECK_BUILD)/$${name}_final_$$corner.spef REPORT_SDC=$$sdc \
	    REPORT_OUT=$(CHECK_BUILD)/timing/clock_plan_$${name}_$$corner.rpt \
	    $(OPENROAD) scripts/report_clock_plan.tcl > $$log 2>&1 || failed="$$failed $$name/$$corner"; \
	  grep -h "^clock plan: " $$log | sed "s/^clock plan: /clock plan $$name: /" || tail -20 $$log; \
	  if [ $$level = part ] && [ $$corner = slow ]; then \
	    low=$$(grep -h "ahead of the registers" $$log | sed 's/.*ns, \([-0-9.]*\) to [-0-9.]* ns ahead.*/\1/' | sort -g | head -1); \
	    if [ -z "$$low" ] || ! awk -v low=$$low -v lead=$(CLOCK_PLAN_LEAD) 'BEGIN { exit !(low >= lead) }'; then \
	      echo "clock plan $$name: $$corner lead $${low:-none} ns, less than $(CLOCK_PLAN_LEAD) ns"; failed="$$failed $$name/$$corner-lead"; fi; \
	  fi; \
	done; done; \
	if [ -n "$$failed" ]; then echo "clock plan: FAIL in$$failed"; exit 1; fi; \
	echo "clock plan: PASS, every partition macro at least $(CLOCK_PLAN_LEAD) ns ahead at the slow corner"

# Reset structure of the APB bridge
# The APB side's handshake registers take the core reset only through the
# bridge's own synchronizer, and the request registers have no reset. The
# check reads the routed top with its slow parasitics, or any netlist given
# as BRIDGE_DESIGN with BRIDGE_SPEF empty.
BRIDGE_DESIGN ?= $(TOP_FINAL_DEF)
BRIDGE_SPEF   ?= $(TOP_FINAL_SPEF)
BRIDGE_OUT    ?= $(CHECK_BUILD)/timing/bridge_resets.rpt

.PHONY: bridge-resets
bridge-resets: scripts/report_bridge_resets.tcl $(BRIDGE_DESIGN) $(BRIDGE_SPEF)
	@mkdir -p $(CHECK_BUILD)/logs $(dir $(BRIDGE_OUT))
	@REPORT_LIBS="$(TOP_LIBS_slow)" REPORT_LEFS="$(TOP_LEFS)" REPORT_DESIGN=$(BRIDGE_DESIGN) \
	  REPORT_SPEF="$(BRIDGE_SPEF)" REPORT_SDC=$(TOP_SDC) REPORT_OUT=$(BRIDGE_OUT) \
	  $(OPENROAD) scripts/report_bridge_resets.tcl > $(CHECK_BUILD)/logs/bridge_resets.log 2>&1; \
	status=$$?; grep -h "^bridge resets: " $(CHECK_BUILD)/logs/bridge_resets.log || tail -20 $(CHECK_BUILD)/logs/bridge_resets.log; \
	if [ $$status -ne 0 ] || ! grep -q "^bridge resets: PASS" $(CHECK_BUILD)/logs/bridge_resets.log; then \
	  echo "bridge resets: FAIL, log in $(CHECK_BUILD)/logs/bridge_resets.log"; exit 1; fi

# Worst paths of the BIST run request in func and mbist
# The request leaves u_bist_ctrl.part_run at the top and enters each
# partition at bist_run, where it is registered. Both ends are reported in
# every mode and corner on the extracted layouts.
BIST_RUN_NETS_part := bist_run
BIST_RUN_NETS_top  := u_bist_ctrl.part_run

.PHONY: bist-run-paths
bist-run-paths: $(PART_FINAL_SPEF) $(TOP_FINAL_SPEF) scripts/report_through.tcl
	@mkdir -p $(CHECK_BUILD)/logs $(CHECK_BUILD)/timing
	@for level in part top; do \
	  case $$level in \
	    part) name=htf_part; lefs="$(PART_LEFS)"; def=$(PART_BUILD)/final.def; sdc=$(PART_SDC); nets="$(BIST_RUN_NETS_part)";; \
	    top)  name=naivasha_htf; lefs="$(TOP_LEFS)"; def=$(TOP_FINAL_DEF); sdc=$(TOP_SDC); nets="$(BIST_RUN_NETS_top)";; \
	  esac; \
	  echo "$$nets" | tr ' ' '\n' > $(CHECK_BUILD)/timing/bist_run_nets_$$name.txt; \
	  for mode in func mbist; do for corner in $(TIMING_CORNERS); do \
	    case $$level.$$corner in \
	      part.slow) libs="$(PART_LIBS_slow)";; part.fast) libs="$(PART_LIBS_fast)";; \
	      top.slow) libs="$(TOP_LIBS_slow)";; top.fast) libs="$(TOP_LIBS_fast)";; \
	    esac; \
	    REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_LIBS="$$libs" REPORT_LEFS="$$lefs" REPORT_DEF=$$def \
	      REPORT_SPEF=$(CHECK_BUILD)/$${name}_final_$$corner.spef REPORT_SDC=$$sdc \
	      REPORT_THROUGH=$(CHECK_BUILD)/timing/bist_run_nets_$$name.txt \
	      REPORT_OUT=$(CHECK_BUILD)/timing/bist_run_$${name}_$${mode}_$$corner.rpt \
	      $(OPENROAD) scripts/report_through.tcl > $(CHECK_BUILD)/logs/bist_run_$${name}_$${mode}_$$corner.log 2>&1 & \
	  done; done; \
	done; wait; \
	failed=""; \
	for name in htf_part naivasha_htf; do for mode in func mbist; do for corner in $(TIMING_CORNERS); do \
	  log=$(CHECK_BUILD)/logs/bist_run_$${name}_$${mode}_$$corner.log; \
	  rpt=$(CHECK_BUILD)/timing/bist_run_$${name}_$${mode}_$$corner.rpt; \
	  grep -h "^timing: " $$log | sed "s/^timing: /bist run $$name: /" || tail -20 $$log; \
	  if [ -f $$rpt ]; then sed "s/^/  /" $$rpt; fi; \
	  if ! grep -q "^timing: .* worst paths through" $$log || grep -q "FAIL" $$log || ! [ -f $$rpt ] || grep -q "untimed" $$rpt; then \
	    failed="$$failed $$name/$$mode/$$corner"; fi; \
	done; done; done; \
	if [ -n "$$failed" ]; then echo "bist run paths: FAIL in$$failed"; exit 1; fi; \
	echo "bist run paths: PASS, the request is timed with no negative slack in func and mbist at both levels"

# Failing endpoints by class
# Every level and the flat design run in each mode and corner in a session
# of their own, as timing-part, timing-top and flat-timing do, and each
# session lists every endpoint with negative slack. path_classes.py then
# counts the listings by class. The target fails only when a session or
# the tabulation fails, since a listing is no verdict. The inputs default
# to this build's final layouts and can be pointed at another build, such
# as release 1.7's with the core clock at 8.000 ns:
#   make path-classes PATHS_BUILD=/var/cache/naivasha-htf/rel7build \
#     PATHS_TOP_DEF=/var/cache/naivasha-htf/rel7build/eco1/3_eco1.def \
#     PATHS_TOP_CHECKS=/var/cache/naivasha-htf/rel7build/eco1/checks \
#     PATHS_PART_SDC=... PATHS_TOP_SDC=...
PATHS_BUILD      ?= $(BUILD)
PATHS_OUT        ?= $(CHECK_BUILD)/paths
PATHS_PART_DEF   ?= $(PATHS_BUILD)/part/final.def
PATHS_PART_CHECKS ?= $(PATHS_BUILD)/checks
PATHS_PART_V     ?= $(PATHS_PART_CHECKS)/htf_part_final.v
PATHS_PART_SPEF  ?= $(PATHS_PART_CHECKS)/htf_part_final
PATHS_PART_VIEWS ?= $(PATHS_BUILD)/part/views
PATHS_TOP_DEF    ?= $(PATHS_BUILD)/top/7_eco.def
PATHS_TOP_CHECKS ?= $(PATHS_BUILD)/checks
PATHS_TOP_V      ?= $(PATHS_TOP_CHECKS)/naivasha_htf_final.v
PATHS_TOP_SPEF   ?= $(PATHS_TOP_CHECKS)/naivasha_htf_final
PATHS_PART_SDC   ?= $(PART_SDC)
PATHS_TOP_SDC    ?= $(TOP_SDC)
PATHS_CLASSES    ?= scripts/path_classes.tsv

# The top reads the partition's views of the same build
PATHS_TOP_LIBS_slow := $(filter-out $(TOP_PART_LIB),$(TOP_LIBS_slow)) $(PATHS_PART_VIEWS)/htf_part_slow.lib
PATHS_TOP_LIBS_fast := $(filter-out $(PART_BUILD)/views/htf_part_fast.lib,$(TOP_LIBS_fast)) $(PATHS_PART_VIEWS)/htf_part_fast.lib
PATHS_TOP_LEFS      := $(filter-out $(TOP_PART_LEF),$(TOP_LEFS)) $(PATHS_PART_VIEWS)/htf_part.lef

# List one level or the flat design in every mode and corner
# $(1) names the listing, $(2) the library variables, $(3) the tool, and $(4)
# the inputs other than the libraries.
define endpoint_sessions
	@mkdir -p $(PATHS_OUT)
	@failed=""; \
	for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	  case $$corner in slow) libs="$($(2)_slow)";; fast) libs="$($(2)_fast)";; esac; \
	  log=$(PATHS_OUT)/$(1)_$${mode}_$$corner.log; \
	  SLACK_MODE=$$mode SLACK_CORNER=$$corner SLACK_LIBS="$$libs" $(4) \
	    SLACK_OUT=$(PATHS_OUT)/$(1)_$${mode}_$$corner.tsv \
	    $(3) scripts/endpoint_slack.tcl > $$log 2>&1 || failed="$$failed $$mode/$$corner"; \
	  grep -h "^endpoints: .*, listing in " $$log || tail -20 $$log; \
	done; done; \
	if [ -n "$$failed" ]; then echo "endpoints $(1): FAIL in$$failed"; exit 1; fi
endef

.PHONY: path-classes
path-classes: scripts/endpoint_slack.tcl scripts/path_classes.py $(PATHS_CLASSES)
	@rm -f $(PATHS_OUT)/*.tsv
	$(call endpoint_sessions,part,PART_LIBS,$(OPENROAD),SLACK_LEFS="$(PART_LEFS)" SLACK_DEF=$(PATHS_PART_DEF) \
	  SLACK_SPEF=$(PATHS_PART_SPEF)_$$corner.spef SLACK_SDC=$(PATHS_PART_SDC))
	$(call endpoint_sessions,top,PATHS_TOP_LIBS,$(OPENROAD),SLACK_LEFS="$(PATHS_TOP_LEFS)" SLACK_DEF=$(PATHS_TOP_DEF) \
	  SLACK_SPEF=$(PATHS_TOP_SPEF)_$$corner.spef SLACK_SDC=$(PATHS_TOP_SDC))
	$(call endpoint_sessions,flat,FLAT_LIBS,$(PNR),SLACK_TOP_NETLIST=$(PATHS_TOP_V) SLACK_TOP_SPEF=$(PATHS_TOP_SPEF)_$$corner.spef \
	  SLACK_PART_NETLIST=$(PATHS_PART_V) SLACK_PART_SPEF=$(PATHS_PART_SPEF)_$$corner.spef SLACK_SDC=$(PATHS_TOP_SDC))
	$(PYTHON_EXE) scripts/path_classes.py --classes $(PATHS_CLASSES) $(PATHS_OUT)/*.tsv > $(PATHS_OUT)/classes.txt
	@grep -h "failing endpoints" $(PATHS_OUT)/classes.txt
	@echo "path classes: tables in $(PATHS_OUT)/classes.txt"

# RTL changes that keep every register's function
# The synthesis of the current RTL is proved against a reference written from
# REF_COMMIT's RTL. The stamp goes afterwards, so that a later equiv-part
# proves against the current RTL again.
REF_COMMIT ?=
.PHONY: equiv-part-before
equiv-part-before:
	@if [ -z "$(REF_COMMIT)" ]; then echo "equiv before: FAIL, REF_COMMIT is empty"; exit 1; fi
	@rm -rf $(BUILD)/rtl_$(REF_COMMIT) && mkdir -p $(BUILD)/rtl_$(REF_COMMIT)/rtl
	@for file in $(PART_RTL); do git show $(REF_COMMIT):$$file > $(BUILD)/rtl_$(REF_COMMIT)/$$file || exit 1; done
	@rm -f $(PART_BUILD)/eq/equivalent
	$(MAKE) --no-print-directory equiv-part PART_EQ_REF_RTL="$(addprefix $(BUILD)/rtl_$(REF_COMMIT)/,$(PART_RTL))"
	@rm -f $(PART_BUILD)/eq/equivalent

# Metal-only changes of the released top
# A change is named by ECO (such as ECO=eco2). Its RTL and bench changes stand
# as patches in eco/$(ECO)/, applied to a copy of the released files under the
# build folder, so that the released sources and their database stay as they
# are. Its netlist edit is flow/top/$(ECO)_edit.tcl, which sources the shared
# steps of flow/top/eco_lib.tcl, and its design and sign-off files are
# designs/naivasha_htf_$(ECO).json and signoff/naivasha_htf_$(ECO).toml.
# Main names none: ECO 1 went into the sources after release 1.7, and release
# 1.7's commit rebuilds it.
ECO           ?=
ECO_BUILD     := $(BUILD)/$(or $(ECO),eco)
ECO_SRC       := $(ECO_BUILD)/src
ECO_PATCHES    = $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_SOURCES   := $(TOP_RTL) $(sort $(wildcard tb/*.sv tb/models/*.sv)) model/htf_model.sv
ECO_RTL       := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_BENCH     := $(ECO_SRC)/model/htf_model.sv $(ECO_SRC)/tb/htf_stimulus.sv $(ECO_SRC)/tb/htf_tb.sv
ECO_DESIGN     = designs/naivasha_htf_$(ECO).json
ECO_SIGNOFF    = signoff/naivasha_htf_$(ECO).toml
ECO_EDIT       = flow/top/$(ECO)_edit.tcl
ECO_TOP       := $(ECO_BUILD)/top
ECO_CHECKS    := $(ECO_BUILD)/checks

# Files of the change that a rebuild must give back
ECO_HASHED := $(ECO_TOP)/synth/naivasha_htf.v $(ECO_BUILD)/3_eco.def $(ECO_CHECKS)/naivasha_htf_final.v \
  $(foreach corner,slow typ fast,$(ECO_CHECKS)/naivasha_htf_final_$(corner).spef)
ECO_HASHED_GDS := $(ECO_BUILD)/eco.gds
ECO_RELEASE_HASHES ?= runs/release-$(ECO).sha256


# Floorplan and scan targets, on the global placement and the top's placement
PART_CHECK_DB ?= $(PART_BUILD)/3_1_gplace.odb
TOP_CHECK_DB  ?= $(BUILD)/top/3_place.odb

check-floorplan-part: $(PART_CHECK_DB)
	$(call check_floorplan,$(PART_CHECK_DB),flow/part/gplace.tcl,$(PART_BUILD)/logs/check_floorplan.log)

check-floorplan-part-routed: export CHECK_GROWTH = 1.0
check-floorplan-part-routed: $(PART_BUILD)/final.odb
	$(call check_floorplan,$(PART_BUILD)/final.odb,flow/part/gplace.tcl,$(PART_BUILD)/logs/check_floorplan_routed.log)

check-floorplan-top: $(TOP_CHECK_DB)
	$(call check_floorplan,$(TOP_CHECK_DB),flow/top/place.tcl,$(BUILD)/top/logs/check_floorplan.log)

check-floorplan-top-routed: $(TOP_FINAL_INPUT)
	$(call check_floorplan,$(TOP_FINAL_DB),flow/top/place.tcl,$(BUILD)/top/logs/check_floorplan_routed.log)

# Continuous integration
# Every step runs even when an earlier one failed, so that one run shows all
# failures. A step whose input is missing fails too.
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_FAILED = $(BUILD)/ci/failed
CI_PASSED = $(BUILD)/ci/passed

define ci_step
	@start=$$(date +%s); echo "ci: $(1)"; \
	if $(2); then echo "ci: $(1) passed in $$(( $$(date +%s) - start )) s"; echo "$(1)" >> $(CI_PASSED); \
	else echo "ci: $(1) FAILED in $$(( $$(date +%s) - start )) s"; echo "$(1)" >> $(CI_FAILED); fi
endef

ci:
	@mkdir -p $(BUILD)/ci && rm -f $(CI_FAILED) $(CI_PASSED) && touch $(CI_FAILED) $(CI_PASSED)
	$(call ci_step,function checks ($(CI_FUNCTION_CHECKS)),signoff run signoff/naivasha_htf.toml --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/signoff/ci_top)
	$(call ci_step,hit-to-vote latency on the RTL,$(MAKE) --no-print-directory latency-rtl)
	$(call ci_step,bench runs at LANES = 2,$(MAKE) --no-print-directory bench-lanes2)
	$(call ci_step,partition through global placement,$(MAKE) --no-print-directory gplace-part)
	$(call ci_step,partition equivalence after global placement,$(MAKE) --no-print-directory equiv-gplace-part)
	$(call ci_step,partition floorplan and scan check,$(MAKE) --no-print-directory check-floorplan-part)
	$(call ci_step,partition early sign-off,signoff run signoff/htf_part.toml --early $(PART_BUILD)/3_1_gplace.def --out $(BUILD)/signoff/ci_part_early)
	$(call ci_step,partition views and top synthesis,$(MAKE) --no-print-directory synth-top)
	$(call ci_step,top early sign-off,signoff run signoff/naivasha_htf.toml --early $(TOP_NETLIST) --out $(BUILD)/signoff/ci_top_early)
	$(call ci_step,top floorplan and placement,$(MAKE) --no-print-directory place-top)
	$(call ci_step,top floorplan and scan check,$(MAKE) --no-print-directory check-floorplan-top)
	@echo "ci: $$(wc -l < $(CI_PASSED)) passed, $$(wc -l < $(CI_FAILED)) failed"
	@if [ -s $(CI_FAILED) ]; then sed 's/^/ci: failed: /' $(CI_FAILED); exit 1; fi

clean-part:
	rm -rf $(PART_BUILD)

# Spare sites of each level, on the final layouts
define report_spares
	@mkdir -p $(CHECK_BUILD)/logs
	@echo "spares $(1): running, log in $(CHECK_BUILD)/logs/spares_$(1).log"
	@SPARE_LEVEL=$(1) SPARE_DEF=$(2) SPARE_LEFS="$(3)" SPARE_OUT=$(CHECK_BUILD)/spares_$(1).rpt \
	  $(OPENROAD) scripts/report_spares.tcl > $(CHECK_BUILD)/logs/spares_$(1).log 2>&1; status=$$?; \
	  grep -h "^spares:" $(CHECK_BUILD)/logs/spares_$(1).log || tail -20 $(CHECK_BUILD)/logs/spares_$(1).log; \
	  grep -q "^spares: $(1) PASS" $(CHECK_BUILD)/logs/spares_$(1).log && [ $$status -eq 0 ]
endef

.PHONY: spares-part spares-top
spares-part: $(PART_BUILD)/final.odb
	$(call report_spares,htf_part,$(PART_BUILD)/final.def,$(PART_LEFS))

spares-top: $(TOP_FINAL_INPUT)
	$(call report_spares,naivasha_htf,$(TOP_FINAL_DEF),$(TOP_LEFS))

# TopMetal2 spacing of the top (TM2.bR)
.PHONY: check-tm2-top
TM2_GDS ?= $(TOP_BUILD)/eco.gds
check-tm2-top: $(TM2_GDS)
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $<

# Files of both levels against the release's
# A clean build at the pinned thread count gives every file of both levels
# back bit for bit, and runs/ holds the hashes of release 1.6's build. The
# GDS and the SPEF files record when they were written, so the GDS is
# compared with its dates zeroed and the SPEF files without their DATE line.
# make release-hashes writes the hashes of the current build into
# $(CHECK_BUILD), from where a release copies them into runs/.
PART_HASHED := $(PART_NETLIST) $(PART_BUILD)/final.def $(PART_VIEWS) \
  $(foreach corner,slow typ fast,$(PART_BUILD)/views/htf_part_$(corner).lib) \
  $(PART_FINAL_V) $(foreach corner,slow typ fast,$(CHECK_BUILD)/htf_part_final_$(corner).spef)
PART_HASHED_GDS := $(PART_GDS)
TOP_HASHED := $(TOP_NETLIST) $(TOP_FINAL_DEF) $(TOP_FINAL_V) \
  $(foreach corner,slow typ fast,$(CHECK_BUILD)/naivasha_htf_final_$(corner).spef)
TOP_HASHED_GDS := $(TOP_BUILD)/eco.gds
# The release whose hashes a rebuild is held to, written from an earlier
# clean build of the same scripts
RELEASE ?= 1.11
PART_RELEASE_HASHES := runs/release-$(RELEASE)-partition.sha256
TOP_RELEASE_HASHES := runs/release-$(RELEASE)-top.sha256

define hash_files
	@mkdir -p $(CHECK_BUILD)
	@cd $(BUILD) && for file in $(patsubst $(BUILD)/%,%,$(2)); do \
	  sed '/^\*DATE /d' $$file | sha256sum | sed "s|-$$|$$file|"; \
	done > $(abspath $(CHECK_BUILD))/$(1).sha256
	@cd $(BUILD) && python3 $(abspath scripts/gds_hash.py) $(patsubst $(BUILD)/%,%,$(3)) | sed 's/  (.*//' >> $(abspath $(CHECK_BUILD))/$(1).sha256
endef

define compare_hashes
	@if [ ! -f $(2) ]; then echo "$(1): FAIL, no hashes of release $(RELEASE) in $(2)"; exit 1; fi
	@if grep -v '^#' $(2) | diff - $(CHECK_BUILD)/$(1).sha256; then \
	  echo "$(1): all $$(wc -l < $(CHECK_BUILD)/$(1).sha256) files equal release $(RELEASE)'s"; \
	else echo "$(1): FAIL, files differ from release $(RELEASE)'s"; exit 1; fi
endef

.PHONY: check-part-release check-top-release release-hashes
check-part-release: $(PART_HASHED) $(PART_HASHED_GDS)
	$(call hash_files,partition,$(PART_HASHED),$(PART_HASHED_GDS))
	$(call compare_hashes,partition,$(PART_RELEASE_HASHES))

check-top-release: $(TOP_FINAL_INPUT) $(TOP_HASHED) $(TOP_HASHED_GDS)
	$(call hash_files,top,$(TOP_HASHED),$(TOP_HASHED_GDS))
	$(call compare_hashes,top,$(TOP_RELEASE_HASHES))

release-hashes: $(PART_HASHED) $(PART_HASHED_GDS) $(TOP_FINAL_INPUT) $(TOP_HASHED) $(TOP_HASHED_GDS)
	$(call hash_files,partition,$(PART_HASHED),$(PART_HASHED_GDS))
	$(call hash_files,top,$(TOP_HASHED),$(TOP_HASHED_GDS))
	@cat $(CHECK_BUILD)/partition.sha256 $(CHECK_BUILD)/top.sha256

# Files of a metal-only change against its release's
.PHONY: check-eco-release
check-eco-release: eco-named $(ECO_HASHED) $(ECO_HASHED_GDS)
	$(call hash_files,$(ECO),$(ECO_HASHED),$(ECO_HASHED_GDS))
	$(call compare_hashes,$(ECO),$(ECO_RELEASE_HASHES))

# Layout pictures of both levels
# The top shows the partitions with their own macros and pins, read from the
# partition's final DEF. Both pictures are committed under doc/.
PICTURE_LEFS := $(CELL_LEF) $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(LANE_LEF)
.PHONY: pictures
pictures: $(TOP_BUILD)/7_eco.def $(PART_BUILD)/final.def $(PART_VIEWS)
	$(PYTHON_EXE) scripts/layout_picture.py --def $(TOP_BUILD)/7_eco.def --lef $(PICTURE_LEFS) $(PART_VIEWS) \
	  --inside $(PART_BUILD)/final.def --png doc/layout.png
	$(PYTHON_EXE) scripts/layout_picture.py --def $(PART_BUILD)/final.def --lef $(CELL_LEF) $(LANE_LEF) \
	  --png doc/partition.png

# Metal-only change rules
# Every target of a change stops at once while ECO names none.
.PHONY: eco-named
eco-named:
	@if [ -z "$(ECO)" ]; then echo "eco: FAIL, no metal-only change named (ECO is empty)"; exit 1; fi
	@if [ ! -f $(ECO_EDIT) ]; then echo "eco: FAIL, $(ECO) has no netlist edit $(ECO_EDIT)"; exit 1; fi

$(ECO_BUILD)/src.inputs: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES))

$(ECO_SRC)/applied: $(ECO_BUILD)/src.inputs
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@tar cf - $(ECO_SOURCES) | tar xf - -C $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	  patch --quiet -p1 -d $(ECO_SRC) < $$patch || { echo "$(ECO): $$patch does not apply"; exit 1; }; \
	done
	@echo "$(ECO): $(ECO_PATCHES) applied to a copy in $(ECO_SRC)"
	@touch $@

.PHONY: eco-source eco-synth eco-equiv eco-bench
eco-source: eco-named $(ECO_SRC)/applied

# Synthesis and equivalence of the patched RTL
# The top's own rules run on the copy, in a folder of their own.
ECO_MAKE = $(MAKE) --no-print-directory TOP_BUILD=$(ECO_TOP) TOP_RTL="$(ECO_RTL)"
eco-synth: eco-named $(ECO_SRC)/applied
	$(ECO_MAKE) synth-top

ifneq ($(abspath $(TOP_BUILD)),$(abspath $(ECO_TOP)))
$(ECO_TOP)/synth/naivasha_htf.v: $(ECO_SRC)/applied FORCE
	$(ECO_MAKE) synth-top
endif

eco-equiv: eco-named $(ECO_SRC)/applied
	$(ECO_MAKE) equiv-top

# The patched bench on the patched RTL, every run of the change's design file
eco-bench: eco-named $(ECO_SRC)/applied
	signoff run $(ECO_SIGNOFF) --only bench --out $(BUILD)/signoff/$(ECO)_bench

# The project's own checks on the change's layout
# The checks of the released top run again with the change's database, DEF,
# GDS, scan segments and netlist in place of the released ones, in a check
# folder of their own, with the patched RTL and bench where they simulate.
ECO_CHECK_MAKE = $(MAKE) --no-print-directory CHECK_BUILD=$(ECO_CHECKS) \
  TOP_FINAL_DB=$(ECO_BUILD)/3_eco.odb TOP_FINAL_DEF=$(ECO_BUILD)/3_eco.def \
  TOP_SEGMENTS=$(ECO_BUILD)/scan_segments.txt TM2_GDS=$(ECO_BUILD)/eco.gds \
  CHECK_USED_SPARES=$(abspath $(ECO_BUILD)/used_cells.txt) SPARE_USED=$(abspath $(ECO_BUILD)/used_cells.txt) \
  LATENCY_BENCH="$(ECO_BENCH)" LATENCY_RUNS=$(ECO_DESIGN) \
  XCHECK_RTL="$(ECO_RTL)" XCHECK_NETLIST="$(PART_NETLIST) $(ECO_CHECKS)/naivasha_htf_final.v"

.PHONY: eco-checks
eco-checks: eco-named $(ECO_SRC)/applied $(ECO_BUILD)/eco.gds
	$(ECO_CHECK_MAKE) scan-sim-top xcheck latency-netlist timing-top flat-timing scan-enable-top \
	  check-floorplan-top-routed spares-top check-tm2-top

# Worst paths through each net that the change rewired, every mode and corner
# The six sessions run side by side on the change's extracted layout.
.PHONY: eco-paths
eco-paths: eco-named $(ECO_CHECKS)/naivasha_htf_final_slow.spef scripts/report_through.tcl
	@mkdir -p $(ECO_CHECKS)/logs $(ECO_CHECKS)/timing
	@for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	  case $$corner in slow) libs="$(TOP_LIBS_slow)";; fast) libs="$(TOP_LIBS_fast)";; esac; \
	  REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_LIBS="$$libs" REPORT_LEFS="$(TOP_LEFS)" \
	    REPORT_DEF=$(ECO_BUILD)/3_eco.def REPORT_SPEF=$(ECO_CHECKS)/naivasha_htf_final_$$corner.spef \
	    REPORT_SDC=$(TOP_SDC) REPORT_THROUGH=$(ECO_BUILD)/changed_nets.txt \
	    REPORT_OUT=$(ECO_CHECKS)/timing/eco_paths_$${mode}_$$corner.rpt \
	    $(OPENROAD) scripts/report_through.tcl > $(ECO_CHECKS)/logs/eco_paths_$${mode}_$$corner.log 2>&1 & \
	done; done; wait; \
	failed=""; \
	for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	  log=$(ECO_CHECKS)/logs/eco_paths_$${mode}_$$corner.log; \
	  grep -h "^timing: " $$log || tail -20 $$log; \
	  grep -q "^timing: .* worst paths through" $$log && ! grep -q "FAIL" $$log || failed="$$failed $$mode/$$corner"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "eco paths: FAIL in$$failed"; exit 1; fi; \
	echo "eco paths: PASS, no negative slack through a changed net in any mode and corner"

# Bench figures of the change's sign-off run against the released top's
.PHONY: figures-eco
figures-eco: eco-named
	python3 scripts/compare_figures.py $(BUILD)/signoff/naivasha_htf/bench $(BUILD)/signoff/naivasha_htf_$(ECO)/bench

# Mask list of the change against the released top
.PHONY: mask-list
mask-list: eco-named $(ECO_BUILD)/mask_list.txt
$(ECO_BUILD)/mask_list.txt: $(TOP_BUILD)/eco.gds $(ECO_BUILD)/eco.gds scripts/mask_list.py
	$(PYTHON_EXE) scripts/mask_list.py $(TOP_BUILD)/eco.gds $(ECO_BUILD)/eco.gds --out $@

include tools/eco.mk

# Proof that the lane's surviving clamp mutant is unobservable
include tools/clamp_proof.mk

# Hand-off views
include tools/handoff.mk
