# Release 1.2 fill queue: cycle model figures (make fill-model) and the RTL
# replay of the worst order that the model finds (make fill-worst), outside CI

FILL_DIR = build/fill_model
FILL_SOURCES = build/kfme/r12
FILL_JOBS ?= 2
FILL_HARNESS = $(FILL_DIR)/obj/fill_queue_tb
FILL_READS = $(FILL_DIR)/reads.txt
FILL_FIGURES = $(FILL_DIR)/figures.txt
FILL_ORDER ?= $(FILL_DIR)/worst.args
FILL_PERIOD_LIMIT = 1080

.PHONY: fill-model fill-worst

# harness on release 1.2's patched RTL
$(FILL_HARNESS): model/fill_queue_tb.sv $(FILL_SOURCES)/sources.stamp $(FILL_SOURCES)/design.json
	@mkdir -p $(FILL_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(FILL_JOBS) +define+FUNCTIONAL \
		--top-module fill_queue_tb -Mdir $(FILL_DIR)/obj -o fill_queue_tb \
		$(BENCH_KIT) $$(jq -r '.files[]' $(FILL_SOURCES)/design.json) model/fill_queue_tb.sv \
		> $(FILL_DIR)/build.log 2>&1 || { grep '%Error' $(FILL_DIR)/build.log | head -20; exit 1; }

# bank read enables of every workload pair, one pair at a time
$(FILL_READS): $(FILL_HARNESS) tests/cases/workload/north.hex
	$(FILL_HARNESS) +reads=$@.part > $(FILL_DIR)/reads.log 2>&1 || { tail -5 $(FILL_DIR)/reads.log; exit 1; }
	mv $@.part $@

# model figures, with the order files for the replays as side products
$(FILL_FIGURES): model/fill_queue.py model/kfme_model.py $(FILL_READS)
	python3 -B model/fill_queue.py --reads $(FILL_READS) --out $(FILL_DIR) --jobs $(FILL_JOBS) > $@.part || \
		{ cat $@.part; exit 1; }
	mv $@.part $@

# Replays the order that an argument file names over ten pairs, and fails when
# the mean period of the last seven is over the specification's 1,080 cycles.
define fill_replay
	@$(FILL_HARNESS) $$(cat $(1)) > $(basename $(1)).log 2>&1; status=$$?; \
	grep -hE '^(pair|FIGURE|HARNESS)' $(basename $(1)).log; \
	period=$$(awk '/^FIGURE fill_order_period / { print $$3 }' $(basename $(1)).log); \
	if [ $$status -ne 0 ] || [ -z "$$period" ]; then echo "FAIL $(1): no period, harness status $$status"; exit 1; fi; \
	if awk "BEGIN { exit !($$period > $(FILL_PERIOD_LIMIT)) }"; then \
		echo "FAIL $(1): one pair every $$period cycles, over $(FILL_PERIOD_LIMIT)"; exit 1; fi; \
	echo "PASS $(1): one pair every $$period cycles"
endef

fill-model: $(FILL_FIGURES) $(FILL_HARNESS)
	@cat $(FILL_FIGURES)
	$(call fill_replay,$(FILL_DIR)/follow_0.args)
	$(call fill_replay,$(FILL_DIR)/follow_20.args)

fill-worst: $(FILL_FIGURES) $(FILL_HARNESS)
	$(call fill_replay,$(FILL_ORDER))
