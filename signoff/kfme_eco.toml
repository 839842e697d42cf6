# Kithairon-FME sign-off configuration, kit update ECO on the frozen block
include = "signoff/kfme.limits.toml"
design = "design.json"
name = "kfme_eco"
patience = 4

# The RTL and its synthesis are the frozen block's, and the layout is the ECO's.
[files]
synth = "build/kfme/1_synth.v"
odb = "build/kfme/12_kit.odb"
gds = "build/kfme/12_kit.gds"

# derived kit: the four banned cells left out, Metal1 to Metal5 capacitance
# times 1.1 in the extraction rules
[[corner]]
name = "slow_1p08V_125C"
lib = "build/kfme/kit/sg13g2_stdcell_slow_1p08V_125C.lib"
rcx = "build/kfme/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib = "build/kfme/kit/sg13g2_stdcell_typ_1p20V_25C.lib"
rcx = "build/kfme/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib = "build/kfme/kit/sg13g2_stdcell_fast_1p32V_m40C.lib"
rcx = "build/kfme/kit/IHP_rcx_patterns.rules"

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "build/kfme/kit/sg13g2_stdcell.lef"]

# The ECO starts from the frozen layout and may only size cells, add
# buffers and diodes, and legalize what it added or resized.
[frozen]
start = "build/kfme/11_eco.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "the kit update is taken by ECO on the frozen routed layout, with no pin moved"

# changed instances, at most 10% of the frozen layout's 110,325 instances
# without fill (run n5s)
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 11032

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement; the scan ports stand in the RTL with outputs tied low"

# The last flop of each chain drives scan_out in functional mode too, so the
# chain ports get the SRAM test port's budget there.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

# crossings between clk and pclk, all inside kfme_apb
[[crossing]]
scheme = "synchroniser"
from = ["apb.config_cdc.req", "apb.config_cdc.ack", "apb.status_cdc.req", "apb.status_cdc.ack"]
reason = "four-phase handshake of the configuration and status crossings, two flops on the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["apb.config_cdc.held", "apb.status_cdc.held"]
to = ["apb.config_cdc.dst_data", "apb.status_cdc.dst_data"]
reason = "held word, loaded only while request and acknowledge are low and still until the acknowledge returns; the receiving side loads it on its synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset_sync.first_stage"]
modes = ["func"]
reason = "asynchronous reset pin, asserted and released through its own synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["apb_reset_sync.first_stage"]
modes = ["func"]
reason = "asynchronous reset pin, asserted and released through its own synchronizer on pclk"

# outputs and inputs that the register map and result format leave unused
[[allow]]
what = "constant_output"
names = ["apb_prdata[16]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[26]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "only ID drives read data above bit 15, and these bits of its value 0x4B464D45 are zero"

[[allow]]
what = "unread_input"
names = ["apb_pstrb[1]", "apb_pstrb[2]", "apb_pstrb[3]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the only writable register, LAMBDA, is eight bits in byte 0"
