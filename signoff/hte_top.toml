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

# Power: a bump array on M9 over the 675.6 x 136.1 um die, each rail's bumps 50 um apart along the M9 straps.
# A bump's pad lies 16 um along its strap, so each bump feeds the strap at nine points 1.8 um apart.
[power]
mode = "func"
sources.VDD = [
    ["M9", 25.0, 10.8], ["M9", 25.0, 12.6], ["M9", 25.0, 14.4], ["M9", 25.0, 16.2], ["M9", 25.0, 18.0], ["M9", 25.0, 19.8], ["M9", 25.0, 21.6], ["M9", 25.0, 23.4], ["M9", 25.0, 25.2],
    ["M9", 75.0, 10.8], ["M9", 75.0, 12.6], ["M9", 75.0, 14.4], ["M9", 75.0, 16.2], ["M9", 75.0, 18.0], ["M9", 75.0, 19.8], ["M9", 75.0, 21.6], ["M9", 75.0, 23.4], ["M9", 75.0, 25.2],
    ["M9", 125.0, 10.8], ["M9", 125.0, 12.6], ["M9", 125.0, 14.4], ["M9", 125.0, 16.2], ["M9", 125.0, 18.0], ["M9", 125.0, 19.8], ["M9", 125.0, 21.6], ["M9", 125.0, 23.4], ["M9", 125.0, 25.2],
    ["M9", 175.0, 10.8], ["M9", 175.0, 12.6], ["M9", 175.0, 14.4], ["M9", 175.0, 16.2], ["M9", 175.0, 18.0], ["M9", 175.0, 19.8], ["M9", 175.0, 21.6], ["M9", 175.0, 23.4], ["M9", 175.0, 25.2],
    ["M9", 225.0, 10.8], ["M9", 225.0, 12.6], ["M9", 225.0, 14.4], ["M9", 225.0, 16.2], ["M9", 225.0, 18.0], ["M9", 225.0, 19.8], ["M9", 225.0, 21.6], ["M9", 225.0, 23.4], ["M9", 225.0, 25.2],
    ["M9", 275.0, 10.8], ["M9", 275.0, 12.6], ["M9", 275.0, 14.4], ["M9", 275.0, 16.2], ["M9", 275.0, 18.0], ["M9", 275.0, 19.8], ["M9", 275.0, 21.6], ["M9", 275.0, 23.4], ["M9", 275.0, 25.2],
    ["M9", 325.0, 10.8], ["M9", 325.0, 12.6], ["M9", 325.0, 14.4], ["M9", 325.0, 16.2], ["M9", 325.0, 18.0], ["M9", 325.0, 19.8], ["M9", 325.0, 21.6], ["M9", 325.0, 23.4], ["M9", 325.0, 25.2],
    ["M9", 375.0, 10.8], ["M9", 375.0, 12.6], ["M9", 375.0, 14.4], ["M9", 375.0, 16.2], ["M9", 375.0, 18.0], ["M9", 375.0, 19.8], ["M9", 375.0, 21.6], ["M9", 375.0, 23.4], ["M9", 375.0, 25.2],
    ["M9", 425.0, 10.8], ["M9", 425.0, 12.6], ["M9", 425.0, 14.4], ["M9", 425.0, 16.2], ["M9", 425.0, 18.0], ["M9", 425.0, 19.8], ["M9", 425.0, 21.6], ["M9", 425.0, 23.4], ["M9", 425.0, 25.2],
    ["M9", 475.0, 10.8], ["M9", 475.0, 12.6], ["M9", 475.0, 14.4], ["M9", 475.0, 16.2], ["M9", 475.0, 18.0], ["M9", 475.0, 19.8], ["M9", 475.0, 21.6], ["M9", 475.0, 23.4], ["M9", 475.0, 25.2],
    ["M9", 525.0, 10.8], ["M9", 525.0, 12.6], ["M9", 525.0, 14.4], ["M9", 525.0, 16.2], ["M9", 525.0, 18.0], ["M9", 525.0, 19.8], ["M9", 525.0, 21.6], ["M9", 525.0, 23.4], ["M9", 525.0, 25.2],
    ["M9", 575.0, 10.8], ["M9", 575.0, 12.6], ["M9", 575.0, 14.4], ["M9", 575.0, 16.2], ["M9", 575.0, 18.0], ["M9", 575.0, 19.8], ["M9", 575.0, 21.6], ["M9", 575.0, 23.4], ["M9", 575.0, 25.2],
    ["M9", 625.0, 10.8], ["M9", 625.0, 12.6], ["M9", 625.0, 14.4], ["M9", 625.0, 16.2], ["M9", 625.0, 18.0], ["M9", 625.0, 19.8], ["M9", 625.0, 21.6], ["M9", 625.0, 23.4], ["M9", 625.0, 25.2],
    ["M9", 25.0, 60.8], ["M9", 25.0, 62.6], ["M9", 25.0, 64.4], ["M9", 25.0, 66.2], ["M9", 25.0, 68.0], ["M9", 25.0, 69.8], ["M9", 25.0, 71.6], ["M9", 25.0, 73.4], ["M9", 25.0, 75.2],
    ["M9", 75.0, 60.8], ["M9", 75.0, 62.6], ["M9", 75.0, 64.4], ["M9", 75.0, 66.2], ["M9", 75.0, 68.0], ["M9", 75.0, 69.8], ["M9", 75.0, 71.6], ["M9", 75.0, 73.4], ["M9", 75.0, 75.2],
    ["M9", 125.0, 60.8], ["M9", 125.0, 62.6], ["M9", 125.0, 64.4], ["M9", 125.0, 66.2], ["M9", 125.0, 68.0], ["M9", 125.0, 69.8], ["M9", 125.0, 71.6], ["M9", 125.0, 73.4], ["M9", 125.0, 75.2],
    ["M9", 175.0, 60.8], ["M9", 175.0, 62.6], ["M9", 175.0, 64.4], ["M9", 175.0, 66.2], ["M9", 175.0, 68.0], ["M9", 175.0, 69.8], ["M9", 175.0, 71.6], ["M9", 175.0, 73.4], ["M9", 175.0, 75.2],
    ["M9", 225.0, 60.8], ["M9", 225.0, 62.6], ["M9", 225.0, 64.4], ["M9", 225.0, 66.2], ["M9", 225.0, 68.0], ["M9", 225.0, 69.8], ["M9", 225.0, 71.6], ["M9", 225.0, 73.4], ["M9", 225.0, 75.2],
    ["M9", 275.0, 60.8], ["M9", 275.0, 62.6], ["M9", 275.0, 64.4], ["M9", 275.0, 66.2], ["M9", 275.0, 68.0], ["M9", 275.0, 69.8], ["M9", 275.0, 71.6], ["M9", 275.0, 73.4], ["M9", 275.0, 75.2],
    ["M9", 325.0, 60.8], ["M9", 325.0, 62.6], ["M9", 325.0, 64.4], ["M9", 325.0, 66.2], ["M9", 325.0, 68.0], ["M9", 325.0, 69.8], ["M9", 325.0, 71.6], ["M9", 325.0, 73.4], ["M9", 325.0, 75.2],
    ["M9", 375.0, 60.8], ["M9", 375.0, 62.6], ["M9", 375.0, 64.4], ["M9", 375.0, 66.2], ["M9", 375.0, 68.0], ["M9", 375.0, 69.8], ["M9", 375.0, 71.6], ["M9", 375.0, 73.4], ["M9", 375.0, 75.2],
    ["M9", 425.0, 60.8], ["M9", 425.0, 62.6], ["M9", 425.0, 64.4], ["M9", 425.0, 66.2], ["M9", 425.0, 68.0], ["M9", 425.0, 69.8], ["M9", 425.0, 71.6], ["M9", 425.0, 73.4], ["M9", 425.0, 75.2],
    ["M9", 475.0, 60.8], ["M9", 475.0, 62.6], ["M9", 475.0, 64.4], ["M9", 475.0, 66.2], ["M9", 475.0, 68.0], ["M9", 475.0, 69.8], ["M9", 475.0, 71.6], ["M9", 475.0, 73.4], ["M9", 475.0, 75.2],
    ["M9", 525.0, 60.8], ["M9", 525.0, 62.6], ["M9", 525.0, 64.4], ["M9", 525.0, 66.2], ["M9", 525.0, 68.0], ["M9", 525.0, 69.8], ["M9", 525.0, 71.6], ["M9", 525.0, 73.4], ["M9", 525.0, 75.2],
    ["M9", 575.0, 60.8], ["M9", 575.0, 62.6], ["M9", 575.0, 64.4], ["M9", 575.0, 66.2], ["M9", 575.0, 68.0], ["M9", 575.0, 69.8], ["M9", 575.0, 71.6], ["M9", 575.0, 73.4], ["M9", 575.0, 75.2],
    ["M9", 625.0, 60.8], ["M9", 625.0, 62.6], ["M9", 625.0, 64.4], ["M9", 625.0, 66.2], ["M9", 625.0, 68.0], ["M9", 625.0, 69.8], ["M9", 625.0, 71.6], ["M9", 625.0, 73.4], ["M9", 625.0, 75.2],
    ["M9", 25.0, 110.8], ["M9", 25.0, 112.6], ["M9", 25.0, 114.4], ["M9", 25.0, 116.2], ["M9", 25.0, 118.0], ["M9", 25.0, 119.8], ["M9", 25.0, 121.6], ["M9", 25.0, 123.4], ["M9", 25.0, 125.2],
    ["M9", 75.0, 110.8], ["M9", 75.0, 112.6], ["M9", 75.0, 114.4], ["M9", 75.0, 116.2], ["M9", 75.0, 118.0], ["M9", 75.0, 119.8], ["M9", 75.0, 121.6], ["M9", 75.0, 123.4], ["M9", 75.0, 125.2],
    ["M9", 125.0, 110.8], ["M9", 125.0, 112.6], ["M9", 125.0, 114.4], ["M9", 125.0, 116.2], ["M9", 125.0, 118.0], ["M9", 125.0, 119.8], ["M9", 125.0, 121.6], ["M9", 125.0, 123.4], ["M9", 125.0, 125.2],
    ["M9", 175.0, 110.8], ["M9", 175.0, 112.6], ["M9", 175.0, 114.4], ["M9", 175.0, 116.2], ["M9", 175.0, 118.0], ["M9", 175.0, 119.8], ["M9", 175.0, 121.6], ["M9", 175.0, 123.4], ["M9", 175.0, 125.2],
    ["M9", 225.0, 110.8], ["M9", 225.0, 112.6], ["M9", 225.0, 114.4], ["M9", 225.0, 116.2], ["M9", 225.0, 118.0], ["M9", 225.0, 119.8], ["M9", 225.0, 121.6], ["M9", 225.0, 123.4], ["M9", 225.0, 125.2],
    ["M9", 275.0, 110.8], ["M9", 275.0, 112.6], ["M9", 275.0, 114.4], ["M9", 275.0, 116.2], ["M9", 275.0, 118.0], ["M9", 275.0, 119.8], ["M9", 275.0, 121.6], ["M9", 275.0, 123.4], ["M9", 275.0, 125.2],
    ["M9", 325.0, 110.8], ["M9", 325.0, 112.6], ["M9", 325.0, 114.4], ["M9", 325.0, 116.2], ["M9", 325.0, 118.0], ["M9", 325.0, 119.8], ["M9", 325.0, 121.6], ["M9", 325.0, 123.4], ["M9", 325.0, 125.2],
    ["M9", 375.0, 110.8], ["M9", 375.0, 112.6], ["M9", 375.0, 114.4], ["M9", 375.0, 116.2], ["M9", 375.0, 118.0], ["M9", 375.0, 119.8], ["M9", 375.0, 121.6], ["M9", 375.0, 123.4], ["M9", 375.0, 125.2],
    ["M9", 425.0, 110.8], ["M9", 425.0, 112.6], ["M9", 425.0, 114.4], ["M9", 425.0, 116.2], ["M9", 425.0, 118.0], ["M9", 425.0, 119.8], ["M9", 425.0, 121.6], ["M9", 425.0, 123.4], ["M9", 425.0, 125.2],
    ["M9", 475.0, 110.8], ["M9", 475.0, 112.6], ["M9", 475.0, 114.4], ["M9", 475.0, 116.2], ["M9", 475.0, 118.0], ["M9", 475.0, 119.8], ["M9", 475.0, 121.6], ["M9", 475.0, 123.4], ["M9", 475.0, 125.2],
    ["M9", 525.0, 110.8], ["M9", 525.0, 112.6], ["M9", 525.0, 114.4], ["M9", 525.0, 116.2], ["M9", 525.0, 118.0], ["M9", 525.0, 119.8], ["M9", 525.0, 121.6], ["M9", 525.0, 123.4], ["M9", 525.0, 125.2],
    ["M9", 575.0, 110.8], ["M9", 575.0, 112.6], ["M9", 575.0, 114.4], ["M9", 575.0, 116.2], ["M9", 575.0, 118.0], ["M9", 575.0, 119.8], ["M9", 575.0, 121.6], ["M9", 575.0, 123.4], ["M9", 575.0, 125.2],
    ["M9", 625.0, 110.8], ["M9", 625.0, 112.6], ["M9", 625.0, 114.4], ["M9", 625.0, 116.2], ["M9", 625.0, 118.0], ["M9", 625.0, 119.8], ["M9", 625.0, 121.6], ["M9", 625.0, 123.4], ["M9", 625.0, 125.2],
]
sources.VSS = [
    ["M9", 50.0, 10.8], ["M9", 50.0, 12.6], ["M9", 50.0, 14.4], ["M9", 50.0, 16.2], ["M9", 50.0, 18.0], ["M9", 50.0, 19.8], ["M9", 50.0, 21.6], ["M9", 50.0, 23.4], ["M9", 50.0, 25.2],
    ["M9", 100.0, 10.8], ["M9", 100.0, 12.6], ["M9", 100.0, 14.4], ["M9", 100.0, 16.2], ["M9", 100.0, 18.0], ["M9", 100.0, 19.8], ["M9", 100.0, 21.6], ["M9", 100.0, 23.4], ["M9", 100.0, 25.2],
    ["M9", 150.0, 10.8], ["M9", 150.0, 12.6], ["M9", 150.0, 14.4], ["M9", 150.0, 16.2], ["M9", 150.0, 18.0], ["M9", 150.0, 19.8], ["M9", 150.0, 21.6], ["M9", 150.0, 23.4], ["M9", 150.0, 25.2],
    ["M9", 200.0, 10.8], ["M9", 200.0, 12.6], ["M9", 200.0, 14.4], ["M9", 200.0, 16.2], ["M9", 200.0, 18.0], ["M9", 200.0, 19.8], ["M9", 200.0, 21.6], ["M9", 200.0, 23.4], ["M9", 200.0, 25.2],
    ["M9", 250.0, 10.8], ["M9", 250.0, 12.6], ["M9", 250.0, 14.4], ["M9", 250.0, 16.2], ["M9", 250.0, 18.0], ["M9", 250.0, 19.8], ["M9", 250.0, 21.6], ["M9", 250.0, 23.4], ["M9", 250.0, 25.2],
    ["M9", 300.0, 10.8], ["M9", 300.0, 12.6], ["M9", 300.0, 14.4], ["M9", 300.0, 16.2], ["M9", 300.0, 18.0], ["M9", 300.0, 19.8], ["M9", 300.0, 21.6], ["M9", 300.0, 23.4], ["M9", 300.0, 25.2],
    ["M9", 350.0, 10.8], ["M9", 350.0, 12.6], ["M9", 350.0, 14.4], ["M9", 350.0, 16.2], ["M9", 350.0, 18.0], ["M9", 350.0, 19.8], ["M9", 350.0, 21.6], ["M9", 350.0, 23.4], ["M9", 350.0, 25.2],
    ["M9", 400.0, 10.8], ["M9", 400.0, 12.6], ["M9", 400.0, 14.4], ["M9", 400.0, 16.2], ["M9", 400.0, 18.0], ["M9", 400.0, 19.8], ["M9", 400.0, 21.6], ["M9", 400.0, 23.4], ["M9", 400.0, 25.2],
    ["M9", 450.0, 10.8], ["M9", 450.0, 12.6], ["M9", 450.0, 14.4], ["M9", 450.0, 16.2], ["M9", 450.0, 18.0], ["M9", 450.0, 19.8], ["M9", 450.0, 21.6], ["M9", 450.0, 23.4], ["M9", 450.0, 25.2],
    ["M9", 500.0, 10.8], ["M9", 500.0, 12.6], ["M9", 500.0, 14.4], ["M9", 500.0, 16.2], ["M9", 500.0, 18.0], ["M9", 500.0, 19.8], ["M9", 500.0, 21.6], ["M9", 500.0, 23.4], ["M9", 500.0, 25.2],
    ["M9", 550.0, 10.8], ["M9", 550.0, 12.6], ["M9", 550.0, 14.4], ["M9", 550.0, 16.2], ["M9", 550.0, 18.0], ["M9", 550.0, 19.8], ["M9", 550.0, 21.6], ["M9", 550.0, 23.4], ["M9", 550.0, 25.2],
    ["M9", 600.0, 10.8], ["M9", 600.0, 12.6], ["M9", 600.0, 14.4], ["M9", 600.0, 16.2], ["M9", 600.0, 18.0], ["M9", 600.0, 19.8], ["M9", 600.0, 21.6], ["M9", 600.0, 23.4], ["M9", 600.0, 25.2],
    ["M9", 650.0, 10.8], ["M9", 650.0, 12.6], ["M9", 650.0, 14.4], ["M9", 650.0, 16.2], ["M9", 650.0, 18.0], ["M9", 650.0, 19.8], ["M9", 650.0, 21.6], ["M9", 650.0, 23.4], ["M9", 650.0, 25.2],
    ["M9", 50.0, 60.8], ["M9", 50.0, 62.6], ["M9", 50.0, 64.4], ["M9", 50.0, 66.2], ["M9", 50.0, 68.0], ["M9", 50.0, 69.8], ["M9", 50.0, 71.6], ["M9", 50.0, 73.4], ["M9", 50.0, 75.2],
    ["M9", 100.0, 60.8], ["M9", 100.0, 62.6], ["M9", 100.0, 64.4], ["M9", 100.0, 66.2], ["M9", 100.0, 68.0], ["M9", 100.0, 69.8], ["M9", 100.0, 71.6], ["M9", 100.0, 73.4], ["M9", 100.0, 75.2],
    ["M9", 150.0, 60.8], ["M9", 150.0, 62.6], ["M9", 150.0, 64.4], ["M9", 150.0, 66.2], ["M9", 150.0, 68.0], ["M9", 150.0, 69.8], ["M9", 150.0, 71.6], ["M9", 150.0, 73.4], ["M9", 150.0, 75.2],
    ["M9", 200.0, 60.8], ["M9", 200.0, 62.6], ["M9", 200.0, 64.4], ["M9", 200.0, 66.2], ["M9", 200.0, 68.0], ["M9", 200.0, 69.8], ["M9", 200.0, 71.6], ["M9", 200.0, 73.4], ["M9", 200.0, 75.2],
    ["M9", 250.0, 60.8], ["M9", 250.0, 62.6], ["M9", 250.0, 64.4], ["M9", 250.0, 66.2], ["M9", 250.0, 68.0], ["M9", 250.0, 69.8], ["M9", 250.0, 71.6], ["M9", 250.0, 73.4], ["M9", 250.0, 75.2],
    ["M9", 300.0, 60.8], ["M9", 300.0, 62.6], ["M9", 300.0, 64.4], ["M9", 300.0, 66.2], ["M9", 300.0, 68.0], ["M9", 300.0, 69.8], ["M9", 300.0, 71.6], ["M9", 300.0, 73.4], ["M9", 300.0, 75.2],
    ["M9", 350.0, 60.8], ["M9", 350.0, 62.6], ["M9", 350.0, 64.4], ["M9", 350.0, 66.2], ["M9", 350.0, 68.0], ["M9", 350.0, 69.8], ["M9", 350.0, 71.6], ["M9", 350.0, 73.4], ["M9", 350.0, 75.2],
    ["M9", 400.0, 60.8], ["M9", 400.0, 62.6], ["M9", 400.0, 64.4], ["M9", 400.0, 66.2], ["M9", 400.0, 68.0], ["M9", 400.0, 69.8], ["M9", 400.0, 71.6], ["M9", 400.0, 73.4], ["M9", 400.0, 75.2],
    ["M9", 450.0, 60.8], ["M9", 450.0, 62.6], ["M9", 450.0, 64.4], ["M9", 450.0, 66.2], ["M9", 450.0, 68.0], ["M9", 450.0, 69.8], ["M9", 450.0, 71.6], ["M9", 450.0, 73.4], ["M9", 450.0, 75.2],
    ["M9", 500.0, 60.8], ["M9", 500.0, 62.6], ["M9", 500.0, 64.4], ["M9", 500.0, 66.2], ["M9", 500.0, 68.0], ["M9", 500.0, 69.8], ["M9", 500.0, 71.6], ["M9", 500.0, 73.4], ["M9", 500.0, 75.2],
    ["M9", 550.0, 60.8], ["M9", 550.0, 62.6], ["M9", 550.0, 64.4], ["M9", 550.0, 66.2], ["M9", 550.0, 68.0], ["M9", 550.0, 69.8], ["M9", 550.0, 71.6], ["M9", 550.0, 73.4], ["M9", 550.0, 75.2],
    ["M9", 600.0, 60.8], ["M9", 600.0, 62.6], ["M9", 600.0, 64.4], ["M9", 600.0, 66.2], ["M9", 600.0, 68.0], ["M9", 600.0, 69.8], ["M9", 600.0, 71.6], ["M9", 600.0, 73.4], ["M9", 600.0, 75.2],
    ["M9", 650.0, 60.8], ["M9", 650.0, 62.6], ["M9", 650.0, 64.4], ["M9", 650.0, 66.2], ["M9", 650.0, 68.0], ["M9", 650.0, 69.8], ["M9", 650.0, 71.6], ["M9", 650.0, 73.4], ["M9", 650.0, 75.2],
    ["M9", 50.0, 110.8], ["M9", 50.0, 112.6], ["M9", 50.0, 114.4], ["M9", 50.0, 116.2], ["M9", 50.0, 118.0], ["M9", 50.0, 119.8], ["M9", 50.0, 121.6], ["M9", 50.0, 123.4], ["M9", 50.0, 125.2],
    ["M9", 100.0, 110.8], ["M9", 100.0, 112.6], ["M9", 100.0, 114.4], ["M9", 100.0, 116.2], ["M9", 100.0, 118.0], ["M9", 100.0, 119.8], ["M9", 100.0, 121.6], ["M9", 100.0, 123.4], ["M9", 100.0, 125.2],
    ["M9", 150.0, 110.8], ["M9", 150.0, 112.6], ["M9", 150.0, 114.4], ["M9", 150.0, 116.2], ["M9", 150.0, 118.0], ["M9", 150.0, 119.8], ["M9", 150.0, 121.6], ["M9", 150.0, 123.4], ["M9", 150.0, 125.2],
    ["M9", 200.0, 110.8], ["M9", 200.0, 112.6], ["M9", 200.0, 114.4], ["M9", 200.0, 116.2], ["M9", 200.0, 118.0], ["M9", 200.0, 119.8], ["M9", 200.0, 121.6], ["M9", 200.0, 123.4], ["M9", 200.0, 125.2],
    ["M9", 250.0, 110.8], ["M9", 250.0, 112.6], ["M9", 250.0, 114.4], ["M9", 250.0, 116.2], ["M9", 250.0, 118.0], ["M9", 250.0, 119.8], ["M9", 250.0, 121.6], ["M9", 250.0, 123.4], ["M9", 250.0, 125.2],
    ["M9", 300.0, 110.8], ["M9", 300.0, 112.6], ["M9", 300.0, 114.4], ["M9", 300.0, 116.2], ["M9", 300.0, 118.0], ["M9", 300.0, 119.8], ["M9", 300.0, 121.6], ["M9", 300.0, 123.4], ["M9", 300.0, 125.2],
    ["M9", 350.0, 110.8], ["M9", 350.0, 112.6], ["M9", 350.0, 114.4], ["M9", 350.0, 116.2], ["M9", 350.0, 118.0], ["M9", 350.0, 119.8], ["M9", 350.0, 121.6], ["M9", 350.0, 123.4], ["M9", 350.0, 125.2],
    ["M9", 400.0, 110.8], ["M9", 400.0, 112.6], ["M9", 400.0, 114.4], ["M9", 400.0, 116.2], ["M9", 400.0, 118.0], ["M9", 400.0, 119.8], ["M9", 400.0, 121.6], ["M9", 400.0, 123.4], ["M9", 400.0, 125.2],
    ["M9", 450.0, 110.8], ["M9", 450.0, 112.6], ["M9", 450.0, 114.4], ["M9", 450.0, 116.2], ["M9", 450.0, 118.0], ["M9", 450.0, 119.8], ["M9", 450.0, 121.6], ["M9", 450.0, 123.4], ["M9", 450.0, 125.2],
    ["M9", 500.0, 110.8], ["M9", 500.0, 112.6], ["M9", 500.0, 114.4], ["M9", 500.0, 116.2], ["M9", 500.0, 118.0], ["M9", 500.0, 119.8], ["M9", 500.0, 121.6], ["M9", 500.0, 123.4], ["M9", 500.0, 125.2],
    ["M9", 550.0, 110.8], ["M9", 550.0, 112.6], ["M9", 550.0, 114.4], ["M9", 550.0, 116.2], ["M9", 550.0, 118.0], ["M9", 550.0, 119.8], ["M9", 550.0, 121.6], ["M9", 550.0, 123.4], ["M9", 550.0, 125.2],
    ["M9", 600.0, 110.8], ["M9", 600.0, 112.6], ["M9", 600.0, 114.4], ["M9", 600.0, 116.2], ["M9", 600.0, 118.0], ["M9", 600.0, 119.8], ["M9", 600.0, 121.6], ["M9", 600.0, 123.4], ["M9", 600.0, 125.2],
    ["M9", 650.0, 110.8], ["M9", 650.0, 112.6], ["M9", 650.0, 114.4], ["M9", 650.0, 116.2], ["M9", 650.0, 118.0], ["M9", 650.0, 119.8], ["M9", 650.0, 121.6], ["M9", 650.0, 123.4], ["M9", 650.0, 125.2],
]
