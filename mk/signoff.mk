# Whole sign-off: the flow to GDS, sign-off itself, then the own checks on
# the final layout (make signoff)

# The closure ECO gives the layout that is signed off.
FINAL = $(BUILD)/11_eco
FINAL_DB = $(FINAL).odb
FINAL_SPEF = $(FINAL).spef
SIGNOFF_LOG = $(BUILD)/signoff.log
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-1.1 signoff-frozen signoff-run final-checks update-corner

# Each half runs even when another one failed, and the target fails if any
# did. The patched sources and the frozen floorplan come first, since release
# 1.2 reads both. Then release 1.2 runs from its sources to its sign-off and
# own checks (mk/r12.mk, at its own thread count) beside the frozen flow;
# once the closure ECO is done, the frozen layout's sign-off and own checks
# run beside the kit-update ECO and its sign-off and own checks. Each half
# writes its output to a file of its own, printed when all have ended.
signoff: decision-sources r12-sources
	@$(MAKE) --no-print-directory floorplan
	@status=0; \
	mkdir -p $(R12_BUILD); $(MAKE) --no-print-directory r12-half > $(R12_BUILD)/signoff_r12.out 2>&1 & r12=$$!; \
	if $(MAKE) --no-print-directory eco > $(BUILD)/signoff_frozen.out 2>&1; then \
		$(MAKE) --no-print-directory signoff-frozen >> $(BUILD)/signoff_frozen.out 2>&1 & frozen=$$!; \
		$(MAKE) --no-print-directory signoff-eco > $(BUILD)/signoff_kit.out 2>&1 & kit=$$!; \
		wait $$frozen || status=1; wait $$kit || status=1; \
	else \
		echo "no kit-update ECO: the frozen flow failed" > $(BUILD)/signoff_kit.out; status=1; \
	fi; \
	wait $$r12 || status=1; \
	echo "== frozen block: sign-off and own checks"; cat $(BUILD)/signoff_frozen.out; \
	echo "== kit-update ECO: sign-off and own checks"; cat $(BUILD)/signoff_kit.out; \
	echo "== release 1.2: sign-off and own checks"; cat $(R12_BUILD)/signoff_r12.out; \
	exit $$status

# Release 1.1's decision ECO on the kit-update ECO's layout, its sign-off and
# own checks (release 1.2 replaces it as the block to integrate once signed
# off; it last ran in full at 084accb)
signoff-1.1: signoff-decision

signoff-frozen:
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory -k final-checks || status=1; \
	exit $$status

signoff-run:
	@signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) > $(SIGNOFF_LOG) 2>&1; status=$$?; \
	grep -E '^(FAIL|OPEN|SIGNOFF)' $(SIGNOFF_LOG); exit $$status

# clock insertion and skew, hold-buffer area, capture hold, utilization, the
# scan shift, the kit's antenna deck and its strict form, all on the final
# layout
final-checks:
	@status=0; \
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(FINAL) || status=1; \
	$(MAKE) --no-print-directory hold-buffers CLOCK_DB=$(FINAL_DB) || status=1; \
	$(MAKE) --no-print-directory capture-check CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(FINAL) || status=1; \
	ODB=$(FINAL_DB) $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check_final.log 2>&1 || status=1; \
	grep -hE '^(PASS|FAIL)|^Error' $(BUILD)/check_final.log; \
	$(MAKE) --no-print-directory scan-sim SCAN_SIM_ODB=$(FINAL_DB) SCAN_SIM_DIR=build/scan_sim_final || status=1; \
	$(MAKE) --no-print-directory update-corner || status=1; \
	$(MAKE) --no-print-directory antenna-deck ANTENNA_GDS=$(FINAL).gds || status=1; \
	$(MAKE) --no-print-directory antenna-strict ANTENNA_STRICT_GDS=$(FINAL).gds || status=1; \
	exit $$status

# The derived corner of the kit update is a report, the ECO's work list. It
# fails only when it cannot run.
update-corner:
	@test -s $(FINAL)_slow.spef || { echo "FAIL update-corner: no $(FINAL)_slow.spef"; exit 1; }
	@python3 scripts/scale_spef.py 1.1 $(FINAL)_slow.spef $(FINAL)_cap110.spef
	@ODB=$(FINAL_DB) SPEF=$(FINAL)_cap110.spef $(OPENROAD) scripts/update_corner.tcl \
		> $(BUILD)/update_corner.rpt 2>&1 || { tail -20 $(BUILD)/update_corner.rpt; exit 1; }
	@grep -h '^update-corner' $(BUILD)/update_corner.rpt
