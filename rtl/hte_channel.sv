// Channel partition: read capture, deskew and lane repair for two strobe groups, the write path
// to the PHY, and the partition's share of training.
// Each group is captured on its own rclk and crosses into core_clk through an elastic buffer.
// Deskew pairs the groups, read repair steers the pair into the north output register, which
// also serves as the compare register during a sweep. Compare, write leveling and the training
// control run on a gated copy of core_clk.

module hte_channel #(
  parameter int DEPTH = 6
) (
  // South edge, group a
  input  logic         rclk_a,
  input  logic         rclk_a_rst_n,
  input  logic [303:0] phy_rd_data_a,
  input  logic         phy_rd_valid_a,
  output logic [303:0] phy_wr_data_a,
  output logic         phy_wr_valid_a,
  output logic [5:0]   phy_dly_tap_a,
  output logic         phy_wl_step_a,
  output logic         phy_wl_up_a,

  // South edge, group b
  input  logic         rclk_b,
  input  logic         rclk_b_rst_n,
  input  logic [303:0] phy_rd_data_b,
  input  logic         phy_rd_valid_b,
  output logic [303:0] phy_wr_data_b,
  output logic         phy_wr_valid_b,
  output logic [5:0]   phy_dly_tap_b,
  output logic         phy_wl_step_b,
  output logic         phy_wl_up_b,

  // North edge
  output logic [575:0] mc_rd_data,
  output logic         mc_rd_valid,
  input  logic         mc_rd_ready,
  input  logic [575:0] mc_wr_data,
  input  logic         mc_wr_valid,
  output logic         mc_wr_ready,
  output logic         mc_trn_busy,
  output logic         mc_trn_write,
  input  logic         mc_trn_ack,

  // Inner short edge
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  // Scan chains are stitched in the layout, so these pins carry nothing in the RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  input  logic [1:0]   trn_phase,
  input  logic [6:0]   trn_words,
  output logic         trn_granted,
  output logic         trn_done,
  output logic         trn_error,
  input  logic [303:0] trn_pattern,
  output logic         trn_advance,
  input  logic [5:0]   trn_tap,
  input  logic         trn_tap_load,
  input  logic [8:0]   trn_cmp_pairs,
  input  logic         trn_cmp_start,
  output logic         trn_cnt_valid,
  output logic [31:0]  trn_cnt_a,
  output logic [31:0]  trn_cnt_b,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  assign scan_out = 8'd0;

  // Clock roots
  logic core_clock;
  logic group_a_clock;
  logic group_b_clock;

  hte_clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  hte_clock_mux u_group_a_clock_mux (
    .clk_func  (rclk_a),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (group_a_clock)
  );

  hte_clock_mux u_group_b_clock_mux (
    .clk_func  (rclk_b),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (group_b_clock)
  );

  // Reset synchronizers
  logic core_reset_n;
  logic group_a_reset_n;
  logic group_b_reset_n;
  logic group_a_core_reset_n;
  logic group_b_core_reset_n;

  hte_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  hte_reset_sync u_group_a_reset_sync (
    .clk       (group_a_clock),
    .rst_in_n  (rclk_a_rst_n),
    .test_mode (test_mode),
    .rst_out_n (group_a_reset_n)
  );

  hte_reset_sync u_group_b_reset_sync (
    .clk       (group_b_clock),
    .rst_in_n  (rclk_b_rst_n),
    .test_mode (test_mode),
    .rst_out_n (group_b_reset_n)
  );

  hte_reset_sync u_group_a_core_reset_sync (
    .clk       (core_clock),
    .rst_in_n  (rclk_a_rst_n),
    .test_mode (test_mode),
    .rst_out_n (group_a_core_reset_n)
  );

  hte_reset_sync u_group_b_core_reset_sync (
    .clk       (core_clock),
    .rst_in_n  (rclk_b_rst_n),
    .test_mode (test_mode),
    .rst_out_n (group_b_core_reset_n)
  );

  // Either group in reset, as seen in core_clk. It rises between edges but holds for at least
  // two edges, and every flop that samples it only stops or clears, so a late first sample
  // settles on the next edge.
  logic stop;

  assign stop = !group_a_core_reset_n || !group_b_core_reset_n;

  // Capture
  logic [303:0] capture_data_a;
  logic         capture_valid_a;
  logic [303:0] capture_data_b;
  logic         capture_valid_b;

  hte_capture #(.WIDTH(304)) u_capture_a (
    .clk       (group_a_clock),
    .rst_n     (group_a_reset_n),
    .phy_data  (phy_rd_data_a),
    .phy_valid (phy_rd_valid_a),
    .data      (capture_data_a),
    .valid     (capture_valid_a)
  );

  hte_capture #(.WIDTH(304)) u_capture_b (
    .clk       (group_b_clock),
    .rst_n     (group_b_reset_n),
    .phy_data  (phy_rd_data_b),
    .phy_valid (phy_rd_valid_b),
    .data      (capture_data_b),
    .valid     (capture_valid_b)
  );

  // Elastic buffers
  logic         can_start_a;
  logic         running_a;
  logic         buffer_valid_a;
  logic [303:0] buffer_data_a;
  logic         overrun_a;
  logic         underrun_a;
  logic         can_start_b;
  logic         running_b;
  logic         buffer_valid_b;
  logic [303:0] buffer_data_b;
  logic         overrun_b;
  logic         underrun_b;
  logic         readers_start;

  assign readers_start = can_start_a && can_start_b && !running_a && !running_b && !stop;

  hte_elastic_buffer #(.DEPTH(DEPTH), .WIDTH(304)) u_buffer_a (
    .wr_clk       (group_a_clock),
    .wr_rst_n     (group_a_reset_n),
    .wr_valid     (capture_valid_a),
    .wr_data      (capture_data_a),
    .rd_clk       (core_clock),
    .rd_rst_n     (core_reset_n),
    .rd_stop      (stop),
    .rd_can_start (can_start_a),
    .rd_start     (readers_start),
    .rd_running   (running_a),
    .rd_valid     (buffer_valid_a),
    .rd_data      (buffer_data_a),
    .rd_overrun   (overrun_a),
    .rd_underrun  (underrun_a)
  );

  hte_elastic_buffer #(.DEPTH(DEPTH), .WIDTH(304)) u_buffer_b (
    .wr_clk       (group_b_clock),
    .wr_rst_n     (group_b_reset_n),
    .wr_valid     (capture_valid_b),
    .wr_data      (capture_data_b),
    .rd_clk       (core_clock),
    .rd_rst_n     (core_reset_n),
    .rd_stop      (stop),
    .rd_can_start (can_start_b),
    .rd_start     (readers_start),
    .rd_running   (running_b),
    .rd_valid     (buffer_valid_b),
    .rd_data      (buffer_data_b),
    .rd_overrun   (overrun_b),
    .rd_underrun  (underrun_b)
  );

  // Deskew
  logic         deskew_restart;
  logic         deskew_valid;
  logic         deskew_paired;
  logic [303:0] deskew_data_a;
  logic [303:0] deskew_data_b;
  logic         realign;

  // Hold deskew in realignment until both readers run, so the start itself is no realign event
  assign deskew_restart = stop || !running_a || !running_b || overrun_a || underrun_a || overrun_b || underrun_b;

  hte_deskew #(.WIDTH(304)) u_deskew (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .restart    (deskew_restart),
    .in_valid_a (buffer_valid_a),
    .in_data_a  (buffer_data_a),
    .in_valid_b (buffer_valid_b),
    .in_data_b  (buffer_data_b),
    .out_valid  (deskew_valid),
    .out_data_a (deskew_data_a),
    .out_data_b (deskew_data_b),
    .paired     (deskew_paired),
    .realign    (realign)
  );

  // Partition registers
  logic [5:0] fail0_lane_a;
  logic       fail0_enable_a;
  logic [5:0] fail1_lane_a;
  logic       fail1_enable_a;
  logic [5:0] fail0_lane_b;
  logic       fail0_enable_b;
  logic [5:0] fail1_lane_b;
  logic       fail1_enable_b;
  logic [5:0] tap_a;
  logic [5:0] tap_b;
  logic       read_offered;
  logic       ack_seen;
  logic       level_done_a;
  logic       level_error_a;
  logic [7:0] level_offset_a;
  logic       level_done_b;
  logic       level_error_b;
  logic [7:0] level_offset_b;

  hte_channel_regs u_regs (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .group_reset_a   (!group_a_core_reset_n),
    .group_reset_b   (!group_b_core_reset_n),
    .overrun_a       (overrun_a),
    .underrun_a      (underrun_a),
    .overrun_b       (overrun_b),
    .underrun_b      (underrun_b),
    .realign         (realign),
    .trn_error       (trn_error),
    .read_offered    (read_offered),
    .mc_rd_ready     (mc_rd_ready),
    .readers_running (running_a && running_b),
    .trn_busy        (mc_trn_busy),
    .trn_ack_seen    (ack_seen),
    .wl_done_a       (level_done_a),
    .wl_error_a      (level_error_a),
    .wl_offset_a     (level_offset_a),
    .wl_done_b       (level_done_b),
    .wl_error_b      (level_error_b),
    .wl_offset_b     (level_offset_b),
    .fail0_lane_a    (fail0_lane_a),
    .fail0_enable_a  (fail0_enable_a),
    .fail1_lane_a    (fail1_lane_a),
    .fail1_enable_a  (fail1_enable_a),
    .fail0_lane_b    (fail0_lane_b),
    .fail0_enable_b  (fail0_enable_b),
    .fail1_lane_b    (fail1_lane_b),
    .fail1_enable_b  (fail1_enable_b),
    .tap_a           (tap_a),
    .tap_b           (tap_b)
  );

  // Read repair
  logic         identity;
  logic [287:0] repaired_a;
  logic [287:0] repaired_b;

  hte_lane_repair #(.WRITE(1'b0)) u_read_repair_a (
    .clk          (core_clock),
    .identity     (identity),
    .fail0_lane   (fail0_lane_a),
    .fail0_enable (fail0_enable_a),
    .fail1_lane   (fail1_lane_a),
    .fail1_enable (fail1_enable_a),
    .in_data      (deskew_data_a),
    .out_data     (repaired_a)
  );

  hte_lane_repair #(.WRITE(1'b0)) u_read_repair_b (
    .clk          (core_clock),
    .identity     (identity),
    .fail0_lane   (fail0_lane_b),
    .fail0_enable (fail0_enable_b),
    .fail1_lane   (fail1_lane_b),
    .fail1_enable (fail1_enable_b),
    .in_data      (deskew_data_b),
    .out_data     (repaired_b)
  );

  // North output register
  logic north_valid;
  logic compare_valid;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      north_valid <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      north_valid <= deskew_valid && !stop;
      compare_valid <= north_valid;
    end
    mc_rd_data <= {repaired_b, repaired_a};
  end

  // Transfer outputs are gated with the synchronizer output, which falls with core_rst_n, because
  // the flops behind them clear only at the next edge.
  assign read_offered = north_valid && !ack_seen;
  assign mc_rd_valid = read_offered && core_reset_n;

  // Training clock
  logic training_active;
  logic level_running_a;
  logic level_running_b;
  logic training_enable;
  logic training_clock;

  // The phase request and the controller's acknowledge are registered at their
  // pins on the free-running clock, so that the gate enable and the training
  // logic start from flops and not from the top's strip.
  logic [1:0] phase_request;
  logic       trn_ack;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      phase_request <= 2'd0;
      trn_ack <= 1'b0;
    end else begin
      phase_request <= trn_phase;
      trn_ack <= mc_trn_ack;
    end
  end

  // Reset keeps the gate open so the synchronous resets behind it take effect.
  assign training_enable = phase_request != 2'd0
                        || trn_ack
                        || training_active
                        || level_running_a
                        || level_running_b
                        || !core_reset_n;

  hte_clock_gate u_training_clock_gate (
    .clk     (core_clock),
    .enable  (training_enable),
    .scan_en (scan_en),
    .gclk    (training_clock)
  );

  // Pattern queue between the engine and both consumers. Its flops are the loop's
  // pin registers, so they run on the free-running clock with the other port
  // registers, and they load only while a phase runs.
  logic         pattern_consume;
  logic         queue_primed;
  logic [303:0] pattern_head;

  hte_pattern_queue u_pattern_queue (
    .clk     (core_clock),
    .run     (mc_trn_busy),
    .consume (pattern_consume),
    .pattern (trn_pattern),
    .head    (pattern_head),
    .primed  (queue_primed),
    .advance (trn_advance)
  );

  // Spare lanes, loaded with the north output register. The compare takes the
  // word one cycle later, on the edge that loads the expected word, because the
  // pair is consumed from the registered pair valid.
  logic [15:0]  spare_a;
  logic [15:0]  spare_b;
  logic [303:0] compare_data_a;
  logic [303:0] compare_data_b;
  logic [303:0] pattern;

  always_ff @(posedge training_clock) begin
    spare_a <= deskew_data_a[303:288];
    spare_b <= deskew_data_b[303:288];
    compare_data_a <= {spare_a, mc_rd_data[287:0]};
    compare_data_b <= {spare_b, mc_rd_data[575:288]};
    pattern <= pattern_head;
  end

  // Write path: north input register, write repair, south output registers
  logic         core_ready;
  logic         write_blocked;
  logic         write_ready;
  logic         write_accept;
  logic         pattern_write;
  logic [575:0] write_data;
  logic         write_valid;
  logic [303:0] write_repaired_a;
  logic [303:0] write_repaired_b;
  logic         south_valid_a;
  logic         south_valid_b;

  // core_ready rises one edge after the synchronizer releases, so mc_wr_ready opens only after
  // the third edge that follows the rise of core_rst_n.
  assign write_ready = core_ready && !write_blocked && core_reset_n;
  assign write_accept = mc_wr_valid && write_ready;
  assign mc_wr_ready = write_ready;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      core_ready <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      write_valid <= write_accept;
    end
    write_data <= mc_wr_data;
  end

  hte_lane_repair #(.WRITE(1'b1)) u_write_repair_a (
    .clk          (core_clock),
    .identity     (1'b0),
    .fail0_lane   (fail0_lane_a),
    .fail0_enable (fail0_enable_a),
    .fail1_lane   (fail1_lane_a),
    .fail1_enable (fail1_enable_a),
    .in_data      (write_data[287:0]),
    .out_data     (write_repaired_a)
  );

  hte_lane_repair #(.WRITE(1'b1)) u_write_repair_b (
    .clk          (core_clock),
    .identity     (1'b0),
    .fail0_lane   (fail0_lane_b),
    .fail0_enable (fail0_enable_b),
    .fail1_lane   (fail1_lane_b),
    .fail1_enable (fail1_enable_b),
    .in_data      (write_data[575:288]),
    .out_data     (write_repaired_b)
  );

  // Pattern words bypass write repair and go to all 38 lanes of both groups
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      south_valid_a <= 1'b0;
      south_valid_b <= 1'b0;
    end else begin
      south_valid_a <= write_valid;
      south_valid_b <= write_valid;
    end
    phy_wr_data_a <= pattern_write ? pattern_head : write_repaired_a;
    phy_wr_data_b <= pattern_write ? pattern_head : write_repaired_b;
  end

  assign phy_wr_valid_a = south_valid_a && core_reset_n;
  assign phy_wr_valid_b = south_valid_b && core_reset_n;

  // Training control
  logic compare_clear;
  logic compare_enable;
  logic compare_shift;
  logic level_start;
  logic level_abort;
  logic level_run;

  hte_channel_training u_training (
    .clk             (training_clock),
    .rst_n           (core_reset_n),
    .trn_phase       (phase_request),
    .trn_words       (trn_words),
    .trn_granted     (trn_granted),
    .trn_done        (trn_done),
    .trn_error       (trn_error),
    .pattern_consume (pattern_consume),
    .queue_primed    (queue_primed),
    .mc_trn_busy     (mc_trn_busy),
    .mc_trn_write    (mc_trn_write),
    .mc_trn_ack      (trn_ack),
    .ack_seen        (ack_seen),
    .write_accept    (write_accept),
    .write_blocked   (write_blocked),
    .pattern_write   (pattern_write),
    .group_reset     (stop),
    .realign         (realign),
    .deskew_valid    (deskew_paired),
    .pair_valid      (compare_valid),
    .identity        (identity),
    .trn_cmp_pairs   (trn_cmp_pairs),
    .trn_cmp_start   (trn_cmp_start),
    .compare_clear   (compare_clear),
    .compare_enable  (compare_enable),
    .compare_shift   (compare_shift),
    .trn_cnt_valid   (trn_cnt_valid),
    .trn_tap         (trn_tap),
    .trn_tap_load    (trn_tap_load),
    .tap_a           (tap_a),
    .tap_b           (tap_b),
    .phy_dly_tap_a   (phy_dly_tap_a),
    .phy_dly_tap_b   (phy_dly_tap_b),
    .level_start     (level_start),
    .level_abort     (level_abort),
    .level_run       (level_run),
    .level_running_a (level_running_a),
    .level_running_b (level_running_b),
    .active          (training_active)
  );

  // Lane compare, physical lanes 0 to 37 of each group
  hte_lane_compare u_compare_a (
    .clk     (training_clock),
    .clear   (compare_clear),
    .enable  (compare_enable),
    .shift   (compare_shift),
    .data    (compare_data_a),
    .pattern (pattern),
    .beat    (trn_cnt_a)
  );

  hte_lane_compare u_compare_b (
    .clk     (training_clock),
    .clear   (compare_clear),
    .enable  (compare_enable),
    .shift   (compare_shift),
    .data    (compare_data_b),
    .pattern (pattern),
    .beat    (trn_cnt_b)
  );

  // Write leveling, bit 0 of the 32 DQ lanes of each group
  logic [31:0] first_bits_a;
  logic [31:0] first_bits_b;

  for (genvar lane = 0; lane < 32; lane++) begin : g_first_bit
    assign first_bits_a[lane] = buffer_data_a[8*lane];
    assign first_bits_b[lane] = buffer_data_b[8*lane];
  end

  hte_write_level u_write_level_a (
    .clk         (training_clock),
    .rst_n       (core_reset_n),
    .start       (level_start),
    .abort       (level_abort),
    .run         (level_run),
    .word_valid  (buffer_valid_a),
    .first_bits  (first_bits_a),
    .phy_wl_step (phy_wl_step_a),
    .phy_wl_up   (phy_wl_up_a),
    .running     (level_running_a),
    .done        (level_done_a),
    .error       (level_error_a),
    .offset      (level_offset_a)
  );

  hte_write_level u_write_level_b (
    .clk         (training_clock),
    .rst_n       (core_reset_n),
    .start       (level_start),
    .abort       (level_abort),
    .run         (level_run),
    .word_valid  (buffer_valid_b),
    .first_bits  (first_bits_b),
    .phy_wl_step (phy_wl_step_b),
    .phy_wl_up   (phy_wl_up_b),
    .running     (level_running_b),
    .done        (level_done_b),
    .error       (level_error_b),
    .offset      (level_offset_b)
  );

endmodule
