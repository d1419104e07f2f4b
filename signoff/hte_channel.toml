include = "signoff/hte_channel.limits.toml"
design = "designs/hte_channel.json"

[vars]
results = "build/hte_channel/results"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/hte_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hte_channel.shift.sdc"]

# Port budgets, derived from the top's in Partition port budgets
[[timing.port]]
name = ["phy_rd_data_*", "phy_rd_valid_*"]
modes = ["func"]
input_ns = [0.045, 0.395]

[[timing.port]]
name = ["phy_wr_data_*", "phy_wr_valid_*", "phy_dly_tap_*", "phy_wl_step_*", "phy_wl_up_*"]
modes = ["func"]
output_ns = [0.0, 0.37]

[[timing.port]]
name = ["mc_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["trn_*", "reg_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.4]
output_ns = [0.0, 1.4]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_buffer_a.write_pointer*", "u_buffer_b.write_pointer*"]
stages = 3
reason = "elastic buffer write pointers, a Johnson code that changes one bit a step, each into a three-stage hte_sync in core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_buffer_a.entry_*", "u_buffer_b.entry_*"]
reason = "entries are read through read_select, which follows the synchronized write pointer at a distance that keeps them still"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rclk_a_rst_n", "rclk_b_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through hte_reset_sync in each domain, and the group resets through a further hte_reset_sync in core_clk"

[[crossing]]
scheme = "static"
from = ["core_rst_n", "rclk_a_rst_n", "rclk_b_rst_n"]
modes = ["shift"]
reason = "the tester keeps every reset released while the chains shift, and test_mode bypasses the synchronizers"

# Register bus
# The bus is 32 bits wide so that the ring's data field passes to every partition unchanged (Interface
# specification, Register map). The partition's widest register is the 16-bit drop count and its widest
# write field 15 bits, so the upper read bits are tied to zero and the upper write bits are not read.
[[allow]]
what = "constant_output"
names = ["reg_rdata[16]", "reg_rdata[17]", "reg_rdata[18]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[22]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "partition registers are at most 16 bits wide; the upper bits of the 32-bit read bus read as zero"

[[allow]]
what = "unread_input"
names = ["reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest writable field of the partition registers is 15 bits; the upper bits of the 32-bit write bus are ignored"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis, and test_mode bypasses the clocks and resets only in test"

# Partition bench. The count beats above lane 37, trn_granted, trn_advance and the pattern bus stop
# at the top, so these runs drive the partition alone at its own ports.
[[extra_bench]]
top = "hte_channel_tb"
files = ["tb/hte_tb_pkg.sv", "tb/hte_channel_tb.sv"]
plusargs = ["+test=counts", "+test=abandoned", "+test=queue", "+test=handshake", "+test=level_abort"]

# Power: fed over the M6 supply pins that the top's grid lands on
[power]
mode = "func"
