# Kithairon-FME sign-off configuration, release 1.1: the DECISION register
# taken by functional ECO on the kit-update ECO's layout
include = "signoff/kfme.limits.toml"
design = "build/kfme/decision/design.json"
name = "kfme_decision_eco"
patience = 4

# patched RTL, testbench and synthesis; the layout is stage 13's
[files]
synth = "build/kfme/decision/1_synth.v"
odb = "build/kfme/13_decision.odb"
gds = "build/kfme/13_decision.gds"

# derived kit, as for the kit-update ECO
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

# The logic changes by design, so only the boundary and outline are held.
[frozen]
start = "build/kfme/12_kit.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the DECISION register is taken by functional ECO on the kit-update ECO's routed layout, with no pin moved"

# changed instances, clock cells included, at most 1% of the 110,328 instances
# that the plan counts (stage 12 has 110,400 without fill, so this is the
# tighter bar)
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 1103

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
what = "unread_input"
names = ["apb_pstrb[1]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]"]
reason = "LAMBDA is eight bits in byte 0, and DECISION has bits 0 and 1 in byte 0 and FIELD_BIAS in bytes 2 and 3, so byte 1 is never written"
