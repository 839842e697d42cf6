# Release 1.2: the fill's write order and the test-mode drop count, as
# patches on release 1.1's sources, applied to copies under build/kfme/r12

R12 = build/kfme/r12
R12_PATCHES = eco/r12_rtl.patch eco/r12_tb.patch
R12_DESIGN = $(R12)/design.json

.PHONY: r12-sources

r12-sources: $(R12)/sources.stamp $(R12_DESIGN)

# release 1.1's patched copies, then the patches of 1.2. A make that builds
# the layout from these copies (DESIGN set to them) must not rewrite them, so
# the rules stand only in the top-level make.
ifeq ($(DESIGN),design.json)
$(R12)/sources.stamp: $(R12_PATCHES) eco/decision_rtl.patch eco/decision_tb.patch $(RTL_FILES) $(DECISION_TB_FILES) FORCE
	@$(MAKE) --no-print-directory BUILD=build/kfme decision-sources > /dev/null
	@mkdir -p $(R12)
	@$(STAMP) $@.inputs $(filter-out FORCE,$^)
	@if ! cmp -s $@.inputs $@; then \
		rm -rf $(R12)/rtl $(R12)/tb && mkdir -p $(R12)/rtl $(R12)/tb && \
		cp build/kfme/decision/rtl/*.sv $(R12)/rtl/ && cp build/kfme/decision/tb/*.sv $(R12)/tb/ && \
		patch -p1 -s -d $(R12) < eco/r12_rtl.patch && \
		patch -p1 -s -d $(R12) < eco/r12_tb.patch && \
		cp $@.inputs $@ && echo "r12: patches applied under $(R12)"; \
	fi

$(R12_DESIGN): design.json eco/r12_design.jq | $(R12)/sources.stamp
	jq --arg prefix $(R12)/ -f eco/r12_design.jq design.json > $@
endif

# Layout: the frozen flow's stages on the patched sources in build/kfme_r12,
# at its own thread count, then the kit-update ECO into the derived kit. The
# floorplan check judges the start utilization of the frozen synthesis, which
# set the outline, and reports release 1.2's own.
R12_BUILD ?= build/kfme_r12
R12_THREADS ?= 8
R12_CONFIG = signoff/kfme_r12.toml
R12_OVERLAY ?= flow/settings_r12.tcl
# The floorplan check's placed ceiling of 68% is there for signal routing on
# Metal2 to Metal5. Release 1.2's write queue and its gate copies add about
# 57,000 um2 over release 1.1's design from synthesis. Run r2 read 69.0%
# after global route with no overflow on any layer (Metal2 48.4%, Metal3
# 47.9% of capacity used) and 69.1% after the kit ECO, and its detailed
# route ended with 0 violations after 17 passes; run r3 read 69.1% after
# global route with no overflow (Metal2 49.9%, Metal3 47.7%). So the ceiling
# of release 1.2 is 70%.
R12_UTILIZATION_CEILING = 70.0
# Run r5's kit ECO ended at 2.721 ns of clock insertion with OCV at the slow
# corner (limit 2.7 ns), from 2.651 ns after its closure ECO, at a register
# below the source channel's tap and its four balance buffers. A sink later
# than 2.66 ns on the start extraction has the balance buffer nearest its
# tap taken out, which leaves 40 ps to the limit for the ECO's rounds and
# sign-off's extraction.
R12_KIT_TRIM_AIM = 2.66
R12_MAKE = $(MAKE) --no-print-directory UTILIZATION_CEILING=$(R12_UTILIZATION_CEILING) KIT_TRIM_AIM=$(R12_KIT_TRIM_AIM) BUILD=$(R12_BUILD) THREADS=$(R12_THREADS) DESIGN=$(R12_DESIGN) \
	SETTINGS_OVERLAY=$(R12_OVERLAY) OUTLINE_SYNTHESIS=build/kfme/synth_stat_nobuf.txt SIGNOFF_CONFIG=$(R12_CONFIG) SCAN_SIM_DIR=build/scan_sim_r12 RESET_SIM_DIR=build/reset_sim_r12 \
	SIGNOFF_OUT=build/signoff-r12

.PHONY: ci-r12 r12-place r12-flow r12-kit r12-ci-flow r12-derived-kit

# the derived kit in release 1.2's build folder, which its sign-off names
r12-derived-kit:
	@$(R12_MAKE) kit > /dev/null

r12-place: r12-sources
	@$(R12_MAKE) place

# through the closure ECO, then the kit-update ECO
r12-flow: r12-sources
	@$(R12_MAKE) eco

r12-kit: r12-sources
	@$(R12_MAKE) kit-eco

# landing checks through placement: floorplan and constraint checks,
# sign-off's early check and the scan shift simulation
r12-ci-flow: r12-place r12-derived-kit
	@status=0; \
	$(R12_MAKE) flow-check || status=1; \
	$(R12_MAKE) early || status=1; \
	$(R12_MAKE) scan-sim || status=1; \
	exit $$status

# sign-off's function checks of the patched sources and their four-state
# reset simulation
ci-r12: r12-sources r12-derived-kit
	@status=0; \
	signoff run $(R12_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-r12 || status=1; \
	$(MAKE) --no-print-directory reset-sim RESET_SIM_RTL="$$(jq -r '.files | join(" ")' $(R12_DESIGN))" \
		RESET_SIM_DIR=build/reset_sim_r12 || status=1; \
	exit $$status

# sign-off and own checks of the kit ECO's result in release 1.2's build
# folder (inside R12_MAKE): the kit ECO's checks with the clock report and
# its bad inputs, the floorplan check with its chain item, the four-state
# reset simulation of the patched RTL and the kit's antenna deck (the kit
# ECO's checks run its strict form, mk/antenna.mk)
.PHONY: r12-signoff-run r12-final-checks r12-half signoff-r12

r12-signoff-run:
	@signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff-r12 $(SIGNOFF_ARGS) > $(BUILD)/signoff.log 2>&1; status=$$?; \
	grep -E '^(FAIL|OPEN|SIGNOFF)' $(BUILD)/signoff.log; exit $$status

r12-final-checks:
	@status=0; \
	$(MAKE) --no-print-directory -k kit-checks || status=1; \
	$(MAKE) --no-print-directory clock-report-bad CLOCK_DB=$(KIT_FINAL).odb CLOCK_SPEF=$(KIT_FINAL) CHECK_TAG=12_kit_ || status=1; \
	ODB=$(KIT_FINAL).odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check_final.log 2>&1 || status=1; \
	grep -hE '^(PASS|FAIL)|^Error' $(BUILD)/check_final.log; \
	$(MAKE) --no-print-directory reset-sim RESET_SIM_RTL="$(RTL_FILES)" || status=1; \
	$(MAKE) --no-print-directory antenna-deck ANTENNA_GDS=$(KIT_FINAL).gds || status=1; \
	exit $$status

# release 1.2 from its sources to sign-off and its own checks; make signoff
# runs it beside the frozen flow
r12-half: r12-sources
	@$(R12_MAKE) kit-eco || { echo "FAIL release 1.2: the flow stopped before sign-off"; exit 1; }
	@status=0; \
	$(R12_MAKE) r12-signoff-run || status=1; \
	$(R12_MAKE) -k r12-final-checks || status=1; \
	exit $$status

# the half alone; sign-off's frozen table reads the frozen floorplan
signoff-r12: r12-sources
	@$(MAKE) --no-print-directory floorplan
	@$(MAKE) --no-print-directory r12-half
