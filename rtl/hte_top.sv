// Darningneedle-HTE top level: four channel partitions with the shared training logic, memories and register ring

module hte_top (
  // Shared
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic           ring_clk,
  input  logic           ring_rst_n,
  input  logic           scan_clk,
  input  logic           scan_en,
  input  logic           test_mode,
  // Bits 32 to 35 feed the top's own chains, which are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]    scan_out,
  input  logic           ring_in_valid,
  input  logic [31:0]    ring_in_data,
  output logic           ring_out_valid,
  output logic [31:0]    ring_out_data,

  // Channel 0
  input  logic           ch0_rclk_a,
  input  logic           ch0_rclk_a_rst_n,
  input  logic [303:0]   ch0_phy_rd_data_a,
  input  logic           ch0_phy_rd_valid_a,
  output logic [303:0]   ch0_phy_wr_data_a,
  output logic           ch0_phy_wr_valid_a,
  output logic [5:0]     ch0_phy_dly_tap_a,
  output logic           ch0_phy_wl_step_a,
  output logic           ch0_phy_wl_up_a,
  input  logic           ch0_rclk_b,
  input  logic           ch0_rclk_b_rst_n,
  input  logic [303:0]   ch0_phy_rd_data_b,
  input  logic           ch0_phy_rd_valid_b,
  output logic [303:0]   ch0_phy_wr_data_b,
  output logic           ch0_phy_wr_valid_b,
  output logic [5:0]     ch0_phy_dly_tap_b,
  output logic           ch0_phy_wl_step_b,
  output logic           ch0_phy_wl_up_b,
  output logic [575:0]   ch0_mc_rd_data,
  output logic           ch0_mc_rd_valid,
  input  logic           ch0_mc_rd_ready,
  input  logic [575:0]   ch0_mc_wr_data,
  input  logic           ch0_mc_wr_valid,
  output logic           ch0_mc_wr_ready,
  output logic           ch0_mc_trn_busy,
  output logic           ch0_mc_trn_write,
  input  logic           ch0_mc_trn_ack,

  // Channel 1
  input  logic           ch1_rclk_a,
  input  logic           ch1_rclk_a_rst_n,
  input  logic [303:0]   ch1_phy_rd_data_a,
  input  logic           ch1_phy_rd_valid_a,
  output logic [303:0]   ch1_phy_wr_data_a,
  output logic           ch1_phy_wr_valid_a,
  output logic [5:0]     ch1_phy_dly_tap_a,
  output logic           ch1_phy_wl_step_a,
  output logic           ch1_phy_wl_up_a,
  input  logic           ch1_rclk_b,
  input  logic           ch1_rclk_b_rst_n,
  input  logic [303:0]   ch1_phy_rd_data_b,
  input  logic           ch1_phy_rd_valid_b,
  output logic [303:0]   ch1_phy_wr_data_b,
  output logic           ch1_phy_wr_valid_b,
  output logic [5:0]     ch1_phy_dly_tap_b,
  output logic           ch1_phy_wl_step_b,
  output logic           ch1_phy_wl_up_b,
  output logic [575:0]   ch1_mc_rd_data,
  output logic           ch1_mc_rd_valid,
  input  logic           ch1_mc_rd_ready,
  input  logic [575:0]   ch1_mc_wr_data,
  input  logic           ch1_mc_wr_valid,
  output logic           ch1_mc_wr_ready,
  output logic           ch1_mc_trn_busy,
  output logic           ch1_mc_trn_write,
  input  logic           ch1_mc_trn_ack,

  // Channel 2
  input  logic           ch2_rclk_a,
  input  logic           ch2_rclk_a_rst_n,
  input  logic [303:0]   ch2_phy_rd_data_a,
  input  logic           ch2_phy_rd_valid_a,
  output logic [303:0]   ch2_phy_wr_data_a,
  output logic           ch2_phy_wr_valid_a,
  output logic [5:0]     ch2_phy_dly_tap_a,
  output logic           ch2_phy_wl_step_a,
  output logic           ch2_phy_wl_up_a,
  input  logic           ch2_rclk_b,
  input  logic           ch2_rclk_b_rst_n,
  input  logic [303:0]   ch2_phy_rd_data_b,
  input  logic           ch2_phy_rd_valid_b,
  output logic [303:0]   ch2_phy_wr_data_b,
  output logic           ch2_phy_wr_valid_b,
  output logic [5:0]     ch2_phy_dly_tap_b,
  output logic           ch2_phy_wl_step_b,
  output logic           ch2_phy_wl_up_b,
  output logic [575:0]   ch2_mc_rd_data,
  output logic           ch2_mc_rd_valid,
  input  logic           ch2_mc_rd_ready,
  input  logic [575:0]   ch2_mc_wr_data,
  input  logic           ch2_mc_wr_valid,
  output logic           ch2_mc_wr_ready,
  output logic           ch2_mc_trn_busy,
  output logic           ch2_mc_trn_write,
  input  logic           ch2_mc_trn_ack,

  // Channel 3
  input  logic           ch3_rclk_a,
  input  logic           ch3_rclk_a_rst_n,
  input  logic [303:0]   ch3_phy_rd_data_a,
  input  logic           ch3_phy_rd_valid_a,
  output logic [303:0]   ch3_phy_wr_data_a,
  output logic           ch3_phy_wr_valid_a,
  output logic [5:0]     ch3_phy_dly_tap_a,
  output logic           ch3_phy_wl_step_a,
  output logic           ch3_phy_wl_up_a,
  input  logic           ch3_rclk_b,
  input  logic           ch3_rclk_b_rst_n,
  input  logic [303:0]   ch3_phy_rd_data_b,
  input  logic           ch3_phy_rd_valid_b,
  output logic [303:0]   ch3_phy_wr_data_b,
  output logic           ch3_phy_wr_valid_b,
  output logic [5:0]     ch3_phy_dly_tap_b,
  output logic           ch3_phy_wl_step_b,
  output logic           ch3_phy_wl_up_b,
  output logic [575:0]   ch3_mc_rd_data,
  output logic           ch3_mc_rd_valid,
  input  logic           ch3_mc_rd_ready,
  input  logic [575:0]   ch3_mc_wr_data,
  input  logic           ch3_mc_wr_valid,
  output logic           ch3_mc_wr_ready,
  output logic           ch3_mc_trn_busy,
  output logic           ch3_mc_trn_write,
  input  logic           ch3_mc_trn_ack
);

  // Clocks and resets
  logic                top_clk;
  logic                top_ring_clk;
  logic                core_reset_n;
  logic                ring_reset_n;
  logic [1:0]          engine_clk;
  logic                control_clk;
  logic                control_enable;

  // Training
  logic [3:0][1:0]     trn_phase;
  logic [3:0][6:0]     trn_words;
  logic [3:0]          trn_granted;
  logic [3:0]          trn_done;
  logic [3:0]          trn_error;
  logic [3:0]          trn_advance;
  logic [3:0][5:0]     trn_tap;
  logic [3:0]          trn_tap_load;
  logic [3:0][8:0]     trn_cmp_pairs;
  logic [3:0]          trn_cmp_start;
  logic [3:0]          trn_cnt_valid;
  logic [3:0][31:0]    trn_cnt_a;
  logic [3:0][31:0]    trn_cnt_b;
  logic [3:0][303:0]   channel_pattern;

  // Engines
  logic [1:0]          engine_restart;
  logic [1:0]          engine_user;
  logic [1:0][6:0]     engine_length;
  logic [1:0]          engine_advance;
  logic [1:0]          engine_ready;
  logic [1:0][303:0]   engine_word;
  logic [1:0]          engine_store_read;
  logic [1:0][5:0]     engine_store_address;
  logic [1:0]          engine_busy;
  logic [1:0]          pattern_busy;
  logic [3:0]          channel_engine;
  logic [1:0][3:0]     engine_channels;

  // Sequencer commands and status
  logic                sweep_start;
  logic                level_start;
  logic [3:0]          start_channels;
  logic                sweep_user;
  logic [6:0]          sweep_length;
  logic [7:0]          sweep_settle;
  logic [8:0]          sweep_pairs;
  logic [5:0]          sweep_first;
  logic [5:0]          sweep_last;
  logic [3:0]          channel_busy;
  logic [3:0]          channel_finish;
  logic [3:0]          channel_error;
  logic                sequencer_active;

  // Partition register bus
  logic [3:0]          reg_req;
  logic                reg_write;
  logic [5:0]          reg_addr;
  logic [31:0]         reg_wdata;
  logic [3:0]          reg_ack;
  logic [3:0][31:0]    reg_rdata;

  // Ring handshake
  logic                ring_request;
  logic                ring_request_write;
  logic [31:0]         ring_request_address;
  logic [31:0]         ring_request_data;
  logic                ring_acknowledge;
  logic [1:0]          ring_acknowledge_status;
  logic [31:0]         ring_acknowledge_data;
  logic                ring_core_ready;

  // Pattern stores
  logic [1:0]          ring_store_enable;
  logic                ring_store_write;
  logic [5:0]          ring_store_address;
  logic [255:0]        store_write_data;
  logic [1:0]          store_enable;
  logic [1:0]          store_write;
  logic [1:0][5:0]     store_address;
  logic [1:0][255:0]   store_read_data;

  // Eye maps
  logic [3:0]          map_request;
  logic                map_group;
  logic [7:0]          map_address;
  logic [3:0]          map_grant;
  logic [3:0]          writeback_busy;
  logic [3:0][1:0]     writeback_enable;
  logic [3:0]          writeback_write;
  logic [3:0][7:0]     writeback_address;
  logic [3:0][1:0][127:0] writeback_data;
  logic [7:0][127:0]   map_read_data;

  // Test clock muxes and reset synchronizers for the top's own registers
  hte_clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (top_clk)
  );

  hte_clock_mux u_ring_clock_mux (
    .clk_func  (ring_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (top_ring_clk)
  );

  hte_reset_sync u_core_reset_sync (
    .clk       (top_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  hte_reset_sync u_ring_reset_sync (
    .clk       (top_ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_reset_n)
  );

  // Training clock gates. Each is held open during reset so that the gated
  // flops see the reset. The control gate also stays open while a write-back
  // write is pending, because the map write enable is one of its flops.
  assign control_enable = sweep_start || level_start || sequencer_active || |writeback_busy || !core_reset_n;

  hte_clock_gate u_control_clock_gate (
    .clk     (top_clk),
    .enable  (control_enable),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  for (genvar engine = 0; engine < 2; engine++) begin : g_engine
    hte_clock_gate u_clock_gate (
      .clk     (top_clk),
      .enable  (engine_busy[engine] || !core_reset_n),
      .scan_en (scan_en),
      .gclk    (engine_clk[engine])
    );

    hte_pattern_engine u_engine (
      .clk           (engine_clk[engine]),
      .rst_n         (core_reset_n),
      .restart       (engine_restart[engine]),
      .user_pattern  (engine_user[engine]),
      .length        (engine_length[engine]),
      .advance       (engine_advance[engine]),
      .ready         (engine_ready[engine]),
      .word          (engine_word[engine]),
      .store_read    (engine_store_read[engine]),
      .store_address (engine_store_address[engine]),
      .store_data    (store_read_data[engine])
    );

    // The engine owns its store while it serves a user-pattern sweep
    assign store_enable[engine] = pattern_busy[engine] ? engine_store_read[engine] : ring_store_enable[engine];
    assign store_write[engine] = !pattern_busy[engine] && ring_store_write;
    assign store_address[engine] = pattern_busy[engine] ? engine_store_address[engine] : ring_store_address;

    hte_pattern_ram u_store (
      .clk        (top_clk),
      .enable     (store_enable[engine]),
      .write      (store_write[engine]),
      .address    (store_address[engine]),
      .write_data (store_write_data),
      .read_data  (store_read_data[engine])
    );
  end

  hte_pattern_steer u_steer (
    .engine_word     (engine_word),
    .channel_engine  (channel_engine),
    .channel_pattern (channel_pattern),
    .channel_advance (trn_advance),
    .engine_channels (engine_channels),
    .engine_advance  (engine_advance)
  );

  hte_sequencer u_sequencer (
    .clk             (control_clk),
    .rst_n           (core_reset_n),
    .sweep_start     (sweep_start),
    .level_start     (level_start),
    .start_channels  (start_channels),
    .sweep_user      (sweep_user),
    .sweep_length    (sweep_length),
    .sweep_settle    (sweep_settle),
    .sweep_pairs     (sweep_pairs),
    .sweep_first     (sweep_first),
    .sweep_last      (sweep_last),
    .trn_phase       (trn_phase),
    .trn_words       (trn_words),
    .trn_granted     (trn_granted),
    .trn_done        (trn_done),
    .trn_error       (trn_error),
    .trn_tap         (trn_tap),
    .trn_tap_load    (trn_tap_load),
    .trn_cmp_pairs   (trn_cmp_pairs),
    .trn_cmp_start   (trn_cmp_start),
    .trn_cnt_valid   (trn_cnt_valid),
    .engine_restart  (engine_restart),
    .engine_user     (engine_user),
    .engine_length   (engine_length),
    .engine_ready    (engine_ready),
    .engine_busy     (engine_busy),
    .pattern_busy    (pattern_busy),
    .channel_engine  (channel_engine),
    .engine_channels (engine_channels),
    .channel_busy    (channel_busy),
    .channel_finish  (channel_finish),
    .channel_error   (channel_error),
    .active          (sequencer_active)
  );

  // Eye-map write-back and the two maps of each channel
  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    hte_eyemap_writeback u_writeback (
      .clk            (control_clk),
      .rst_n          (core_reset_n),
      .trn_tap        (trn_tap[channel]),
      .trn_cmp_start  (trn_cmp_start[channel]),
      .trn_cnt_valid  (trn_cnt_valid[channel]),
      .trn_cnt_a      (trn_cnt_a[channel]),
      .trn_cnt_b      (trn_cnt_b[channel]),
      .read_request   (map_request[channel]),
      .read_group     (map_group),
      .read_address   (map_address),
      .read_grant     (map_grant[channel]),
      .busy           (writeback_busy[channel]),
      .map_enable     (writeback_enable[channel]),
      .map_write      (writeback_write[channel]),
      .map_address    (writeback_address[channel]),
      .map_write_data (writeback_data[channel])
    );

    for (genvar group = 0; group < 2; group++) begin : g_group
      hte_eyemap_ram u_eyemap (
        .clk        (top_clk),
        .enable     (writeback_enable[channel][group]),
        .write      (writeback_write[channel]),
        .address    (writeback_address[channel]),
        .write_data (writeback_data[channel][group]),
        .read_data  (map_read_data[2 * channel + group])
      );
    end
  end

  // Register ring
  hte_ring_node u_ring_node (
    .clk                (top_ring_clk),
    .rst_n              (ring_reset_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .request            (ring_request),
    .request_write      (ring_request_write),
    .request_address    (ring_request_address),
    .request_data       (ring_request_data),
    .acknowledge        (ring_acknowledge),
    .acknowledge_status (ring_acknowledge_status),
    .acknowledge_data   (ring_acknowledge_data),
    .core_ready         (ring_core_ready)
  );

  hte_registers u_registers (
    .clk                (top_clk),
    .rst_n              (core_reset_n),
    .request            (ring_request),
    .request_write      (ring_request_write),
    .request_address    (ring_request_address),
    .request_data       (ring_request_data),
    .acknowledge        (ring_acknowledge),
    .acknowledge_status (ring_acknowledge_status),
    .acknowledge_data   (ring_acknowledge_data),
    .ready              (ring_core_ready),
    .sweep_start        (sweep_start),
    .level_start        (level_start),
    .start_channels     (start_channels),
    .sweep_user         (sweep_user),
    .sweep_length       (sweep_length),
    .sweep_settle       (sweep_settle),
    .sweep_pairs        (sweep_pairs),
    .sweep_first        (sweep_first),
    .sweep_last         (sweep_last),
    .channel_busy       (channel_busy),
    .channel_finish     (channel_finish),
    .channel_error      (channel_error),
    .engine_busy        (engine_busy),
    .pattern_busy       (pattern_busy),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .store_enable       (ring_store_enable),
    .store_write        (ring_store_write),
    .store_address      (ring_store_address),
    .store_write_data   (store_write_data),
    .store_read_data    (store_read_data),
    .map_request        (map_request),
    .map_group          (map_group),
    .map_address        (map_address),
    .map_grant          (map_grant),
    .map_read_data      (map_read_data)
  );

  assign scan_out[35:32] = 4'd0;

  // Partitions
  hte_channel u_channel0 (
    .rclk_a         (ch0_rclk_a),
    .rclk_a_rst_n   (ch0_rclk_a_rst_n),
    .phy_rd_data_a  (ch0_phy_rd_data_a),
    .phy_rd_valid_a (ch0_phy_rd_valid_a),
    .phy_wr_data_a  (ch0_phy_wr_data_a),
    .phy_wr_valid_a (ch0_phy_wr_valid_a),
    .phy_dly_tap_a  (ch0_phy_dly_tap_a),
    .phy_wl_step_a  (ch0_phy_wl_step_a),
    .phy_wl_up_a    (ch0_phy_wl_up_a),
    .rclk_b         (ch0_rclk_b),
    .rclk_b_rst_n   (ch0_rclk_b_rst_n),
    .phy_rd_data_b  (ch0_phy_rd_data_b),
    .phy_rd_valid_b (ch0_phy_rd_valid_b),
    .phy_wr_data_b  (ch0_phy_wr_data_b),
    .phy_wr_valid_b (ch0_phy_wr_valid_b),
    .phy_dly_tap_b  (ch0_phy_dly_tap_b),
    .phy_wl_step_b  (ch0_phy_wl_step_b),
    .phy_wl_up_b    (ch0_phy_wl_up_b),
    .mc_rd_data     (ch0_mc_rd_data),
    .mc_rd_valid    (ch0_mc_rd_valid),
    .mc_rd_ready    (ch0_mc_rd_ready),
    .mc_wr_data     (ch0_mc_wr_data),
    .mc_wr_valid    (ch0_mc_wr_valid),
    .mc_wr_ready    (ch0_mc_wr_ready),
    .mc_trn_busy    (ch0_mc_trn_busy),
    .mc_trn_write   (ch0_mc_trn_write),
    .mc_trn_ack     (ch0_mc_trn_ack),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0]),
    .trn_phase      (trn_phase[0]),
    .trn_words      (trn_words[0]),
    .trn_granted    (trn_granted[0]),
    .trn_done       (trn_done[0]),
    .trn_error      (trn_error[0]),
    .trn_pattern    (channel_pattern[0]),
    .trn_advance    (trn_advance[0]),
    .trn_tap        (trn_tap[0]),
    .trn_tap_load   (trn_tap_load[0]),
    .trn_cmp_pairs  (trn_cmp_pairs[0]),
    .trn_cmp_start  (trn_cmp_start[0]),
    .trn_cnt_valid  (trn_cnt_valid[0]),
    .trn_cnt_a      (trn_cnt_a[0]),
    .trn_cnt_b      (trn_cnt_b[0]),
    .reg_req        (reg_req[0]),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack[0]),
    .reg_rdata      (reg_rdata[0])
  );

  hte_channel u_channel1 (
    .rclk_a         (ch1_rclk_a),
    .rclk_a_rst_n   (ch1_rclk_a_rst_n),
    .phy_rd_data_a  (ch1_phy_rd_data_a),
    .phy_rd_valid_a (ch1_phy_rd_valid_a),
    .phy_wr_data_a  (ch1_phy_wr_data_a),
    .phy_wr_valid_a (ch1_phy_wr_valid_a),
    .phy_dly_tap_a  (ch1_phy_dly_tap_a),
    .phy_wl_step_a  (ch1_phy_wl_step_a),
    .phy_wl_up_a    (ch1_phy_wl_up_a),
    .rclk_b         (ch1_rclk_b),
    .rclk_b_rst_n   (ch1_rclk_b_rst_n),
    .phy_rd_data_b  (ch1_phy_rd_data_b),
    .phy_rd_valid_b (ch1_phy_rd_valid_b),
    .phy_wr_data_b  (ch1_phy_wr_data_b),
    .phy_wr_valid_b (ch1_phy_wr_valid_b),
    .phy_dly_tap_b  (ch1_phy_dly_tap_b),
    .phy_wl_step_b  (ch1_phy_wl_step_b),
    .phy_wl_up_b    (ch1_phy_wl_up_b),
    .mc_rd_data     (ch1_mc_rd_data),
    .mc_rd_valid    (ch1_mc_rd_valid),
    .mc_rd_ready    (ch1_mc_rd_ready),
    .mc_wr_data     (ch1_mc_wr_data),
    .mc_wr_valid    (ch1_mc_wr_valid),
    .mc_wr_ready    (ch1_mc_wr_ready),
    .mc_trn_busy    (ch1_mc_trn_busy),
    .mc_trn_write   (ch1_mc_trn_write),
    .mc_trn_ack     (ch1_mc_trn_ack),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8]),
    .trn_phase      (trn_phase[1]),
    .trn_words      (trn_words[1]),
    .trn_granted    (trn_granted[1]),
    .trn_done       (trn_done[1]),
    .trn_error      (trn_error[1]),
    .trn_pattern    (channel_pattern[1]),
    .trn_advance    (trn_advance[1]),
    .trn_tap        (trn_tap[1]),
    .trn_tap_load   (trn_tap_load[1]),
    .trn_cmp_pairs  (trn_cmp_pairs[1]),
    .trn_cmp_start  (trn_cmp_start[1]),
    .trn_cnt_valid  (trn_cnt_valid[1]),
    .trn_cnt_a      (trn_cnt_a[1]),
    .trn_cnt_b      (trn_cnt_b[1]),
    .reg_req        (reg_req[1]),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack[1]),
    .reg_rdata      (reg_rdata[1])
  );

  hte_channel u_channel2 (
    .rclk_a         (ch2_rclk_a),
    .rclk_a_rst_n   (ch2_rclk_a_rst_n),
    .phy_rd_data_a  (ch2_phy_rd_data_a),
    .phy_rd_valid_a (ch2_phy_rd_valid_a),
    .phy_wr_data_a  (ch2_phy_wr_data_a),
    .phy_wr_valid_a (ch2_phy_wr_valid_a),
    .phy_dly_tap_a  (ch2_phy_dly_tap_a),
    .phy_wl_step_a  (ch2_phy_wl_step_a),
    .phy_wl_up_a    (ch2_phy_wl_up_a),
    .rclk_b         (ch2_rclk_b),
    .rclk_b_rst_n   (ch2_rclk_b_rst_n),
    .phy_rd_data_b  (ch2_phy_rd_data_b),
    .phy_rd_valid_b (ch2_phy_rd_valid_b),
    .phy_wr_data_b  (ch2_phy_wr_data_b),
    .phy_wr_valid_b (ch2_phy_wr_valid_b),
    .phy_dly_tap_b  (ch2_phy_dly_tap_b),
    .phy_wl_step_b  (ch2_phy_wl_step_b),
    .phy_wl_up_b    (ch2_phy_wl_up_b),
    .mc_rd_data     (ch2_mc_rd_data),
    .mc_rd_valid    (ch2_mc_rd_valid),
    .mc_rd_ready    (ch2_mc_rd_ready),
    .mc_wr_data     (ch2_mc_wr_data),
    .mc_wr_valid    (ch2_mc_wr_valid),
    .mc_wr_ready    (ch2_mc_wr_ready),
    .mc_trn_busy    (ch2_mc_trn_busy),
    .mc_trn_write   (ch2_mc_trn_write),
    .mc_trn_ack     (ch2_mc_trn_ack),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16]),
    .trn_phase      (trn_phase[2]),
    .trn_words      (trn_words[2]),
    .trn_granted    (trn_granted[2]),
    .trn_done       (trn_done[2]),
    .trn_error      (trn_error[2]),
    .trn_pattern    (channel_pattern[2]),
    .trn_advance    (trn_advance[2]),
    .trn_tap        (trn_tap[2]),
    .trn_tap_load   (trn_tap_load[2]),
    .trn_cmp_pairs  (trn_cmp_pairs[2]),
    .trn_cmp_start  (trn_cmp_start[2]),
    .trn_cnt_valid  (trn_cnt_valid[2]),
    .trn_cnt_a      (trn_cnt_a[2]),
    .trn_cnt_b      (trn_cnt_b[2]),
    .reg_req        (reg_req[2]),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack[2]),
    .reg_rdata      (reg_rdata[2])
  );

  hte_channel u_channel3 (
    .rclk_a         (ch3_rclk_a),
    .rclk_a_rst_n   (ch3_rclk_a_rst_n),
    .phy_rd_data_a  (ch3_phy_rd_data_a),
    .phy_rd_valid_a (ch3_phy_rd_valid_a),
    .phy_wr_data_a  (ch3_phy_wr_data_a),
    .phy_wr_valid_a (ch3_phy_wr_valid_a),
    .phy_dly_tap_a  (ch3_phy_dly_tap_a),
    .phy_wl_step_a  (ch3_phy_wl_step_a),
    .phy_wl_up_a    (ch3_phy_wl_up_a),
    .rclk_b         (ch3_rclk_b),
    .rclk_b_rst_n   (ch3_rclk_b_rst_n),
    .phy_rd_data_b  (ch3_phy_rd_data_b),
    .phy_rd_valid_b (ch3_phy_rd_valid_b),
    .phy_wr_data_b  (ch3_phy_wr_data_b),
    .phy_wr_valid_b (ch3_phy_wr_valid_b),
    .phy_dly_tap_b  (ch3_phy_dly_tap_b),
    .phy_wl_step_b  (ch3_phy_wl_step_b),
    .phy_wl_up_b    (ch3_phy_wl_up_b),
    .mc_rd_data     (ch3_mc_rd_data),
    .mc_rd_valid    (ch3_mc_rd_valid),
    .mc_rd_ready    (ch3_mc_rd_ready),
    .mc_wr_data     (ch3_mc_wr_data),
    .mc_wr_valid    (ch3_mc_wr_valid),
    .mc_wr_ready    (ch3_mc_wr_ready),
    .mc_trn_busy    (ch3_mc_trn_busy),
    .mc_trn_write   (ch3_mc_trn_write),
    .mc_trn_ack     (ch3_mc_trn_ack),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24]),
    .trn_phase      (trn_phase[3]),
    .trn_words      (trn_words[3]),
    .trn_granted    (trn_granted[3]),
    .trn_done       (trn_done[3]),
    .trn_error      (trn_error[3]),
    .trn_pattern    (channel_pattern[3]),
    .trn_advance    (trn_advance[3]),
    .trn_tap        (trn_tap[3]),
    .trn_tap_load   (trn_tap_load[3]),
    .trn_cmp_pairs  (trn_cmp_pairs[3]),
    .trn_cmp_start  (trn_cmp_start[3]),
    .trn_cnt_valid  (trn_cnt_valid[3]),
    .trn_cnt_a      (trn_cnt_a[3]),
    .trn_cnt_b      (trn_cnt_b[3]),
    .reg_req        (reg_req[3]),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack[3]),
    .reg_rdata      (reg_rdata[3])
  );

endmodule
