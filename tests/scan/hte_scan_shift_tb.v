// Scan shift through every chain of a stitched netlist: random bits go in at
// each falling edge of scan_clk, and the bits in and out are written for the checker
`timescale 1ns/1ps

module hte_scan_shift_tb;

`ifdef HTE_TOP
  localparam CHAINS = 36;
`else
  localparam CHAINS = 8;
`endif

  reg scan_clk = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;
  integer cycles = 0;
  integer cycle;
  integer seed = 1;
  integer trace;

  always #2.5 scan_clk = ~scan_clk;

`ifdef HTE_TOP
  hte_top dut (
    .core_clk(1'b0), .core_rst_n(1'b1), .ring_clk(1'b0), .ring_rst_n(1'b1),
    .scan_clk(scan_clk), .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .ch0_rclk_a(1'b0), .ch0_rclk_b(1'b0), .ch0_rclk_a_rst_n(1'b1), .ch0_rclk_b_rst_n(1'b1),
    .ch1_rclk_a(1'b0), .ch1_rclk_b(1'b0), .ch1_rclk_a_rst_n(1'b1), .ch1_rclk_b_rst_n(1'b1),
    .ch2_rclk_a(1'b0), .ch2_rclk_b(1'b0), .ch2_rclk_a_rst_n(1'b1), .ch2_rclk_b_rst_n(1'b1),
    .ch3_rclk_a(1'b0), .ch3_rclk_b(1'b0), .ch3_rclk_a_rst_n(1'b1), .ch3_rclk_b_rst_n(1'b1)
  );
`else
  hte_channel dut (
    .core_clk(1'b0), .core_rst_n(1'b1), .rclk_a(1'b0), .rclk_b(1'b0), .rclk_a_rst_n(1'b1), .rclk_b_rst_n(1'b1),
    .scan_clk(scan_clk), .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );
`endif

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0) begin
      $display("SCAN FAIL no +cycles given");
      $finish;
    end
    trace = $fopen("scan_trace.txt", "w");
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge scan_clk);
      scan_in = $random(seed);
      $fdisplay(trace, "%b %b", scan_in, scan_out);
    end
    $fclose(trace);
    $display("SCAN TRACE %0d cycles", cycles);
    $finish;
  end

endmodule
