# layout picture of the newest placed or routed checkpoint
PICTURE_DB ?= $(BUILD)/6_dpl.odb

.PHONY: picture
picture: runs/kfme_layout.png

runs/kfme_layout.png: $(PICTURE_DB) scripts/layout_dump.tcl scripts/layout_picture.py
	ODB=$(PICTURE_DB) OUT=$(BUILD)/layout_dump.txt openroad -no_init -exit scripts/layout_dump.tcl > $(BUILD)/picture.log 2>&1
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(BUILD)/layout_dump.txt $@
