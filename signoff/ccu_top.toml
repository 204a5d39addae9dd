include = "signoff/ccu_top.limits.toml"
design = "designs/ccu_top.json"

# The build folders can be named on the command line (-D stage=... -D slice=...) to judge a saved copy of a run.
[vars]
stage = "build/ccu_top"
slice = "build/ccu_slice"

[files]
synth = "$stage/1_synth.v"
odb = "$stage/6_final.odb"
gds = "$stage/6_final.gds"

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
lef = "$stage/slice_final/ccu_slice.lef"
gds = "$slice/6_final.gds"
lib = { slow = "$stage/slice_final/ccu_slice_slow_1p08V_125C.lib", typical = "$stage/slice_final/ccu_slice_typ_1p20V_25C.lib", fast = "$stage/slice_final/ccu_slice_fast_1p32V_m40C.lib" }

# DRC
# The kit's main rules run in full. Its further rules are left out, as the release bar leaves them out above 10,000
# cells: on the merged top of 3.66 x 2.60 mm, one of their deck runs had not ended after 75 minutes on
# one thread (run ST7), while the other five ended clean.
[decks]
extra_rules = false

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "register accesses are word aligned, so the two low address bits carry nothing that the register port needs"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level", "u_reg_port.done_main", "alarm"]
reason = "register request and done levels of the four-phase handshake, and the slice alarm into clk_reg"

[[crossing]]
scheme = "qualified"
from = ["access_write", "access_addr", "access_wdata"]
reason = "clk_reg address and data, held while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["access_rdata"]
reason = "clk_main read data, held while the synchronized done level is high"

[[crossing]]
scheme = "reset"
from = ["rst_main_n", "rst_reg_n"]
modes = ["func"]
reason = "raw resets reach only their synchronizers in each domain"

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

# LANE BUFFER SLOTS CLOCKED LATER
# The waiting slots of the slice links' lane buffers take the crossbar's beat at the far end of the spine, and the
# top's clock tree clocks them, with the registers that drive the slices' pins, two coarse delay cells later than
# their band (clock tree script, send register skew), about 0.2 ns at the slow corner. One slot bit counts as a port
# register, and it lands 0.507 ns after the port registers' mean (run ST10). Every path into and out of the slots is
# still held by the slack check at their real clock.
[[timing.offset]]
name = ["u_link*.u_*.g_slot*"]
reason = "lane buffer slots of the slice links, clocked two coarse delay cells later than their band for the crossbar's beat at the far end of the spine (clock tree script, send register skew); the slack check times every path through them at that clock"

# RATES KEPT UNDER A STALL
# The table_full run holds one slice's bank and the rsp_hold run one core's response lane; the other slices and
# cores must keep the share of their unheld rate that the testbench derives (Poplar-CCU verification notes).
[[goal]]
figure = "bench_table_full_kept_rate_pct"
min = 75

[[goal]]
figure = "bench_rsp_hold_kept_rate_pct"
min = 80
