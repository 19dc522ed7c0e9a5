# Project checks and the full sign-off run

# These follow tools/tools.mk and tools/top.mk, whose tools, kit paths,
# run_logged and level folders they use.
CHECK_BUILD := $(BUILD)/checks
SIM         := poppy sim
SIM_THREADS := 4

.PHONY: scan-sim-part scan-sim-top xcheck xcheck-rtl xcheck-netlist flat-timing signoff

# Kit models for the simulator
CELL_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(CELL_MODEL_DIR)/sg13g2_udp.v $(CELL_MODEL_DIR)/sg13g2_stdcell.v
SRAM_MODELS := \
  $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Netlists and parasitics of the layouts
# The top's scan check takes the routed database once it exists, and the
# placed one until then. Flat timing takes only the routed one. Extraction
# runs in OpenROAD on the DEF, with the kit's rules and cut resistances, since
# the router's own extraction was seen to differ from sign-off's by 35 to
# 80 ps of slack on the same layouts; it writes one SPEF for each corner.
OPENROAD       := openroad -exit -no_init
TOP_FINAL_DB   := $(TOP_BUILD)/7_eco.odb
TOP_FINAL_DEF  := $(TOP_BUILD)/7_eco.def
TOP_SCAN_DB     = $(if $(wildcard $(TOP_FINAL_DB)),$(TOP_FINAL_DB),$(TOP_BUILD)/3_place.odb)
PART_FINAL_V   := $(CHECK_BUILD)/htf_part_final.v
PART_FINAL_SPEF := $(CHECK_BUILD)/htf_part_final_slow.spef
TOP_SCAN_V      = $(if $(wildcard $(TOP_FINAL_DB)),$(CHECK_BUILD)/naivasha_htf_final.v,$(CHECK_BUILD)/naivasha_htf_3_place.v)
TOP_FINAL_V    := $(CHECK_BUILD)/naivasha_htf_final.v
TOP_FINAL_SPEF := $(CHECK_BUILD)/naivasha_htf_final_slow.spef
RC_RULES       := $(RCX_RULES)
PART_LEFS      := $(TECH_LEF) $(CELL_LEF) $(LANE_LEF)
TOP_LEFS       := $(TECH_LEF) $(CELL_LEF) $(TOP_MACRO_LEFS) $(TOP_PART_LEF)
EXTRACT_FILES  := scripts/extract_spef.tcl flow/common/parasitics.tcl

define write_netlist
	$(call run_logged,NETLIST_DB=$(1) NETLIST_OUT=$(2) $(PNR) scripts/write_netlist.tcl,$(CHECK_BUILD)/logs/$(notdir $(2)).log,netlist $(notdir $(2)))
endef

define extract_spef
	$(call run_logged,SPEF_DEF=$(1) SPEF_PREFIX=$(2) SPEF_LEFS="$(3)" SPEF_RULES=$(RC_RULES) KIT_TECH_LEF=$(KIT_TECH_LEF) $(OPENROAD) scripts/extract_spef.tcl,$(CHECK_BUILD)/logs/$(notdir $(2)).spef.log,extraction $(notdir $(2)))
	@grep -h "^extract: .* corner" $(CHECK_BUILD)/logs/$(notdir $(2)).spef.log
endef

$(CHECK_BUILD)/htf_part_final.v: $(PART_BUILD)/final.odb scripts/write_netlist.tcl
	$(call write_netlist,$<,$@)

$(CHECK_BUILD)/htf_part_final_slow.spef: $(PART_BUILD)/final.odb $(EXTRACT_FILES)
	$(call extract_spef,$(PART_BUILD)/final.def,$(CHECK_BUILD)/htf_part_final,$(PART_LEFS))

$(CHECK_BUILD)/naivasha_htf_3_place.v: $(TOP_BUILD)/3_place.odb scripts/write_netlist.tcl
	$(call write_netlist,$<,$@)

# The top's routed database comes from the top's own stages, so it is only
# read here. While it is missing these rules always run, and fail in the
# script with its name, so that no netlist or SPEF of an older one is used.
TOP_FINAL_INPUT = $(if $(wildcard $(TOP_FINAL_DB)),$(TOP_FINAL_DB),FORCE)

$(CHECK_BUILD)/naivasha_htf_final.v: $(TOP_FINAL_INPUT) scripts/write_netlist.tcl
	$(call write_netlist,$(TOP_FINAL_DB),$@)

$(CHECK_BUILD)/naivasha_htf_final_slow.spef: $(TOP_FINAL_INPUT) $(EXTRACT_FILES)
	$(call extract_spef,$(TOP_FINAL_DEF),$(CHECK_BUILD)/naivasha_htf_final,$(TOP_LEFS))

# Timing of each level in every mode and corner
# Each mode and corner runs in a session of its own on the extracted SPEF, as
# sign-off times them, and the target fails afterwards if any of them did.
TIMING_MODES   := func mbist shift
TIMING_CORNERS := slow fast
PART_LIBS_slow := $(CELL_SLOW) $(LANE_SLOW)
PART_LIBS_fast := $(CELL_FAST) $(LANE_FAST)
TOP_LIBS_slow  := $(TOP_SLOW_LIBS)
TOP_LIBS_fast  := $(TOP_FAST_LIBS)

define report_level
	@mkdir -p $(CHECK_BUILD)/logs $(CHECK_BUILD)/timing
	@failed=""; \
	for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	  case $$corner in slow) libs="$($(1)_LIBS_slow)";; fast) libs="$($(1)_LIBS_fast)";; esac; \
	  log=$(CHECK_BUILD)/logs/timing_$(2)_$${mode}_$$corner.log; \
	  REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_LIBS="$$libs" REPORT_LEFS="$($(1)_LEFS)" \
	    REPORT_DEF=$(3) REPORT_SPEF=$(CHECK_BUILD)/$(2)_final_$$corner.spef REPORT_SDC=$(4) \
	    REPORT_OUT=$(CHECK_BUILD)/timing/$(2)_$${mode}_$$corner.rpt \
	    $(OPENROAD) scripts/report_timing.tcl > $$log 2>&1 || failed="$$failed $$mode/$$corner"; \
	  grep -h "^timing: " $$log || tail -20 $$log; \
	done; done; \
	if [ -n "$$failed" ]; then echo "timing $(2): FAIL in$$failed"; exit 1; fi; \
	echo "timing $(2): PASS in every mode and corner"
endef

.PHONY: timing-part timing-top
timing-part: $(PART_FINAL_SPEF) scripts/report_timing.tcl
	$(call report_level,PART,htf_part,$(PART_BUILD)/final.def,$(PART_SDC))

timing-top: $(TOP_FINAL_SPEF) scripts/report_timing.tcl
	$(call report_level,TOP,naivasha_htf,$(TOP_FINAL_DEF),$(TOP_SDC))

# Reset distribution of the top in func
# Levels, insertion delay, recovery and removal of both resets, from their
# synchronizers, at each corner in a session of its own.
.PHONY: reset-top
reset-top: $(TOP_FINAL_SPEF) scripts/report_reset.tcl
	@mkdir -p $(CHECK_BUILD)/logs $(CHECK_BUILD)/timing
	@failed=""; \
	for corner in $(TIMING_CORNERS); do \
	  case $$corner in slow) libs="$(TOP_LIBS_slow)";; fast) libs="$(TOP_LIBS_fast)";; esac; \
	  log=$(CHECK_BUILD)/logs/reset_naivasha_htf_func_$$corner.log; \
	  REPORT_MODE=func REPORT_CORNER=$$corner REPORT_LIBS="$$libs" REPORT_LEFS="$(TOP_LEFS)" \
	    REPORT_DEF=$(TOP_FINAL_DEF) REPORT_SPEF=$(CHECK_BUILD)/naivasha_htf_final_$$corner.spef REPORT_SDC=$(TOP_SDC) \
	    REPORT_OUT=$(CHECK_BUILD)/timing/naivasha_htf_reset_func_$$corner.rpt \
	    $(OPENROAD) scripts/report_reset.tcl > $$log 2>&1 || failed="$$failed $$corner"; \
	  grep -h "^reset: " $$log || tail -20 $$log; \
	done; \
	if [ -n "$$failed" ]; then echo "reset naivasha_htf: FAIL in func at$$failed"; exit 1; fi; \
	echo "reset naivasha_htf: PASS in func at every corner"

# Scan enable tree of the top in shift
# Depth, worst slew and the shift-mode setup and hold of every scan_en sink,
# on the extracted layout, at each corner in a session of its own.
.PHONY: scan-enable-top
scan-enable-top: $(TOP_FINAL_SPEF) scripts/report_scan_enable.tcl
	@mkdir -p $(CHECK_BUILD)/logs $(CHECK_BUILD)/timing
	@failed=""; \
	for corner in $(TIMING_CORNERS); do \
	  case $$corner in slow) libs="$(TOP_LIBS_slow)";; fast) libs="$(TOP_LIBS_fast)";; esac; \
	  log=$(CHECK_BUILD)/logs/scan_enable_naivasha_htf_shift_$$corner.log; \
	  REPORT_MODE=shift REPORT_CORNER=$$corner REPORT_LIBS="$$libs" REPORT_LEFS="$(TOP_LEFS)" \
	    REPORT_DEF=$(TOP_FINAL_DEF) REPORT_SPEF=$(CHECK_BUILD)/naivasha_htf_final_$$corner.spef REPORT_SDC=$(TOP_SDC) \
	    REPORT_CLOCKS=propagated REPORT_OUT=$(CHECK_BUILD)/timing/naivasha_htf_scan_enable_shift_$$corner.rpt \
	    $(OPENROAD) scripts/report_scan_enable.tcl > $$log 2>&1 || failed="$$failed $$corner"; \
	  grep -h "^scan_en: " $$log || tail -20 $$log; \
	done; \
	if [ -n "$$failed" ]; then echo "scan_en naivasha_htf: FAIL in shift at$$failed"; exit 1; fi; \
	echo "scan_en naivasha_htf: PASS in shift at every corner"

# Scan shift through every chain
# The chain lengths come from the segment reports that the stitch steps write.
PART_SEGMENTS := $(PART_BUILD)/scan_segments.txt
TOP_SEGMENTS  := $(TOP_BUILD)/scan_segments.txt
SCAN_TB       := tests/scan/scan_tb.sv

define scan_sim
	@mkdir -p $(CHECK_BUILD)/$(1)
	$(call run_logged,cd $(CHECK_BUILD)/$(1) && $(SIM) -nospecify --threads $(SIM_THREADS) --top scan_tb $(2) $(abspath $(CELL_MODELS) $(SRAM_MODELS) $(3) $(SCAN_TB)) $(4),$(CURDIR)/$(CHECK_BUILD)/logs/$(1).log,$(1))
	@grep -h "^scan:" $(CHECK_BUILD)/logs/$(1).log
endef

scan-sim-part: $(PART_FINAL_V)
	$(call scan_sim,scan_part,,$(PART_FINAL_V),+part_segments=$(abspath $(PART_SEGMENTS)))

scan-sim-top: $(PART_FINAL_V) $(TOP_SCAN_V)
	@echo "scan_top: top netlist $(TOP_SCAN_V) from $(TOP_SCAN_DB)"
	$(call scan_sim,scan_top,-DSCAN_TOP,$(PART_FINAL_V) $(TOP_SCAN_V),+part_segments=$(abspath $(PART_SEGMENTS)) +top_segments=$(abspath $(TOP_SEGMENTS)))

# Unknown values on the control outputs after reset
# The RTL and the two synthesis netlists run from an unknown start. The
# wrappers instantiate kit cells, so the RTL needs the cell models too.
XCHECK_RTL     := $(TOP_RTL)
XCHECK_NETLIST := $(PART_NETLIST) $(TOP_NETLIST)
XCHECK_TB      := tests/xcheck/xcheck_tb.sv
MACRO_MODELS   := $(sort $(wildcard tb/models/*.sv))

define xcheck_sim
	@mkdir -p $(CHECK_BUILD)/$(1)
	$(call run_logged,cd $(CHECK_BUILD)/$(1) && $(SIM) -nospecify --threads $(SIM_THREADS) --top xcheck_tb $(abspath $(CELL_MODELS) $(MACRO_MODELS) $(2) $(XCHECK_TB)),$(CURDIR)/$(CHECK_BUILD)/logs/$(1).log,$(1))
	@grep -h "xcheck:" $(CHECK_BUILD)/logs/$(1).log
endef

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	$(call xcheck_sim,xcheck_rtl,$(XCHECK_RTL))

xcheck-netlist: $(XCHECK_NETLIST)
	$(call xcheck_sim,xcheck_netlist,$(XCHECK_NETLIST))

# Hit-to-vote latency of every window hit
# The test runs the bench with probes bound to the bank and lane macro pins
# and to the partition inputs, once for each bench run that the design's
# file lists, on the RTL or on the final netlists. A run passes on the test's
# own verdict line, since the simulator's exit status also carries the
# bench's verdict, which the bench runs of sign-off judge.
LATENCY_TB    := tests/latency/latency_tb.sv
LATENCY_BENCH := model/htf_model.sv tb/htf_stimulus.sv tb/htf_tb.sv
LATENCY_RUNS  := designs/naivasha_htf.json

define latency_sim
	@mkdir -p $(CHECK_BUILD)/$(1) $(CHECK_BUILD)/logs
	@$(PYTHON_EXE) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(LATENCY_RUNS) > $(CHECK_BUILD)/$(1)/runs.txt
	@set -f; failed=""; count=0; \
	while read -r args; do \
	  count=$$((count + 1)); log=$(abspath $(CHECK_BUILD))/logs/$(1)_$$count.log; start=$$(date +%s); \
	  echo "$(1): run $$count, $$args, log in $$log"; \
	  (cd $(CHECK_BUILD)/$(1) && $(SIM) -nospecify --threads $(SIM_THREADS) --top latency_tb $(abspath $(CELL_MODELS) $(MACRO_MODELS) $(2) $(LATENCY_BENCH) $(LATENCY_TB)) $$args) > $$log 2>&1; \
	  verdict=$$(grep -h "^latency: \(PASS\|FAIL\)" $$log || echo "latency: FAIL, no verdict in the log"); \
	  grep -h "^latency: \(worst\|read-to-vote\)\|^BENCH" $$log | sed 's/^/  /'; \
	  echo "  $$verdict ($$(( $$(date +%s) - start )) s)"; \
	  case "$$verdict" in "latency: PASS"*) ;; *) failed="$$failed $$count"; grep -h -A1 "ERROR.*latency:\|FATAL" $$log | head -6;; esac; \
	done < $(CHECK_BUILD)/$(1)/runs.txt; \
	if [ $$count -eq 0 ]; then echo "$(1): FAIL, no bench run in $(LATENCY_RUNS)"; exit 1; fi; \
	if [ -n "$$failed" ]; then echo "$(1): FAIL in bench runs$$failed of $$count"; exit 1; fi; \
	echo "$(1): PASS in all $$count bench runs"
endef

.PHONY: latency latency-rtl latency-netlist
latency: latency-rtl latency-netlist

latency-rtl:
	$(call latency_sim,latency_rtl,$(TOP_RTL))

latency-netlist: $(PART_FINAL_V) $(TOP_FINAL_V)
	@echo "latency_netlist: netlists $(PART_FINAL_V) $(TOP_FINAL_V)"
	$(call latency_sim,latency_netlist,$(PART_FINAL_V) $(TOP_FINAL_V))

# Bench runs of a top with two lanes a partition
# The top, its partitions and the bench are built with HTF_LANES = 2, and a
# run passes only with the simulator's exit status 0 and the bench's BENCH
# PASS.
BENCH_LANES2       := $(CHECK_BUILD)/bench_lanes2
BENCH_LANES2_FILES := model/htf_model.sv tb/htf_stimulus.sv tb/htf_tb.sv
BENCH_LANES2_RUNS  := "+test=lanes +seed=13 +period_ns=8.000" "+test=bist" "+test=random +seed=1 +period_ns=8.000"

.PHONY: bench-lanes2
bench-lanes2:
	@mkdir -p $(BENCH_LANES2) $(CHECK_BUILD)/logs
	@set -f; failed=""; count=0; \
	for args in $(BENCH_LANES2_RUNS); do \
	  count=$$((count + 1)); log=$(abspath $(CHECK_BUILD))/logs/bench_lanes2_$$count.log; start=$$(date +%s); \
	  echo "bench_lanes2: run $$count, $$args, log in $$log"; \
	  (cd $(BENCH_LANES2) && $(SIM) -nospecify --threads $(SIM_THREADS) --top htf_tb -D HTF_LANES=2 $(abspath $(CELL_MODELS) $(MACRO_MODELS) $(TOP_RTL) $(BENCH_LANES2_FILES)) $$args) > $$log 2>&1; \
	  status=$$?; \
	  grep -h "^FIGURE\|ERROR" $$log | head -6 | sed 's/^/  /'; \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log; then echo "  BENCH PASS ($$(( $$(date +%s) - start )) s)"; \
	  else echo "  BENCH FAIL, exit status $$status ($$(( $$(date +%s) - start )) s)"; failed="$$failed $$count"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench_lanes2: FAIL in runs$$failed of $$count"; exit 1; fi; \
	echo "bench_lanes2: PASS in all $$count runs"

# Flat timing of both levels in every mode and corner
# Each mode and corner runs in a session of its own, and the target fails
# afterwards if any of them did.
FLAT_MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist $(LANE_MACRO)
FLAT_SDC    := constraints/naivasha_htf.sdc
FLAT_LIBS_slow := $(CELL_SLOW) $(foreach macro,$(FLAT_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
FLAT_LIBS_fast := $(CELL_FAST) $(foreach macro,$(FLAT_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

flat-timing: $(PART_FINAL_V) $(PART_FINAL_SPEF) $(TOP_FINAL_V) $(TOP_FINAL_SPEF)
	@mkdir -p $(CHECK_BUILD)/logs
	@failed=""; \
	for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	  case $$corner in slow) libs="$(FLAT_LIBS_slow)";; fast) libs="$(FLAT_LIBS_fast)";; esac; \
	  log=$(CHECK_BUILD)/logs/flat_timing_$${mode}_$$corner.log; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_SDC=$(FLAT_SDC) \
	    FLAT_TOP_NETLIST=$(TOP_FINAL_V) FLAT_TOP_SPEF=$(CHECK_BUILD)/naivasha_htf_final_$$corner.spef \
	    FLAT_PART_NETLIST=$(PART_FINAL_V) FLAT_PART_SPEF=$(CHECK_BUILD)/htf_part_final_$$corner.spef \
	    $(PNR) scripts/flat_timing.tcl > $$log 2>&1 || failed="$$failed $$mode/$$corner"; \
	  grep -h "^flat timing: \(missing\|$$mode \)" $$log || tail -20 $$log; \
	done; done; \
	if [ -n "$$failed" ]; then echo "flat timing: FAIL in$$failed"; exit 1; fi; \
	echo "flat timing: PASS in every mode and corner"

# Full sign-off run
# Every level is rebuilt to GDS as far as its stages go, then the sign-off
# command runs on each level, then the project's own checks. Every step runs
# even when an earlier one failed, so that one run shows every failure.
SIGNOFF_FAILED = $(CHECK_BUILD)/signoff_failed

# Each step's memory is sampled every 5 s from /proc/meminfo while it runs
# (in use = total less available, on the whole machine, so nothing heavy
# may run beside make signoff), and its peak goes into signoff_steps.tsv.
SIGNOFF_STEPS = $(CHECK_BUILD)/signoff_steps.tsv

define signoff_step
	@start=$$(date +%s); echo "signoff: $(1)"; mkdir -p $(CHECK_BUILD)/logs; \
	memory=$(CHECK_BUILD)/logs/memory_$$start.txt; \
	awk '/^MemTotal:/ { total = $$2 } /^MemAvailable:/ { free = $$2 } END { print int((total - free) / 1024) }' /proc/meminfo > $$memory; \
	( while :; do awk '/^MemTotal:/ { total = $$2 } /^MemAvailable:/ { free = $$2 } END { print int((total - free) / 1024) }' /proc/meminfo; sleep 5; done ) >> $$memory 2>/dev/null & sampler=$$!; \
	if $(2); then result=passed; else result=FAILED; echo "$(1)" >> $(SIGNOFF_FAILED); fi; \
	kill $$sampler 2>/dev/null; wait $$sampler 2>/dev/null; \
	peak=$$(sort -n $$memory | tail -1); seconds=$$(( $$(date +%s) - start )); \
	echo "signoff: $(1) $$result in $$seconds s, peak memory in use $${peak:-unknown} MB"; \
	printf '%s\t%s\t%s\t%s\n' "$(1)" $$result $$seconds $${peak:-unknown} >> $(SIGNOFF_STEPS)
endef

# A level passes only on SIGNOFF PASS, since OPEN and PARTIAL also exit 0.
# SIGNOFF_FLAGS passes options to every level's run, such as --record for
# the run whose figures go into runs/signoff.csv.
SIGNOFF_FLAGS ?=
define signoff_level
{ mkdir -p $(dir $(2)); signoff run $(1) $(SIGNOFF_FLAGS) --out $(2) 2>&1 | tee $(2).log; tail -n 1 $(2).log | grep -q "^SIGNOFF PASS"; }
endef

signoff:
	@mkdir -p $(CHECK_BUILD) && rm -f $(SIGNOFF_FAILED) $(SIGNOFF_STEPS)
	$(call signoff_step,partition to GDS and views,$(MAKE) --no-print-directory gds-part views-part)
	$(call signoff_step,top to GDS,$(MAKE) --no-print-directory cts-top route-top gds-top)
	$(call signoff_step,partition sign-off,$(call signoff_level,signoff/htf_part.toml,$(BUILD)/signoff/htf_part))
	$(call signoff_step,top sign-off,$(call signoff_level,signoff/naivasha_htf.toml,$(BUILD)/signoff/naivasha_htf))
	$(call signoff_step,partition scan shift,$(MAKE) --no-print-directory scan-sim-part)
	$(call signoff_step,top scan shift,$(MAKE) --no-print-directory scan-sim-top)
	$(call signoff_step,unknown values after reset,$(MAKE) --no-print-directory xcheck)
	$(call signoff_step,hit-to-vote latency,$(MAKE) --no-print-directory latency)
	$(call signoff_step,partition timing on the extracted layout,$(MAKE) --no-print-directory timing-part)
	$(call signoff_step,top timing on the extracted layout,$(MAKE) --no-print-directory timing-top)
	$(call signoff_step,top scan enable tree in shift,$(MAKE) --no-print-directory scan-enable-top)
	$(call signoff_step,top synthesis netlist proved against the RTL,$(MAKE) --no-print-directory equiv-top)
	$(call signoff_step,flat timing,$(MAKE) --no-print-directory flat-timing)
	$(call signoff_step,partition floorplan and scan check,$(MAKE) --no-print-directory check-floorplan-part)
	$(call signoff_step,partition utilization as routed,$(MAKE) --no-print-directory check-floorplan-part-routed)
	$(call signoff_step,top floorplan and scan check,$(MAKE) --no-print-directory check-floorplan-top)
	$(call signoff_step,top floorplan and scan check as routed,$(MAKE) --no-print-directory check-floorplan-top-routed)
	$(call signoff_step,partition spare sites,$(MAKE) --no-print-directory spares-part)
	$(call signoff_step,top spare sites,$(MAKE) --no-print-directory spares-top)
	$(call signoff_step,top TopMetal2 spacing,$(MAKE) --no-print-directory check-tm2-top)
	$(call signoff_step,partition equal to release $(RELEASE),$(MAKE) --no-print-directory check-part-release)
	$(call signoff_step,top equal to release $(RELEASE),$(MAKE) --no-print-directory check-top-release)
	$(call signoff_step,spare marks on both levels' final databases,$(MAKE) --no-print-directory dont-touch)
	$(call signoff_step,clock plan of both levels,$(MAKE) --no-print-directory clock-plan)
	$(call signoff_step,failing endpoints by class,$(MAKE) --no-print-directory path-classes)
	$(call signoff_step,lane clamp mutant proof,$(MAKE) --no-print-directory clamp-proof)
	$(call signoff_step,bench runs at LANES = 2,$(MAKE) --no-print-directory bench-lanes2)
	$(call signoff_step,APB bridge reset structure,$(MAKE) --no-print-directory bridge-resets)
	$(call signoff_step,BIST run request timed at both levels,$(MAKE) --no-print-directory bist-run-paths)
	$(if $(ECO),@$(MAKE) --no-print-directory signoff-eco-steps)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: FAIL in:"; sed 's/^/  /' $(SIGNOFF_FAILED); exit 1; fi
	@echo "signoff: PASS at every level"

# Sign-off steps of a metal-only change, run by signoff when ECO names one
.PHONY: signoff-eco-steps
signoff-eco-steps: eco-named
	$(call signoff_step,$(ECO) synthesis of the patched RTL,$(MAKE) --no-print-directory eco-synth)
	$(call signoff_step,$(ECO) to GDS,$(MAKE) --no-print-directory eco)
	$(call signoff_step,$(ECO) sign-off,$(call signoff_level,$(ECO_SIGNOFF),$(BUILD)/signoff/naivasha_htf_$(ECO)))
	$(call signoff_step,$(ECO) bench figures equal to the released top's,$(MAKE) --no-print-directory figures-eco)
	$(call signoff_step,$(ECO) synthesis netlist proved against the patched RTL,$(MAKE) --no-print-directory eco-equiv)
	$(call signoff_step,$(ECO) top scan shift,$(ECO_CHECK_MAKE) scan-sim-top)
	$(call signoff_step,$(ECO) unknown values after reset,$(ECO_CHECK_MAKE) xcheck)
	$(call signoff_step,$(ECO) hit-to-vote latency,$(ECO_CHECK_MAKE) latency-netlist)
	$(call signoff_step,$(ECO) timing on the extracted layout,$(ECO_CHECK_MAKE) timing-top)
	$(call signoff_step,$(ECO) paths through the changed nets,$(MAKE) --no-print-directory eco-paths)
	$(call signoff_step,$(ECO) flat timing,$(ECO_CHECK_MAKE) flat-timing)
	$(call signoff_step,$(ECO) scan enable tree in shift,$(ECO_CHECK_MAKE) scan-enable-top)
	$(call signoff_step,$(ECO) floorplan and scan check,$(ECO_CHECK_MAKE) check-floorplan-top-routed)
	$(call signoff_step,$(ECO) spare sites,$(ECO_CHECK_MAKE) spares-top)
	$(call signoff_step,$(ECO) TopMetal2 spacing,$(ECO_CHECK_MAKE) check-tm2-top)
	$(call signoff_step,$(ECO) mask list,$(MAKE) --no-print-directory mask-list)
	$(call signoff_step,$(ECO) equal to its release,$(MAKE) --no-print-directory check-eco-release)

# Workload power of the top's own cells
# The bench's workload test runs on the top's synthesis netlist with the
# partitions from their RTL, without delays. The window from the write of
# CTRL.RUN to the first counter read is timed in OpenSTA at the typical
# corner, without parasitics, against a copy of the cell Liberty whose default
# internal power groups leave out the conditioned states. The partitions and
# SRAMs are left out of the figure.
POWER_BUILD   := $(BUILD)/power
POWER_SIM     := $(POWER_BUILD)/sim
POWER_CELL_LIB := $(POWER_BUILD)/lib/$(notdir $(CELL_TYP))
POWER_LIBS    := $(POWER_CELL_LIB) $(foreach macro,$(TOP_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib) \
  $(PART_BUILD)/views/htf_part_typ.lib
POWER_BENCH   := $(PART_RTL) $(TOP_NETLIST) model/htf_model.sv tb/htf_stimulus.sv tb/htf_tb.sv \
  scripts/power/workload_window.sv

.PHONY: power-workload
power-workload: $(TOP_NETLIST) $(PART_BUILD)/views/htf_part_typ.lib
	@mkdir -p $(POWER_SIM) $(dir $(POWER_CELL_LIB))
	$(PYTHON_EXE) scripts/power/liberty_default_when.py $(CELL_TYP) $(POWER_CELL_LIB)
	$(call run_logged,cd $(POWER_SIM) && $(SIM) -nospecify --threads $(SIM_THREADS) --top htf_tb --top workload_window $(abspath $(CELL_MODELS) $(MACRO_MODELS) $(POWER_BENCH)) +test=workload +period_ns=8.000 +vcd=$(abspath $(POWER_SIM))/workload.vcd,$(CURDIR)/$(POWER_BUILD)/logs/workload_sim.log,workload simulation)
	@grep -h "workload window:\|^BENCH" $(POWER_BUILD)/logs/workload_sim.log
	@grep -q "^BENCH PASS" $(POWER_BUILD)/logs/workload_sim.log
	$(PYTHON_EXE) scripts/power/vcd_window.py $(POWER_SIM)/workload.vcd $(POWER_SIM)/window.vcd
	$(call run_logged,POWER_LIBS="$(POWER_LIBS)" POWER_NETLIST=$(TOP_NETLIST) POWER_SDC=$(TOP_SDC) POWER_VCD=$(POWER_SIM)/window.vcd POWER_OUT=$(POWER_BUILD)/reports sta -no_init -no_splash -exit scripts/power/workload_power.tcl,$(POWER_BUILD)/logs/workload_power.log,workload power)
	@grep -h "^power:" $(POWER_BUILD)/logs/workload_power.log
	@rm -f $(POWER_SIM)/workload.vcd
