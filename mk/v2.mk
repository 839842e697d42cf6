# Release 2.0: release 1.1's design (the frozen sources with the patches of
# eco/) implemented again in the derived kit from synthesis on, with spare
# cells, in build/kfme_v2. Each target runs the frozen flow's stages in a
# make of its own with the 2.0 settings overlay (flow/settings_v2.tcl), the
# derived kit of that build folder and 2.0's own thread count.

V2_BUILD ?= build/kfme_v2
V2_THREADS ?= 6
# A trial names its own overlay, which sources flow/settings_v2.tcl, and its
# own build folder (the non-default rule's trial: flow/settings_v2_ndr.tcl).
V2_OVERLAY ?= flow/settings_v2.tcl
V2_CONFIG = signoff/kfme_v2.toml
# the patched sources of release 1.1, as mk/decision.mk writes them
V2_DESIGN = build/kfme/decision/design.json
V2_KIT_FILES = $(addprefix $(V2_BUILD)/kit/,sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_stdcell_typ_1p20V_25C.lib \
	sg13g2_stdcell_fast_1p32V_m40C.lib sg13g2_stdcell.lef IHP_rcx_patterns.rules rc.tcl)
V2_MAKE = $(MAKE) --no-print-directory BUILD=$(V2_BUILD) THREADS=$(V2_THREADS) DESIGN=$(V2_DESIGN) \
	SETTINGS_OVERLAY=$(V2_OVERLAY) SETTINGS_FILES="$(V2_KIT_FILES) $(filter-out $(V2_OVERLAY),flow/settings_v2.tcl)" \
	SIGNOFF_CONFIG=$(V2_CONFIG) \
	SCAN_SIM_DIR=build/scan_sim_v2 RESET_SIM_DIR=build/reset_sim_v2 SIGNOFF_OUT=build/signoff-v2

.PHONY: v2-sources v2-kit v2-place v2-flow v2-ci-flow v2-final-checks v2-signoff-run signoff-v2 v2-half spare-check spare-check-bad banned-check

# The patched sources are written under build/kfme (BUILD of the frozen
# block) by mk/decision.mk, and 2.0's kit by mk/kit.mk into build/kfme_v2.
v2-sources:
	@$(MAKE) --no-print-directory BUILD=build/kfme decision-sources > /dev/null

v2-kit:
	@$(MAKE) --no-print-directory BUILD=$(V2_BUILD) kit > /dev/null

v2-place: v2-sources v2-kit
	@$(V2_MAKE) place

# through the closure ECO
v2-flow: v2-sources v2-kit
	@$(V2_MAKE) eco

# Landing checks of 2.0 through placement: the floorplan and constraint
# checks, sign-off's early check (which leaves the frozen table to the full
# sign-off), the spare check and its bad inputs, and the scan shift
# simulation.
v2-ci-flow: v2-place
	@status=0; \
	$(V2_MAKE) flow-check || status=1; \
	$(V2_MAKE) early || status=1; \
	$(V2_MAKE) spare-check || status=1; \
	$(V2_MAKE) spare-check-bad || status=1; \
	$(V2_MAKE) scan-sim || status=1; \
	exit $$status

# Spare cells: count by cluster and kind, inputs tied, outputs open, each
# spare flop on its cluster's gate, the gate on the clock, no spare flop in
# a chain (scripts/check_spares.tcl). SPARE_ODB is read as it stands.
SPARE_ODB ?= $(BUILD)/6_dpl.odb
SPARE_TAG ?=
spare-check:
	@test -s $(SPARE_ODB) || { echo "FAIL spares: no $(SPARE_ODB)"; exit 1; }
	@ODB=$(SPARE_ODB) $(OPENROAD) scripts/check_spares.tcl > $(BUILD)/$(SPARE_TAG)check_spares.log 2>&1; status=$$?; \
	grep -hE '^(PASS|FAIL)|^Error' $(BUILD)/$(SPARE_TAG)check_spares.log; exit $$status

# The check on bad inputs: each break is made in memory on the same layout,
# and the item named after it must fail.
SPARE_BREAKS = open-input:spare-inputs output-load:spare-outputs clock:spare-clocks chain:spare-chains \
	missing-cell:spare-count foreign-tie:spare-inputs loose:spare-fixed
spare-check-bad:
	@test -s $(SPARE_ODB) || { echo "FAIL spares-bad: no $(SPARE_ODB)"; exit 1; }
	@status=0; for entry in $(SPARE_BREAKS); do \
		break=$${entry%%:*}; item=$${entry##*:}; \
		log=$(BUILD)/check_spares_bad_$$break.log; \
		SPARE_BREAK=$$break ODB=$(SPARE_ODB) $(OPENROAD) scripts/check_spares.tcl > $$log 2>&1; code=$$?; \
		if [ $$code -eq 1 ] && grep -q "^FAIL $$item:" $$log; then \
			echo "PASS spares-bad $$break: $$(grep -m1 "^FAIL $$item:" $$log)"; \
		else \
			echo "FAIL spares-bad $$break: $$item did not fail as it should (exit $$code)"; status=1; \
		fi; \
	done; exit $$status

# no banned cell in a netlist
BANNED_NETLIST ?= $(BUILD)/11_eco.v
banned-check:
	@test -s $(BANNED_NETLIST) || { echo "FAIL banned: no $(BANNED_NETLIST)"; exit 1; }
	@count=$$(grep -cE '^\s*sg13g2_(dlygate4sd[123]_1|mux4_1)\s' $(BANNED_NETLIST)); \
	if [ "$$count" -ne 0 ]; then echo "FAIL banned: $$count banned cells in $(BANNED_NETLIST)"; exit 1; fi; \
	echo "PASS banned: no banned cell in $(BANNED_NETLIST)"

# 2.0's own checks on its final layout, run inside the 2.0 make: clock
# insertion, skew and the aims over every sink, hold-buffer area, capture
# hold, utilization, floorplan and chains, spares, banned cells, the scan
# shift of the final netlist, the four-state reset simulation of the
# patched RTL and the kit's antenna deck
v2-final-checks:
	@status=0; \
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(FINAL) || status=1; \
	$(MAKE) --no-print-directory hold-buffers CLOCK_DB=$(FINAL_DB) || status=1; \
	$(MAKE) --no-print-directory capture-check CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(FINAL) || status=1; \
	ODB=$(FINAL_DB) $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check_final.log 2>&1 || status=1; \
	grep -hE '^(PASS|FAIL)|^Error' $(BUILD)/check_final.log; \
	$(MAKE) --no-print-directory spare-check SPARE_ODB=$(FINAL_DB) SPARE_TAG=final_ || status=1; \
	$(MAKE) --no-print-directory banned-check || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_SIM_ODB=$(FINAL_DB) SCAN_SIM_DIR=build/scan_sim_v2_final || status=1; \
	$(MAKE) --no-print-directory reset-sim RESET_SIM_RTL="$(RTL_FILES)" || status=1; \
	$(MAKE) --no-print-directory antenna-deck ANTENNA_GDS=$(FINAL).gds || status=1; \
	$(MAKE) --no-print-directory antenna-strict ANTENNA_STRICT_GDS=$(FINAL).gds || status=1; \
	exit $$status

v2-signoff-run:
	@signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff-v2 $(SIGNOFF_ARGS) > $(BUILD)/signoff.log 2>&1; status=$$?; \
	grep -E '^(FAIL|OPEN|SIGNOFF)' $(BUILD)/signoff.log; exit $$status

# 2.0 from its sources to sign-off and its own checks. Sign-off's frozen
# table reads the frozen floorplan, which signoff-v2 makes first; make
# signoff makes it before it starts this half (v2-half) beside the frozen
# flow, so that only one make builds in build/kfme.
signoff-v2: v2-sources v2-kit
	@$(MAKE) --no-print-directory floorplan
	@$(MAKE) --no-print-directory v2-half

v2-half: v2-sources v2-kit
	@$(V2_MAKE) eco || { echo "FAIL release 2.0: the flow stopped before sign-off"; exit 1; }
	@status=0; \
	$(V2_MAKE) v2-signoff-run || status=1; \
	$(V2_MAKE) -k v2-final-checks || status=1; \
	exit $$status
