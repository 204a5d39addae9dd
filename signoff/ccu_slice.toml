include = "signoff/ccu_slice.limits.toml"
design = "designs/ccu_slice.json"

[files]
synth = "build/ccu_slice/1_synth.v"
odb = "build/ccu_slice/6_final.odb"
gds = "build/ccu_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ccu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccu_slice_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# PORT BUDGETS
# One budget set serves all four placed instances of the slice; the first budget is 4.5 ns outside the slice.
[[timing.port]]
name = "*"
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_2"
load_ff = 20
