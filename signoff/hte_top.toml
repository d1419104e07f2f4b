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

# Power: a bump array on M9 over the 675.6 x 136.1 um die, each rail's bumps 50 um apart along the M9 straps
[power]
mode = "func"
sources.VDD = [
    ["M9", 25.0, 18.0], ["M9", 75.0, 18.0], ["M9", 125.0, 18.0], ["M9", 175.0, 18.0], ["M9", 225.0, 18.0], ["M9", 275.0, 18.0], ["M9", 325.0, 18.0],
    ["M9", 375.0, 18.0], ["M9", 425.0, 18.0], ["M9", 475.0, 18.0], ["M9", 525.0, 18.0], ["M9", 575.0, 18.0], ["M9", 625.0, 18.0], ["M9", 25.0, 68.0],
    ["M9", 75.0, 68.0], ["M9", 125.0, 68.0], ["M9", 175.0, 68.0], ["M9", 225.0, 68.0], ["M9", 275.0, 68.0], ["M9", 325.0, 68.0], ["M9", 375.0, 68.0],
    ["M9", 425.0, 68.0], ["M9", 475.0, 68.0], ["M9", 525.0, 68.0], ["M9", 575.0, 68.0], ["M9", 625.0, 68.0], ["M9", 25.0, 118.0], ["M9", 75.0, 118.0],
    ["M9", 125.0, 118.0], ["M9", 175.0, 118.0], ["M9", 225.0, 118.0], ["M9", 275.0, 118.0], ["M9", 325.0, 118.0], ["M9", 375.0, 118.0], ["M9", 425.0, 118.0],
    ["M9", 475.0, 118.0], ["M9", 525.0, 118.0], ["M9", 575.0, 118.0], ["M9", 625.0, 118.0],
]
sources.VSS = [
    ["M9", 50.0, 18.0], ["M9", 100.0, 18.0], ["M9", 150.0, 18.0], ["M9", 200.0, 18.0], ["M9", 250.0, 18.0], ["M9", 300.0, 18.0], ["M9", 350.0, 18.0],
    ["M9", 400.0, 18.0], ["M9", 450.0, 18.0], ["M9", 500.0, 18.0], ["M9", 550.0, 18.0], ["M9", 600.0, 18.0], ["M9", 650.0, 18.0], ["M9", 50.0, 68.0],
    ["M9", 100.0, 68.0], ["M9", 150.0, 68.0], ["M9", 200.0, 68.0], ["M9", 250.0, 68.0], ["M9", 300.0, 68.0], ["M9", 350.0, 68.0], ["M9", 400.0, 68.0],
    ["M9", 450.0, 68.0], ["M9", 500.0, 68.0], ["M9", 550.0, 68.0], ["M9", 600.0, 68.0], ["M9", 650.0, 68.0], ["M9", 50.0, 118.0], ["M9", 100.0, 118.0],
    ["M9", 150.0, 118.0], ["M9", 200.0, 118.0], ["M9", 250.0, 118.0], ["M9", 300.0, 118.0], ["M9", 350.0, 118.0], ["M9", 400.0, 118.0], ["M9", 450.0, 118.0],
    ["M9", 500.0, 118.0], ["M9", 550.0, 118.0], ["M9", 600.0, 118.0], ["M9", 650.0, 118.0],
]
