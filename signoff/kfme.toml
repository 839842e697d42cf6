# Kithairon-FME sign-off configuration, frozen block
include = "signoff/kfme.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/kfme/1_synth.v"
odb = "build/kfme/final.odb"
gds = "build/kfme/final.gds"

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
