# layout picture of the newest placed or routed checkpoint

PICTURE_DB ?= $(BUILD)/6_dpl.odb

.PHONY: picture

# The checkpoint is read as it stands. Naming it as a prerequisite would let
# make rerun the flow stages behind it.
picture:
	@test -s $(PICTURE_DB) || { echo "no checkpoint $(PICTURE_DB)"; exit 1; }
	ODB=$(PICTURE_DB) OUT=$(BUILD)/layout_dump.txt openroad -no_init -exit scripts/layout_dump.tcl > $(BUILD)/picture.log 2>&1
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(BUILD)/layout_dump.txt runs/kfme_layout.png
