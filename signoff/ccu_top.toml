include = "signoff/ccu_top.limits.toml"
design = "designs/ccu_top.json"

[files]
synth = "build/ccu_top/1_synth.v"
odb = "build/ccu_top/6_final.odb"
gds = "build/ccu_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ccu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccu_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "ccu_slice"
lef = "build/ccu_slice/ccu_slice.lef"
gds = "build/ccu_slice/6_final.gds"
lib = { slow = "build/ccu_slice/ccu_slice_slow.lib", typical = "build/ccu_slice/ccu_slice_typ.lib", fast = "build/ccu_slice/ccu_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# PORTS BEYOND THE SPECIFICATION'S BUDGETS
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20
