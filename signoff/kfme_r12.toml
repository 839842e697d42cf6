# Kithairon-FME sign-off configuration, release 1.2: release 1.1's design with
# the fill's write queue and the test-mode drop count mended, implemented
# again by the frozen flow and taken into the derived kit by the kit ECO
include = "signoff/kfme.limits.toml"
design = "build/kfme/r12/design.json"
name = "kfme_r12"
patience = 4

[vars]
r12_build = "build/kfme_r12"
r12_final = "12_kit"

# patched RTL and testbench of release 1.2; its own synthesis and layout
[files]
synth = "$r12_build/1_synth.v"
odb = "$r12_build/$r12_final.odb"
gds = "$r12_build/$r12_final.gds"

# derived kit, as for the kit-update ECO
[[corner]]
name = "slow_1p08V_125C"
lib = "$r12_build/kit/sg13g2_stdcell_slow_1p08V_125C.lib"
rcx = "$r12_build/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib = "$r12_build/kit/sg13g2_stdcell_typ_1p20V_25C.lib"
rcx = "$r12_build/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$r12_build/kit/sg13g2_stdcell_fast_1p32V_m40C.lib"
rcx = "$r12_build/kit/IHP_rcx_patterns.rules"

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$r12_build/kit/sg13g2_stdcell.lef"]

# It replaces the decision ECO block in its place: the boundary and outline
# of the 1.x floorplan are held, the logic is placed and routed anew.
[frozen]
start = "build/kfme/3_floorplan.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 replaces the decision ECO block in its place, so its ports, pin shapes, sides and order and its outline are the 1.x floorplan's"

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
