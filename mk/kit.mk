# Kit update: the derived kit, the ECO stage on the frozen layout and its checks

KIT = $(BUILD)/kit
KIT_FINAL = $(BUILD)/12_kit
KIT_CONFIG ?= signoff/$(TOP)_eco.toml
KIT_SIGNOFF_OUT ?= build/signoff-eco
KIT_SIGNOFF_LOG = $(BUILD)/signoff_eco.log
KIT_CHANGES ?= $(BUILD)/12_kit_changes.txt
# The frozen layout. With KIT_DB=file the stage reads that checkpoint as it
# stands, and make does not rebuild the flow behind it.
KIT_DB ?=
KIT_START = $(if $(KIT_DB),$(KIT_DB),$(BUILD)/11_eco.odb)
KIT_START_DEP = $(if $(KIT_DB),,$(BUILD)/11_eco.odb)
KIT_FILES = $(addprefix $(KIT)/,sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_stdcell_typ_1p20V_25C.lib \
	sg13g2_stdcell_fast_1p32V_m40C.lib sg13g2_stdcell.lef IHP_rcx_patterns.rules rc.tcl)
# The kit ECO's aim for the latest clock sink, where a later one has a
# balance buffer of its tap taken out (flow/skew.tcl, trim_late_taps);
# empty for 1.x, set by release 1.2 (mk/r12.mk). Written to a file that the
# stage's stamp includes.
KIT_TRIM_AIM ?=
KIT_TRIM_FILE = $(BUILD)/12_kit_trim_aim.txt
KIT_ECO = KIT_START=$(KIT_START) KIT_TRIM_FILE=$(KIT_TRIM_FILE) $(OPENROAD) flow/kit_eco.tcl

.PHONY: kit kit-eco kit-timing kit-changes kit-banned kit-checks signoff-eco signoff-eco-run

# derived kit
kit: $(KIT)/rc.tcl

# The kit is derived from the installed one with the 1.x settings alone.
$(KIT_FILES) &: scripts/derive_kit.py flow/settings.tcl | $(BUILD)
	python3 scripts/derive_kit.py --settings flow/settings.tcl --out $(KIT)

# ECO stage
# The frozen layout is extracted with the derived rules in a session of its
# own. Scan capture hold is not timed in the ECO's session, so its endpoints
# below zero are listed on that extraction and padded by the ECO, and the
# SRAM clock pins that lie too far below the latest clock sink are listed
# with the slow corner alone, as the clock report times them.
$(BUILD)/12_kit.stamp: flow/kit_eco.tcl flow/eco_lib.tcl flow/diodes.tcl flow/eco_repair.tcl flow/clock_sinks.tcl flow/sram_clocks.tcl flow/extract.tcl flow/names.tcl flow/skew.tcl flow/wires.tcl scripts/cap_limits.py scripts/scale_spef.py scripts/def_to_gds.py $(SETTINGS) $(SDC) \
		constraints/capture.sdc $(KIT_FILES) $(KIT_START_DEP) $(KIT_TRIM_FILE) FORCE
	@test -s $(KIT_START) || { echo "no frozen layout $(KIT_START)"; exit 1; }
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/12_kit.odb: $(BUILD)/12_kit.stamp
	$(call stage,12_kit_start,KIT_EXTRACT=$(BUILD)/12_kit_start ODB=$(KIT_START) $(OPENROAD) flow/kit_eco.tcl)
	@KIT_REPORT=func CORNER=slow ODB=$(KIT_START) SPEF=$(BUILD)/12_kit_start_slow.spef \
		CLOCK_LIST=$(BUILD)/12_kit_sram_clocks.txt $(OPENROAD) flow/kit_eco.tcl \
		> $(BUILD)/12_kit_sram_clocks.log 2>&1 || { tail -20 $(BUILD)/12_kit_sram_clocks.log; exit 1; }
	@grep -h '^kit-clock' $(BUILD)/12_kit_sram_clocks.log
	@for corner in slow fast; do \
		KIT_REPORT=capture CORNER=$$corner ODB=$(KIT_START) SPEF=$(BUILD)/12_kit_start_$$corner.spef \
			HOLD_LIST=$(BUILD)/12_kit_capture_$$corner.txt $(OPENROAD) flow/kit_eco.tcl \
			> $(BUILD)/12_kit_capture_$$corner.log 2>&1 || { tail -20 $(BUILD)/12_kit_capture_$$corner.log; exit 1; }; \
		grep -h '^kit-timing' $(BUILD)/12_kit_capture_$$corner.log; \
	done
	$(call stage,12_kit,HOLD_LIST="$(BUILD)/12_kit_capture_slow.txt $(BUILD)/12_kit_capture_fast.txt" CLOCK_LIST=$(BUILD)/12_kit_sram_clocks.txt $(KIT_ECO))

kit-eco: $(BUILD)/12_kit.odb

$(KIT_TRIM_FILE): FORCE
	@mkdir -p $(BUILD)
	@echo "$(KIT_TRIM_AIM)" > $@.next; if cmp -s $@.next $@; then rm -f $@.next; else mv $@.next $@; fi

# Setup and hold at each mode and corner, in the derived kit, of the frozen
# layout on the start extraction (KIT_TIMED=start) or of the ECO's result
KIT_TIMED ?= final
KIT_TIMED_DB = $(if $(filter start,$(KIT_TIMED)),$(KIT_START),$(KIT_FINAL).odb)
KIT_TIMED_SPEF = $(if $(filter start,$(KIT_TIMED)),$(BUILD)/12_kit_start,$(KIT_FINAL))

kit-timing:
	@test -s $(KIT_TIMED_DB) || { echo "FAIL kit-timing: no $(KIT_TIMED_DB)"; exit 1; }
	@status=0; for mode in func shift capture; do for corner in slow fast; do \
		log=$(BUILD)/12_kit_timing_$(KIT_TIMED)_$${mode}_$$corner.log; \
		KIT_REPORT=$$mode CORNER=$$corner ODB=$(KIT_TIMED_DB) SPEF=$(KIT_TIMED_SPEF)_$$corner.spef \
			$(OPENROAD) flow/kit_eco.tcl > $$log 2>&1 || { status=1; tail -5 $$log; }; \
		grep -h '^kit-timing' $$log || status=1; \
	done; done; exit $$status

# changed instances against the frozen layout, at most 10%
kit-changes:
	@test -s $(KIT_START) && test -s $(KIT_FINAL).odb || { echo "FAIL kit-changes: no layouts"; exit 1; }
	ODB=$(KIT_START) OUT=$(BUILD)/12_kit_start_cells.txt $(OPENROAD) scripts/kit_changes.tcl > $(BUILD)/12_kit_cells.log 2>&1 \
		|| { tail -5 $(BUILD)/12_kit_cells.log; exit 1; }
	ODB=$(KIT_FINAL).odb OUT=$(BUILD)/12_kit_cells.txt $(OPENROAD) scripts/kit_changes.tcl >> $(BUILD)/12_kit_cells.log 2>&1 \
		|| { tail -5 $(BUILD)/12_kit_cells.log; exit 1; }
	python3 scripts/kit_changes.py $(BUILD)/12_kit_start_cells.txt $(BUILD)/12_kit_cells.txt $(KIT_CHANGES)

# no banned cell in the final netlist
kit-banned:
	@test -s $(KIT_FINAL).v || { echo "FAIL kit-banned: no $(KIT_FINAL).v"; exit 1; }
	@count=$$(grep -cE '^\s*sg13g2_(dlygate4sd[123]_1|mux4_1)\s' $(KIT_FINAL).v); \
	if [ "$$count" -ne 0 ]; then echo "FAIL kit-banned: $$count banned cells in $(KIT_FINAL).v"; exit 1; fi; \
	echo "PASS kit-banned: no banned cell in $(KIT_FINAL).v"

# the ECO's own checks on its result, the strict antenna deck among them
kit-checks:
	@status=0; \
	$(MAKE) --no-print-directory kit-banned || status=1; \
	$(MAKE) --no-print-directory kit-changes || status=1; \
	$(MAKE) --no-print-directory kit-timing || status=1; \
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(KIT_FINAL).odb CLOCK_SPEF=$(KIT_FINAL) CHECK_TAG=12_kit_ || status=1; \
	$(MAKE) --no-print-directory hold-buffers CLOCK_DB=$(KIT_FINAL).odb CHECK_TAG=12_kit_ || status=1; \
	$(MAKE) --no-print-directory capture-check CLOCK_DB=$(KIT_FINAL).odb CLOCK_SPEF=$(KIT_FINAL) CHECK_TAG=12_kit_ || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_SIM_ODB=$(KIT_FINAL).odb SCAN_SIM_DIR=build/scan_sim_kit || status=1; \
	$(MAKE) --no-print-directory antenna-strict ANTENNA_STRICT_GDS=$(KIT_FINAL).gds ANTENNA_STRICT_DIR=$(BUILD)/antenna_strict_kit || status=1; \
	exit $$status

# sign-off of the ECO's result, then its own checks
signoff-eco: kit-eco
	@status=0; \
	$(MAKE) --no-print-directory signoff-eco-run || status=1; \
	$(MAKE) --no-print-directory -k kit-checks || status=1; \
	exit $$status

signoff-eco-run:
	@signoff run $(KIT_CONFIG) -j $(THREADS) --out $(KIT_SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(KIT_SIGNOFF_LOG) 2>&1; status=$$?; \
	grep -E '^(FAIL|OPEN|SIGNOFF)' $(KIT_SIGNOFF_LOG); exit $$status
