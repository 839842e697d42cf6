# Testbench runs with Verilator, outside sign-off (make bench TEST=workload)

# Release 1.1 runs with BENCH_DESIGN=build/kfme/decision/design.json. Setting
# DESIGN instead would also point the flow's RTL_FILES at the patched copies,
# from which make decision-sources would then copy. Each design builds its
# bench in a folder of its own.
BENCH_DESIGN ?= $(DESIGN)
BENCH_DIR ?= build/tb$(if $(filter-out design.json,$(BENCH_DESIGN)),/$(notdir $(patsubst %/,%,$(dir $(BENCH_DESIGN)))))
BENCH_JOBS ?= 2
TEST ?= workload
SEED ?= 1
PERIOD_NS ?= 7.407

# An error limit above one keeps a failing run going, so it reports every check.
ERROR_LIMIT ?= 1

BENCH_RTL = $(shell jq -r '.files[]' $(BENCH_DESIGN))
BENCH_TB = $(shell jq -r '.bench.files[]' $(BENCH_DESIGN))
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_KIT = $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(CELL_MODELS)/sg13g2_stdcell.v \
	$(CELL_MODELS)/sg13g2_udp.v
BENCH_BIN = $(BENCH_DIR)/obj/kfme_tb

.PHONY: bench bench-build bench-all

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_TB) $(BENCH_DESIGN)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
		-j $(BENCH_JOBS) +define+FUNCTIONAL \
		--top-module kfme_tb -Mdir $(BENCH_DIR)/obj -o kfme_tb \
		$(BENCH_KIT) $(BENCH_RTL) $(BENCH_TB)

bench: $(BENCH_BIN)
	$(BENCH_BIN) +test=$(TEST) +seed=$(SEED) +verilator+error+limit+$(ERROR_LIMIT) +period_ns=$(PERIOD_NS)

# every run that the design file lists, each with its own log
bench-all: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/logs
	@jq -r '.bench.plusargs[]' $(BENCH_DESIGN) | while read -r args; do \
		name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
		start=$$(date +%s.%N); \
		$(BENCH_BIN) $$args +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/logs/$$name.log 2>&1; \
		end=$$(date +%s.%N); \
		printf '%-24s %-10s %6.2f s\n' "$$name" "$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/logs/$$name.log | tail -1 | cut -c1-10)" \
			"$$(awk "BEGIN { print $$end - $$start }")"; \
	done
