include = "signoff/hte_top.limits.toml"
design = "designs/hte_top.json"
# The timing audit of the whole top in shift mode did not end within the default time-out
patience = 3

[vars]
results = "build/hte_top/results"
channel_views = "build/hte_channel/results"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/hte_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hte_top.shift.sdc"]

# Tester budgets in shift, and drivers and loads on the ports that the specification leaves out
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Chain ends in the functional mode, timed on their own clock, 100 ps outside
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.1]

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"

[[macro]]
name = "hte_channel"
lef = "$channel_views/hte_channel.lef"
gds = "$channel_views/6_final.gds"
lib = { slow = "$channel_views/hte_channel_SS.lib", typical = "$channel_views/hte_channel_TT.lib", fast = "$channel_views/hte_channel_FF.lib" }

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_registers.acknowledge", "u_core_reset_sync.stage*"]
reason = "four-phase ring handshake and the core-side reset state, each into a two-stage hte_sync in the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_address*", "u_ring_node.request_data*", "u_registers.acknowledge_status*", "u_registers.acknowledge_data*"]
reason = "the access and its response are held still while the handshake signal that carries them is up"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ch*_rclk_a_rst_n", "ch*_rclk_b_rst_n"]
to = ["u_channel*"]
modes = ["func"]
reason = "each partition releases its resets through its own synchronizers, signed off at its level"

[[crossing]]
scheme = "static"
from = ["u_channel*.reg_rdata"]
to = ["u_registers.acknowledge_data"]
reason = "bits 16 to 31 of a partition's reg_rdata are constant 0, since its registers are 16 bits wide, so the partition's timing view gives them no clock; bits 0 to 15 are timed on core_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through hte_reset_sync in each clock domain of the top"

[[crossing]]
scheme = "static"
from = ["core_rst_n", "ring_rst_n", "ch*_rclk_a_rst_n", "ch*_rclk_b_rst_n"]
modes = ["shift"]
reason = "the tester keeps every reset released while the chains shift, and test_mode bypasses the synchronizers"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis, and test_mode bypasses the clocks and resets only in test"

# Power: a bump array on M9 over the 675.6 x 136.1 um die, each rail's bumps 50 um apart. Each bump column has two
# M9 straps of its rail 3.2 um either side of the bump, and the bump's pad, 16 um long, feeds each at nine points.
[power]
mode = "func"
sources.VDD = [
    ["M9", 21.8, 10.8], ["M9", 21.8, 12.6], ["M9", 21.8, 14.4], ["M9", 21.8, 16.2], ["M9", 21.8, 18.0], ["M9", 21.8, 19.8], ["M9", 21.8, 21.6], ["M9", 21.8, 23.4], ["M9", 21.8, 25.2],
    ["M9", 28.2, 10.8], ["M9", 28.2, 12.6], ["M9", 28.2, 14.4], ["M9", 28.2, 16.2], ["M9", 28.2, 18.0], ["M9", 28.2, 19.8], ["M9", 28.2, 21.6], ["M9", 28.2, 23.4], ["M9", 28.2, 25.2],
    ["M9", 71.8, 10.8], ["M9", 71.8, 12.6], ["M9", 71.8, 14.4], ["M9", 71.8, 16.2], ["M9", 71.8, 18.0], ["M9", 71.8, 19.8], ["M9", 71.8, 21.6], ["M9", 71.8, 23.4], ["M9", 71.8, 25.2],
    ["M9", 78.2, 10.8], ["M9", 78.2, 12.6], ["M9", 78.2, 14.4], ["M9", 78.2, 16.2], ["M9", 78.2, 18.0], ["M9", 78.2, 19.8], ["M9", 78.2, 21.6], ["M9", 78.2, 23.4], ["M9", 78.2, 25.2],
    ["M9", 121.8, 10.8], ["M9", 121.8, 12.6], ["M9", 121.8, 14.4], ["M9", 121.8, 16.2], ["M9", 121.8, 18.0], ["M9", 121.8, 19.8], ["M9", 121.8, 21.6], ["M9", 121.8, 23.4], ["M9", 121.8, 25.2],
    ["M9", 128.2, 10.8], ["M9", 128.2, 12.6], ["M9", 128.2, 14.4], ["M9", 128.2, 16.2], ["M9", 128.2, 18.0], ["M9", 128.2, 19.8], ["M9", 128.2, 21.6], ["M9", 128.2, 23.4], ["M9", 128.2, 25.2],
    ["M9", 171.8, 10.8], ["M9", 171.8, 12.6], ["M9", 171.8, 14.4], ["M9", 171.8, 16.2], ["M9", 171.8, 18.0], ["M9", 171.8, 19.8], ["M9", 171.8, 21.6], ["M9", 171.8, 23.4], ["M9", 171.8, 25.2],
    ["M9", 178.2, 10.8], ["M9", 178.2, 12.6], ["M9", 178.2, 14.4], ["M9", 178.2, 16.2], ["M9", 178.2, 18.0], ["M9", 178.2, 19.8], ["M9", 178.2, 21.6], ["M9", 178.2, 23.4], ["M9", 178.2, 25.2],
    ["M9", 221.8, 10.8], ["M9", 221.8, 12.6], ["M9", 221.8, 14.4], ["M9", 221.8, 16.2], ["M9", 221.8, 18.0], ["M9", 221.8, 19.8], ["M9", 221.8, 21.6], ["M9", 221.8, 23.4], ["M9", 221.8, 25.2],
    ["M9", 228.2, 10.8], ["M9", 228.2, 12.6], ["M9", 228.2, 14.4], ["M9", 228.2, 16.2], ["M9", 228.2, 18.0], ["M9", 228.2, 19.8], ["M9", 228.2, 21.6], ["M9", 228.2, 23.4], ["M9", 228.2, 25.2],
    ["M9", 271.8, 10.8], ["M9", 271.8, 12.6], ["M9", 271.8, 14.4], ["M9", 271.8, 16.2], ["M9", 271.8, 18.0], ["M9", 271.8, 19.8], ["M9", 271.8, 21.6], ["M9", 271.8, 23.4], ["M9", 271.8, 25.2],
    ["M9", 278.2, 10.8], ["M9", 278.2, 12.6], ["M9", 278.2, 14.4], ["M9", 278.2, 16.2], ["M9", 278.2, 18.0], ["M9", 278.2, 19.8], ["M9", 278.2, 21.6], ["M9", 278.2, 23.4], ["M9", 278.2, 25.2],
    ["M9", 321.8, 10.8], ["M9", 321.8, 12.6], ["M9", 321.8, 14.4], ["M9", 321.8, 16.2], ["M9", 321.8, 18.0], ["M9", 321.8, 19.8], ["M9", 321.8, 21.6], ["M9", 321.8, 23.4], ["M9", 321.8, 25.2],
    ["M9", 328.2, 10.8], ["M9", 328.2, 12.6], ["M9", 328.2, 14.4], ["M9", 328.2, 16.2], ["M9", 328.2, 18.0], ["M9", 328.2, 19.8], ["M9", 328.2, 21.6], ["M9", 328.2, 23.4], ["M9", 328.2, 25.2],
    ["M9", 371.8, 10.8], ["M9", 371.8, 12.6], ["M9", 371.8, 14.4], ["M9", 371.8, 16.2], ["M9", 371.8, 18.0], ["M9", 371.8, 19.8], ["M9", 371.8, 21.6], ["M9", 371.8, 23.4], ["M9", 371.8, 25.2],
    ["M9", 378.2, 10.8], ["M9", 378.2, 12.6], ["M9", 378.2, 14.4], ["M9", 378.2, 16.2], ["M9", 378.2, 18.0], ["M9", 378.2, 19.8], ["M9", 378.2, 21.6], ["M9", 378.2, 23.4], ["M9", 378.2, 25.2],
    ["M9", 421.8, 10.8], ["M9", 421.8, 12.6], ["M9", 421.8, 14.4], ["M9", 421.8, 16.2], ["M9", 421.8, 18.0], ["M9", 421.8, 19.8], ["M9", 421.8, 21.6], ["M9", 421.8, 23.4], ["M9", 421.8, 25.2],
    ["M9", 428.2, 10.8], ["M9", 428.2, 12.6], ["M9", 428.2, 14.4], ["M9", 428.2, 16.2], ["M9", 428.2, 18.0], ["M9", 428.2, 19.8], ["M9", 428.2, 21.6], ["M9", 428.2, 23.4], ["M9", 428.2, 25.2],
    ["M9", 471.8, 10.8], ["M9", 471.8, 12.6], ["M9", 471.8, 14.4], ["M9", 471.8, 16.2], ["M9", 471.8, 18.0], ["M9", 471.8, 19.8], ["M9", 471.8, 21.6], ["M9", 471.8, 23.4], ["M9", 471.8, 25.2],
    ["M9", 478.2, 10.8], ["M9", 478.2, 12.6], ["M9", 478.2, 14.4], ["M9", 478.2, 16.2], ["M9", 478.2, 18.0], ["M9", 478.2, 19.8], ["M9", 478.2, 21.6], ["M9", 478.2, 23.4], ["M9", 478.2, 25.2],
    ["M9", 521.8, 10.8], ["M9", 521.8, 12.6], ["M9", 521.8, 14.4], ["M9", 521.8, 16.2], ["M9", 521.8, 18.0], ["M9", 521.8, 19.8], ["M9", 521.8, 21.6], ["M9", 521.8, 23.4], ["M9", 521.8, 25.2],
    ["M9", 528.2, 10.8], ["M9", 528.2, 12.6], ["M9", 528.2, 14.4], ["M9", 528.2, 16.2], ["M9", 528.2, 18.0], ["M9", 528.2, 19.8], ["M9", 528.2, 21.6], ["M9", 528.2, 23.4], ["M9", 528.2, 25.2],
    ["M9", 571.8, 10.8], ["M9", 571.8, 12.6], ["M9", 571.8, 14.4], ["M9", 571.8, 16.2], ["M9", 571.8, 18.0], ["M9", 571.8, 19.8], ["M9", 571.8, 21.6], ["M9", 571.8, 23.4], ["M9", 571.8, 25.2],
    ["M9", 578.2, 10.8], ["M9", 578.2, 12.6], ["M9", 578.2, 14.4], ["M9", 578.2, 16.2], ["M9", 578.2, 18.0], ["M9", 578.2, 19.8], ["M9", 578.2, 21.6], ["M9", 578.2, 23.4], ["M9", 578.2, 25.2],
    ["M9", 621.8, 10.8], ["M9", 621.8, 12.6], ["M9", 621.8, 14.4], ["M9", 621.8, 16.2], ["M9", 621.8, 18.0], ["M9", 621.8, 19.8], ["M9", 621.8, 21.6], ["M9", 621.8, 23.4], ["M9", 621.8, 25.2],
    ["M9", 628.2, 10.8], ["M9", 628.2, 12.6], ["M9", 628.2, 14.4], ["M9", 628.2, 16.2], ["M9", 628.2, 18.0], ["M9", 628.2, 19.8], ["M9", 628.2, 21.6], ["M9", 628.2, 23.4], ["M9", 628.2, 25.2],
    ["M9", 21.8, 60.8], ["M9", 21.8, 62.6], ["M9", 21.8, 64.4], ["M9", 21.8, 66.2], ["M9", 21.8, 68.0], ["M9", 21.8, 69.8], ["M9", 21.8, 71.6], ["M9", 21.8, 73.4], ["M9", 21.8, 75.2],
    ["M9", 28.2, 60.8], ["M9", 28.2, 62.6], ["M9", 28.2, 64.4], ["M9", 28.2, 66.2], ["M9", 28.2, 68.0], ["M9", 28.2, 69.8], ["M9", 28.2, 71.6], ["M9", 28.2, 73.4], ["M9", 28.2, 75.2],
    ["M9", 71.8, 60.8], ["M9", 71.8, 62.6], ["M9", 71.8, 64.4], ["M9", 71.8, 66.2], ["M9", 71.8, 68.0], ["M9", 71.8, 69.8], ["M9", 71.8, 71.6], ["M9", 71.8, 73.4], ["M9", 71.8, 75.2],
    ["M9", 78.2, 60.8], ["M9", 78.2, 62.6], ["M9", 78.2, 64.4], ["M9", 78.2, 66.2], ["M9", 78.2, 68.0], ["M9", 78.2, 69.8], ["M9", 78.2, 71.6], ["M9", 78.2, 73.4], ["M9", 78.2, 75.2],
    ["M9", 121.8, 60.8], ["M9", 121.8, 62.6], ["M9", 121.8, 64.4], ["M9", 121.8, 66.2], ["M9", 121.8, 68.0], ["M9", 121.8, 69.8], ["M9", 121.8, 71.6], ["M9", 121.8, 73.4], ["M9", 121.8, 75.2],
    ["M9", 128.2, 60.8], ["M9", 128.2, 62.6], ["M9", 128.2, 64.4], ["M9", 128.2, 66.2], ["M9", 128.2, 68.0], ["M9", 128.2, 69.8], ["M9", 128.2, 71.6], ["M9", 128.2, 73.4], ["M9", 128.2, 75.2],
    ["M9", 171.8, 60.8], ["M9", 171.8, 62.6], ["M9", 171.8, 64.4], ["M9", 171.8, 66.2], ["M9", 171.8, 68.0], ["M9", 171.8, 69.8], ["M9", 171.8, 71.6], ["M9", 171.8, 73.4], ["M9", 171.8, 75.2],
    ["M9", 178.2, 60.8], ["M9", 178.2, 62.6], ["M9", 178.2, 64.4], ["M9", 178.2, 66.2], ["M9", 178.2, 68.0], ["M9", 178.2, 69.8], ["M9", 178.2, 71.6], ["M9", 178.2, 73.4], ["M9", 178.2, 75.2],
    ["M9", 221.8, 60.8], ["M9", 221.8, 62.6], ["M9", 221.8, 64.4], ["M9", 221.8, 66.2], ["M9", 221.8, 68.0], ["M9", 221.8, 69.8], ["M9", 221.8, 71.6], ["M9", 221.8, 73.4], ["M9", 221.8, 75.2],
    ["M9", 228.2, 60.8], ["M9", 228.2, 62.6], ["M9", 228.2, 64.4], ["M9", 228.2, 66.2], ["M9", 228.2, 68.0], ["M9", 228.2, 69.8], ["M9", 228.2, 71.6], ["M9", 228.2, 73.4], ["M9", 228.2, 75.2],
    ["M9", 271.8, 60.8], ["M9", 271.8, 62.6], ["M9", 271.8, 64.4], ["M9", 271.8, 66.2], ["M9", 271.8, 68.0], ["M9", 271.8, 69.8], ["M9", 271.8, 71.6], ["M9", 271.8, 73.4], ["M9", 271.8, 75.2],
    ["M9", 278.2, 60.8], ["M9", 278.2, 62.6], ["M9", 278.2, 64.4], ["M9", 278.2, 66.2], ["M9", 278.2, 68.0], ["M9", 278.2, 69.8], ["M9", 278.2, 71.6], ["M9", 278.2, 73.4], ["M9", 278.2, 75.2],
    ["M9", 321.8, 60.8], ["M9", 321.8, 62.6], ["M9", 321.8, 64.4], ["M9", 321.8, 66.2], ["M9", 321.8, 68.0], ["M9", 321.8, 69.8], ["M9", 321.8, 71.6], ["M9", 321.8, 73.4], ["M9", 321.8, 75.2],
    ["M9", 328.2, 60.8], ["M9", 328.2, 62.6], ["M9", 328.2, 64.4], ["M9", 328.2, 66.2], ["M9", 328.2, 68.0], ["M9", 328.2, 69.8], ["M9", 328.2, 71.6], ["M9", 328.2, 73.4], ["M9", 328.2, 75.2],
    ["M9", 371.8, 60.8], ["M9", 371.8, 62.6], ["M9", 371.8, 64.4], ["M9", 371.8, 66.2], ["M9", 371.8, 68.0], ["M9", 371.8, 69.8], ["M9", 371.8, 71.6], ["M9", 371.8, 73.4], ["M9", 371.8, 75.2],
    ["M9", 378.2, 60.8], ["M9", 378.2, 62.6], ["M9", 378.2, 64.4], ["M9", 378.2, 66.2], ["M9", 378.2, 68.0], ["M9", 378.2, 69.8], ["M9", 378.2, 71.6], ["M9", 378.2, 73.4], ["M9", 378.2, 75.2],
    ["M9", 421.8, 60.8], ["M9", 421.8, 62.6], ["M9", 421.8, 64.4], ["M9", 421.8, 66.2], ["M9", 421.8, 68.0], ["M9", 421.8, 69.8], ["M9", 421.8, 71.6], ["M9", 421.8, 73.4], ["M9", 421.8, 75.2],
    ["M9", 428.2, 60.8], ["M9", 428.2, 62.6], ["M9", 428.2, 64.4], ["M9", 428.2, 66.2], ["M9", 428.2, 68.0], ["M9", 428.2, 69.8], ["M9", 428.2, 71.6], ["M9", 428.2, 73.4], ["M9", 428.2, 75.2],
    ["M9", 471.8, 60.8], ["M9", 471.8, 62.6], ["M9", 471.8, 64.4], ["M9", 471.8, 66.2], ["M9", 471.8, 68.0], ["M9", 471.8, 69.8], ["M9", 471.8, 71.6], ["M9", 471.8, 73.4], ["M9", 471.8, 75.2],
    ["M9", 478.2, 60.8], ["M9", 478.2, 62.6], ["M9", 478.2, 64.4], ["M9", 478.2, 66.2], ["M9", 478.2, 68.0], ["M9", 478.2, 69.8], ["M9", 478.2, 71.6], ["M9", 478.2, 73.4], ["M9", 478.2, 75.2],
    ["M9", 521.8, 60.8], ["M9", 521.8, 62.6], ["M9", 521.8, 64.4], ["M9", 521.8, 66.2], ["M9", 521.8, 68.0], ["M9", 521.8, 69.8], ["M9", 521.8, 71.6], ["M9", 521.8, 73.4], ["M9", 521.8, 75.2],
    ["M9", 528.2, 60.8], ["M9", 528.2, 62.6], ["M9", 528.2, 64.4], ["M9", 528.2, 66.2], ["M9", 528.2, 68.0], ["M9", 528.2, 69.8], ["M9", 528.2, 71.6], ["M9", 528.2, 73.4], ["M9", 528.2, 75.2],
    ["M9", 571.8, 60.8], ["M9", 571.8, 62.6], ["M9", 571.8, 64.4], ["M9", 571.8, 66.2], ["M9", 571.8, 68.0], ["M9", 571.8, 69.8], ["M9", 571.8, 71.6], ["M9", 571.8, 73.4], ["M9", 571.8, 75.2],
    ["M9", 578.2, 60.8], ["M9", 578.2, 62.6], ["M9", 578.2, 64.4], ["M9", 578.2, 66.2], ["M9", 578.2, 68.0], ["M9", 578.2, 69.8], ["M9", 578.2, 71.6], ["M9", 578.2, 73.4], ["M9", 578.2, 75.2],
    ["M9", 621.8, 60.8], ["M9", 621.8, 62.6], ["M9", 621.8, 64.4], ["M9", 621.8, 66.2], ["M9", 621.8, 68.0], ["M9", 621.8, 69.8], ["M9", 621.8, 71.6], ["M9", 621.8, 73.4], ["M9", 621.8, 75.2],
    ["M9", 628.2, 60.8], ["M9", 628.2, 62.6], ["M9", 628.2, 64.4], ["M9", 628.2, 66.2], ["M9", 628.2, 68.0], ["M9", 628.2, 69.8], ["M9", 628.2, 71.6], ["M9", 628.2, 73.4], ["M9", 628.2, 75.2],
    ["M9", 21.8, 110.8], ["M9", 21.8, 112.6], ["M9", 21.8, 114.4], ["M9", 21.8, 116.2], ["M9", 21.8, 118.0], ["M9", 21.8, 119.8], ["M9", 21.8, 121.6], ["M9", 21.8, 123.4], ["M9", 21.8, 125.2],
    ["M9", 28.2, 110.8], ["M9", 28.2, 112.6], ["M9", 28.2, 114.4], ["M9", 28.2, 116.2], ["M9", 28.2, 118.0], ["M9", 28.2, 119.8], ["M9", 28.2, 121.6], ["M9", 28.2, 123.4], ["M9", 28.2, 125.2],
    ["M9", 71.8, 110.8], ["M9", 71.8, 112.6], ["M9", 71.8, 114.4], ["M9", 71.8, 116.2], ["M9", 71.8, 118.0], ["M9", 71.8, 119.8], ["M9", 71.8, 121.6], ["M9", 71.8, 123.4], ["M9", 71.8, 125.2],
    ["M9", 78.2, 110.8], ["M9", 78.2, 112.6], ["M9", 78.2, 114.4], ["M9", 78.2, 116.2], ["M9", 78.2, 118.0], ["M9", 78.2, 119.8], ["M9", 78.2, 121.6], ["M9", 78.2, 123.4], ["M9", 78.2, 125.2],
    ["M9", 121.8, 110.8], ["M9", 121.8, 112.6], ["M9", 121.8, 114.4], ["M9", 121.8, 116.2], ["M9", 121.8, 118.0], ["M9", 121.8, 119.8], ["M9", 121.8, 121.6], ["M9", 121.8, 123.4], ["M9", 121.8, 125.2],
    ["M9", 128.2, 110.8], ["M9", 128.2, 112.6], ["M9", 128.2, 114.4], ["M9", 128.2, 116.2], ["M9", 128.2, 118.0], ["M9", 128.2, 119.8], ["M9", 128.2, 121.6], ["M9", 128.2, 123.4], ["M9", 128.2, 125.2],
    ["M9", 171.8, 110.8], ["M9", 171.8, 112.6], ["M9", 171.8, 114.4], ["M9", 171.8, 116.2], ["M9", 171.8, 118.0], ["M9", 171.8, 119.8], ["M9", 171.8, 121.6], ["M9", 171.8, 123.4], ["M9", 171.8, 125.2],
    ["M9", 178.2, 110.8], ["M9", 178.2, 112.6], ["M9", 178.2, 114.4], ["M9", 178.2, 116.2], ["M9", 178.2, 118.0], ["M9", 178.2, 119.8], ["M9", 178.2, 121.6], ["M9", 178.2, 123.4], ["M9", 178.2, 125.2],
    ["M9", 221.8, 110.8], ["M9", 221.8, 112.6], ["M9", 221.8, 114.4], ["M9", 221.8, 116.2], ["M9", 221.8, 118.0], ["M9", 221.8, 119.8], ["M9", 221.8, 121.6], ["M9", 221.8, 123.4], ["M9", 221.8, 125.2],
    ["M9", 228.2, 110.8], ["M9", 228.2, 112.6], ["M9", 228.2, 114.4], ["M9", 228.2, 116.2], ["M9", 228.2, 118.0], ["M9", 228.2, 119.8], ["M9", 228.2, 121.6], ["M9", 228.2, 123.4], ["M9", 228.2, 125.2],
    ["M9", 271.8, 110.8], ["M9", 271.8, 112.6], ["M9", 271.8, 114.4], ["M9", 271.8, 116.2], ["M9", 271.8, 118.0], ["M9", 271.8, 119.8], ["M9", 271.8, 121.6], ["M9", 271.8, 123.4], ["M9", 271.8, 125.2],
    ["M9", 278.2, 110.8], ["M9", 278.2, 112.6], ["M9", 278.2, 114.4], ["M9", 278.2, 116.2], ["M9", 278.2, 118.0], ["M9", 278.2, 119.8], ["M9", 278.2, 121.6], ["M9", 278.2, 123.4], ["M9", 278.2, 125.2],
    ["M9", 321.8, 110.8], ["M9", 321.8, 112.6], ["M9", 321.8, 114.4], ["M9", 321.8, 116.2], ["M9", 321.8, 118.0], ["M9", 321.8, 119.8], ["M9", 321.8, 121.6], ["M9", 321.8, 123.4], ["M9", 321.8, 125.2],
    ["M9", 328.2, 110.8], ["M9", 328.2, 112.6], ["M9", 328.2, 114.4], ["M9", 328.2, 116.2], ["M9", 328.2, 118.0], ["M9", 328.2, 119.8], ["M9", 328.2, 121.6], ["M9", 328.2, 123.4], ["M9", 328.2, 125.2],
    ["M9", 371.8, 110.8], ["M9", 371.8, 112.6], ["M9", 371.8, 114.4], ["M9", 371.8, 116.2], ["M9", 371.8, 118.0], ["M9", 371.8, 119.8], ["M9", 371.8, 121.6], ["M9", 371.8, 123.4], ["M9", 371.8, 125.2],
    ["M9", 378.2, 110.8], ["M9", 378.2, 112.6], ["M9", 378.2, 114.4], ["M9", 378.2, 116.2], ["M9", 378.2, 118.0], ["M9", 378.2, 119.8], ["M9", 378.2, 121.6], ["M9", 378.2, 123.4], ["M9", 378.2, 125.2],
    ["M9", 421.8, 110.8], ["M9", 421.8, 112.6], ["M9", 421.8, 114.4], ["M9", 421.8, 116.2], ["M9", 421.8, 118.0], ["M9", 421.8, 119.8], ["M9", 421.8, 121.6], ["M9", 421.8, 123.4], ["M9", 421.8, 125.2],
    ["M9", 428.2, 110.8], ["M9", 428.2, 112.6], ["M9", 428.2, 114.4], ["M9", 428.2, 116.2], ["M9", 428.2, 118.0], ["M9", 428.2, 119.8], ["M9", 428.2, 121.6], ["M9", 428.2, 123.4], ["M9", 428.2, 125.2],
    ["M9", 471.8, 110.8], ["M9", 471.8, 112.6], ["M9", 471.8, 114.4], ["M9", 471.8, 116.2], ["M9", 471.8, 118.0], ["M9", 471.8, 119.8], ["M9", 471.8, 121.6], ["M9", 471.8, 123.4], ["M9", 471.8, 125.2],
    ["M9", 478.2, 110.8], ["M9", 478.2, 112.6], ["M9", 478.2, 114.4], ["M9", 478.2, 116.2], ["M9", 478.2, 118.0], ["M9", 478.2, 119.8], ["M9", 478.2, 121.6], ["M9", 478.2, 123.4], ["M9", 478.2, 125.2],
    ["M9", 521.8, 110.8], ["M9", 521.8, 112.6], ["M9", 521.8, 114.4], ["M9", 521.8, 116.2], ["M9", 521.8, 118.0], ["M9", 521.8, 119.8], ["M9", 521.8, 121.6], ["M9", 521.8, 123.4], ["M9", 521.8, 125.2],
    ["M9", 528.2, 110.8], ["M9", 528.2, 112.6], ["M9", 528.2, 114.4], ["M9", 528.2, 116.2], ["M9", 528.2, 118.0], ["M9", 528.2, 119.8], ["M9", 528.2, 121.6], ["M9", 528.2, 123.4], ["M9", 528.2, 125.2],
    ["M9", 571.8, 110.8], ["M9", 571.8, 112.6], ["M9", 571.8, 114.4], ["M9", 571.8, 116.2], ["M9", 571.8, 118.0], ["M9", 571.8, 119.8], ["M9", 571.8, 121.6], ["M9", 571.8, 123.4], ["M9", 571.8, 125.2],
    ["M9", 578.2, 110.8], ["M9", 578.2, 112.6], ["M9", 578.2, 114.4], ["M9", 578.2, 116.2], ["M9", 578.2, 118.0], ["M9", 578.2, 119.8], ["M9", 578.2, 121.6], ["M9", 578.2, 123.4], ["M9", 578.2, 125.2],
    ["M9", 621.8, 110.8], ["M9", 621.8, 112.6], ["M9", 621.8, 114.4], ["M9", 621.8, 116.2], ["M9", 621.8, 118.0], ["M9", 621.8, 119.8], ["M9", 621.8, 121.6], ["M9", 621.8, 123.4], ["M9", 621.8, 125.2],
    ["M9", 628.2, 110.8], ["M9", 628.2, 112.6], ["M9", 628.2, 114.4], ["M9", 628.2, 116.2], ["M9", 628.2, 118.0], ["M9", 628.2, 119.8], ["M9", 628.2, 121.6], ["M9", 628.2, 123.4], ["M9", 628.2, 125.2],
]
sources.VSS = [
    ["M9", 46.8, 10.8], ["M9", 46.8, 12.6], ["M9", 46.8, 14.4], ["M9", 46.8, 16.2], ["M9", 46.8, 18.0], ["M9", 46.8, 19.8], ["M9", 46.8, 21.6], ["M9", 46.8, 23.4], ["M9", 46.8, 25.2],
    ["M9", 53.2, 10.8], ["M9", 53.2, 12.6], ["M9", 53.2, 14.4], ["M9", 53.2, 16.2], ["M9", 53.2, 18.0], ["M9", 53.2, 19.8], ["M9", 53.2, 21.6], ["M9", 53.2, 23.4], ["M9", 53.2, 25.2],
    ["M9", 96.8, 10.8], ["M9", 96.8, 12.6], ["M9", 96.8, 14.4], ["M9", 96.8, 16.2], ["M9", 96.8, 18.0], ["M9", 96.8, 19.8], ["M9", 96.8, 21.6], ["M9", 96.8, 23.4], ["M9", 96.8, 25.2],
    ["M9", 103.2, 10.8], ["M9", 103.2, 12.6], ["M9", 103.2, 14.4], ["M9", 103.2, 16.2], ["M9", 103.2, 18.0], ["M9", 103.2, 19.8], ["M9", 103.2, 21.6], ["M9", 103.2, 23.4], ["M9", 103.2, 25.2],
    ["M9", 146.8, 10.8], ["M9", 146.8, 12.6], ["M9", 146.8, 14.4], ["M9", 146.8, 16.2], ["M9", 146.8, 18.0], ["M9", 146.8, 19.8], ["M9", 146.8, 21.6], ["M9", 146.8, 23.4], ["M9", 146.8, 25.2],
    ["M9", 153.2, 10.8], ["M9", 153.2, 12.6], ["M9", 153.2, 14.4], ["M9", 153.2, 16.2], ["M9", 153.2, 18.0], ["M9", 153.2, 19.8], ["M9", 153.2, 21.6], ["M9", 153.2, 23.4], ["M9", 153.2, 25.2],
    ["M9", 196.8, 10.8], ["M9", 196.8, 12.6], ["M9", 196.8, 14.4], ["M9", 196.8, 16.2], ["M9", 196.8, 18.0], ["M9", 196.8, 19.8], ["M9", 196.8, 21.6], ["M9", 196.8, 23.4], ["M9", 196.8, 25.2],
    ["M9", 203.2, 10.8], ["M9", 203.2, 12.6], ["M9", 203.2, 14.4], ["M9", 203.2, 16.2], ["M9", 203.2, 18.0], ["M9", 203.2, 19.8], ["M9", 203.2, 21.6], ["M9", 203.2, 23.4], ["M9", 203.2, 25.2],
    ["M9", 246.8, 10.8], ["M9", 246.8, 12.6], ["M9", 246.8, 14.4], ["M9", 246.8, 16.2], ["M9", 246.8, 18.0], ["M9", 246.8, 19.8], ["M9", 246.8, 21.6], ["M9", 246.8, 23.4], ["M9", 246.8, 25.2],
    ["M9", 253.2, 10.8], ["M9", 253.2, 12.6], ["M9", 253.2, 14.4], ["M9", 253.2, 16.2], ["M9", 253.2, 18.0], ["M9", 253.2, 19.8], ["M9", 253.2, 21.6], ["M9", 253.2, 23.4], ["M9", 253.2, 25.2],
    ["M9", 296.8, 10.8], ["M9", 296.8, 12.6], ["M9", 296.8, 14.4], ["M9", 296.8, 16.2], ["M9", 296.8, 18.0], ["M9", 296.8, 19.8], ["M9", 296.8, 21.6], ["M9", 296.8, 23.4], ["M9", 296.8, 25.2],
    ["M9", 303.2, 10.8], ["M9", 303.2, 12.6], ["M9", 303.2, 14.4], ["M9", 303.2, 16.2], ["M9", 303.2, 18.0], ["M9", 303.2, 19.8], ["M9", 303.2, 21.6], ["M9", 303.2, 23.4], ["M9", 303.2, 25.2],
    ["M9", 346.8, 10.8], ["M9", 346.8, 12.6], ["M9", 346.8, 14.4], ["M9", 346.8, 16.2], ["M9", 346.8, 18.0], ["M9", 346.8, 19.8], ["M9", 346.8, 21.6], ["M9", 346.8, 23.4], ["M9", 346.8, 25.2],
    ["M9", 353.2, 10.8], ["M9", 353.2, 12.6], ["M9", 353.2, 14.4], ["M9", 353.2, 16.2], ["M9", 353.2, 18.0], ["M9", 353.2, 19.8], ["M9", 353.2, 21.6], ["M9", 353.2, 23.4], ["M9", 353.2, 25.2],
    ["M9", 396.8, 10.8], ["M9", 396.8, 12.6], ["M9", 396.8, 14.4], ["M9", 396.8, 16.2], ["M9", 396.8, 18.0], ["M9", 396.8, 19.8], ["M9", 396.8, 21.6], ["M9", 396.8, 23.4], ["M9", 396.8, 25.2],
    ["M9", 403.2, 10.8], ["M9", 403.2, 12.6], ["M9", 403.2, 14.4], ["M9", 403.2, 16.2], ["M9", 403.2, 18.0], ["M9", 403.2, 19.8], ["M9", 403.2, 21.6], ["M9", 403.2, 23.4], ["M9", 403.2, 25.2],
    ["M9", 446.8, 10.8], ["M9", 446.8, 12.6], ["M9", 446.8, 14.4], ["M9", 446.8, 16.2], ["M9", 446.8, 18.0], ["M9", 446.8, 19.8], ["M9", 446.8, 21.6], ["M9", 446.8, 23.4], ["M9", 446.8, 25.2],
    ["M9", 453.2, 10.8], ["M9", 453.2, 12.6], ["M9", 453.2, 14.4], ["M9", 453.2, 16.2], ["M9", 453.2, 18.0], ["M9", 453.2, 19.8], ["M9", 453.2, 21.6], ["M9", 453.2, 23.4], ["M9", 453.2, 25.2],
    ["M9", 496.8, 10.8], ["M9", 496.8, 12.6], ["M9", 496.8, 14.4], ["M9", 496.8, 16.2], ["M9", 496.8, 18.0], ["M9", 496.8, 19.8], ["M9", 496.8, 21.6], ["M9", 496.8, 23.4], ["M9", 496.8, 25.2],
    ["M9", 503.2, 10.8], ["M9", 503.2, 12.6], ["M9", 503.2, 14.4], ["M9", 503.2, 16.2], ["M9", 503.2, 18.0], ["M9", 503.2, 19.8], ["M9", 503.2, 21.6], ["M9", 503.2, 23.4], ["M9", 503.2, 25.2],
    ["M9", 546.8, 10.8], ["M9", 546.8, 12.6], ["M9", 546.8, 14.4], ["M9", 546.8, 16.2], ["M9", 546.8, 18.0], ["M9", 546.8, 19.8], ["M9", 546.8, 21.6], ["M9", 546.8, 23.4], ["M9", 546.8, 25.2],
    ["M9", 553.2, 10.8], ["M9", 553.2, 12.6], ["M9", 553.2, 14.4], ["M9", 553.2, 16.2], ["M9", 553.2, 18.0], ["M9", 553.2, 19.8], ["M9", 553.2, 21.6], ["M9", 553.2, 23.4], ["M9", 553.2, 25.2],
    ["M9", 596.8, 10.8], ["M9", 596.8, 12.6], ["M9", 596.8, 14.4], ["M9", 596.8, 16.2], ["M9", 596.8, 18.0], ["M9", 596.8, 19.8], ["M9", 596.8, 21.6], ["M9", 596.8, 23.4], ["M9", 596.8, 25.2],
    ["M9", 603.2, 10.8], ["M9", 603.2, 12.6], ["M9", 603.2, 14.4], ["M9", 603.2, 16.2], ["M9", 603.2, 18.0], ["M9", 603.2, 19.8], ["M9", 603.2, 21.6], ["M9", 603.2, 23.4], ["M9", 603.2, 25.2],
    ["M9", 646.8, 10.8], ["M9", 646.8, 12.6], ["M9", 646.8, 14.4], ["M9", 646.8, 16.2], ["M9", 646.8, 18.0], ["M9", 646.8, 19.8], ["M9", 646.8, 21.6], ["M9", 646.8, 23.4], ["M9", 646.8, 25.2],
    ["M9", 653.2, 10.8], ["M9", 653.2, 12.6], ["M9", 653.2, 14.4], ["M9", 653.2, 16.2], ["M9", 653.2, 18.0], ["M9", 653.2, 19.8], ["M9", 653.2, 21.6], ["M9", 653.2, 23.4], ["M9", 653.2, 25.2],
    ["M9", 46.8, 60.8], ["M9", 46.8, 62.6], ["M9", 46.8, 64.4], ["M9", 46.8, 66.2], ["M9", 46.8, 68.0], ["M9", 46.8, 69.8], ["M9", 46.8, 71.6], ["M9", 46.8, 73.4], ["M9", 46.8, 75.2],
    ["M9", 53.2, 60.8], ["M9", 53.2, 62.6], ["M9", 53.2, 64.4], ["M9", 53.2, 66.2], ["M9", 53.2, 68.0], ["M9", 53.2, 69.8], ["M9", 53.2, 71.6], ["M9", 53.2, 73.4], ["M9", 53.2, 75.2],
    ["M9", 96.8, 60.8], ["M9", 96.8, 62.6], ["M9", 96.8, 64.4], ["M9", 96.8, 66.2], ["M9", 96.8, 68.0], ["M9", 96.8, 69.8], ["M9", 96.8, 71.6], ["M9", 96.8, 73.4], ["M9", 96.8, 75.2],
    ["M9", 103.2, 60.8], ["M9", 103.2, 62.6], ["M9", 103.2, 64.4], ["M9", 103.2, 66.2], ["M9", 103.2, 68.0], ["M9", 103.2, 69.8], ["M9", 103.2, 71.6], ["M9", 103.2, 73.4], ["M9", 103.2, 75.2],
    ["M9", 146.8, 60.8], ["M9", 146.8, 62.6], ["M9", 146.8, 64.4], ["M9", 146.8, 66.2], ["M9", 146.8, 68.0], ["M9", 146.8, 69.8], ["M9", 146.8, 71.6], ["M9", 146.8, 73.4], ["M9", 146.8, 75.2],
    ["M9", 153.2, 60.8], ["M9", 153.2, 62.6], ["M9", 153.2, 64.4], ["M9", 153.2, 66.2], ["M9", 153.2, 68.0], ["M9", 153.2, 69.8], ["M9", 153.2, 71.6], ["M9", 153.2, 73.4], ["M9", 153.2, 75.2],
    ["M9", 196.8, 60.8], ["M9", 196.8, 62.6], ["M9", 196.8, 64.4], ["M9", 196.8, 66.2], ["M9", 196.8, 68.0], ["M9", 196.8, 69.8], ["M9", 196.8, 71.6], ["M9", 196.8, 73.4], ["M9", 196.8, 75.2],
    ["M9", 203.2, 60.8], ["M9", 203.2, 62.6], ["M9", 203.2, 64.4], ["M9", 203.2, 66.2], ["M9", 203.2, 68.0], ["M9", 203.2, 69.8], ["M9", 203.2, 71.6], ["M9", 203.2, 73.4], ["M9", 203.2, 75.2],
    ["M9", 246.8, 60.8], ["M9", 246.8, 62.6], ["M9", 246.8, 64.4], ["M9", 246.8, 66.2], ["M9", 246.8, 68.0], ["M9", 246.8, 69.8], ["M9", 246.8, 71.6], ["M9", 246.8, 73.4], ["M9", 246.8, 75.2],
    ["M9", 253.2, 60.8], ["M9", 253.2, 62.6], ["M9", 253.2, 64.4], ["M9", 253.2, 66.2], ["M9", 253.2, 68.0], ["M9", 253.2, 69.8], ["M9", 253.2, 71.6], ["M9", 253.2, 73.4], ["M9", 253.2, 75.2],
    ["M9", 296.8, 60.8], ["M9", 296.8, 62.6], ["M9", 296.8, 64.4], ["M9", 296.8, 66.2], ["M9", 296.8, 68.0], ["M9", 296.8, 69.8], ["M9", 296.8, 71.6], ["M9", 296.8, 73.4], ["M9", 296.8, 75.2],
    ["M9", 303.2, 60.8], ["M9", 303.2, 62.6], ["M9", 303.2, 64.4], ["M9", 303.2, 66.2], ["M9", 303.2, 68.0], ["M9", 303.2, 69.8], ["M9", 303.2, 71.6], ["M9", 303.2, 73.4], ["M9", 303.2, 75.2],
    ["M9", 346.8, 60.8], ["M9", 346.8, 62.6], ["M9", 346.8, 64.4], ["M9", 346.8, 66.2], ["M9", 346.8, 68.0], ["M9", 346.8, 69.8], ["M9", 346.8, 71.6], ["M9", 346.8, 73.4], ["M9", 346.8, 75.2],
    ["M9", 353.2, 60.8], ["M9", 353.2, 62.6], ["M9", 353.2, 64.4], ["M9", 353.2, 66.2], ["M9", 353.2, 68.0], ["M9", 353.2, 69.8], ["M9", 353.2, 71.6], ["M9", 353.2, 73.4], ["M9", 353.2, 75.2],
    ["M9", 396.8, 60.8], ["M9", 396.8, 62.6], ["M9", 396.8, 64.4], ["M9", 396.8, 66.2], ["M9", 396.8, 68.0], ["M9", 396.8, 69.8], ["M9", 396.8, 71.6], ["M9", 396.8, 73.4], ["M9", 396.8, 75.2],
    ["M9", 403.2, 60.8], ["M9", 403.2, 62.6], ["M9", 403.2, 64.4], ["M9", 403.2, 66.2], ["M9", 403.2, 68.0], ["M9", 403.2, 69.8], ["M9", 403.2, 71.6], ["M9", 403.2, 73.4], ["M9", 403.2, 75.2],
    ["M9", 446.8, 60.8], ["M9", 446.8, 62.6], ["M9", 446.8, 64.4], ["M9", 446.8, 66.2], ["M9", 446.8, 68.0], ["M9", 446.8, 69.8], ["M9", 446.8, 71.6], ["M9", 446.8, 73.4], ["M9", 446.8, 75.2],
    ["M9", 453.2, 60.8], ["M9", 453.2, 62.6], ["M9", 453.2, 64.4], ["M9", 453.2, 66.2], ["M9", 453.2, 68.0], ["M9", 453.2, 69.8], ["M9", 453.2, 71.6], ["M9", 453.2, 73.4], ["M9", 453.2, 75.2],
    ["M9", 496.8, 60.8], ["M9", 496.8, 62.6], ["M9", 496.8, 64.4], ["M9", 496.8, 66.2], ["M9", 496.8, 68.0], ["M9", 496.8, 69.8], ["M9", 496.8, 71.6], ["M9", 496.8, 73.4], ["M9", 496.8, 75.2],
    ["M9", 503.2, 60.8], ["M9", 503.2, 62.6], ["M9", 503.2, 64.4], ["M9", 503.2, 66.2], ["M9", 503.2, 68.0], ["M9", 503.2, 69.8], ["M9", 503.2, 71.6], ["M9", 503.2, 73.4], ["M9", 503.2, 75.2],
    ["M9", 546.8, 60.8], ["M9", 546.8, 62.6], ["M9", 546.8, 64.4], ["M9", 546.8, 66.2], ["M9", 546.8, 68.0], ["M9", 546.8, 69.8], ["M9", 546.8, 71.6], ["M9", 546.8, 73.4], ["M9", 546.8, 75.2],
    ["M9", 553.2, 60.8], ["M9", 553.2, 62.6], ["M9", 553.2, 64.4], ["M9", 553.2, 66.2], ["M9", 553.2, 68.0], ["M9", 553.2, 69.8], ["M9", 553.2, 71.6], ["M9", 553.2, 73.4], ["M9", 553.2, 75.2],
    ["M9", 596.8, 60.8], ["M9", 596.8, 62.6], ["M9", 596.8, 64.4], ["M9", 596.8, 66.2], ["M9", 596.8, 68.0], ["M9", 596.8, 69.8], ["M9", 596.8, 71.6], ["M9", 596.8, 73.4], ["M9", 596.8, 75.2],
    ["M9", 603.2, 60.8], ["M9", 603.2, 62.6], ["M9", 603.2, 64.4], ["M9", 603.2, 66.2], ["M9", 603.2, 68.0], ["M9", 603.2, 69.8], ["M9", 603.2, 71.6], ["M9", 603.2, 73.4], ["M9", 603.2, 75.2],
    ["M9", 646.8, 60.8], ["M9", 646.8, 62.6], ["M9", 646.8, 64.4], ["M9", 646.8, 66.2], ["M9", 646.8, 68.0], ["M9", 646.8, 69.8], ["M9", 646.8, 71.6], ["M9", 646.8, 73.4], ["M9", 646.8, 75.2],
    ["M9", 653.2, 60.8], ["M9", 653.2, 62.6], ["M9", 653.2, 64.4], ["M9", 653.2, 66.2], ["M9", 653.2, 68.0], ["M9", 653.2, 69.8], ["M9", 653.2, 71.6], ["M9", 653.2, 73.4], ["M9", 653.2, 75.2],
    ["M9", 46.8, 110.8], ["M9", 46.8, 112.6], ["M9", 46.8, 114.4], ["M9", 46.8, 116.2], ["M9", 46.8, 118.0], ["M9", 46.8, 119.8], ["M9", 46.8, 121.6], ["M9", 46.8, 123.4], ["M9", 46.8, 125.2],
    ["M9", 53.2, 110.8], ["M9", 53.2, 112.6], ["M9", 53.2, 114.4], ["M9", 53.2, 116.2], ["M9", 53.2, 118.0], ["M9", 53.2, 119.8], ["M9", 53.2, 121.6], ["M9", 53.2, 123.4], ["M9", 53.2, 125.2],
    ["M9", 96.8, 110.8], ["M9", 96.8, 112.6], ["M9", 96.8, 114.4], ["M9", 96.8, 116.2], ["M9", 96.8, 118.0], ["M9", 96.8, 119.8], ["M9", 96.8, 121.6], ["M9", 96.8, 123.4], ["M9", 96.8, 125.2],
    ["M9", 103.2, 110.8], ["M9", 103.2, 112.6], ["M9", 103.2, 114.4], ["M9", 103.2, 116.2], ["M9", 103.2, 118.0], ["M9", 103.2, 119.8], ["M9", 103.2, 121.6], ["M9", 103.2, 123.4], ["M9", 103.2, 125.2],
    ["M9", 146.8, 110.8], ["M9", 146.8, 112.6], ["M9", 146.8, 114.4], ["M9", 146.8, 116.2], ["M9", 146.8, 118.0], ["M9", 146.8, 119.8], ["M9", 146.8, 121.6], ["M9", 146.8, 123.4], ["M9", 146.8, 125.2],
    ["M9", 153.2, 110.8], ["M9", 153.2, 112.6], ["M9", 153.2, 114.4], ["M9", 153.2, 116.2], ["M9", 153.2, 118.0], ["M9", 153.2, 119.8], ["M9", 153.2, 121.6], ["M9", 153.2, 123.4], ["M9", 153.2, 125.2],
    ["M9", 196.8, 110.8], ["M9", 196.8, 112.6], ["M9", 196.8, 114.4], ["M9", 196.8, 116.2], ["M9", 196.8, 118.0], ["M9", 196.8, 119.8], ["M9", 196.8, 121.6], ["M9", 196.8, 123.4], ["M9", 196.8, 125.2],
    ["M9", 203.2, 110.8], ["M9", 203.2, 112.6], ["M9", 203.2, 114.4], ["M9", 203.2, 116.2], ["M9", 203.2, 118.0], ["M9", 203.2, 119.8], ["M9", 203.2, 121.6], ["M9", 203.2, 123.4], ["M9", 203.2, 125.2],
    ["M9", 246.8, 110.8], ["M9", 246.8, 112.6], ["M9", 246.8, 114.4], ["M9", 246.8, 116.2], ["M9", 246.8, 118.0], ["M9", 246.8, 119.8], ["M9", 246.8, 121.6], ["M9", 246.8, 123.4], ["M9", 246.8, 125.2],
    ["M9", 253.2, 110.8], ["M9", 253.2, 112.6], ["M9", 253.2, 114.4], ["M9", 253.2, 116.2], ["M9", 253.2, 118.0], ["M9", 253.2, 119.8], ["M9", 253.2, 121.6], ["M9", 253.2, 123.4], ["M9", 253.2, 125.2],
    ["M9", 296.8, 110.8], ["M9", 296.8, 112.6], ["M9", 296.8, 114.4], ["M9", 296.8, 116.2], ["M9", 296.8, 118.0], ["M9", 296.8, 119.8], ["M9", 296.8, 121.6], ["M9", 296.8, 123.4], ["M9", 296.8, 125.2],
    ["M9", 303.2, 110.8], ["M9", 303.2, 112.6], ["M9", 303.2, 114.4], ["M9", 303.2, 116.2], ["M9", 303.2, 118.0], ["M9", 303.2, 119.8], ["M9", 303.2, 121.6], ["M9", 303.2, 123.4], ["M9", 303.2, 125.2],
    ["M9", 346.8, 110.8], ["M9", 346.8, 112.6], ["M9", 346.8, 114.4], ["M9", 346.8, 116.2], ["M9", 346.8, 118.0], ["M9", 346.8, 119.8], ["M9", 346.8, 121.6], ["M9", 346.8, 123.4], ["M9", 346.8, 125.2],
    ["M9", 353.2, 110.8], ["M9", 353.2, 112.6], ["M9", 353.2, 114.4], ["M9", 353.2, 116.2], ["M9", 353.2, 118.0], ["M9", 353.2, 119.8], ["M9", 353.2, 121.6], ["M9", 353.2, 123.4], ["M9", 353.2, 125.2],
    ["M9", 396.8, 110.8], ["M9", 396.8, 112.6], ["M9", 396.8, 114.4], ["M9", 396.8, 116.2], ["M9", 396.8, 118.0], ["M9", 396.8, 119.8], ["M9", 396.8, 121.6], ["M9", 396.8, 123.4], ["M9", 396.8, 125.2],
    ["M9", 403.2, 110.8], ["M9", 403.2, 112.6], ["M9", 403.2, 114.4], ["M9", 403.2, 116.2], ["M9", 403.2, 118.0], ["M9", 403.2, 119.8], ["M9", 403.2, 121.6], ["M9", 403.2, 123.4], ["M9", 403.2, 125.2],
    ["M9", 446.8, 110.8], ["M9", 446.8, 112.6], ["M9", 446.8, 114.4], ["M9", 446.8, 116.2], ["M9", 446.8, 118.0], ["M9", 446.8, 119.8], ["M9", 446.8, 121.6], ["M9", 446.8, 123.4], ["M9", 446.8, 125.2],
    ["M9", 453.2, 110.8], ["M9", 453.2, 112.6], ["M9", 453.2, 114.4], ["M9", 453.2, 116.2], ["M9", 453.2, 118.0], ["M9", 453.2, 119.8], ["M9", 453.2, 121.6], ["M9", 453.2, 123.4], ["M9", 453.2, 125.2],
    ["M9", 496.8, 110.8], ["M9", 496.8, 112.6], ["M9", 496.8, 114.4], ["M9", 496.8, 116.2], ["M9", 496.8, 118.0], ["M9", 496.8, 119.8], ["M9", 496.8, 121.6], ["M9", 496.8, 123.4], ["M9", 496.8, 125.2],
    ["M9", 503.2, 110.8], ["M9", 503.2, 112.6], ["M9", 503.2, 114.4], ["M9", 503.2, 116.2], ["M9", 503.2, 118.0], ["M9", 503.2, 119.8], ["M9", 503.2, 121.6], ["M9", 503.2, 123.4], ["M9", 503.2, 125.2],
    ["M9", 546.8, 110.8], ["M9", 546.8, 112.6], ["M9", 546.8, 114.4], ["M9", 546.8, 116.2], ["M9", 546.8, 118.0], ["M9", 546.8, 119.8], ["M9", 546.8, 121.6], ["M9", 546.8, 123.4], ["M9", 546.8, 125.2],
    ["M9", 553.2, 110.8], ["M9", 553.2, 112.6], ["M9", 553.2, 114.4], ["M9", 553.2, 116.2], ["M9", 553.2, 118.0], ["M9", 553.2, 119.8], ["M9", 553.2, 121.6], ["M9", 553.2, 123.4], ["M9", 553.2, 125.2],
    ["M9", 596.8, 110.8], ["M9", 596.8, 112.6], ["M9", 596.8, 114.4], ["M9", 596.8, 116.2], ["M9", 596.8, 118.0], ["M9", 596.8, 119.8], ["M9", 596.8, 121.6], ["M9", 596.8, 123.4], ["M9", 596.8, 125.2],
    ["M9", 603.2, 110.8], ["M9", 603.2, 112.6], ["M9", 603.2, 114.4], ["M9", 603.2, 116.2], ["M9", 603.2, 118.0], ["M9", 603.2, 119.8], ["M9", 603.2, 121.6], ["M9", 603.2, 123.4], ["M9", 603.2, 125.2],
    ["M9", 646.8, 110.8], ["M9", 646.8, 112.6], ["M9", 646.8, 114.4], ["M9", 646.8, 116.2], ["M9", 646.8, 118.0], ["M9", 646.8, 119.8], ["M9", 646.8, 121.6], ["M9", 646.8, 123.4], ["M9", 646.8, 125.2],
    ["M9", 653.2, 110.8], ["M9", 653.2, 112.6], ["M9", 653.2, 114.4], ["M9", 653.2, 116.2], ["M9", 653.2, 118.0], ["M9", 653.2, 119.8], ["M9", 653.2, 121.6], ["M9", 653.2, 123.4], ["M9", 653.2, 125.2],
]
