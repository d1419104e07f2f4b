// Four-state check: after reset, no control output of hte_top is unknown
`timescale 1ns/1ps

`define CHANNEL_WIRES(c) \
  wire [303:0] c``_phy_wr_data_a, c``_phy_wr_data_b; \
  wire [5:0] c``_phy_dly_tap_a, c``_phy_dly_tap_b; \
  wire c``_phy_wr_valid_a, c``_phy_wl_step_a, c``_phy_wl_up_a; \
  wire c``_phy_wr_valid_b, c``_phy_wl_step_b, c``_phy_wl_up_b; \
  wire [575:0] c``_mc_rd_data; \
  wire c``_mc_rd_valid, c``_mc_wr_ready, c``_mc_trn_busy, c``_mc_trn_write;

`define CHANNEL_PORTS(c) \
  .c``_rclk_a(rclk_a), .c``_rclk_a_rst_n(group_rst_n), .c``_phy_rd_data_a(304'd0), .c``_phy_rd_valid_a(1'b0), \
  .c``_phy_wr_data_a(c``_phy_wr_data_a), .c``_phy_wr_valid_a(c``_phy_wr_valid_a), .c``_phy_dly_tap_a(c``_phy_dly_tap_a), \
  .c``_phy_wl_step_a(c``_phy_wl_step_a), .c``_phy_wl_up_a(c``_phy_wl_up_a), \
  .c``_rclk_b(rclk_b), .c``_rclk_b_rst_n(group_rst_n), .c``_phy_rd_data_b(304'd0), .c``_phy_rd_valid_b(1'b0), \
  .c``_phy_wr_data_b(c``_phy_wr_data_b), .c``_phy_wr_valid_b(c``_phy_wr_valid_b), .c``_phy_dly_tap_b(c``_phy_dly_tap_b), \
  .c``_phy_wl_step_b(c``_phy_wl_step_b), .c``_phy_wl_up_b(c``_phy_wl_up_b), \
  .c``_mc_rd_data(c``_mc_rd_data), .c``_mc_rd_valid(c``_mc_rd_valid), .c``_mc_rd_ready(1'b1), \
  .c``_mc_wr_data(576'd0), .c``_mc_wr_valid(1'b0), .c``_mc_wr_ready(c``_mc_wr_ready), \
  .c``_mc_trn_busy(c``_mc_trn_busy), .c``_mc_trn_write(c``_mc_trn_write), .c``_mc_trn_ack(1'b0)

`define CHANNEL_CONTROLS(c) \
  {c``_phy_wr_valid_a, c``_phy_wl_step_a, c``_phy_wl_up_a, c``_phy_dly_tap_a, \
   c``_phy_wr_valid_b, c``_phy_wl_step_b, c``_phy_wl_up_b, c``_phy_dly_tap_b, \
   c``_mc_rd_valid, c``_mc_wr_ready, c``_mc_trn_busy, c``_mc_trn_write}

module hte_reset_x_tb;

  reg core_clk = 1'b0;
  reg rclk_a = 1'b0;
  reg rclk_b = 1'b0;
  reg ring_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg group_rst_n = 1'b0;
  integer errors = 0;
  integer check;

  always #0.4165 core_clk = ~core_clk;
  always #0.4170 rclk_a = ~rclk_a;
  always #0.4160 rclk_b = ~rclk_b;
  always #2.0 ring_clk = ~ring_clk;

  wire [35:0] scan_out;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  `CHANNEL_WIRES(ch0)
  `CHANNEL_WIRES(ch1)
  `CHANNEL_WIRES(ch2)
  `CHANNEL_WIRES(ch3)

  hte_top dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .scan_clk(1'b0), .scan_en(1'b0), .test_mode(1'b0), .scan_in(36'd0), .scan_out(scan_out),
    .ring_in_valid(1'b0), .ring_in_data(32'd0), .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    `CHANNEL_PORTS(ch0),
    `CHANNEL_PORTS(ch1),
    `CHANNEL_PORTS(ch2),
    `CHANNEL_PORTS(ch3)
  );

  wire [43:0] controls = {`CHANNEL_CONTROLS(ch0), `CHANNEL_CONTROLS(ch1)};
  wire [43:0] more_controls = {`CHANNEL_CONTROLS(ch2), `CHANNEL_CONTROLS(ch3)};

  // Resets held over several edges of every clock, unless the bad case skips them
  initial begin
    if (!$test$plusargs("no_reset")) begin
      #40;
    end
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    group_rst_n = 1'b1;
  end

  // Outputs sampled on core_clk for 64 cycles from 20 ns after release
  initial begin
    #60;
    for (check = 0; check < 64; check = check + 1) begin
      @(negedge core_clk);
      if (^{controls, more_controls, ring_out_valid} === 1'bx) begin
        errors = errors + 1;
        if (errors <= 5)
          $display("X on a control output at %0t ns: %b %b ring_out_valid %b", $time, controls, more_controls, ring_out_valid);
      end
    end
    if (errors == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL %0d cycles with an unknown control output", errors);
    $finish;
  end

endmodule
