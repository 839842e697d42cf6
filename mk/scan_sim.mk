# Scan shift simulation of the placed netlist in Verilator (make scan-sim)

SCAN_SIM_DIR ?= build/scan_sim
SCAN_SIM_ODB ?= $(BUILD)/6_dpl.odb
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
SCAN_SIM_NETLIST ?= $(SCAN_SIM_DIR)/kfme_placed.v
SCAN_SIM_JOBS ?= 4
SCAN_SIM_SEED ?= 1
SCAN_CELL_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SCAN_SRAM_MODELS = $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: scan-sim

# The checkpoint is read as it stands. Naming it as a prerequisite would let
# make rerun the flow stages behind it.
$(SCAN_SIM_DIR)/kfme_placed.v: FORCE
	@mkdir -p $(SCAN_SIM_DIR)
	@test -s $(SCAN_SIM_ODB) || { echo "SCAN SIM FAIL no checkpoint $(SCAN_SIM_ODB)"; exit 1; }
	ODB=$(SCAN_SIM_ODB) OUT=$@ openroad -no_init -exit scripts/scan_netlist.tcl > $(SCAN_SIM_DIR)/netlist.log 2>&1

# Cell models come from the Liberty functions, since the kit's Verilog
# models are built on primitives that Verilator does not take.
$(SCAN_SIM_DIR)/cells.v: $(SCAN_CELL_LIB)
	@mkdir -p $(SCAN_SIM_DIR)
	yosys -q -p "read_liberty -ignore_miss_func $(SCAN_CELL_LIB); write_verilog -noattr $@" > $(SCAN_SIM_DIR)/cells.log 2>&1

scan-sim: $(SCAN_SIM_NETLIST) $(SCAN_SIM_DIR)/cells.v tb/kfme_scan_cells.v tb/kfme_scan_tb.sv
	@test -s $(SCAN_CHAINS) || { echo "SCAN SIM FAIL no chain list $(SCAN_CHAINS)"; exit 1; }
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(SCAN_SIM_JOBS) +define+FUNCTIONAL \
		--top-module kfme_scan_tb -Mdir $(SCAN_SIM_DIR)/obj -o kfme_scan_tb \
		$(SCAN_SRAM_MODELS) $(SCAN_SIM_DIR)/cells.v tb/kfme_scan_cells.v $(SCAN_SIM_NETLIST) tb/kfme_scan_tb.sv \
		> $(SCAN_SIM_DIR)/build.log 2>&1 || { tail -30 $(SCAN_SIM_DIR)/build.log; exit 1; }
	$(SCAN_SIM_DIR)/obj/kfme_scan_tb +seed=$(SCAN_SIM_SEED) \
		$$(awk '$$1 == "chain" { printf "+length%s=%s ", $$2, $$4 }' $(SCAN_CHAINS)) | tee $(SCAN_SIM_DIR)/scan_sim.log
	@grep -q '^SCAN SIM PASS' $(SCAN_SIM_DIR)/scan_sim.log
