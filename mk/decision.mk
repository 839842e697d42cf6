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
