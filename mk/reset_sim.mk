# Four-state reset simulation in Icarus (make reset-sim)

RESET_SIM_DIR ?= build/reset_sim
RESET_SIM_RTL ?= $(shell jq -r '.files[]' design.json)
RESET_SIM_SEED ?= 1
RESET_SIM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: reset-sim

# Icarus cannot read the unpacked array parameters of kfme_lane or the array
# copies of kfme_luma_interp. We simulate the RTL as Yosys elaborates it
# instead, before any optimization, with the kit cells and SRAMs kept as
# instances. The kit's cell models also give a "sorry" for every edge-sensitive
# ifnone path, which is timing that this simulation does not use, so the
# compile log is shown only on failure.
reset-sim:
	@mkdir -p $(RESET_SIM_DIR)
	yosys -q -l $(RESET_SIM_DIR)/elaborate.log -p "$(foreach lib,$(RESET_SIM_LIBS),read_liberty -lib $(lib);) \
		read_slang --top kfme $(RESET_SIM_RTL); hierarchy -top kfme; proc; memory -nomap; opt_clean; \
		write_verilog -noattr $(RESET_SIM_DIR)/kfme_elaborated.v" > /dev/null
	@iverilog -g2012 -gno-specify -DFUNCTIONAL -s kfme_reset_tb -o $(RESET_SIM_DIR)/kfme_reset_tb.vvp \
		$(BENCH_KIT) $(RESET_SIM_DIR)/kfme_elaborated.v tb/kfme_reset_tb.sv > $(RESET_SIM_DIR)/compile.log 2>&1 \
		|| { grep -v 'ifnone with an edge' $(RESET_SIM_DIR)/compile.log; exit 1; }
	vvp -n $(RESET_SIM_DIR)/kfme_reset_tb.vvp +seed=$(RESET_SIM_SEED) | tee $(RESET_SIM_DIR)/reset_sim.log
	@grep -q '^RESET SIM PASS' $(RESET_SIM_DIR)/reset_sim.log
