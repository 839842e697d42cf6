# Kithairon-FME build

DESIGN ?= design.json
TOP := $(shell jq -r .top $(DESIGN))
RTL_FILES := $(shell jq -r '.files[]' $(DESIGN))
BUILD ?= build/$(TOP)
THREADS ?= 8
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
# Release 2.0 names its settings overlay and the derived kit that the
# overlay reads (mk/v2.mk); the 1.x builds name neither.
SETTINGS_OVERLAY ?=
SETTINGS_FILES ?=
export BUILD THREADS RTL_FILES SETTINGS_OVERLAY

OPENROAD = openroad -no_init -threads $(THREADS) -exit
STAMP = scripts/stamp.sh
SETTINGS = flow/settings.tcl $(SETTINGS_OVERLAY) $(SETTINGS_FILES)
LOAD = flow/load.tcl $(SETTINGS)
SDC = constraints/func.sdc constraints/shift.sdc constraints/common.sdc

.PHONY: all synth scan floorplan pdn place_global place_detail place cts grt drt final eco ci-flow flow-check early \
	clock-db clock-report hold-buffers capture-check clean-flow FORCE
all: place

synth: $(BUILD)/1_synth.v
scan: $(BUILD)/2_scan.odb
floorplan: $(BUILD)/3_floorplan.odb
pdn: $(BUILD)/4_pdn.odb
place_global: $(BUILD)/5_gpl.odb
place_detail: $(BUILD)/6_dpl.odb
place: place_detail
cts: $(BUILD)/7_cts.odb
grt: $(BUILD)/8_grt.odb
drt: $(BUILD)/9_drt.odb
final: $(BUILD)/10_final.odb
eco: $(BUILD)/11_eco.odb

$(BUILD):
	mkdir -p $@

# A stage runs again when the content of its inputs changes: each stamp holds
# their hashes and is rewritten only when one differs, so dates do not count.
define stage
	@echo "$(1): $(2)"
	@start=$$(date +%s); $(2) > $(BUILD)/$(1).log 2>&1; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(BUILD)/runtimes.txt; \
	if [ $$status -ne 0 ]; then tail -30 $(BUILD)/$(1).log; exit $$status; fi
endef

# synthesis
$(BUILD)/1_synth.stamp: flow/synth.tcl flow/abc.script $(SETTINGS) $(DESIGN) $(RTL_FILES) FORCE | $(BUILD)
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	$(call stage,1_synth,yosys -c flow/synth.tcl)

# scan flop swap
$(BUILD)/2_scan.stamp: flow/scan.tcl $(LOAD) $(BUILD)/1_synth.v FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/2_scan.odb: $(BUILD)/2_scan.stamp
	$(call stage,2_scan,$(OPENROAD) flow/scan.tcl)

# floorplan
$(BUILD)/3_floorplan.stamp: flow/floorplan.tcl flow/pins_1x.txt $(LOAD) $(BUILD)/2_scan.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/3_floorplan.odb: $(BUILD)/3_floorplan.stamp
	$(call stage,3_floorplan,$(OPENROAD) flow/floorplan.tcl)

# The 1.x floorplan's pin list (flow/pins_1x.txt, committed), which the
# releases built again from other sources place their pins from. It is
# written again from the frozen floorplan only by hand.
.PHONY: pin-list
pin-list:
	@$(MAKE) --no-print-directory BUILD=build/kfme floorplan
	ODB=build/kfme/3_floorplan.odb OUT=flow/pins_1x.txt $(OPENROAD) scripts/pin_list.tcl

# power grid
$(BUILD)/4_pdn.stamp: flow/pdn.tcl $(LOAD) $(BUILD)/3_floorplan.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/4_pdn.odb: $(BUILD)/4_pdn.stamp
	$(call stage,4_pdn,$(OPENROAD) flow/pdn.tcl)

# global placement and scan chains
# Only a build with a settings overlay (release 2.0) places spare cells or
# lists SRAM clock pins in its closure ECO, so only such a build's stamps
# hold those scripts.
V2_ONLY = $(if $(SETTINGS_OVERLAY),$(1))

$(BUILD)/5_gpl.stamp: flow/place_global.tcl flow/stitch.tcl $(call V2_ONLY,flow/spares.tcl) $(LOAD) $(SDC) $(BUILD)/4_pdn.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/5_gpl.odb: $(BUILD)/5_gpl.stamp
	$(call stage,5_gpl,$(OPENROAD) flow/place_global.tcl)

# repair and detailed placement
$(BUILD)/6_dpl.stamp: flow/place_detail.tcl $(LOAD) $(SDC) $(BUILD)/5_gpl.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/6_dpl.odb: $(BUILD)/6_dpl.stamp
	$(call stage,6_dpl,$(OPENROAD) flow/place_detail.tcl)

# clock tree and post-tree repair
$(BUILD)/7_cts.stamp: flow/cts.tcl flow/clock_split.tcl flow/repair.tcl flow/capture.tcl constraints/capture.sdc $(LOAD) $(SDC) $(BUILD)/6_dpl.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/7_cts.odb: $(BUILD)/7_cts.stamp
	$(call stage,7_cts,$(OPENROAD) flow/cts.tcl)

# global route, antennas and the derived corner of the kit update
$(BUILD)/8_grt.stamp: flow/grt.tcl flow/eco_lib.tcl flow/diodes.tcl $(LOAD) $(SDC) $(BUILD)/7_cts.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/8_grt.odb: $(BUILD)/8_grt.stamp
	$(call stage,8_grt,$(OPENROAD) flow/grt.tcl)

# detailed route and antennas
$(BUILD)/9_drt.stamp: flow/drt.tcl $(LOAD) $(BUILD)/8_grt.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/9_drt.odb: $(BUILD)/9_drt.stamp
	$(call stage,9_drt,$(OPENROAD) flow/drt.tcl)

# fill, final views and GDS
$(BUILD)/10_final.stamp: flow/final.tcl flow/names.tcl scripts/def_to_gds.py $(LOAD) $(BUILD)/9_drt.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/10_final.odb: $(BUILD)/10_final.stamp
	$(call stage,10_final,$(OPENROAD) flow/final.tcl)

# closure ECO on extracted parasitics, with its own fill, views and GDS
$(BUILD)/11_eco.stamp: flow/eco.tcl flow/eco_lib.tcl flow/diodes.tcl flow/clock_split.tcl flow/clock_sinks.tcl flow/sram_clocks.tcl $(call V2_ONLY,flow/sram_clock_list.tcl) flow/extract.tcl flow/names.tcl flow/skew.tcl flow/wires.tcl flow/capture.tcl constraints/capture.sdc scripts/def_to_gds.py scripts/scale_spef.py $(LOAD) $(SDC) $(BUILD)/10_final.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/11_eco.odb: $(BUILD)/11_eco.stamp
	$(call stage,11_eco,$(OPENROAD) flow/eco.tcl)

# Clock and hold checks after the tree. They read the checkpoint as it stands,
# since naming it as a prerequisite would let make rerun the stages behind it.
CLOCK_DB ?= $(BUILD)/7_cts.odb
CLOCK_SPEF ?=
# With CLOCK_SPEF=PREFIX each corner reads PREFIX_CORNER.spef.
CLOCK_SPEF_ENV = $(if $(CLOCK_SPEF),SPEF=$(CLOCK_SPEF)_$$corner.spef)
# The logs of these checks start with CHECK_TAG, so that the checks of the
# frozen block and of the kit-update ECO can run side by side.
CHECK_TAG ?=

clock-db:
	@test -s $(CLOCK_DB) || { echo "no checkpoint $(CLOCK_DB)"; exit 1; }

clock-report: clock-db
	@status=0; for mode in func shift; do for corner in slow fast; do \
		ODB=$(CLOCK_DB) $(CLOCK_SPEF_ENV) MODE=$$mode CORNER=$$corner $(OPENROAD) scripts/clock_report.tcl \
			> $(BUILD)/$(CHECK_TAG)clock_$${mode}_$${corner}.log 2>&1 || status=1; \
		grep -hE '^(PASS|WARN|FAIL)|^Error' $(BUILD)/$(CHECK_TAG)clock_$${mode}_$${corner}.log; \
	done; done; exit $$status

hold-buffers: clock-db
	ODB=$(CLOCK_DB) $(OPENROAD) scripts/hold_buffers.tcl > $(BUILD)/$(CHECK_TAG)hold_buffers.log 2>&1; \
	status=$$?; grep -hE '^(hold|PASS|FAIL)|^Error' $(BUILD)/$(CHECK_TAG)hold_buffers.log; exit $$status

capture-check: clock-db
	@status=0; for corner in slow fast; do \
		ODB=$(CLOCK_DB) $(CLOCK_SPEF_ENV) CORNER=$$corner $(OPENROAD) scripts/capture_hold.tcl \
			> $(BUILD)/$(CHECK_TAG)capture_$$corner.log 2>&1 || status=1; \
		grep -hE '^(PASS|FAIL)|^Error' $(BUILD)/$(CHECK_TAG)capture_$$corner.log; \
	done; exit $$status

# checks
# The checks read the legalized placement, since global placement alone
# leaves cells across rows and keep-outs.
flow-check: $(BUILD)/6_dpl.odb
	@status=0; \
	$(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1 || status=1; \
	MODE=func $(OPENROAD) scripts/check_constraints.tcl > $(BUILD)/check_func.log 2>&1 || status=1; \
	MODE=shift $(OPENROAD) scripts/check_constraints.tcl > $(BUILD)/check_shift.log 2>&1 || status=1; \
	grep -hE '^(PASS|FAIL)|^Error' $(BUILD)/check_floorplan.log $(BUILD)/check_func.log $(BUILD)/check_shift.log; \
	exit $$status

early: $(BUILD)/6_dpl.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/6_dpl.odb

ci-flow: flow-check early

clean-flow:
	rm -rf $(BUILD)

-include mk/*.mk
