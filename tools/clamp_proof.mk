# Clamp mutant proof of the lane

.PHONY: clamp-proof

CLAMP_BUILD      ?= $(BUILD)/clamp_proof
CLAMP_COMPARE    := pred_sum > 21'sh7ffff
CLAMP_LINE       := $(shell grep -n "$(CLAMP_COMPARE)" rtl/htf_lane.sv | head -1 | cut -d: -f1)
CLAMP_DRAWN      := pred_sum > 21'sh3ffff
CLAMP_OBSERVABLE := pred_sum > 21'sh0ffff
CLAMP_SOURCES    := rtl/htf_vote_hist.sv rtl/htf_dp_ram.sv

# Lanes a partition, from the default of the build macro that the partition reads
CLAMP_LANE_COUNT = $(shell sed -n 's/^`define HTF_LANES *\([0-9][0-9]*\).*/\1/p' rtl/htf_part.sv)
CLAMP_LANES      = $(shell seq 0 $$(( $(or $(CLAMP_LANE_COUNT),0) - 1 )))

# Lane synthesis
# The lane has no constraints of its own, so it is built for area. The barred
# cells, the kept registers and their polarity are those of synth_part.tcl.
CLAMP_SYNTH = $(SYNTH) -e "set_thread_count $(THREADS)" \
  "read_liberty $(CELL_SLOW)" "read_liberty $(LANE_SLOW)" \
  "read_lef -tech $(TECH_LEF)" "read_lef $(CELL_LEF)" \
  "set_dont_use {sg13g2_sdf* sg13g2_dfrbp_* sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_lgcp_1 sg13g2_antennanp}" \
  "set_register_policy keep" "set_keep_registers" "set_design_rules -same_polarity"

# Write a mutant copy of the lane
# The substitution is tied to the line number, so a compare that has moved
# or been rewritten leaves the copy unchanged and stops the target.
define clamp_mutant
	@sed "$(CLAMP_LINE)s/$(CLAMP_COMPARE)/$(2)/" rtl/htf_lane.sv > $(CLAMP_BUILD)/src/htf_lane_$(1).sv
	@changed=$$(diff rtl/htf_lane.sv $(CLAMP_BUILD)/src/htf_lane_$(1).sv | grep -c '^>'); \
	if [ "$$changed" -ne 1 ]; then \
	  echo "clamp proof: FAIL, the $(1) mutant changed $$changed lines of rtl/htf_lane.sv, not 1 (line $(CLAMP_LINE) does not hold $(CLAMP_COMPARE))"; \
	  exit 1; \
	fi; \
	echo "clamp proof: $(1) mutant, line $(CLAMP_LINE): $$(sed -n '$(CLAMP_LINE)s/^ *//p' $(CLAMP_BUILD)/src/htf_lane_$(1).sv)"
endef

# Prove a netlist against the RTL and judge the verdict
# Arguments: proof folder, RTL of the reference, synthesis folder, the exit
# status required (0 equivalent, 1 a difference) and a label. The checker
# runs in the real folder with its inputs one folder below, and its output
# goes to a log beside that folder.
define clamp_prove
mkdir -p $(1)/in; \
if ! $(SYNTH) ref --top htf_lane -G LANE=$$lane --lib $(CELL_SLOW) --lib $(LANE_SLOW) \
    -o $(1)/in/ref.v --findings $(1)/in/findings.txt $(2) $(CLAMP_SOURCES) > $(1).reference.log 2>&1; then \
  echo "clamp proof: LANE=$$lane $(5): reference failed, log in $(1).reference.log"; failed="$$failed; LANE=$$lane:$(5)"; \
else \
  cp $(3)/htf_lane.v $(1)/in/net.v; \
  sed -e "s|@SLOW_CELL_LIB@|$(CELL_SLOW)|; s|@SLOW_MACRO_LIB@|$(LANE_SLOW)|; s|@STAGES@|$(3)/stages|; s|@THREADS@|$(THREADS)|" \
    tools/equiv_lane.yaml > $(1)/job.yaml; \
  start=$$(date +%s); \
  (cd $(1) && $(EQUIV) --config job.yaml) > $(1).log 2>&1; status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  verdict=$$(sed -n 's/.*Verdict: \([A-Z-]*\).*/\1/p' $(1).log | tail -1); \
  detail=""; \
  if [ $$status -eq 1 ]; then \
    detail=", first at $$(sed -n 's/.*Found difference for PO: \([^ ]*\).*/\1/p' $(1).log | head -1) after $$(grep -o '"frames": *[0-9]*' $(1)/report.json | head -1 | sed 's/.*: *//') frames"; \
  fi; \
  case "$(4):$$status:$$verdict" in \
    0:0:EQUIVALENT|1:1:NOT-EQUIVALENT) result="as required";; \
    *) result="FAIL, exit $(4) required, log in $(1).log"; failed="$$failed; LANE=$$lane:$(5)";; \
  esac; \
  echo "clamp proof: LANE=$$lane $(5): $${verdict:-no verdict} (exit $$status, $$seconds s)$$detail, $$result"; \
fi
endef

# Synthesize one mutant of one lane and run both of its proofs
# The netlist is first proved against the mutant's own RTL, so that the
# verdict against the lane speaks of the RTL change and not of synthesis.
define clamp_mutant_proofs
dir=$$real/lane$$lane/$(1); mkdir -p $$dir/synth; \
if ! $(CLAMP_SYNTH) "read_rtl -top htf_lane -parameter LANE=$$lane $$real/src/htf_lane_$(1).sv $(CLAMP_SOURCES)" \
    "synthesize -stages $$dir/synth/stages" "write_netlist $$dir/synth/htf_lane.v" > $$dir/synth.log 2>&1; then \
  echo "clamp proof: LANE=$$lane $(1): synthesis failed, log in $$dir/synth.log"; failed="$$failed; LANE=$$lane:$(1)-synthesis"; \
else \
  $(call clamp_prove,$$dir/own_rtl,$$real/src/htf_lane_$(1).sv,$$dir/synth,0,$(1) netlist against its own RTL); \
  $(call clamp_prove,$$dir/lane_rtl,rtl/htf_lane.sv,$$dir/synth,$(2),$(1) mutant against the lane); \
fi
endef

clamp-proof:
	@rm -rf $(CLAMP_BUILD)/src $(CLAMP_BUILD)/lane* && mkdir -p $(CLAMP_BUILD)/src
	@if [ -z "$(CLAMP_LANES)" ]; then echo "clamp proof: FAIL, no lane count found in rtl/htf_part.sv"; exit 1; fi
	$(call clamp_mutant,drawn,$(CLAMP_DRAWN))
	$(call clamp_mutant,observable,$(CLAMP_OBSERVABLE))
	@real=$$(readlink -f $(CLAMP_BUILD)); failed=""; start_all=$$(date +%s); \
	echo "clamp proof: lanes LANE=$(CLAMP_LANES), logs in $$real"; \
	for lane in $(CLAMP_LANES); do \
	  $(call clamp_mutant_proofs,drawn,0); \
	  $(call clamp_mutant_proofs,observable,1); \
	done; \
	if [ -n "$$failed" ]; then echo "clamp proof: FAIL in $${failed#; }"; exit 1; fi; \
	echo "clamp proof: PASS, the drawn mutant equals the lane at its outputs and the observable one differs, for LANE=$(CLAMP_LANES), in $$(( $$(date +%s) - start_all )) s"
