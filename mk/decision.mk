# Release 1.1, decision control: the RTL and testbench patches applied to
# copies under build/, the patched synthesis and the functional ECO on the
# kit-update ECO's layout (stage 13_decision)

DECISION = $(BUILD)/decision
DECISION_RTL = $(addprefix $(DECISION)/,$(RTL_FILES))
DECISION_TB_FILES = $(shell jq -r '.bench.files[]' design.json)
DECISION_TB = $(addprefix $(DECISION)/,$(DECISION_TB_FILES))
DECISION_DESIGN = $(DECISION)/design.json

.PHONY: decision-sources decision-synth

decision-sources: $(DECISION)/sources.stamp $(DECISION_DESIGN)

# patched copies of rtl/ and tb/
$(DECISION)/sources.stamp: eco/decision_rtl.patch eco/decision_tb.patch $(RTL_FILES) $(DECISION_TB_FILES) FORCE
	@mkdir -p $(DECISION)
	@$(STAMP) $@.inputs $(filter-out FORCE,$^)
	@if ! cmp -s $@.inputs $@; then \
		rm -rf $(DECISION)/rtl $(DECISION)/tb && mkdir -p $(DECISION)/rtl $(DECISION)/tb && \
		cp $(RTL_FILES) $(DECISION)/rtl/ && cp $(DECISION_TB_FILES) $(DECISION)/tb/ && \
		patch -p1 -s -d $(DECISION) < eco/decision_rtl.patch && \
		patch -p1 -s -d $(DECISION) < eco/decision_tb.patch && \
		cp $@.inputs $@ && echo "decision: patches applied under $(DECISION)"; \
	fi

$(DECISION_DESIGN): design.json eco/decision_design.jq | $(DECISION)/sources.stamp
	jq --arg prefix $(DECISION)/ -f eco/decision_design.jq design.json > $@

# patched synthesis, by the frozen script and settings
$(DECISION)/1_synth.stamp: flow/synth.tcl flow/abc.script $(SETTINGS) $(DECISION)/sources.stamp FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(DECISION_RTL)

$(DECISION)/1_synth.v: $(DECISION)/1_synth.stamp
	@echo "decision synthesis"
	@BUILD=$(DECISION) RTL_FILES="$(DECISION_RTL)" yosys -c flow/synth.tcl > $(DECISION)/1_synth.log 2>&1 \
		|| { tail -30 $(DECISION)/1_synth.log; exit 1; }

decision-synth: $(DECISION)/1_synth.v

# ECO stage on the kit-update ECO's layout
DECISION_FINAL = $(BUILD)/13_decision
DECISION_CONFIG ?= signoff/$(TOP)_decision_eco.toml
DECISION_SIGNOFF_OUT ?= build/signoff-decision
DECISION_SIGNOFF_LOG = $(BUILD)/signoff_decision.log
DECISION_CHANGES ?= $(BUILD)/13_decision_changes.txt
DECISION_ECO = $(OPENROAD) flow/decision_eco.tcl

.PHONY: ci-decision decision-eco decision-timing decision-changes decision-banned decision-checks signoff-decision signoff-decision-run

$(BUILD)/13_decision.stamp: flow/decision_eco.tcl flow/eco_lib.tcl flow/eco_repair.tcl flow/extract.tcl flow/names.tcl flow/skew.tcl flow/wires.tcl \
		scripts/decision_patch_tcl.py scripts/cap_limits.py scripts/scale_spef.py scripts/def_to_gds.py $(SETTINGS) $(SDC) \
		constraints/capture.sdc $(KIT_FILES) $(BUILD)/12_kit.odb $(BUILD)/13_decision_patch.json FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/13_decision.odb: $(BUILD)/13_decision.stamp
	@python3 scripts/decision_patch_tcl.py $(BUILD)/13_decision_patch.json $(BUILD)/13_decision_patch.tcl
	$(call stage,13_decision,$(DECISION_ECO))

decision-eco: $(BUILD)/13_decision.odb

# setup and hold at each mode and corner, in the derived kit
decision-timing:
	@test -s $(DECISION_FINAL).odb || { echo "FAIL decision-timing: no $(DECISION_FINAL).odb"; exit 1; }
	@status=0; for mode in func shift capture; do for corner in slow fast; do \
		log=$(BUILD)/13_decision_timing_$${mode}_$$corner.log; \
		DECISION_REPORT=$$mode CORNER=$$corner ODB=$(DECISION_FINAL).odb SPEF=$(DECISION_FINAL)_$$corner.spef \
			$(DECISION_ECO) > $$log 2>&1 || { status=1; tail -5 $$log; }; \
		grep -h '^decision-timing' $$log || status=1; \
		grep -qE '^decision-timing .*(setup|hold) -' $$log && { echo "FAIL decision-timing: $$mode $$corner below zero"; status=1; }; \
	done; done; exit $$status

# changed instances against stage 12, at most 1%, none of the unchanged moved
decision-changes:
	@test -s $(BUILD)/12_kit.odb && test -s $(DECISION_FINAL).odb || { echo "FAIL decision-changes: no layouts"; exit 1; }
	ODB=$(BUILD)/12_kit.odb OUT=$(BUILD)/13_decision_start_cells.txt $(OPENROAD) scripts/kit_changes.tcl > $(BUILD)/13_decision_cells.log 2>&1 \
		|| { tail -5 $(BUILD)/13_decision_cells.log; exit 1; }
	ODB=$(DECISION_FINAL).odb OUT=$(BUILD)/13_decision_cells.txt $(OPENROAD) scripts/kit_changes.tcl >> $(BUILD)/13_decision_cells.log 2>&1 \
		|| { tail -5 $(BUILD)/13_decision_cells.log; exit 1; }
	python3 scripts/kit_changes.py $(BUILD)/13_decision_start_cells.txt $(BUILD)/13_decision_cells.txt $(DECISION_CHANGES) \
		--limit 1 --label decision-changes --title "the decision ECO against the kit-update ECO's layout"

decision-banned:
	@test -s $(DECISION_FINAL).v || { echo "FAIL decision-banned: no $(DECISION_FINAL).v"; exit 1; }
	@count=$$(grep -cE '^\s*sg13g2_(dlygate4sd[123]_1|mux4_1)\s' $(DECISION_FINAL).v); \
	if [ "$$count" -ne 0 ]; then echo "FAIL decision-banned: $$count banned cells in $(DECISION_FINAL).v"; exit 1; fi; \
	echo "PASS decision-banned: no banned cell in $(DECISION_FINAL).v"

# The ECO's own checks on its result, the floorplan check with its chain
# item among them, and the four-state reset simulation of the patched RTL
decision-checks:
	@status=0; \
	$(MAKE) --no-print-directory decision-sources > /dev/null || status=1; \
	$(MAKE) --no-print-directory decision-banned || status=1; \
	$(MAKE) --no-print-directory decision-changes || status=1; \
	$(MAKE) --no-print-directory decision-timing || status=1; \
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(DECISION_FINAL).odb CLOCK_SPEF=$(DECISION_FINAL) CHECK_TAG=13_decision_ || status=1; \
	$(MAKE) --no-print-directory hold-buffers CLOCK_DB=$(DECISION_FINAL).odb CHECK_TAG=13_decision_ || status=1; \
	$(MAKE) --no-print-directory capture-check CLOCK_DB=$(DECISION_FINAL).odb CLOCK_SPEF=$(DECISION_FINAL) CHECK_TAG=13_decision_ || status=1; \
	ODB=$(DECISION_FINAL).odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/13_decision_check_floorplan.log 2>&1 || status=1; \
	grep -hE '^(PASS|FAIL)|^Error' $(BUILD)/13_decision_check_floorplan.log; \
	$(MAKE) --no-print-directory scan-sim SCAN_SIM_ODB=$(DECISION_FINAL).odb SCAN_SIM_DIR=build/scan_sim_decision \
		SCAN_CHAINS=$(BUILD)/13_decision_scan_chains.txt || status=1; \
	$(MAKE) --no-print-directory reset-sim RESET_SIM_RTL="$(DECISION_RTL)" RESET_SIM_DIR=build/reset_sim_decision || status=1; \
	exit $$status

# sign-off of the decision ECO's result, then its own checks
signoff-decision: decision-eco decision-sources
	@status=0; \
	$(MAKE) --no-print-directory signoff-decision-run || status=1; \
	$(MAKE) --no-print-directory -k decision-checks || status=1; \
	exit $$status

signoff-decision-run:
	@signoff run $(DECISION_CONFIG) -j $(THREADS) --out $(DECISION_SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(DECISION_SIGNOFF_LOG) 2>&1; status=$$?; \
	grep -E '^(FAIL|OPEN|SIGNOFF)' $(DECISION_SIGNOFF_LOG); exit $$status

# landing check of the patched sources: sign-off's function checks and the
# four-state reset simulation
ci-decision: decision-sources kit
	@status=0; \
	signoff run $(DECISION_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-decision || status=1; \
	$(MAKE) --no-print-directory reset-sim RESET_SIM_RTL="$(DECISION_RTL)" RESET_SIM_DIR=build/reset_sim_decision || status=1; \
	exit $$status
