# Partition clock insertion, early and late ps, from build/alt/backend/hte_channel_B/6_final.odb
set partition_insertion {core_clk {245.224930 321.037659} rclk_a {127.584267 173.405380} rclk_b {117.858017 166.622818}}
