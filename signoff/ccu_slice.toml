include = "signoff/ccu_slice.limits.toml"
design = "designs/ccu_slice.json"

# The build folder can be named on the command line (-D stage=...) to judge a saved copy of a run.
[vars]
stage = "build/ccu_slice"

[files]
synth = "$stage/1_synth.v"
odb = "$stage/6_final.odb"
gds = "$stage/6_final.gds"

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
# One budget set serves all four placed instances of the slice. The first entry holds the loosest budget of any
# group, and each group's own entry holds it to the values of constraints/ccu_slice.sdc.
[[timing.port]]
name = "*"
input_ns = [0.30, 3.40]
output_ns = [0.10, 4.20]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "req_*"
input_ns = [0.10, 4.60]
output_ns = [-0.15, 4.85]

[[timing.port]]
name = "wdat_*"
input_ns = [0.10, 4.60]
output_ns = [-0.15, 4.85]

[[timing.port]]
name = "rpl_*"
input_ns = [0.10, 4.60]
output_ns = [-0.15, 4.85]

[[timing.port]]
name = "rsp_*"
input_ns = [0.15, 3.40]
output_ns = [-0.25, 4.20]

[[timing.port]]
name = "rcl_*"
input_ns = [0.15, 3.40]
output_ns = [-0.25, 4.20]

[[timing.port]]
name = "l2_*"
input_ns = [0.15, 3.45]
output_ns = [-0.25, 4.70]

[[timing.port]]
name = "csr_*"
input_ns = [0.10, 4.00]
output_ns = [-0.20, 5.75]

[[timing.port]]
name = "rst_main_n"
input_ns = [0.30, 5.15]

[[timing.port]]
name = "scan_*"
input_ns = [0.05, 5.90]
output_ns = [0.10, 6.05]

[[timing.port]]
name = "test_mode"
input_ns = [0.05, 5.90]

# UNREAD INPUTS
# Replies are routed by their table tag and counted in the line buffer, and register accesses are word aligned.
[[allow]]
what = "unread_input"
names = ["rpl_core", "rpl_last", "csr_addr[0]", "csr_addr[1]"]
reason = "replies are routed by their table tag and counted by the line buffer, and register accesses are word aligned, so these inputs carry nothing that the slice needs"

# OUTLINE
# The slice outline at the plan's rule: 54 % of the core after scan insertion and before repair, 3:2 tall
# (Poplar-CCU plan, Floorplan), 846.24 x 1,262.52 um for the amended slice.
[[goal]]
figure = "die_area_um2"
max = 1068400
