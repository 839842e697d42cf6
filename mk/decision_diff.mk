# Functional difference of the patched synthesis against the frozen one, written
# as the patch description that stage 13 applies to the kit-update ECO's database.
# New logic also takes the output of a frozen synthesis cell (a counter name such
# as _299167_, which the database keeps) where it is proved equivalent, so an
# instance reference can name such a cell.

DECISION_PATCH = $(BUILD)/13_decision_patch.json
DECISION_DIFF_WORK = $(DECISION)/diff
DECISION_DIFF_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
# The database's own netlist, read for the names that the patch must not take
# and for the synthesis cells that it may take.
# It is read as it stands, so that the diff never reruns the kit ECO.
DECISION_DIFF_DATABASE ?= $(BUILD)/12_kit.v
DECISION_DIFF = python3 scripts/decision_diff.py --frozen $(BUILD)/1_synth.v \
	$(addprefix --liberty ,$(DECISION_DIFF_LIBERTY)) --database $(DECISION_DIFF_DATABASE)

.PHONY: decision-diff decision-diff-faults

$(BUILD)/13_decision_patch.stamp: scripts/decision_diff.py $(BUILD)/1_synth.v $(DECISION)/1_synth.v FORCE
	@test -s $(DECISION_DIFF_DATABASE) || { echo "FAIL decision-diff: no database netlist $(DECISION_DIFF_DATABASE)"; exit 1; }
	@$(STAMP) $@ $(filter-out FORCE,$^) $(DECISION_DIFF_DATABASE)

$(DECISION_PATCH): $(BUILD)/13_decision_patch.stamp
	$(call stage,13_decision_diff,$(DECISION_DIFF) --patched $(DECISION)/1_synth.v --work $(DECISION_DIFF_WORK) --out $@)
	@grep -h '^decision-diff\|^PASS' $(BUILD)/13_decision_diff.log

decision-diff: $(DECISION_PATCH)

# Three bad inputs, each of which must fail: the patched netlist with one
# register renamed (apb.config_cdc.held[3], its output net too), the patch
# description with the new drivers of two register pins swapped, and the patch
# description with the first frozen synthesis cell that new cells take replaced
# by another one with the same output pin.
DECISION_FAULTS = $(DECISION)/faults
DECISION_SWAP = .changed_register_pins[0].net as \$$first | .changed_register_pins[1].net as \$$second \
	| .changed_register_pins[0].net = \$$second | .changed_register_pins[1].net = \$$first
DECISION_POINT = [.new_cells[].pins[] | select(.instance // "" | test("^_[0-9]+_$$"))] as $$taken \
	| [$$taken[] | select(.instance != $$taken[0].instance and .pin == $$taken[0].pin)][0] as $$other \
	| .new_cells[].pins |= map_values(if . == $$taken[0] then $$other else . end)

decision-diff-faults: $(DECISION_PATCH)
	@mkdir -p $(DECISION_FAULTS)
	@sed -e 's/\\apb\.config_cdc\.held\[3\]/\\apb.config_cdc.hold[3]/g' $(DECISION)/1_synth.v > $(DECISION_FAULTS)/renamed.v
	@if cmp -s $(DECISION)/1_synth.v $(DECISION_FAULTS)/renamed.v; then \
		echo "FAIL decision-diff-faults: no register renamed in $(DECISION_FAULTS)/renamed.v"; exit 1; fi
	@jq "$(DECISION_SWAP)" $(DECISION_PATCH) > $(DECISION_FAULTS)/swapped.json
	@jq '$(DECISION_POINT)' $(DECISION_PATCH) > $(DECISION_FAULTS)/pointed.json
	@if jq -e 'any(.new_cells[].pins[]; . == null)' $(DECISION_FAULTS)/pointed.json > /dev/null || \
		jq -e -n --slurpfile a $(DECISION_PATCH) --slurpfile b $(DECISION_FAULTS)/pointed.json '$$a == $$b' > /dev/null; then \
		echo "FAIL decision-diff-faults: no frozen cell reference moved in $(DECISION_FAULTS)/pointed.json"; exit 1; fi
	@$(DECISION_DIFF) --patched $(DECISION_FAULTS)/renamed.v --work $(DECISION_FAULTS)/renamed \
		--out $(DECISION_FAULTS)/renamed.json > $(DECISION_FAULTS)/renamed.log 2>&1; \
	$(DECISION_DIFF) --patched $(DECISION)/1_synth.v --work $(DECISION_FAULTS)/swapped \
		--check $(DECISION_FAULTS)/swapped.json > $(DECISION_FAULTS)/swapped.log 2>&1; \
	$(DECISION_DIFF) --patched $(DECISION)/1_synth.v --work $(DECISION_FAULTS)/pointed \
		--check $(DECISION_FAULTS)/pointed.json > $(DECISION_FAULTS)/pointed.log 2>&1; \
	grep -h '^FAIL' $(DECISION_FAULTS)/renamed.log $(DECISION_FAULTS)/swapped.log $(DECISION_FAULTS)/pointed.log; \
	if grep -q '^FAIL decision-diff: .*renamed or removed.*apb.config_cdc.held\[3\]' $(DECISION_FAULTS)/renamed.log && \
		grep -q '^FAIL decision-diff: self-check: .* differs from the patched netlist' $(DECISION_FAULTS)/swapped.log && \
		grep -q '^FAIL decision-diff: self-check: .* differs from the patched netlist' $(DECISION_FAULTS)/pointed.log; then \
		echo "PASS decision-diff-faults: the renamed register, the swapped connection and the moved cell reference all fail"; \
	else echo "FAIL decision-diff-faults: a bad input passed or failed for another reason"; exit 1; fi
