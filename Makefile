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
	$(call stamp,$(PART_BUILD)/3_place.odb $(PART_SDC) flow/common/corners.tcl flow/part/cts.tcl flow/part/stages.tcl tools/tools.mk)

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

# ECO 1 on the released top
# The RTL and bench changes stand as patches, applied to a copy of the
# released files under the build folder, so that the released sources and
# their database stay as they are. The copy is made anew when a source or a
# patch changes.
ECO1_BUILD    := $(BUILD)/eco1
ECO1_SRC      := $(ECO1_BUILD)/src
ECO1_PATCHES  := eco/rtl.patch eco/bench.patch
ECO1_SOURCES  := $(TOP_RTL) $(sort $(wildcard tb/*.sv tb/models/*.sv)) model/htf_model.sv
ECO1_RTL      := $(addprefix $(ECO1_SRC)/,$(TOP_RTL))
ECO1_BENCH    := $(ECO1_SRC)/model/htf_model.sv $(ECO1_SRC)/tb/htf_stimulus.sv $(ECO1_SRC)/tb/htf_tb.sv
ECO1_DESIGN   := designs/naivasha_htf_eco1.json
ECO1_TOP      := $(ECO1_BUILD)/top
ECO1_CHECKS   := $(ECO1_BUILD)/checks

# Files of the ECO that a rebuild must give back
ECO1_HASHED := $(ECO1_TOP)/synth/naivasha_htf.v $(ECO1_BUILD)/3_eco1.def $(ECO1_CHECKS)/naivasha_htf_final.v \
  $(foreach corner,slow typ fast,$(ECO1_CHECKS)/naivasha_htf_final_$(corner).spef)
ECO1_HASHED_GDS := $(ECO1_BUILD)/eco1.gds
ECO1_RELEASE_HASHES := runs/release-1.7-eco1.sha256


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
	$(call ci_step,ECO 1 patches and the patched bench on the patched RTL,$(MAKE) --no-print-directory eco1-bench)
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
PART_RELEASE_HASHES := runs/release-1.6-partition.sha256
TOP_RELEASE_HASHES := runs/release-1.6-top.sha256

define hash_files
	@mkdir -p $(CHECK_BUILD)
	@cd $(BUILD) && for file in $(patsubst $(BUILD)/%,%,$(2)); do \
	  sed '/^\*DATE /d' $$file | sha256sum | sed "s|-$$|$$file|"; \
	done > $(abspath $(CHECK_BUILD))/$(1).sha256
	@cd $(BUILD) && python3 $(abspath scripts/gds_hash.py) $(patsubst $(BUILD)/%,%,$(3)) | sed 's/  (.*//' >> $(abspath $(CHECK_BUILD))/$(1).sha256
endef

define compare_hashes
	@if grep -v '^#' $(2) | diff - $(CHECK_BUILD)/$(1).sha256; then \
	  echo "$(1): all $$(wc -l < $(CHECK_BUILD)/$(1).sha256) files equal release $(or $(3),1.6)'s"; \
	else echo "$(1): FAIL, files differ from release $(or $(3),1.6)'s"; exit 1; fi
endef

.PHONY: check-part-release check-top-release release-hashes
check-part-release: $(PART_HASHED) $(PART_HASHED_GDS)
	$(call hash_files,partition,$(PART_HASHED),$(PART_HASHED_GDS))
	$(call compare_hashes,partition,$(PART_RELEASE_HASHES))

check-top-release: $(TOP_FINAL_INPUT) $(TOP_HASHED) $(TOP_HASHED_GDS)
	$(call hash_files,top,$(TOP_HASHED),$(TOP_HASHED_GDS))
	$(call compare_hashes,top,$(TOP_RELEASE_HASHES))

release-hashes: $(PART_HASHED) $(PART_HASHED_GDS) $(TOP_FINAL_INPUT) $(TOP_HASHED) $(TOP_HASHED_GDS) $(ECO1_HASHED) $(ECO1_HASHED_GDS)
	$(call hash_files,partition,$(PART_HASHED),$(PART_HASHED_GDS))
	$(call hash_files,top,$(TOP_HASHED),$(TOP_HASHED_GDS))
	$(call hash_files,eco1,$(ECO1_HASHED),$(ECO1_HASHED_GDS))
	@cat $(CHECK_BUILD)/partition.sha256 $(CHECK_BUILD)/top.sha256 $(CHECK_BUILD)/eco1.sha256

# Files of ECO 1 against release 1.7's
# The ECO comes back bit for bit from a clean build, as both levels do.
.PHONY: check-eco1-release
check-eco1-release: $(ECO1_HASHED) $(ECO1_HASHED_GDS)
	$(call hash_files,eco1,$(ECO1_HASHED),$(ECO1_HASHED_GDS))
	$(call compare_hashes,eco1,$(ECO1_RELEASE_HASHES),1.7)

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

# ECO 1 rules
$(ECO1_BUILD)/src.inputs: FORCE
	$(call stamp,$(ECO1_SOURCES) $(ECO1_PATCHES))

$(ECO1_SRC)/applied: $(ECO1_BUILD)/src.inputs
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@tar cf - $(ECO1_SOURCES) | tar xf - -C $(ECO1_SRC)
	@for patch in $(ECO1_PATCHES); do \
	  patch --quiet -p1 -d $(ECO1_SRC) < $$patch || { echo "eco1: $$patch does not apply"; exit 1; }; \
	done
	@echo "eco1: $(ECO1_PATCHES) applied to a copy in $(ECO1_SRC)"
	@touch $@

.PHONY: eco1-source eco1-synth eco1-equiv eco1-bench
eco1-source: $(ECO1_SRC)/applied

# Synthesis and equivalence of the patched RTL
# The top's own rules run on the copy, in a folder of their own.
ECO1_MAKE = $(MAKE) --no-print-directory TOP_BUILD=$(ECO1_TOP) TOP_RTL="$(ECO1_RTL)"
eco1-synth: $(ECO1_SRC)/applied
	$(ECO1_MAKE) synth-top

ifneq ($(abspath $(TOP_BUILD)),$(abspath $(ECO1_TOP)))
$(ECO1_TOP)/synth/naivasha_htf.v: $(ECO1_SRC)/applied FORCE
	$(ECO1_MAKE) synth-top
endif

eco1-equiv: $(ECO1_SRC)/applied
	$(ECO1_MAKE) equiv-top

# The patched bench on the patched RTL, every run of the ECO's design file
eco1-bench: $(ECO1_SRC)/applied
	signoff run signoff/naivasha_htf_eco1.toml --only bench --out $(BUILD)/signoff/eco1_bench

# The project's own checks on the ECO's layout
# The checks of the released top run again with the ECO's database, DEF,
# GDS, scan segments and netlist in place of the released ones, in a check
# folder of their own, with the patched RTL and bench where they simulate.
ECO1_CHECK_MAKE = $(MAKE) --no-print-directory CHECK_BUILD=$(ECO1_CHECKS) \
  TOP_FINAL_DB=$(ECO1_BUILD)/3_eco1.odb TOP_FINAL_DEF=$(ECO1_BUILD)/3_eco1.def \
  TOP_SEGMENTS=$(ECO1_BUILD)/scan_segments.txt TM2_GDS=$(ECO1_BUILD)/eco1.gds \
  CHECK_USED_SPARES=$(abspath $(ECO1_BUILD)/used_cells.txt) SPARE_USED=$(abspath $(ECO1_BUILD)/used_cells.txt) \
  LATENCY_BENCH="$(ECO1_BENCH)" LATENCY_RUNS=$(ECO1_DESIGN) \
  XCHECK_RTL="$(ECO1_RTL)" XCHECK_NETLIST="$(PART_NETLIST) $(ECO1_CHECKS)/naivasha_htf_final.v"

.PHONY: eco1-checks
eco1-checks: $(ECO1_SRC)/applied $(ECO1_BUILD)/eco1.gds
	$(ECO1_CHECK_MAKE) scan-sim-top xcheck latency-netlist timing-top flat-timing scan-enable-top \
	  check-floorplan-top-routed spares-top check-tm2-top

# Worst paths through each net that the ECO changed, every mode and corner
# The six sessions run side by side on the ECO's extracted layout.
.PHONY: eco1-paths
eco1-paths: $(ECO1_CHECKS)/naivasha_htf_final_slow.spef scripts/report_through.tcl
	@mkdir -p $(ECO1_CHECKS)/logs $(ECO1_CHECKS)/timing
	@for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	  case $$corner in slow) libs="$(TOP_LIBS_slow)";; fast) libs="$(TOP_LIBS_fast)";; esac; \
	  REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_LIBS="$$libs" REPORT_LEFS="$(TOP_LEFS)" \
	    REPORT_DEF=$(ECO1_BUILD)/3_eco1.def REPORT_SPEF=$(ECO1_CHECKS)/naivasha_htf_final_$$corner.spef \
	    REPORT_SDC=$(TOP_SDC) REPORT_THROUGH=$(ECO1_BUILD)/changed_nets.txt \
	    REPORT_OUT=$(ECO1_CHECKS)/timing/eco1_paths_$${mode}_$$corner.rpt \
	    $(OPENROAD) scripts/report_through.tcl > $(ECO1_CHECKS)/logs/eco1_paths_$${mode}_$$corner.log 2>&1 & \
	done; done; wait; \
	failed=""; \
	for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	  log=$(ECO1_CHECKS)/logs/eco1_paths_$${mode}_$$corner.log; \
	  grep -h "^timing: " $$log || tail -20 $$log; \
	  grep -q "^timing: .* worst paths through" $$log && ! grep -q "FAIL" $$log || failed="$$failed $$mode/$$corner"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "eco1 paths: FAIL in$$failed"; exit 1; fi; \
	echo "eco1 paths: PASS, no negative slack through a changed net in any mode and corner"

# Bench figures of the ECO's sign-off run against the released top's
.PHONY: figures-eco1
figures-eco1:
	python3 scripts/compare_figures.py $(BUILD)/signoff/naivasha_htf/bench $(BUILD)/signoff/naivasha_htf_eco1/bench

# Mask list of the ECO against the released top
.PHONY: mask-list
mask-list: $(ECO1_BUILD)/mask_list.txt
$(ECO1_BUILD)/mask_list.txt: $(TOP_BUILD)/eco.gds $(ECO1_BUILD)/eco1.gds scripts/mask_list.py
	$(PYTHON_EXE) scripts/mask_list.py $(TOP_BUILD)/eco.gds $(ECO1_BUILD)/eco1.gds --out $@

include tools/eco1.mk

# Hand-off views
include tools/handoff.mk
