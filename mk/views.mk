# Hand-off views of the frozen block, its kit-update ECO and release 1.2
# (make views), of release 1.1's decision ECO (make views-decision, after
# make signoff-1.1) and of release 2.0 (make views-v2)

VIEWS = $(BUILD)/views
KIT = $(BUILD)/kit
KIT_LIBS_slow ?= $(sort $(wildcard $(KIT)/*slow*.lib))
KIT_LIBS_fast ?= $(sort $(wildcard $(KIT)/*fast*.lib))
VIEW_INPUTS = .odb .gds .v .spef _slow.spef _fast.spef

.PHONY: views views-frozen views-eco views-decision views-v2 views-r12

views: views-frozen views-eco views-r12

views-frozen:
	$(call write_views,$(BUILD)/11_eco,frozen)

views-eco:
	$(call write_views,$(BUILD)/12_kit,eco,kit)

views-decision:
	$(call write_views,$(BUILD)/13_decision,decision,kit)

# release 2.0, in its own build folder with its own derived kit
views-v2: VIEWS = $(V2_BUILD)/views
views-v2: KIT = $(V2_BUILD)/kit
views-v2: KIT_LIBS_slow = $(sort $(wildcard $(V2_BUILD)/kit/*slow*.lib))
views-v2: KIT_LIBS_fast = $(sort $(wildcard $(V2_BUILD)/kit/*fast*.lib))
views-v2:
	$(call write_views,$(V2_BUILD)/11_eco,v2,kit)

# release 1.2, the kit ECO's result in its own build folder and derived kit
views-r12: VIEWS = $(R12_BUILD)/views
views-r12: KIT = $(R12_BUILD)/kit
views-r12: KIT_LIBS_slow = $(sort $(wildcard $(R12_BUILD)/kit/*slow*.lib))
views-r12: KIT_LIBS_fast = $(sort $(wildcard $(R12_BUILD)/kit/*fast*.lib))
views-r12:
	$(call write_views,$(R12_BUILD)/12_kit,r12,kit)

# $(1) stage, $(2) block, $(3) "kit" for the derived kit's standard cells
# Every input is checked before the first session, and the folder is
# emptied first, so that views of two layouts never mix.
define write_views
	@missing=""; \
	for file in $(addprefix $(1),$(VIEW_INPUTS)) $(if $(3),$(KIT_LIBS_slow) $(KIT_LIBS_fast)); do \
		test -s $$file || missing="$$missing\n  $$file"; \
	done; \
	$(if $(3),$(if $(KIT_LIBS_slow),,missing="$$missing\n  no derived Liberty $(KIT)/*slow*.lib (or set KIT_LIBS_slow)";)) \
	$(if $(3),$(if $(KIT_LIBS_fast),,missing="$$missing\n  no derived Liberty $(KIT)/*fast*.lib (or set KIT_LIBS_fast)";)) \
	if [ -n "$$missing" ]; then printf 'views: missing inputs for the $(2) block:%b\n' "$$missing"; exit 1; fi
	@rm -rf $(VIEWS)/$(2) $(VIEWS)/logs/$(2)_* && mkdir -p $(VIEWS)/$(2) $(VIEWS)/logs
	$(call view_session,$(1),$(2),$(3),slow,func,model lef)
	$(call view_session,$(1),$(2),$(3),fast,func,model)
	$(call view_session,$(1),$(2),$(3),slow,func,sdc)
	$(call view_session,$(1),$(2),$(3),slow,shift,sdc)
	@cp $(1).gds $(VIEWS)/$(2)/kfme.gds
	@cp $(1).v $(VIEWS)/$(2)/kfme.v
	@cp $(1).spef $(VIEWS)/$(2)/kfme_nominal.spef
	@cp $(1)_slow.spef $(VIEWS)/$(2)/kfme_slow.spef
	@cp $(1)_fast.spef $(VIEWS)/$(2)/kfme_fast.spef
	@ls $(VIEWS)/$(2)
endef

# $(1) to $(3) as above, $(4) corner, $(5) mode, $(6) views
define view_session
	@echo "views: $(2) $(4) $(5), $(6)"
	@log=$(VIEWS)/logs/$(2)_$(4)_$(5)_$(word 1,$(6)).log; \
	ODB=$(1).odb SPEF=$(1)_$(4).spef CORNER=$(4) MODE=$(5) WRITE="$(6)" OUT=$(VIEWS)/$(2) \
		$(if $(3),CELL_LIBS="$(KIT_LIBS_$(4))") $(OPENROAD) scripts/write_views.tcl > $$log 2>&1 \
		|| { tail -20 $$log; echo "views: $(2) $(4) $(5) failed, see $$log"; exit 1; }
endef
