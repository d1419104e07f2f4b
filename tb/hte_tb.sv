// Self-checking testbench of hte_top; +test=NAME picks the run
module hte_tb;
  import hte_tb_pkg::*;

  localparam longint ORIGIN_PS = 2000;
  localparam int GROUP_RESET_GRACE = 12;

  // Clocks and resets
  real         period_ns = 0.833;
  longint      period_ps = 833;
  longint      core_cycle = 0;
  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        rclk_rst_n [CHANNELS][2];
  logic        rclk [CHANNELS][2];
  longint      rclk_index [CHANNELS][2];
  int          rclk_phase [CHANNELS][2];
  int          rclk_center [CHANNELS][2];
  int          rclk_wander [CHANNELS][2];
  int          rclk_slew [CHANNELS][2];
  logic        rclk_down [CHANNELS][2];
  logic        rclk_jump [CHANNELS][2];

  // Design ports
  lane_word_t  phy_rd_data [CHANNELS][2];
  logic        phy_rd_valid [CHANNELS][2];
  lane_word_t  phy_wr_data [CHANNELS][2];
  logic        phy_wr_valid [CHANNELS][2];
  logic [5:0]  phy_dly_tap [CHANNELS][2];
  logic        phy_wl_step [CHANNELS][2];
  logic        phy_wl_up [CHANNELS][2];
  north_word_t mc_rd_data [CHANNELS];
  logic        mc_rd_valid [CHANNELS];
  logic        mc_rd_ready [CHANNELS];
  north_word_t mc_wr_data [CHANNELS];
  logic        mc_wr_valid [CHANNELS];
  logic        mc_wr_ready [CHANNELS];
  logic        mc_trn_busy [CHANNELS];
  logic        mc_trn_write [CHANNELS];
  logic        mc_trn_ack [CHANNELS];
  logic        ring_in_valid;
  logic [31:0] ring_in_data;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  // Model settings and results
  logic [5:0]          saved_low [CHANNELS][2][LANES];
  logic [5:0]          saved_high [CHANNELS][2][LANES];
  int                  wl_threshold [CHANNELS][2];
  logic                wl_margin [CHANNELS][2];
  int                  phy_clear [CHANNELS][2];
  phy_status_t         phy_status [CHANNELS][2];
  logic [15:0]         repair [CHANNELS][2];
  logic                pattern_user [CHANNELS];
  logic                leveling [CHANNELS];
  logic [31:0]         staging [8];
  traffic_t            job [CHANNELS];
  int                  job_serial [CHANNELS];
  controller_control_t control [CHANNELS];
  controller_status_t  mc_status [CHANNELS];
  real                 worst_latency [CHANNELS];
  real                 mean_latency [CHANNELS];
  real                 slowest_burst [CHANNELS];
  dram_command_t       command [CHANNELS];
  launch_t             launch [CHANNELS];
  expected_t           expected [CHANNELS];
  int                  writes_received [CHANNELS];

  logic [63:0] test_random = 64'h7e57_0000_2545_f491;
  string       test_name = "workload";
  real         watchdog_ns = 100000.0;
  logic        monitors_armed = 1'b0;

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int g = 0; g < 2; g++) begin
        rclk_rst_n[c][g] = 1'b1;
        rclk_center[c][g] = g == 0 ? random_range(test_random, 0, 832) : rclk_center[c][0] + random_range(test_random, 0, 208);
        rclk_wander[c][g] = 0;
        rclk_slew[c][g] = 800;
        rclk_down[c][g] = 1'b0;
        rclk_jump[c][g] = 1'b0;
        wl_threshold[c][g] = 0;
        wl_margin[c][g] = 1'b0;
        phy_clear[c][g] = 0;
        repair[c][g] = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          eye_low[c][g][lane] = 6'd0;
          eye_high[c][g][lane] = 6'd63;
          word_errors[c][g][lane] = '0;
        end
      end
      pattern_user[c] = 1'b0;
      leveling[c] = 1'b0;
      job[c] = '0;
      job_serial[c] = 0;
      control[c] = CONTROL_DEFAULT;
    end
    for (int e = 0; e < PATTERN_ENTRIES; e++)
      user_pattern[e] = '0;
    for (int c = 0; c < CHANNELS; c++)
      for (int g = 0; g < 2; g++)
        for (int i = 0; i < TAGS; i++)
          capture_time[c][g][i] = 0.0;
    for (int s = 0; s < 8; s++)
      staging[s] = '0;
  end

  // core_clk at +period_ns, ring_clk at 4 ns
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0);
    forever begin
      #((real'(ORIGIN_PS + (core_cycle + 1) * period_ps) - now_ps()) / 1000.0);
      core_cycle = core_cycle + 1;
      edge_count = core_cycle;
      core_clk = 1'b1;
      #(real'(period_ps / 2) / 1000.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever begin
      ring_clk = 1'b1;
      #2.0;
      ring_clk = 1'b0;
      #2.0;
    end
  end

  // Every reset asserted together, early and asynchronously
  initial begin
    #0.1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    for (int c = 0; c < CHANNELS; c++)
      for (int g = 0; g < 2; g++)
        rclk_rst_n[c][g] = 1'b0;
  end

  hte_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ch0_rclk_a(rclk[0][0]),
    .ch0_rclk_a_rst_n(rclk_rst_n[0][0]),
    .ch0_phy_rd_data_a(phy_rd_data[0][0]),
    .ch0_phy_rd_valid_a(phy_rd_valid[0][0]),
    .ch0_phy_wr_data_a(phy_wr_data[0][0]),
    .ch0_phy_wr_valid_a(phy_wr_valid[0][0]),
    .ch0_phy_dly_tap_a(phy_dly_tap[0][0]),
    .ch0_phy_wl_step_a(phy_wl_step[0][0]),
    .ch0_phy_wl_up_a(phy_wl_up[0][0]),
    .ch0_rclk_b(rclk[0][1]),
    .ch0_rclk_b_rst_n(rclk_rst_n[0][1]),
    .ch0_phy_rd_data_b(phy_rd_data[0][1]),
    .ch0_phy_rd_valid_b(phy_rd_valid[0][1]),
    .ch0_phy_wr_data_b(phy_wr_data[0][1]),
    .ch0_phy_wr_valid_b(phy_wr_valid[0][1]),
    .ch0_phy_dly_tap_b(phy_dly_tap[0][1]),
    .ch0_phy_wl_step_b(phy_wl_step[0][1]),
    .ch0_phy_wl_up_b(phy_wl_up[0][1]),
    .ch0_mc_rd_data(mc_rd_data[0]),
    .ch0_mc_rd_valid(mc_rd_valid[0]),
    .ch0_mc_rd_ready(mc_rd_ready[0]),
    .ch0_mc_wr_data(mc_wr_data[0]),
    .ch0_mc_wr_valid(mc_wr_valid[0]),
    .ch0_mc_wr_ready(mc_wr_ready[0]),
    .ch0_mc_trn_busy(mc_trn_busy[0]),
    .ch0_mc_trn_write(mc_trn_write[0]),
    .ch0_mc_trn_ack(mc_trn_ack[0]),
    .ch1_rclk_a(rclk[1][0]),
    .ch1_rclk_a_rst_n(rclk_rst_n[1][0]),
    .ch1_phy_rd_data_a(phy_rd_data[1][0]),
    .ch1_phy_rd_valid_a(phy_rd_valid[1][0]),
    .ch1_phy_wr_data_a(phy_wr_data[1][0]),
    .ch1_phy_wr_valid_a(phy_wr_valid[1][0]),
    .ch1_phy_dly_tap_a(phy_dly_tap[1][0]),
    .ch1_phy_wl_step_a(phy_wl_step[1][0]),
    .ch1_phy_wl_up_a(phy_wl_up[1][0]),
    .ch1_rclk_b(rclk[1][1]),
    .ch1_rclk_b_rst_n(rclk_rst_n[1][1]),
    .ch1_phy_rd_data_b(phy_rd_data[1][1]),
    .ch1_phy_rd_valid_b(phy_rd_valid[1][1]),
    .ch1_phy_wr_data_b(phy_wr_data[1][1]),
    .ch1_phy_wr_valid_b(phy_wr_valid[1][1]),
    .ch1_phy_dly_tap_b(phy_dly_tap[1][1]),
    .ch1_phy_wl_step_b(phy_wl_step[1][1]),
    .ch1_phy_wl_up_b(phy_wl_up[1][1]),
    .ch1_mc_rd_data(mc_rd_data[1]),
    .ch1_mc_rd_valid(mc_rd_valid[1]),
    .ch1_mc_rd_ready(mc_rd_ready[1]),
    .ch1_mc_wr_data(mc_wr_data[1]),
    .ch1_mc_wr_valid(mc_wr_valid[1]),
    .ch1_mc_wr_ready(mc_wr_ready[1]),
    .ch1_mc_trn_busy(mc_trn_busy[1]),
    .ch1_mc_trn_write(mc_trn_write[1]),
    .ch1_mc_trn_ack(mc_trn_ack[1]),
    .ch2_rclk_a(rclk[2][0]),
    .ch2_rclk_a_rst_n(rclk_rst_n[2][0]),
    .ch2_phy_rd_data_a(phy_rd_data[2][0]),
    .ch2_phy_rd_valid_a(phy_rd_valid[2][0]),
    .ch2_phy_wr_data_a(phy_wr_data[2][0]),
    .ch2_phy_wr_valid_a(phy_wr_valid[2][0]),
    .ch2_phy_dly_tap_a(phy_dly_tap[2][0]),
    .ch2_phy_wl_step_a(phy_wl_step[2][0]),
    .ch2_phy_wl_up_a(phy_wl_up[2][0]),
    .ch2_rclk_b(rclk[2][1]),
    .ch2_rclk_b_rst_n(rclk_rst_n[2][1]),
    .ch2_phy_rd_data_b(phy_rd_data[2][1]),
    .ch2_phy_rd_valid_b(phy_rd_valid[2][1]),
    .ch2_phy_wr_data_b(phy_wr_data[2][1]),
    .ch2_phy_wr_valid_b(phy_wr_valid[2][1]),
    .ch2_phy_dly_tap_b(phy_dly_tap[2][1]),
    .ch2_phy_wl_step_b(phy_wl_step[2][1]),
    .ch2_phy_wl_up_b(phy_wl_up[2][1]),
    .ch2_mc_rd_data(mc_rd_data[2]),
    .ch2_mc_rd_valid(mc_rd_valid[2]),
    .ch2_mc_rd_ready(mc_rd_ready[2]),
    .ch2_mc_wr_data(mc_wr_data[2]),
    .ch2_mc_wr_valid(mc_wr_valid[2]),
    .ch2_mc_wr_ready(mc_wr_ready[2]),
    .ch2_mc_trn_busy(mc_trn_busy[2]),
    .ch2_mc_trn_write(mc_trn_write[2]),
    .ch2_mc_trn_ack(mc_trn_ack[2]),
    .ch3_rclk_a(rclk[3][0]),
    .ch3_rclk_a_rst_n(rclk_rst_n[3][0]),
    .ch3_phy_rd_data_a(phy_rd_data[3][0]),
    .ch3_phy_rd_valid_a(phy_rd_valid[3][0]),
    .ch3_phy_wr_data_a(phy_wr_data[3][0]),
    .ch3_phy_wr_valid_a(phy_wr_valid[3][0]),
    .ch3_phy_dly_tap_a(phy_dly_tap[3][0]),
    .ch3_phy_wl_step_a(phy_wl_step[3][0]),
    .ch3_phy_wl_up_a(phy_wl_up[3][0]),
    .ch3_rclk_b(rclk[3][1]),
    .ch3_rclk_b_rst_n(rclk_rst_n[3][1]),
    .ch3_phy_rd_data_b(phy_rd_data[3][1]),
    .ch3_phy_rd_valid_b(phy_rd_valid[3][1]),
    .ch3_phy_wr_data_b(phy_wr_data[3][1]),
    .ch3_phy_wr_valid_b(phy_wr_valid[3][1]),
    .ch3_phy_dly_tap_b(phy_dly_tap[3][1]),
    .ch3_phy_wl_step_b(phy_wl_step[3][1]),
    .ch3_phy_wl_up_b(phy_wl_up[3][1]),
    .ch3_mc_rd_data(mc_rd_data[3]),
    .ch3_mc_rd_valid(mc_rd_valid[3]),
    .ch3_mc_rd_ready(mc_rd_ready[3]),
    .ch3_mc_wr_data(mc_wr_data[3]),
    .ch3_mc_wr_valid(mc_wr_valid[3]),
    .ch3_mc_wr_ready(mc_wr_ready[3]),
    .ch3_mc_trn_busy(mc_trn_busy[3]),
    .ch3_mc_trn_write(mc_trn_write[3]),
    .ch3_mc_trn_ack(mc_trn_ack[3])
  );

  // Channel models
  for (genvar c = 0; c < CHANNELS; c++) begin : channel
    hte_mc_model #(.CHANNEL(c)) u_controller (
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .core_cycle(core_cycle),
      .period_ps(period_ps),
      .mc_rd_data(mc_rd_data[c]),
      .mc_rd_valid(mc_rd_valid[c]),
      .mc_rd_ready(mc_rd_ready[c]),
      .mc_wr_data(mc_wr_data[c]),
      .mc_wr_valid(mc_wr_valid[c]),
      .mc_wr_ready(mc_wr_ready[c]),
      .mc_trn_busy(mc_trn_busy[c]),
      .mc_trn_write(mc_trn_write[c]),
      .mc_trn_ack(mc_trn_ack[c]),
      .command(command[c]),
      .expected(expected[c]),
      .job(job[c]),
      .control(control[c]),
      .status(mc_status[c]),
      .worst_latency(worst_latency[c]),
      .mean_latency(mean_latency[c]),
      .slowest_burst(slowest_burst[c])
    );

    hte_dram_model #(.CHANNEL(c)) u_dram (
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .core_cycle(core_cycle),
      .command(command[c]),
      .phy_wr_data_a(phy_wr_data[c][0]),
      .phy_wr_data_b(phy_wr_data[c][1]),
      .phy_wr_valid_a(phy_wr_valid[c][0]),
      .phy_wr_valid_b(phy_wr_valid[c][1]),
      .repair_a(repair[c][0]),
      .repair_b(repair[c][1]),
      .pattern_user(pattern_user[c]),
      .leveling(leveling[c]),
      .launch(launch[c]),
      .expected(expected[c]),
      .writes_received(writes_received[c])
    );

    for (genvar g = 0; g < 2; g++) begin : group
      hte_rclk_source u_source (
        .period_ps(period_ps),
        .origin_ps(ORIGIN_PS),
        .center_ps(rclk_center[c][g]),
        .wander_ps(rclk_wander[c][g]),
        .slew_fs(rclk_slew[c][g]),
        .start_down(rclk_down[c][g]),
        .jump(rclk_jump[c][g]),
        .rclk(rclk[c][g]),
        .edge_index(rclk_index[c][g]),
        .phase_ps(rclk_phase[c][g])
      );

      hte_phy_model #(.CHANNEL(c), .GROUP(g)) u_phy (
        .core_clk(core_clk),
        .core_cycle(core_cycle),
        .rclk(rclk[c][g]),
        .rclk_index(rclk_index[c][g]),
        .launch(launch[c]),
        .phy_rd_data(phy_rd_data[c][g]),
        .phy_rd_valid(phy_rd_valid[c][g]),
        .phy_dly_tap(phy_dly_tap[c][g]),
        .phy_wl_step(phy_wl_step[c][g]),
        .phy_wl_up(phy_wl_up[c][g]),
        .wl_threshold(wl_threshold[c][g]),
        .wl_margin(wl_margin[c][g]),
        .clear_serial(phy_clear[c][g]),
        .status(phy_status[c][g])
      );
    end
  end

  hte_ring_master u_ring_master (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // No port accepts or offers a transfer in reset, nor in the three edges after core_rst_n rises
  int     core_edges_after_release = 1000;
  logic   in_group_reset [CHANNELS];
  longint group_reset_edge [CHANNELS];

  initial
    for (int c = 0; c < CHANNELS; c++) begin
      in_group_reset[c] = 1'b0;
      group_reset_edge[c] = 0;
    end

  // Training asks for a channel only between a sweep or write-leveling start and its end
  logic [3:0] training_asked = '0;
  int         withdrawn_before [CHANNELS];

  initial
    for (int c = 0; c < CHANNELS; c++)
      withdrawn_before[c] = 0;

  always @(negedge core_rst_n)
    training_asked = '0;

  function automatic void check_quiet(string when, logic writes_too);
    for (int c = 0; c < CHANNELS; c++) begin
      if (mc_wr_ready[c])
        fail($sformatf("channel %0d: mc_wr_ready high %s", c, when));
      if (mc_rd_valid[c])
        fail($sformatf("channel %0d: mc_rd_valid high %s", c, when));
      if (writes_too && (phy_wr_valid[c][0] || phy_wr_valid[c][1]))
        fail($sformatf("channel %0d: phy_wr_valid high %s", c, when));
    end
  endfunction

  always @(negedge core_rst_n)
    if (monitors_armed) begin
      #0.001;
      check_quiet("as core_rst_n falls", 1'b1);
    end

  always @(posedge core_clk) begin
    if (!core_rst_n)
      core_edges_after_release = 0;
    else if (core_edges_after_release < 1000)
      core_edges_after_release++;
    if (monitors_armed && core_edges_after_release <= 3)
      check_quiet(pick(core_rst_n, "within three edges of core_rst_n rising", "in core reset"), !core_rst_n);

    for (int c = 0; c < CHANNELS; c++) begin
      if (monitors_armed && core_rst_n && mc_trn_busy[c] && !training_asked[c])
        fail($sformatf("channel %0d: mc_trn_busy high with no sweep or write leveling asked for", c));

      if (!rclk_rst_n[c][0] || !rclk_rst_n[c][1]) begin
        if (!in_group_reset[c]) begin
          in_group_reset[c] = 1'b1;
          group_reset_edge[c] = core_cycle;
        end
        if (monitors_armed && core_cycle > group_reset_edge[c] + GROUP_RESET_GRACE && mc_rd_valid[c])
          fail($sformatf("channel %0d: mc_rd_valid high with a group in reset", c));
      end else begin
        in_group_reset[c] = 1'b0;
      end
    end

    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL after %0d errors", error_count);
      $finish;
    end
  end

  always begin
    #1000.0;
    if (now_ps() > watchdog_ns * 1000.0) begin
      $display("BENCH FAIL watchdog: test %s still running at core edge %0d", test_name, core_cycle);
      $finish;
    end
  end

  // Waiting
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #0.1;
  endtask

  task automatic mid_core();
    @(posedge core_clk);
    #(0.4 * period_ns);
  endtask

  task automatic mid_ring();
    @(posedge ring_clk);
    #1.6;
  endtask

  // Ring access
  task automatic ring_access(input logic write, input logic [31:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, input int want);
    int status_code;
    if (write && (address == REG_SWEEP_START || address == REG_WL_START))
      for (int c = 0; c < CHANNELS; c++)
        if (data[c]) begin
          training_asked[c] = 1'b1;
          withdrawn_before[c] = int'(mc_status[c].withdrawn);
        end
    u_ring_master.access(write, address, data, read_data, status_code);
    if (status_code != want)
      fail($sformatf("ring %s %08h: status %0d, expected %0d", pick(write, "write", "read"), address, status_code, want));
  endtask

  task automatic ring_write(input logic [31:0] address, input logic [31:0] data, input int want = RING_OK);
    logic [31:0] unused;
    ring_access(1'b1, address, data, unused, want);
  endtask

  task automatic ring_read(input logic [31:0] address, output logic [31:0] data, input int want = RING_OK);
    ring_access(1'b0, address, '0, data, want);
  endtask

  task automatic ring_check(input logic [31:0] address, input logic [31:0] value, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    ring_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s (%08h) reads %08h, expected %08h under mask %08h", what, address, data, value, mask));
  endtask

  task automatic clear_status(input int c);
    ring_write(partition_address(c, R_STATUS), 32'h1ff);
  endtask

  task automatic set_repair(input int c, input int g, input logic [15:0] value);
    ring_write(partition_address(c, R_REPAIR_A + g), 32'(value));
    repair[c][g] = value;
  endtask

  task automatic write_pattern_entry(input int entry, input logic [255:0] value);
    for (int s = 0; s < 8; s++)
      ring_write(pattern_address(entry, s), value[32*s +: 32]);
    user_pattern[entry] = value;
  endtask

  task automatic check_pattern_entry(input int entry);
    for (int s = 0; s < 8; s++)
      ring_check(pattern_address(entry, s), user_pattern[entry][32*s +: 32], '1, $sformatf("pattern entry %0d", entry));
  endtask

  // Ordinary traffic
  task automatic start_job(input int c, input logic write, input int words, input int burst, input int gap,
                           input logic [31:0] base, input check_t check);
    job_serial[c]++;
    job[c] = '{serial: 32'(job_serial[c]), write: write, words: 32'(words), burst: 16'(burst), gap: 16'(gap),
               base: base, check: check};
  endtask

  task automatic wait_job(input int c, input int limit);
    longint start;
    start = core_cycle;
    while (int'(mc_status[c].done_serial) != job_serial[c]) begin
      if (core_cycle - start > longint'(limit)) begin
        fail($sformatf("channel %0d: traffic job %0d not done after %0d cycles", c, job_serial[c], limit));
        return;
      end
      @(posedge core_clk);
    end
    #0.1;
  endtask

  task automatic wait_jobs(input logic [3:0] channels, input int limit);
    for (int c = 0; c < CHANNELS; c++)
      if (channels[c])
        wait_job(c, limit);
  endtask

  // Eyes
  function automatic void random_eyes(int c, int g, int low_min, int low_max, int high_min, int high_max);
    for (int lane = 0; lane < LANES; lane++) begin
      eye_low[c][g][lane] = 6'(random_range(test_random, low_min, low_max));
      eye_high[c][g][lane] = 6'(random_range(test_random, high_min, high_max));
    end
  endfunction

  function automatic void open_eyes(int c, int g);
    for (int lane = 0; lane < LANES; lane++) begin
      eye_low[c][g][lane] = 6'd0;
      eye_high[c][g][lane] = 6'd63;
    end
  endfunction

  function automatic void break_lane(int c, int g, int lane);
    eye_low[c][g][lane] = 6'd63;
    eye_high[c][g][lane] = 6'd0;
  endfunction

  function automatic void save_eyes();
    saved_low = eye_low;
    saved_high = eye_high;
  endfunction

  // Sweeps
  int sweep_words = 64;
  int sweep_pairs = 256;
  int sweep_first = 0;
  int sweep_last = 63;

  // Settings of each channel's last sweep, as taken at its start
  int channel_words [CHANNELS];
  int channel_pairs [CHANNELS];
  int channel_first [CHANNELS];
  int channel_last [CHANNELS];

  initial
    for (int c = 0; c < CHANNELS; c++) begin
      channel_words[c] = 64;
      channel_pairs[c] = 256;
      channel_first[c] = 0;
      channel_last[c] = 63;
    end

  task automatic configure_sweep(input int words, input int settle, input int pairs, input int first, input int last);
    ring_write(REG_SWEEP_CFG, 32'(words) | (32'(settle) << 8) | (32'(pairs) << 16));
    ring_write(REG_SWEEP_TAPS, 32'(first) | (32'(last) << 8));
    sweep_words = words;
    sweep_pairs = pairs;
    sweep_first = first;
    sweep_last = last;
  endtask

  // Starts a sweep and, unless told otherwise, clears every channel's DONE and ERROR bits first
  task automatic start_sweep(input logic [3:0] channels, input logic user, input logic clear = 1'b1);
    if (clear)
      ring_write(REG_SWEEP_STATUS, 32'hff0);
    for (int c = 0; c < CHANNELS; c++) begin
      if (channels[c]) begin
        control[c].pattern_words = 7'(sweep_words);
        channel_words[c] = sweep_words;
        channel_pairs[c] = sweep_pairs;
        channel_first[c] = sweep_first;
        channel_last[c] = sweep_last;
        pattern_user[c] = user;
        phy_clear[c][0]++;
        phy_clear[c][1]++;
      end
    end
    wait_core(2);
    ring_write(REG_SWEEP_START, 32'(channels) | (32'(user) << 8));
  endtask

  // Sweep or write leveling finished on every channel of the mask
  task automatic wait_sweep(input logic [3:0] channels, input int limit, output logic [31:0] sweep_status);
    longint start;
    start = core_cycle;
    forever begin
      wait_core(400);
      ring_read(REG_SWEEP_STATUS, sweep_status);
      if ((sweep_status[3:0] & channels) == 4'h0 && (sweep_status[7:4] & channels) == channels) begin
        // A phase that ends without an error has been handed over before mc_trn_busy falls
        for (int c = 0; c < CHANNELS; c++) begin
          if (channels[c]) begin
            if (!sweep_status[8 + c] && int'(mc_status[c].withdrawn) != withdrawn_before[c])
              fail($sformatf("channel %0d: mc_trn_busy fell %0d times before mc_trn_ack rose, with no error", c,
                             int'(mc_status[c].withdrawn) - withdrawn_before[c]));
            training_asked[c] = 1'b0;
          end
        end
        return;
      end
      if (core_cycle - start > longint'(limit)) begin
        fail($sformatf("sweep of channels %04b not done after %0d cycles (SWEEP_STATUS %08h)", channels, limit,
                       sweep_status));
        return;
      end
    end
  endtask

  task automatic expect_sweep_end(input logic [3:0] channels, input logic [3:0] errors, input int limit);
    logic [31:0] sweep_status;
    wait_sweep(channels, limit, sweep_status);
    if ((sweep_status[11:8] & channels) != errors)
      fail($sformatf("SWEEP_STATUS %08h: ERROR bits %04b on channels %04b, expected %04b", sweep_status,
                     sweep_status[11:8] & channels, channels, errors));
    for (int c = 0; c < CHANNELS; c++) begin
      if (channels[c] && errors[c] == 1'b0) begin
        for (int tap = channel_first[c]; tap <= channel_last[c]; tap++)
          if (!phy_status[c][0].taps_seen[tap] || !phy_status[c][1].taps_seen[tap])
            fail($sformatf("channel %0d: tap %0d never driven on phy_dly_tap during the sweep", c, tap));
      end
    end
  endtask

  // Count a lane should show at one tap: every pair outside its eye, and inside it the pairs that
  // carry a pattern word marked in word_errors, which a window of a multiple of N pairs meets
  // pairs / N times each
  function automatic int wanted_count(int c, int g, int lane, int tap, logic use_saved);
    int          low;
    int          high;
    int          count;
    logic [63:0] marked;
    low = use_saved ? int'(saved_low[c][g][lane]) : int'(eye_low[c][g][lane]);
    high = use_saved ? int'(saved_high[c][g][lane]) : int'(eye_high[c][g][lane]);
    marked = word_errors[c][g][lane];
    if (channel_words[c] < 64)
      marked &= (64'd1 << channel_words[c]) - 64'd1;
    if (tap < low || tap > high) begin
      count = channel_pairs[c];
    end else if (marked == '0) begin
      count = 0;
    end else begin
      if (channel_pairs[c] % channel_words[c] != 0)
        fail($sformatf("channel %0d: word errors need pairs per tap a multiple of N (%0d and %0d)", c,
                       channel_pairs[c], channel_words[c]));
      count = channel_pairs[c] / channel_words[c] * $countones(marked);
    end
    return count > 255 ? 255 : count;
  endfunction

  // Counts of one tap in an eye map against the eye and the word errors given to each lane
  task automatic check_eye_tap(input int c, input int g, input int tap, input logic use_saved);
    logic [31:0] value;
    int          lane;
    logic [7:0]  wanted;
    for (int w = 0; w < 3; w++) begin
      for (int s = 0; s < 4; s++) begin
        ring_read(eye_address(2 * c + g, tap, w, s), value);
        for (int j = 0; j < 4; j++) begin
          lane = 16 * w + 4 * s + j;
          wanted = lane < LANES ? 8'(wanted_count(c, g, lane, tap, use_saved)) : 8'd0;
          if (value[8*j +: 8] != wanted)
            fail($sformatf("eye map %0d (channel %0d group %s) tap %0d lane %0d: count %0d, expected %0d", 2 * c + g, c,
                           pick(g, "b", "a"), tap, lane, value[8*j +: 8], wanted));
        end
      end
    end
  endtask

  task automatic check_sweep_taps(input int c, input int first, input int last);
    for (int tap = first; tap <= last; tap++)
      for (int g = 0; g < 2; g++)
        check_eye_tap(c, g, tap, 1'b0);
  endtask

  task automatic restart_groups(input logic [3:0] channels);
    mid_core();
    for (int c = 0; c < CHANNELS; c++)
      if (channels[c]) begin
        rclk_rst_n[c][0] = 1'b0;
        rclk_rst_n[c][1] = 1'b0;
      end
    wait_core(3);
    for (int c = 0; c < CHANNELS; c++)
      if (channels[c]) begin
        rclk_jump[c][0] = 1'b1;
        rclk_jump[c][1] = 1'b1;
      end
    wait_core(3);
    for (int c = 0; c < CHANNELS; c++)
      if (channels[c]) begin
        rclk_jump[c][0] = 1'b0;
        rclk_jump[c][1] = 1'b0;
      end
    wait_core(3);
    mid_core();
    for (int c = 0; c < CHANNELS; c++)
      if (channels[c]) begin
        rclk_rst_n[c][0] = 1'b1;
        rclk_rst_n[c][1] = 1'b1;
      end
    wait_core(40);
  endtask

  task automatic start_up();
    wait_core(30);
    mid_core();
    for (int c = 0; c < CHANNELS; c++)
      for (int g = 0; g < 2; g++)
        rclk_rst_n[c][g] = 1'b1;
    wait_core(6);
    mid_core();
    core_rst_n = 1'b1;
    mid_ring();
    ring_rst_n = 1'b1;
    wait_core(60);
    monitors_armed = 1'b1;
  endtask

  task automatic check_status_bits(input int c, input logic [8:0] want_set, input logic [8:0] want_clear);
    logic [31:0] value;
    ring_read(partition_address(c, R_STATUS), value);
    if ((value[8:0] & want_set) != want_set || (value[8:0] & want_clear) != 9'h0)
      fail($sformatf("channel %0d: STATUS %03h, expected bits %03h set and %03h clear", c, value[8:0], want_set,
                     want_clear));
  endtask

  task automatic wait_read_phase(input int c, input int limit);
    longint start;
    start = core_cycle;
    while (!(mc_status[c].acked && !mc_status[c].acked_write)) begin
      if (core_cycle - start > longint'(limit)) begin
        fail($sformatf("channel %0d: no training read phase within %0d cycles", c, limit));
        return;
      end
      @(posedge core_clk);
    end
    #0.1;
  endtask

  task automatic wait_busy(input int c, input logic write, input int limit);
    longint start;
    start = core_cycle;
    while (!(mc_trn_busy[c] && mc_trn_write[c] == write)) begin
      if (core_cycle - start > longint'(limit)) begin
        fail($sformatf("channel %0d: no %s phase within %0d cycles", c, pick(write, "write", "read"), limit));
        return;
      end
      @(posedge core_clk);
    end
    #0.1;
  endtask

  task automatic wait_pattern_writes(input int c, input int writes, input int limit);
    longint start;
    start = core_cycle;
    while (!(mc_status[c].acked_write && int'(mc_status[c].training_writes) >= writes)) begin
      if (core_cycle - start > longint'(limit)) begin
        fail($sformatf("channel %0d: not %0d pattern writes within %0d cycles", c, writes, limit));
        return;
      end
      @(posedge core_clk);
    end
  endtask

  task automatic wait_tap_move(input int c, input int limit);
    logic [5:0] tap;
    longint     start;
    tap = phy_dly_tap[c][0];
    start = core_cycle;
    while (phy_dly_tap[c][0] == tap) begin
      if (core_cycle - start > longint'(limit)) begin
        fail($sformatf("channel %0d: phy_dly_tap stayed at %0d for %0d cycles", c, tap, limit));
        return;
      end
      @(posedge core_clk);
    end
  endtask

  function automatic void clear_word_errors();
    for (int c = 0; c < CHANNELS; c++)
      for (int g = 0; g < 2; g++)
        for (int lane = 0; lane < LANES; lane++)
          word_errors[c][g][lane] = '0;
  endfunction

  // Sustained reads on every channel with the rclks wandering
  task automatic test_workload();
    real bits;
    real latency;
    real wander;
    watchdog_ns = 40000.0;
    wander = 0.85;
    for (int c = 0; c < CHANNELS; c++)
      clear_status(c);

    // Each group wanders up to 0.85 cycle either way on its own course. The centres lie within a
    // quarter cycle of each other, because the two-word deskew queues hold groups less than two
    // cycles apart.
    for (int c = 0; c < CHANNELS; c++) begin
      for (int g = 0; g < 2; g++) begin
        rclk_slew[c][g] = random_range(test_random, 600, 1000);
        rclk_down[c][g] = 1'(random_range(test_random, 0, 1));
        rclk_wander[c][g] = int'(wander * real'(period_ps));
      end
    end

    for (int c = 0; c < CHANNELS; c++)
      start_job(c, 1'b0, 16 * 256, 256, 3, 32'h0001_0000 * 32'(c + 1), CHECK_STRICT);
    wait_jobs(4'hf, 30000);

    bits = 0.0;
    latency = 0.0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (mc_status[c].delivered != 32'(16 * 256))
        fail($sformatf("channel %0d: %0d words delivered of %0d", c, mc_status[c].delivered, 16 * 256));
      bits += 512.0 * (slowest_burst[c] < 1.0 ? slowest_burst[c] : 1.0);
      if (worst_latency[c] > latency)
        latency = worst_latency[c];
    end
    $display("FIGURE read_dq_bits_per_cycle %0.1f", bits);
    $display("FIGURE read_latency_cycles %0.2f", latency);
    $display("Read latency in core cycles, %0d words per channel, each group wandering up to %0.2f cycle", 16 * 256,
             wander);
    $display("  channel   worst    mean");
    for (int c = 0; c < CHANNELS; c++)
      $display("  %7d  %6.2f  %6.2f", c, worst_latency[c], mean_latency[c]);

    for (int c = 0; c < CHANNELS; c++) begin
      for (int g = 0; g < 2; g++)
        rclk_wander[c][g] = 0;
      check_status_bits(c, 9'h000, 9'h07c);
      ring_check(partition_address(c, R_DROP_COUNT), 32'h0, 32'hffff, "DROP_COUNT after the workload");
    end
  endtask

  // Write and read paths through lane repair, and a sweep with a lane repaired
  task automatic test_repair();
    logic [37:0] failed;
    int          low_lane;
    int          high_lane;
    watchdog_ns = 60000.0;

    // A spare lane, a lane above 37, a disabled entry and a lane named twice are among them
    set_repair(0, 0, 16'h0047);
    set_repair(0, 1, 16'h7200);
    set_repair(1, 0, 16'h6540);
    set_repair(1, 1, 16'h6300);
    set_repair(2, 0, 16'h6564);
    set_repair(2, 1, 16'h001f);
    set_repair(3, 0, 16'h4c4c);
    set_repair(3, 1, 16'h4a41);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int g = 0; g < 2; g++) begin
        ring_check(partition_address(c, R_REPAIR_A + g), 32'(repair[c][g]), 32'h7f7f, "REPAIR");
        failed = failed_lanes(repair[c][g]);
        for (int lane = 0; lane < LANES; lane++)
          if (failed[lane])
            break_lane(c, g, lane);
      end
    end

    for (int c = 0; c < CHANNELS; c++)
      start_job(c, 1'b1, 48, 8, 1, 32'h0002_0000 + 32'h1000 * 32'(c), CHECK_STRICT);
    wait_jobs(4'hf, 2000);
    wait_core(4);
    for (int c = 0; c < CHANNELS; c++) begin
      if (writes_received[c] != 48)
        fail($sformatf("channel %0d: %0d writes reached the PHY of 48", c, writes_received[c]));
      start_job(c, 1'b0, 48, 16, 2, 32'h0002_0000 + 32'h1000 * 32'(c), CHECK_STRICT);
    end
    wait_jobs(4'hf, 2000);

    // DR-6: sweep with lane 7 of group a repaired; the spares and every good lane show an eye
    random_eyes(0, 0, 19, 21, 22, 24);
    random_eyes(0, 1, 19, 21, 22, 24);
    break_lane(0, 0, 7);
    configure_sweep(16, 16, 32, 18, 25);
    start_sweep(4'h1, 1'b0);
    expect_sweep_end(4'h1, 4'h0, 8000);
    for (int tap = 18; tap <= 25; tap++)
      check_eye_tap(0, 0, tap, 1'b0);
    check_eye_tap(0, 1, 18, 1'b0);
    check_eye_tap(0, 1, 21, 1'b0);
    check_eye_tap(0, 1, 24, 1'b0);

    // A sweep over taps 22 and 23 leaves the others as they were
    save_eyes();
    random_eyes(0, 1, 30, 40, 41, 50);
    configure_sweep(16, 16, 32, 22, 23);
    start_sweep(4'h1, 1'b0);
    expect_sweep_end(4'h1, 4'h0, 4000);
    check_eye_tap(0, 1, 21, 1'b1);
    check_eye_tap(0, 1, 22, 1'b0);
    check_eye_tap(0, 1, 23, 1'b0);
    check_eye_tap(0, 1, 24, 1'b1);

    // Repair is back in force after the sweeps, on both paths
    open_eyes(0, 0);
    open_eyes(0, 1);
    break_lane(0, 0, 7);
    wait_core(20);
    start_job(0, 1'b0, 48, 16, 2, 32'h0002_0000, CHECK_STRICT);
    wait_job(0, 2000);
    start_job(0, 1'b1, 16, 0, 0, 32'h0002_0800, CHECK_STRICT);
    wait_job(0, 1000);
    start_job(0, 1'b0, 16, 0, 0, 32'h0002_0800, CHECK_STRICT);
    wait_job(0, 1000);

    // Two different lanes in every group, in either order: spread out and once side by side, the
    // lowest two, and the top two or one at each end. Lanes above both move by two on each path,
    // and the repaired lanes return garbage on reads.
    for (int round = 0; round < 3; round++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int g = 0; g < 2; g++) begin
          case (round)
            0: begin
              low_lane = 2 + 5 * c + g;
              high_lane = c == 3 && g == 1 ? low_lane + 1 : 30 - 3 * c - 2 * g;
            end
            1: begin
              low_lane = 0;
              high_lane = 1;
            end
            default: begin
              low_lane = (c + g) % 2 == 0 ? 0 : 36;
              high_lane = 37;
            end
          endcase
          if ((c + g + round) % 2 == 0)
            set_repair(c, g, 16'h4040 | 16'(low_lane) | 16'(high_lane) << 8);
          else
            set_repair(c, g, 16'h4040 | 16'(high_lane) | 16'(low_lane) << 8);
          open_eyes(c, g);
          break_lane(c, g, low_lane);
          break_lane(c, g, high_lane);
        end
      end
      wait_core(20);
      for (int c = 0; c < CHANNELS; c++)
        start_job(c, 1'b1, 40, 10, 1, 32'h0002_8000 + 32'h1000 * 32'(c) + 32'h100 * 32'(round), CHECK_STRICT);
      wait_jobs(4'hf, 2000);
      for (int c = 0; c < CHANNELS; c++)
        start_job(c, 1'b0, 40, 10, 1, 32'h0002_8000 + 32'h1000 * 32'(c) + 32'h100 * 32'(round), CHECK_STRICT);
      wait_jobs(4'hf, 2000);
    end
  endtask

  // Full sweeps of one and of four channels
  task automatic test_sweep();
    logic [31:0] value;
    longint      first_rise;
    longint      last_fall;
    real         wander;
    watchdog_ns = 150000.0;
    ring_check(REG_SWEEP_CFG, 32'h0100_1040, 32'h01ff_ff7f, "SWEEP_CFG reset value");
    ring_check(REG_SWEEP_TAPS, 32'h0000_3f00, 32'h0000_3f3f, "SWEEP_TAPS reset value");
    for (int c = 0; c < CHANNELS; c++)
      for (int g = 0; g < 2; g++)
        random_eyes(c, g, 16, 26, 36, 48);

    // The first window after reset starts from counters that were never cleared before
    configure_sweep(16, 16, 32, 30, 31);
    start_sweep(4'hf, 1'b0);
    expect_sweep_end(4'hf, 4'h0, 8000);
    for (int c = 0; c < CHANNELS; c++)
      for (int g = 0; g < 2; g++)
        check_eye_tap(c, g, 30, 1'b0);
    configure_sweep(64, 16, 256, 0, 63);

    // A TAP_A write during the sweep reaches phy_dly_tap_a when the sweep ends
    start_sweep(4'h1, 1'b0);
    wait_read_phase(0, 2000);
    ring_write(partition_address(0, R_TAP_A), 32'd33);
    expect_sweep_end(4'h1, 4'h0, 40000);
    $display("FIGURE sweep_cycles %0d", mc_status[0].sweep_end_cycle - mc_status[0].sweep_start_cycle);
    if (phy_dly_tap[0][0] != 6'd33 || phy_dly_tap[0][1] != 6'd0)
      fail($sformatf("after the sweep phy_dly_tap_a is %0d and _b %0d, expected 33 and 0", phy_dly_tap[0][0],
                     phy_dly_tap[0][1]));
    ring_write(partition_address(0, R_TAP_A), 32'd0);
    check_eye_tap(0, 0, 21, 1'b0);
    check_eye_tap(0, 0, 42, 1'b0);
    check_eye_tap(0, 1, 24, 1'b0);
    check_eye_tap(0, 1, 63, 1'b0);

    // Every group wanders on its own course about the centres set at time 0, which lie within a
    // quarter cycle of each other for the deskew queues. A read phase streams back to back and gives
    // the reader no idle entry to slip at, so we hold the wander to 0.45 cycle either way and its
    // whole swing stays inside the one cycle that the buffer absorbs between idle entries.
    wander = 0.45;
    for (int c = 0; c < CHANNELS; c++) begin
      clear_status(c);
      for (int g = 0; g < 2; g++) begin
        rclk_slew[c][g] = random_range(test_random, 600, 1000);
        rclk_down[c][g] = 1'(random_range(test_random, 0, 1));
        rclk_wander[c][g] = int'(wander * real'(period_ps));
      end
    end
    start_sweep(4'hf, 1'b0);
    expect_sweep_end(4'hf, 4'h0, 80000);
    first_rise = longint'(mc_status[0].sweep_start_cycle);
    last_fall = longint'(mc_status[0].sweep_end_cycle);
    for (int c = 1; c < CHANNELS; c++) begin
      if (longint'(mc_status[c].sweep_start_cycle) < first_rise)
        first_rise = longint'(mc_status[c].sweep_start_cycle);
      if (longint'(mc_status[c].sweep_end_cycle) > last_fall)
        last_fall = longint'(mc_status[c].sweep_end_cycle);
    end
    $display("FIGURE sweep_all_cycles %0d", last_fall - first_rise);
    $display("Four-channel sweep with each group wandering up to %0.2f cycle", wander);

    // Wander inside the tolerance raises no buffer event, drop or realignment
    for (int c = 0; c < CHANNELS; c++) begin
      for (int g = 0; g < 2; g++)
        rclk_wander[c][g] = 0;
      check_status_bits(c, 9'h000, 9'h0fc);
    end
    check_eye_tap(0, 0, 31, 1'b0);
    check_eye_tap(1, 0, 19, 1'b0);
    check_eye_tap(1, 1, 45, 1'b0);
    check_eye_tap(2, 0, 23, 1'b0);
    check_eye_tap(2, 1, 38, 1'b0);
    check_eye_tap(3, 0, 0, 1'b0);
    check_eye_tap(3, 1, 25, 1'b0);

    ring_write(REG_SWEEP_STATUS, 32'hff0);
    ring_check(REG_SWEEP_STATUS, 32'h0, 32'h3fff, "SWEEP_STATUS after clearing");
  endtask

  // Write leveling on every channel, twice with the edges mirrored so that every group steps both
  // ways, the second time with every word and every sample at the voting margin; the last group
  // never finds its edge
  task automatic test_write_level();
    int          thresholds [2][8];
    int          threshold;
    int          want_up;
    int          want_down;
    logic [31:0] value;
    phy_status_t seen;
    watchdog_ns = 40000.0;
    thresholds = '{'{5, -3, 0, 12, -9, 1, 40, 90}, '{-6, 4, -1, -12, 9, 0, -40, -90}};

    for (int round = 0; round < 2; round++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int g = 0; g < 2; g++) begin
          wl_threshold[c][g] = thresholds[round][2 * c + g];
          wl_margin[c][g] = round == 1;
          phy_clear[c][g]++;
        end
        leveling[c] = 1'b1;
      end
      ring_write(REG_SWEEP_STATUS, 32'hff0);
      wait_core(2);
      ring_write(REG_WL_START, 32'hf);
      wait_sweep(4'hf, 20000, value);
      if (value[10:8] != 3'b000)
        fail($sformatf("SWEEP_STATUS %08h: leveling of channels 0 to 2 ended with an error", value));
      for (int c = 0; c < CHANNELS; c++)
        leveling[c] = 1'b0;

      for (int c = 0; c < CHANNELS; c++) begin
        for (int g = 0; g < 2; g++) begin
          threshold = thresholds[round][2 * c + g];
          seen = phy_status[c][g];
          ring_read(partition_address(c, R_WL_STATUS_A + g), value);
          if (threshold > 64 || threshold < -64) begin
            want_up = threshold > 0 ? 64 : 0;
            want_down = threshold > 0 ? 0 : 64;
            if (value[1] != 1'b1)
              fail($sformatf("channel %0d group %0d: WL_STATUS %08h without ERROR after 64 steps", c, g, value));
          end else begin
            want_up = threshold > 0 ? threshold : 1;
            want_down = threshold > 0 ? 0 : 1 - threshold;
            if (value[1:0] != 2'b01 || $signed(value[15:8]) != threshold)
              fail($sformatf("channel %0d group %0d: WL_STATUS %08h, expected DONE and OFFSET %0d", c, g, value,
                             threshold));
            if (int'($signed(seen.position)) != threshold)
              fail($sformatf("channel %0d group %0d: strobe left at step %0d, edge at %0d", c, g,
                             $signed(seen.position), threshold));
          end
          if (int'($signed(value[15:8])) != int'($signed(seen.position)))
            fail($sformatf("channel %0d group %0d: OFFSET %0d, strobe moved %0d steps", c, g,
                           $signed(value[15:8]), $signed(seen.position)));
          if (int'(seen.steps_up) != want_up || int'(seen.steps_down) != want_down)
            fail($sformatf("channel %0d group %0d: %0d steps up and %0d down, expected %0d and %0d", c, g,
                           seen.steps_up, seen.steps_down, want_up, want_down));
          if (seen.order_errors != 0)
            fail($sformatf("channel %0d group %0d: stepped down after stepping up", c, g));
          if (seen.min_step_spacing < 32)
            fail($sformatf("channel %0d group %0d: steps only %0d cycles apart", c, g, seen.min_step_spacing));
        end
      end
    end
  endtask

  // Registers, eye maps and pattern stores over the ring, and packets for other nodes
  task automatic test_ring();
    logic [31:0]  value;
    logic [255:0] entry;
    logic [3:0]   tag_waiting;
    logic [3:0]   tag_refused;
    int           status_code;
    int           forwarded_before;
    int           phases_before;
    int           waited;
    logic [5:0]   tap;
    logic [31:0]  undecoded [9];
    int           trial;
    longint       start;
    watchdog_ns = 100000.0;

    // Top registers
    ring_check(REG_ID, ID_VALUE, '1, "ID");
    ring_write(REG_ID, 32'h0, RING_ERROR);
    ring_check(REG_ID, ID_VALUE, '1, "ID after a write");
    ring_check(REG_SCRATCH, 32'h0, '1, "SCRATCH reset value");
    ring_write(REG_SCRATCH, 32'hdead_beef);
    ring_check(REG_SCRATCH, 32'hdead_beef, '1, "SCRATCH");
    ring_write(REG_SCRATCH, 32'h1234_5678);
    ring_check(REG_SCRATCH, 32'h1234_5678, '1, "SCRATCH");
    ring_check(REG_SWEEP_CFG, 32'h0100_1040, 32'h01ff_ff7f, "SWEEP_CFG reset value");
    ring_check(REG_SWEEP_TAPS, 32'h0000_3f00, 32'h0000_3f3f, "SWEEP_TAPS reset value");
    ring_write(REG_SWEEP_CFG, 32'h0040_0820);
    ring_check(REG_SWEEP_CFG, 32'h0040_0820, 32'h01ff_ff7f, "SWEEP_CFG");
    ring_write(REG_SWEEP_TAPS, 32'h0000_2a15);
    ring_check(REG_SWEEP_TAPS, 32'h0000_2a15, 32'h0000_3f3f, "SWEEP_TAPS");
    ring_check(REG_SWEEP_STATUS, 32'h0, 32'h3fff, "SWEEP_STATUS after reset");

    // Partition registers of every channel
    for (int c = 0; c < CHANNELS; c++) begin
      clear_status(c);
      ring_check(partition_address(c, R_STATUS), 32'h0, 32'h1ff, "STATUS after clearing");
      ring_check(partition_address(c, R_LIVE), 32'h4, 32'h1f, "LIVE");
      ring_check(partition_address(c, R_DROP_COUNT), 32'h0, 32'hffff, "DROP_COUNT reset value");
      ring_write(partition_address(c, R_DROP_COUNT), 32'h1);
      ring_write(partition_address(c, R_LIVE), 32'h0, RING_ERROR);
      for (int g = 0; g < 2; g++) begin
        set_repair(c, g, 16'h4c47 + 16'(c * 16'h0101 + g));
        ring_check(partition_address(c, R_REPAIR_A + g), 32'(repair[c][g]), 32'h7f7f, "REPAIR");
        set_repair(c, g, 16'h0);
        ring_write(partition_address(c, R_TAP_A + g), 32'(5 + 2 * c + g));
        ring_check(partition_address(c, R_TAP_A + g), 32'(5 + 2 * c + g), 32'h3f, "TAP");
        if (phy_dly_tap[c][g] != 6'(5 + 2 * c + g))
          fail($sformatf("channel %0d: phy_dly_tap_%s is %0d after a TAP write of %0d", c, pick(g, "b", "a"),
                         phy_dly_tap[c][g], 5 + 2 * c + g));
        ring_write(partition_address(c, R_TAP_A + g), 32'h0);
        ring_check(partition_address(c, R_WL_STATUS_A + g), 32'h0, 32'hff03, "WL_STATUS reset value");
        ring_write(partition_address(c, R_WL_STATUS_A + g), 32'h0, RING_ERROR);
      end
      ring_read(partition_address(c, 'h03), value, RING_ERROR);
      ring_write(partition_address(c, 'h03), 32'h1, RING_ERROR);
      ring_read(partition_address(c, 'h0a), value, RING_ERROR);
      ring_read(partition_address(c, 'h3f), value, RING_ERROR);
      ring_read(partition_address(c, 'h40), value, RING_ERROR);
    end

    // Addresses outside the map
    undecoded = '{32'h0000_0007, 32'h0000_00ff, 32'h0000_0800, 32'h0000_1400, 32'h0000_2200, 32'h0000_3000,
                  32'h0000_6000, 32'h0001_4000, 32'h8000_0000};
    foreach (undecoded[i])
      ring_read(undecoded[i], value, RING_ERROR);
    ring_write(32'h0000_3000, 32'h1, RING_ERROR);
    ring_write(eye_address(0, 0, 0, 0), 32'h1, RING_ERROR);

    // Pattern stores
    for (int e = 0; e < 8; e++) begin
      for (int s = 0; s < 8; s++)
        entry[32*s +: 32] = 32'(next_random(test_random));
      write_pattern_entry(e, entry);
    end
    check_pattern_entry(0);
    check_pattern_entry(7);

    // Slices 0 to 6 are staged in one register, whatever entry they name
    for (int s = 0; s < 8; s++)
      entry[32*s +: 32] = 32'(next_random(test_random));
    for (int s = 0; s < 7; s++)
      ring_write(pattern_address(20, s), entry[32*s +: 32]);
    ring_write(pattern_address(21, 7), entry[255:224]);
    user_pattern[21] = entry;
    check_pattern_entry(21);

    // Packets for other nodes, requests and responses, back to back
    forwarded_before = u_ring_master.forwarded;
    u_ring_master.send_foreign(1'b0, 1'b0, 2'd0, 8'd1, 4'd12, 32'h0000_1234, 32'h0);
    u_ring_master.send_foreign(1'b0, 1'b1, 2'd0, 8'd2, 4'd13, 32'h0000_0006, 32'hcafe_f00d);
    u_ring_master.send_foreign(1'b0, 1'b0, 2'd0, 8'h80, 4'd14, 32'h0000_4000, 32'h0);
    u_ring_master.send_foreign(1'b0, 1'b1, 2'd0, 8'hff, 4'd15, 32'h0000_1001, 32'h5);
    u_ring_master.send_foreign(1'b1, 1'b0, 2'd1, 8'h00, 4'd3, 32'h0000_0006, 32'h77);
    u_ring_master.send_foreign(1'b1, 1'b1, 2'd3, 8'h05, 4'd9, 32'h0000_1004, 32'h0);

    // Our request among them, with other nodes' responses right behind it
    ring_check(REG_SCRATCH, 32'h1234_5678, '1, "SCRATCH among packets for other nodes");
    fork
      ring_check(REG_ID, ID_VALUE, '1, "ID with responses of other nodes behind it");
      begin
        #0.01;
        u_ring_master.send_foreign(1'b1, 1'b0, 2'd0, 8'h00, 4'd1, 32'h0000_0000, 32'h1111_1111);
        u_ring_master.send_foreign(1'b1, 1'b0, 2'd2, 8'h01, 4'd2, 32'h0000_0001, 32'h0);
        u_ring_master.send_foreign(1'b1, 1'b1, 2'd0, 8'h07, 4'd4, 32'h0000_0002, 32'h0);
      end
    join
    repeat (12) @(posedge ring_clk);
    if (u_ring_master.forwarded - forwarded_before != 27)
      fail($sformatf("ring: %0d beats passed through, expected 27", u_ring_master.forwarded - forwarded_before));

    // User-pattern sweeps on both engines; meanwhile the sweep settings change for later sweeps
    for (int c = 0; c < 2; c++)
      for (int g = 0; g < 2; g++)
        random_eyes(c, g, 0, 1, 2, 3);
    configure_sweep(8, 16, 64, 0, 3);
    start_sweep(4'h3, 1'b1);
    ring_write(REG_SWEEP_TAPS, 32'h0000_0605);
    ring_write(REG_SWEEP_CFG, 32'h0010_1008);

    // A pattern read with both stores in use waits for a sweep to end
    tag_waiting = u_ring_master.spare_tag();
    u_ring_master.send_request(1'b0, pattern_address(2, 1), 32'h0, tag_waiting);
    repeat (10) @(posedge ring_clk);

    // A request while the node's previous one is in progress is refused at once
    tag_refused = u_ring_master.spare_tag();
    u_ring_master.send_request(1'b1, REG_SCRATCH, 32'h5555_aaaa, tag_refused);
    u_ring_master.wait_response(tag_refused, value, status_code);
    if (status_code != RING_BUSY)
      fail($sformatf("ring: second request in progress answered with status %0d, expected BUSY", status_code));
    u_ring_master.wait_response(tag_waiting, value, status_code);
    if (status_code != RING_WAITED || value != user_pattern[2][63:32])
      fail($sformatf("ring: pattern read during two user-pattern sweeps: status %0d data %08h, expected WAITED %08h",
                     status_code, value, user_pattern[2][63:32]));
    expect_sweep_end(4'h3, 4'h0, 8000);
    ring_check(REG_SCRATCH, 32'h1234_5678, '1, "SCRATCH after a refused write");
    for (int tap = 0; tap < 4; tap++)
      check_eye_tap(0, 0, tap, 1'b0);
    check_eye_tap(1, 1, 3, 1'b0);
    for (int c = 0; c < 2; c++)
      for (int g = 0; g < 2; g++)
        if (phy_status[c][g].taps_seen[6:5] != 2'b00)
          fail($sformatf("channel %0d: the running sweep took up SWEEP_TAPS written after its start", c));

    // The next sweep takes the new settings; a second start for a busy channel is ignored
    sweep_words = 8;
    sweep_pairs = 16;
    sweep_first = 5;
    sweep_last = 6;
    random_eyes(2, 0, 4, 6, 5, 9);
    random_eyes(2, 1, 4, 6, 5, 9);
    phases_before = int'(mc_status[2].phases);
    start_sweep(4'h4, 1'b0);
    ring_write(REG_SWEEP_START, 32'h4);
    expect_sweep_end(4'h4, 4'h0, 4000);
    wait_core(64);
    if (int'(mc_status[2].phases) != phases_before + 2)
      fail($sformatf("channel 2: %0d training phases for one sweep, expected 2", int'(mc_status[2].phases) - phases_before));
    if (phy_status[2][0].taps_seen[3:1] != 3'b000)
      fail("channel 2: the sweep kept the old SWEEP_TAPS");
    check_eye_tap(2, 0, 5, 1'b0);
    check_eye_tap(2, 1, 6, 1'b0);
    ring_write(REG_SWEEP_STATUS, 32'hff0);

    // Eye-map reads during a sweep of the same maps. A read takes about four taps here, so it names
    // a tap one to three past the one under compare, whose counts are written back about when the
    // read arrives. Lanes 8 to 15 never fail and lanes 24 to 31 always do, so lanes 8 to 15 read 0
    // before and after each write-back, answered OK or WAITED. The pattern is one word long.
    for (int g = 0; g < 2; g++) begin
      open_eyes(0, g);
      for (int lane = 24; lane < 32; lane++)
        break_lane(0, g, lane);
    end
    configure_sweep(1, 16, 1, 0, 63);
    start_sweep(4'h1, 1'b0);
    expect_sweep_end(4'h1, 4'h0, 8000);
    start_sweep(4'h1, 1'b0);
    wait_read_phase(0, 2000);
    waited = 0;
    for (int i = 0; i < 40; i++) begin
      tap = phy_dly_tap[0][i % 2] + 6'(1 + i % 3);
      u_ring_master.access(1'b0, eye_address(i % 2, int'(tap), 0, 2 + (i / 2) % 2), '0, value, status_code);
      if (status_code == RING_WAITED)
        waited++;
      else if (status_code != RING_OK)
        fail($sformatf("ring: eye-map read during a sweep answered with status %0d", status_code));
      if (value != 32'h0)
        fail($sformatf("eye map %0d tap %0d lanes %0d to %0d read %08h during the sweep, expected 0", i % 2, tap,
                       8 + 4 * ((i / 2) % 2), 11 + 4 * ((i / 2) % 2), value));
    end
    note($sformatf("%0d of 40 eye-map reads during the sweep waited for a write-back", waited));
    expect_sweep_end(4'h1, 4'h0, 8000);
    check_eye_tap(0, 0, 9, 1'b0);
    check_eye_tap(0, 1, 50, 1'b0);
    ring_write(REG_SWEEP_STATUS, 32'hff0);

    // The same reads, each sent a set delay after phy_dly_tap moves and naming the tap after the
    // next one. The delay runs three times through every cycle of a tap, so that some reads arrive
    // while the first word of the tap they name is written back.
    trial = 0;
    while (trial < 63) begin
      start_sweep(4'h1, 1'b0);
      wait_read_phase(0, 2000);
      tap = phy_dly_tap[0][0];
      while (trial < 63 && tap < 6'd58) begin
        start = core_cycle;
        while (phy_dly_tap[0][0] == tap && core_cycle - start < 200)
          @(posedge core_clk);
        tap = phy_dly_tap[0][0];
        wait_core(trial % 21);
        u_ring_master.access(1'b0, eye_address(trial % 2, int'(tap) + 1, 0, 2 + (trial / 2) % 2), '0, value,
                             status_code);
        if (status_code != RING_OK && status_code != RING_WAITED)
          fail($sformatf("ring: eye-map read during a sweep answered with status %0d", status_code));
        if (value != 32'h0)
          fail($sformatf("eye map %0d tap %0d lanes %0d to %0d read %08h %0d cycles after the tap moved, expected 0",
                         trial % 2, int'(tap) + 1, 8 + 4 * ((trial / 2) % 2), 11 + 4 * ((trial / 2) % 2), value,
                         trial % 21));
        trial++;
        tap = phy_dly_tap[0][0];
      end
      expect_sweep_end(4'h1, 4'h0, 8000);
    end
    ring_write(REG_SWEEP_STATUS, 32'hff0);
  endtask

  // Each reset alone, asserted between edges in mid-traffic
  task automatic test_resets();
    logic [31:0] value;
    logic [3:0]  tag;
    int          status_code;
    int          waited;
    int          held;
    int          blocked;
    watchdog_ns = 80000.0;

    // DR-7: core_rst_n falls during a write transfer, a read transfer and a PHY write
    ring_write(REG_SCRATCH, 32'ha5a5_5a5a);
    ring_write(partition_address(2, R_TAP_A), 32'd7);
    start_job(0, 1'b1, 600, 0, 0, 32'h0003_0000, CHECK_STRICT);
    start_job(1, 1'b0, 500, 0, 0, 32'h0003_1000, CHECK_LOSSY);
    start_job(2, 1'b0, 500, 0, 0, 32'h0003_2000, CHECK_LOSSY);
    start_job(3, 1'b1, 600, 50, 2, 32'h0003_3000, CHECK_STRICT);
    wait_core(80);
    waited = 0;
    while (!(mc_wr_valid[0] && mc_wr_ready[0] && mc_rd_valid[1] && phy_wr_valid[0][0]) && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 200)
      fail("no cycle with write, read and PHY transfers together before the core reset");
    #(0.3 * period_ns);
    core_rst_n = 1'b0;

    // Requests while the core side is in reset end with ERROR
    ring_read(REG_SCRATCH, value, RING_ERROR);
    ring_read(partition_address(1, R_STATUS), value, RING_ERROR);
    wait_core(5);

    // The write on offer in the first cycle after release waits for mc_wr_ready
    mid_core();
    core_rst_n = 1'b1;
    if (!mc_wr_valid[0])
      fail("channel 0 offers no write as core_rst_n rises");
    wait_jobs(4'hf, 4000);
    wait_core(20);
    ring_check(REG_SCRATCH, 32'h0, '1, "SCRATCH after core reset");
    ring_check(partition_address(2, R_TAP_A), 32'h0, 32'h3f, "TAP_A after core reset");
    if (phy_dly_tap[2][0] != 6'd0)
      fail("channel 2: phy_dly_tap_a not back to 0 after core reset");
    for (int c = 0; c < CHANNELS; c++)
      start_job(c, 1'b0, 64, 16, 2, 32'h0003_0000 + 32'h1000 * 32'(c), CHECK_STRICT);
    wait_jobs(4'hf, 2000);

    // DR-14: ring_rst_n falls while our node sends a response, which is lost
    tag = u_ring_master.spare_tag();
    u_ring_master.send_request(1'b0, REG_ID, 32'h0, tag);
    waited = 0;
    do begin
      @(posedge ring_clk);
      waited++;
    end while (!ring_out_valid && waited < 200);
    #1.0;
    ring_rst_n = 1'b0;
    u_ring_master.wait_response(tag, value, status_code);
    if (status_code != 4)
      fail($sformatf("ring: response cut by ring_rst_n still arrived with status %0d", status_code));
    repeat (4) @(posedge ring_clk);

    // Packets queued in reset leave in the first cycle the master may send
    for (int c = 0; c < CHANNELS; c++)
      start_job(c, 1'b0, 300, 60, 2, 32'h0003_4000 + 32'h1000 * 32'(c), CHECK_STRICT);
    tag = u_ring_master.spare_tag();
    u_ring_master.send_request(1'b0, REG_SCRATCH, 32'h0, tag);
    u_ring_master.send_foreign(1'b0, 1'b0, 2'd0, 8'd3, 4'd14, 32'h0000_1234, 32'h0);
    mid_ring();
    ring_rst_n = 1'b1;
    u_ring_master.wait_response(tag, value, status_code);
    if (status_code != RING_OK || value != 32'h0)
      fail($sformatf("ring: first request after ring reset got status %0d data %08h", status_code, value));

    // A write handed to the core side and a packet in flight, both cut by ring_rst_n
    tag = u_ring_master.spare_tag();
    u_ring_master.send_request(1'b1, REG_SCRATCH, 32'h0000_0077, tag);
    u_ring_master.send_foreign(1'b0, 1'b0, 2'd0, 8'd2, 4'd13, 32'h0000_0055, 32'h0);
    waited = 0;
    while (u_ring_master.sending.size() != 0 && waited < 100) begin
      @(posedge ring_clk);
      waited++;
    end
    @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b0;
    u_ring_master.wait_response(tag, value, status_code);
    if (status_code != 4)
      fail($sformatf("ring: response to a write cut by ring_rst_n arrived with status %0d", status_code));
    repeat (4) @(posedge ring_clk);
    mid_ring();
    ring_rst_n = 1'b1;
    ring_read(REG_SCRATCH, value);
    if (value != 32'h77 && value != 32'h0)
      fail($sformatf("SCRATCH reads %08h after a write cut by ring_rst_n", value));
    note($sformatf("the write cut by ring_rst_n %s the core side", pick(value == 32'h77, "reached", "did not reach")));
    wait_jobs(4'hf, 4000);

    // An rclk group reset in mid-burst, and a read burst right after its release
    clear_status(1);
    start_job(1, 1'b0, 250, 0, 0, 32'h0003_5000, CHECK_LOSSY);
    for (int c = 0; c < CHANNELS; c++)
      if (c != 1)
        start_job(c, 1'b0, 600, 100, 3, 32'h0003_8000 + 32'h1000 * 32'(c), CHECK_STRICT);
    wait_core(100);
    mid_core();
    rclk_rst_n[1][1] = 1'b0;
    ring_check(partition_address(1, R_LIVE), 32'h2, 32'h7, "LIVE with group b in reset");
    wait_job(1, 2000);
    wait_core(10);
    mid_core();
    rclk_rst_n[1][1] = 1'b1;
    start_job(1, 1'b0, 32, 0, 0, 32'h0003_6000, CHECK_STRICT);
    wait_jobs(4'hf, 4000);
    check_status_bits(1, 9'h002, 9'h001);
    clear_status(1);

    // core_rst_n in the read phase of a sweep, and the controller keeps its acknowledge high for a
    // while after the release. The reset abandoned the phase, so writes are accepted again from the
    // first cycles after the release, acknowledge or not.
    configure_sweep(16, 16, 64, 0, 3);
    control[2].reset_ack_hold = 8'd48;
    start_sweep(4'h4, 1'b0);
    wait_read_phase(2, 2000);
    wait_core(40);
    mid_core();
    core_rst_n = 1'b0;
    wait_core(4);
    mid_core();
    core_rst_n = 1'b1;
    start_job(2, 1'b1, 24, 0, 0, 32'h0003_7000, CHECK_STRICT);
    wait_core(6);
    held = 0;
    blocked = 0;
    while (mc_trn_ack[2] && held < 200) begin
      if (!mc_wr_ready[2])
        blocked++;
      held++;
      wait_core(1);
    end
    if (held < 30)
      fail($sformatf("channel 2: the abandoned phase's acknowledge fell %0d cycles after core reset", held + 6));
    if (blocked != 0)
      fail($sformatf("channel 2: mc_wr_ready low in %0d of %0d cycles with the abandoned phase's mc_trn_ack high",
                     blocked, held));
    control[2].reset_ack_hold = 8'd0;
    wait_job(2, 1000);
    start_job(2, 1'b0, 24, 0, 0, 32'h0003_7000, CHECK_STRICT);
    wait_job(2, 1000);
  endtask

  // A write to our node met by core_rst_n, which falls fall_ns after the ring_clk edge that puts the
  // header on ring_in and is held for hold_ns. The node takes the header, address and data beats at
  // the next three edges and raises its request at the fifth (REQUEST_RISE_NS). A write whose data
  // beat had not arrived when the reset fell cannot have been carried out before it, so it must be
  // answered ERROR and leave the register at its reset value. So must a write whose request was
  // still up as the reset rose. Otherwise OK is allowed too, and the reset has cleared whatever the
  // write did.
  localparam real REQUEST_RISE_NS = 20.0;
  localparam real RING_PERIOD_PS = 4000.0;

  int requests_held = 0;

  task automatic write_across_core_reset(input string name, input logic [31:0] address, input logic [31:0] data,
                                         input logic [31:0] reset_value, input logic [31:0] mask, input real fall_ns,
                                         input real hold_ns, input string where);
    logic [3:0]  tag;
    logic [31:0] value;
    logic        error_only;
    logic        held;
    logic        response_seen;
    real         release_ps;
    real         response_ps;
    int          status_code;
    string       what;
    what = $sformatf("%s write of %08h met by core_rst_n low for %0.1f ns from %s", name, data, hold_ns, where);

    @(posedge ring_clk);
    #1.0;
    tag = u_ring_master.spare_tag();
    u_ring_master.send_request(1'b1, address, data, tag);
    fork
      begin
        @(posedge ring_clk);
        #(fall_ns);
        core_rst_n = 1'b0;
        #(hold_ns);
        core_rst_n = 1'b1;
        release_ps = now_ps();
      end
      begin
        while (!ring_out_valid && !u_ring_master.requests[tag].answered)
          @(ring_out_valid or posedge ring_clk);
        response_seen = ring_out_valid;
        response_ps = now_ps();
      end
      u_ring_master.wait_response(tag, value, status_code);
    join

    // Nothing else is on the ring, so the response starts on ring_out one ring_clk cycle after the
    // node drops its request
    held = response_seen && fall_ns > REQUEST_RISE_NS && release_ps < response_ps - RING_PERIOD_PS;
    if (held) begin
      requests_held++;
      what = {what, ", its request still up as core_rst_n rose"};
    end
    error_only = fall_ns < 12.0 || held;
    if (status_code != RING_ERROR && (error_only || status_code != RING_OK))
      fail($sformatf("ring: %s: status %0d, expected ERROR%s", what, status_code, pick(error_only, "", " or OK")));
    else if (!error_only)
      note($sformatf("%s: status %0d", what, status_code));

    // The ring side may answer ERROR for about three cycles after the release
    repeat (6) @(posedge ring_clk);
    ring_read(address, value);
    if ((value & mask) != (reset_value & mask))
      fail($sformatf("%s reads %08h after a %s, expected its reset value %08h", name, value & mask, what,
                     reset_value & mask));
    if (address == REG_SWEEP_START || address == REG_WL_START) begin
      for (int c = 0; c < CHANNELS; c++)
        if (mc_trn_busy[c])
          fail($sformatf("channel %0d: mc_trn_busy high after a %s", c, what));
    end

    // Ordinary access afterwards
    ring_write(REG_SCRATCH, data ^ 32'h5a5a_0000);
    ring_check(REG_SCRATCH, data ^ 32'h5a5a_0000, '1, $sformatf("SCRATCH after a %s", what));
  endtask

  // core_rst_n against ring writes, from before the header to the wait for the response, held two
  // to five ring_clk cycles
  task automatic test_ring_core_reset();
    watchdog_ns = 40000.0;

    // Before the header
    write_across_core_reset("SWEEP_CFG", REG_SWEEP_CFG, 32'h0487_b9ed, 32'h0100_1040, 32'h01ff_ff7f, 2.2, 18.8,
                            "before its header");
    write_across_core_reset("SCRATCH", REG_SCRATCH, 32'h0bad_0001, 32'h0, '1, 2.2, 8.5, "before its header");
    write_across_core_reset("SCRATCH", REG_SCRATCH, 32'h0bad_0002, 32'h0, '1, 3.5, 8.1, "before its header");

    // During the address and data beats
    write_across_core_reset("SCRATCH", REG_SCRATCH, 32'h0bad_0003, 32'h0, '1, 6.2, 12.0, "before its address beat");
    write_across_core_reset("SWEEP_TAPS", REG_SWEEP_TAPS, 32'h0000_2a15, 32'h0000_3f00, 32'h0000_3f3f, 10.2, 10.0,
                            "before its data beat");

    // While the response is awaited
    write_across_core_reset("SCRATCH", REG_SCRATCH, 32'h0bad_0004, 32'h0, '1, 14.2, 8.5, "after its data beat");
    write_across_core_reset("SCRATCH", REG_SCRATCH, 32'h0bad_0005, 32'h0, '1, 22.2, 18.8,
                            "two cycles after its data beat");
    write_across_core_reset("SWEEP_CFG", REG_SWEEP_CFG, 32'h0040_0820, 32'h0100_1040, 32'h01ff_ff7f, 30.2, 8.5,
                            "four cycles after its data beat");

    // Request up across the release. The node drops its request two to three ring_clk cycles after
    // core_rst_n falls, so only a reset just over two cycles long that falls just after the request
    // rises still meets it as core_rst_n rises. Which placements do so depends on the core_clk phase,
    // so we sweep the fall and the length. The core side must not take the request, which it would
    // if it trusted its request synchronizer before the synchronizer had refilled.
    requests_held = 0;
    for (int fall = 0; fall < 6; fall++)
      for (int length = 0; length < 3; length++)
        write_across_core_reset("SCRATCH", REG_SCRATCH, 32'h0bad_0100 + 32'(4 * fall + length), 32'h0, '1,
                                REQUEST_RISE_NS + 0.2 + 1.1 * fall, 8.0 + 0.9 * length,
                                $sformatf("%0.1f ns after its request rose", 0.2 + 1.1 * fall));
    if (requests_held == 0)
      fail("ring: no core reset met a write request that was still up as core_rst_n rose");
    else
      note($sformatf("%0d core resets met a write request that was still up as core_rst_n rose", requests_held));

    // Training starts, which must not begin after the reset
    write_across_core_reset("SWEEP_START", REG_SWEEP_START, 32'h0000_0001, 32'h0, '1, 2.2, 18.8, "before its header");
    ring_check(REG_SWEEP_STATUS, 32'h0, 32'h3fff, "SWEEP_STATUS after a SWEEP_START write met by a core reset");
    write_across_core_reset("WL_START", REG_WL_START, 32'h0000_0002, 32'h0, '1, 2.2, 8.5, "before its header");
    ring_check(REG_SWEEP_STATUS, 32'h0, 32'h3fff, "SWEEP_STATUS after a WL_START write met by a core reset");
  endtask

  // A pattern read that waits for an engine is lost to ring_rst_n, and the next request, a SCRATCH
  // write, must be answered for itself
  task automatic test_ring_reset_lost();
    logic [255:0] entry;
    logic [31:0]  value;
    int           status_code;
    watchdog_ns = 40000.0;

    for (int s = 0; s < 8; s++)
      entry[32*s +: 32] = 32'(next_random(test_random));
    write_pattern_entry(2, entry);

    // User-pattern sweeps hold both engines and stores
    for (int c = 0; c < 2; c++)
      for (int g = 0; g < 2; g++)
        random_eyes(c, g, 0, 1, 2, 3);
    configure_sweep(8, 16, 64, 0, 3);
    start_sweep(4'h3, 1'b1);
    ring_check(REG_SWEEP_STATUS, 32'h3000, 32'h3000, "engine busy bits before the pattern read");

    u_ring_master.send_request(1'b0, pattern_address(2, 1), 32'h0, 4'd7);
    repeat (40) @(posedge ring_clk);
    if (u_ring_master.requests[7].answered)
      fail("ring: the pattern read was answered before the ring reset, so it was not waiting for an engine");

    // Two cycles of ring reset lose the read, and the write goes out in the fourth cycle after it
    #1.6;
    ring_rst_n = 1'b0;
    @(posedge ring_clk);
    mid_ring();
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    #1.0;
    u_ring_master.send_request(1'b1, REG_SCRATCH, 32'h3c3c_0077, 4'd3);
    u_ring_master.wait_response(4'd3, value, status_code);
    if (!(status_code == RING_OK || status_code == RING_BUSY) || value != 32'h0)
      fail($sformatf("ring: SCRATCH write after a ring reset answered with status %0d data %08h, expected OK or BUSY",
                     status_code, value));

    // The ring master fails any later answer with tag 7
    expect_sweep_end(4'h3, 4'h0, 8000);
    repeat (20) @(posedge ring_clk);
    if (status_code == RING_OK)
      ring_check(REG_SCRATCH, 32'h3c3c_0077, '1, "SCRATCH after its write was answered OK");
    else if (status_code == RING_BUSY)
      ring_check(REG_SCRATCH, 32'h0, '1, "SCRATCH after its write was answered BUSY");
    ring_write(REG_SCRATCH, 32'h3c3c_0078);
    ring_check(REG_SCRATCH, 32'h3c3c_0078, '1, "SCRATCH");
    check_pattern_entry(2);
  endtask

  // Every group of every channel drifts past the tolerance within gap-free bursts, once each way.
  // From anywhere in the start band a drift of 2.2 cycles leaves the band by more than the tolerance.
  // Both groups of a channel go the same way by different amounts at different rates, so that they
  // stay close enough to pair. Each group reports the event of its direction and nothing else, and
  // every word delivered is one that the DRAM returned for an outstanding read, in both halves.
  task automatic drift_past_tolerance();
    int p;
    int drift [CHANNELS][2];
    int lost_before [CHANNELS];
    int repeated_before [CHANNELS];
    p = int'(period_ps);
    drift = '{'{int'(2.3 * real'(p)), int'(2.3 * real'(p))}, '{-int'(2.3 * real'(p)), -int'(2.3 * real'(p))},
              '{int'(2.5 * real'(p)), int'(2.2 * real'(p))}, '{-int'(2.2 * real'(p)), -int'(2.5 * real'(p))}};
    for (int c = 0; c < CHANNELS; c++) begin
      rclk_center[c][0] = c * p / 5;
      rclk_center[c][1] = c * p / 5 + p / 16;
      rclk_slew[c][0] = 3000 + 200 * c;
      rclk_slew[c][1] = 3600 - 200 * c;
    end
    restart_groups(4'hf);
    for (int c = 0; c < CHANNELS; c++)
      clear_status(c);

    for (int direction = 0; direction < 2; direction++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        lost_before[c] = int'(mc_status[c].lost);
        repeated_before[c] = int'(mc_status[c].repeated);
        for (int g = 0; g < 2; g++)
          rclk_center[c][g] += direction == 0 ? drift[c][g] : -drift[c][g];
        start_job(c, 1'b0, 1200, 0, 0, 32'h000f_0000 + 32'h1000 * 32'(c) + 32'h800 * 32'(direction), CHECK_LOOSE);
      end
      wait_jobs(4'hf, 4000);
      for (int c = 0; c < CHANNELS; c++) begin
        logic [8:0] events;
        events = '0;
        for (int g = 0; g < 2; g++)
          events |= 9'(1 << ((drift[c][g] > 0) == (direction == 0) ? underrun_bit(g) : overrun_bit(g)));
        check_status_bits(c, events, 9'h03c & ~events);
        note($sformatf("channel %0d: %0d of 1200 words lost and %0d repeated as the groups drifted %s", c,
                       int'(mc_status[c].lost) - lost_before[c], int'(mc_status[c].repeated) - repeated_before[c],
                       pick(direction == 0, "away", "back")));
        clear_status(c);
      end

      // The channel reads cleanly once the drift has stopped
      for (int c = 0; c < CHANNELS; c++)
        start_job(c, 1'b0, 64, 16, 2, 32'h000f_4000 + 32'h1000 * 32'(c) + 32'h100 * 32'(direction), CHECK_STRICT);
      wait_jobs(4'hf, 2000);
    end
  endtask

  // DR-1: the elastic buffer start, and wander within and beyond one cycle
  task automatic test_start_phase();
    int p;
    int drift;
    watchdog_ns = 60000.0;
    p = int'(period_ps);

    for (int step = 0; step < 8; step++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        rclk_center[c][0] = (step * p / 8 + c * p / 32) % p;
        rclk_center[c][1] = (step * p / 8 + p / 2 + c * p / 32 + p / 64) % p;
      end
      restart_groups(4'hf);
      for (int c = 0; c < CHANNELS; c++)
        start_job(c, 1'b0, 24, 0, 0, 32'h0004_0000 + 32'h1000 * 32'(c) + 32'h100 * 32'(step), CHECK_STRICT);
      wait_jobs(4'hf, 1000);
    end
    for (int c = 0; c < CHANNELS; c++)
      clear_status(c);

    // Channels 0 and 1 move one cycle within a gap-free burst; 2 and 3 move well beyond it
    for (int g = 0; g < 2; g++) begin
      rclk_slew[0][g] = 700;
      rclk_slew[1][g] = 700;
      rclk_center[0][g] += int'(0.95 * real'(p));
      rclk_center[1][g] -= int'(0.95 * real'(p));
    end
    rclk_slew[2][0] = 2000;
    rclk_center[2][0] += int'(2.6 * real'(p));
    rclk_slew[3][1] = 4500;
    rclk_center[3][1] -= int'(5.5 * real'(p));
    start_job(0, 1'b0, 1300, 0, 0, 32'h0004_8000, CHECK_STRICT);
    start_job(1, 1'b0, 1300, 0, 0, 32'h0004_9000, CHECK_STRICT);
    start_job(2, 1'b0, 1300, 0, 0, 32'h0004_a000, CHECK_LOOSE);
    start_job(3, 1'b0, 1300, 0, 0, 32'h0004_b000, CHECK_LOOSE);
    wait_jobs(4'hf, 4000);
    check_status_bits(0, 9'h000, 9'h03c);
    check_status_bits(1, 9'h000, 9'h03c);

    // A group that drifts past the tolerance reports only the event of its direction
    check_status_bits(2, 9'(1 << underrun_bit(0)),
                      9'(1 << overrun_bit(0) | 1 << overrun_bit(1) | 1 << underrun_bit(1)));
    check_status_bits(3, 9'(1 << overrun_bit(1)),
                      9'(1 << underrun_bit(1) | 1 << overrun_bit(0) | 1 << underrun_bit(0)));

    // Groups that far apart overflow the deskew queues, so the PHY restarts them
    rclk_center[2][0] -= int'(2.6 * real'(p));
    rclk_center[3][1] += int'(5.5 * real'(p));
    restart_groups(4'hc);
    for (int c = 0; c < CHANNELS; c++)
      clear_status(c);
    for (int c = 0; c < CHANNELS; c++)
      start_job(c, 1'b0, 64, 16, 2, 32'h0004_c000 + 32'h100 * 32'(c), CHECK_STRICT);
    wait_jobs(4'hf, 1000);

    // Channels 0 and 1 back the other way, then two cycles with idle entries between bursts
    for (int g = 0; g < 2; g++) begin
      rclk_center[0][g] -= int'(0.95 * real'(p));
      rclk_center[1][g] += int'(0.95 * real'(p));
    end
    start_job(0, 1'b0, 1300, 0, 0, 32'h0004_d000, CHECK_STRICT);
    start_job(1, 1'b0, 1300, 0, 0, 32'h0004_e000, CHECK_STRICT);
    wait_jobs(4'h3, 4000);
    for (int g = 0; g < 2; g++) begin
      rclk_slew[0][g] = 1500;
      rclk_slew[1][g] = 1500;
      rclk_center[0][g] += int'(1.9 * real'(p));
      rclk_center[1][g] -= int'(1.9 * real'(p));
    end
    start_job(0, 1'b0, 1300, 100, 4, 32'h0005_0000, CHECK_STRICT);
    start_job(1, 1'b0, 1300, 100, 4, 32'h0005_1000, CHECK_STRICT);
    wait_jobs(4'h3, 4000);
    check_status_bits(0, 9'h000, 9'h03c);
    check_status_bits(1, 9'h000, 9'h03c);

    // Bursts of five with one idle entry repeat every six cycles, so every idle entry lands in the
    // same buffer entry. Each group drifts over two cycles late, then back, at all six alignments,
    // and every slip has to happen at that one entry.
    for (int c = 0; c < CHANNELS; c++)
      for (int g = 0; g < 2; g++) begin
        rclk_center[c][g] = c * p / 5 + g * p / 7;
        rclk_slew[c][g] = 4000;
      end
    restart_groups(4'hf);
    for (int c = 0; c < CHANNELS; c++)
      clear_status(c);
    for (int alignment = 0; alignment < 6; alignment++) begin
      for (int direction = 0; direction < 2; direction++) begin
        drift = direction == 0 ? int'(2.2 * real'(p)) : -int'(2.2 * real'(p));
        while (core_cycle % 6 != alignment)
          @(posedge core_clk);
        #0.1;
        for (int c = 0; c < CHANNELS; c++) begin
          rclk_center[c][0] += drift;
          rclk_center[c][1] += drift;
          start_job(c, 1'b0, 420, 5, 1, 32'h000d_0000 + 32'h1000 * 32'(c) + 32'h100 * 32'(2 * alignment + direction),
                    CHECK_STRICT);
        end
        wait_jobs(4'hf, 2000);
      end
    end
    for (int c = 0; c < CHANNELS; c++)
      check_status_bits(c, 9'h000, 9'h03c);

    drift_past_tolerance();
  endtask

  // DR-2: the groups of a channel at opposite ends of the residency band; realignment after a group reset
  task automatic test_deskew();
    int p;
    int side [CHANNELS];
    int arrangement;
    int ahead;
    watchdog_ns = 60000.0;
    p = int'(period_ps);
    side = '{1, -1, 1, -1};

    rclk_center[0][0] = p / 20;
    rclk_center[0][1] = p - p / 20;
    rclk_center[1][0] = p - p / 20;
    rclk_center[1][1] = p / 20;
    rclk_center[2][0] = p * 3 / 10;
    rclk_center[2][1] = p * 8 / 10;
    rclk_center[3][0] = p * 6 / 10;
    rclk_center[3][1] = p / 10;
    restart_groups(4'hf);
    for (int c = 0; c < CHANNELS; c++)
      clear_status(c);

    // Back to back, each pair of groups drifting apart by almost two cycles
    for (int c = 0; c < CHANNELS; c++) begin
      rclk_center[c][0] -= side[c] * int'(0.95 * real'(p));
      rclk_center[c][1] += side[c] * int'(0.95 * real'(p));
      start_job(c, 1'b0, 1400, 0, 0, 32'h0006_0000 + 32'h1000 * 32'(c), CHECK_STRICT);
    end
    wait_jobs(4'hf, 4000);
    for (int c = 0; c < CHANNELS; c++)
      check_status_bits(c, 9'h000, 9'h03c);

    // Once the readers recentre, groups almost three cycles apart would overflow the deskew queues
    for (int c = 0; c < CHANNELS; c++) begin
      rclk_center[c][0] += side[c] * int'(0.95 * real'(p));
      rclk_center[c][1] -= side[c] * int'(0.95 * real'(p));
    end
    restart_groups(4'hf);
    for (int c = 0; c < CHANNELS; c++)
      start_job(c, 1'b0, 400, 64, 2, 32'h0006_8000 + 32'h1000 * 32'(c), CHECK_STRICT);
    wait_jobs(4'hf, 2000);

    // A group reset in a continuous stream: deskew realigns once traffic pauses
    for (int c = 0; c < CHANNELS; c++)
      clear_status(c);
    start_job(0, 1'b0, 900, 0, 0, 32'h0007_0000, CHECK_LOSSY);
    start_job(1, 1'b0, 900, 0, 0, 32'h0007_1000, CHECK_STRICT);
    start_job(2, 1'b0, 900, 0, 0, 32'h0007_2000, CHECK_LOSSY);
    start_job(3, 1'b0, 900, 0, 0, 32'h0007_3000, CHECK_STRICT);
    wait_core(200);
    mid_core();
    rclk_rst_n[0][0] = 1'b0;
    rclk_rst_n[2][1] = 1'b0;
    wait_core(60);
    mid_core();
    rclk_rst_n[0][0] = 1'b1;
    rclk_rst_n[2][1] = 1'b1;
    wait_jobs(4'hf, 4000);
    wait_core(20);
    start_job(0, 1'b0, 300, 50, 3, 32'h0007_8000, CHECK_STRICT);
    start_job(2, 1'b0, 300, 50, 3, 32'h0007_9000, CHECK_STRICT);
    wait_jobs(4'h5, 2000);
    check_status_bits(0, 9'(1 << STATUS_GRP_RESET_A | 1 << STATUS_REALIGN), 9'h000);
    check_status_bits(2, 9'(1 << (STATUS_GRP_RESET_A + 1) | 1 << STATUS_REALIGN), 9'h000);

    // An rclk edge that falls before the core edge puts its group one word ahead, so each channel
    // in turn has a, then b, one and two words ahead, and the leading group's queue fills and drains
    for (int round = 0; round < 4; round++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        arrangement = (round + c) % 4;
        ahead = arrangement / 2;
        rclk_center[c][ahead] = p / 4 - (arrangement % 2 + 1) * p;
        rclk_center[c][1 - ahead] = p / 2;
      end
      restart_groups(4'hf);
      for (int c = 0; c < CHANNELS; c++)
        start_job(c, 1'b0, 180, 20 + 5 * c, 1 + round, 32'h000c_0000 + 32'h1000 * 32'(c) + 32'h100 * 32'(round),
                  CHECK_STRICT);
      wait_jobs(4'hf, 2000);
    end
    for (int c = 0; c < CHANNELS; c++)
      check_status_bits(c, 9'h000, 9'h03c);
  endtask

  // DR-3: rclk_a_rst_n in mid-burst and in mid-sweep, with a read in the first cycle after release
  task automatic test_group_reset();
    longint start;
    watchdog_ns = 60000.0;
    for (int c = 0; c < CHANNELS; c++)
      clear_status(c);

    start_job(1, 1'b0, 260, 0, 0, 32'h0008_0000, CHECK_LOSSY);
    start_job(0, 1'b0, 400, 0, 0, 32'h0008_1000, CHECK_STRICT);
    wait_core(120);
    mid_core();
    rclk_rst_n[1][0] = 1'b0;
    ring_check(partition_address(1, R_LIVE), 32'h1, 32'h7, "LIVE with group a in reset");
    wait_jobs(4'h3, 2000);
    wait_core(10);
    mid_core();
    rclk_rst_n[1][0] = 1'b1;
    start_job(1, 1'b0, 1, 0, 0, 32'h0008_2000, CHECK_STRICT);
    wait_job(1, 200);
    start_job(1, 1'b0, 64, 16, 2, 32'h0008_2100, CHECK_STRICT);
    wait_job(1, 1000);
    check_status_bits(1, 9'h001, 9'h000);
    clear_status(1);

    // Mid-sweep: the sweep ends with ERROR and frees its engine
    configure_sweep(16, 16, 32, 0, 15);
    start_sweep(4'h4, 1'b0);
    wait_read_phase(2, 2000);
    ring_check(partition_address(2, R_LIVE), 32'h1c, 32'h1f, "LIVE during a sweep");
    wait_core(150);
    mid_core();
    rclk_rst_n[2][0] = 1'b0;
    expect_sweep_end(4'h4, 4'h4, 4000);
    ring_check(REG_SWEEP_STATUS, 32'h0, 32'h3000, "engine busy after the failed sweep");
    check_status_bits(2, 9'(1 << STATUS_TRN_ERROR | 1 << STATUS_GRP_RESET_A), 9'h000);
    if (phy_status[2][1].taps_seen[2])
      check_eye_tap(2, 1, 0, 1'b0);
    wait_core(10);
    mid_core();
    rclk_rst_n[2][0] = 1'b1;
    start_job(2, 1'b0, 1, 0, 0, 32'h0008_3000, CHECK_STRICT);
    wait_job(2, 200);
    clear_status(2);

    configure_sweep(16, 16, 16, 0, 1);
    start_sweep(4'h4, 1'b0);
    expect_sweep_end(4'h4, 4'h0, 4000);
    check_eye_tap(2, 0, 1, 1'b0);

    // A sweep asked for while a group is in reset ends at once with an error
    mid_core();
    rclk_rst_n[3][1] = 1'b0;
    wait_core(10);
    start_sweep(4'h8, 1'b0);
    expect_sweep_end(4'h8, 4'h8, 2000);
    mid_core();
    rclk_rst_n[3][1] = 1'b1;
    wait_core(40);
    start_job(3, 1'b0, 32, 0, 0, 32'h0008_4000, CHECK_STRICT);
    wait_job(3, 1000);

    // A group reset while the read phase waits for the controller's acknowledge
    for (int c = 0; c < CHANNELS; c++)
      clear_status(c);
    control[3].ack_delay = 8'd60;
    start_sweep(4'h8, 1'b0);
    start = core_cycle;
    while (!(mc_trn_busy[3] && !mc_trn_write[3]) && core_cycle - start < 2000)
      @(posedge core_clk);
    wait_core(10);
    if (!mc_trn_busy[3] || mc_trn_write[3] || mc_status[3].acked)
      fail("channel 3: no read phase waiting for its acknowledge at the group reset");
    mid_core();
    rclk_rst_n[3][0] = 1'b0;
    expect_sweep_end(4'h8, 4'h8, 4000);
    control[3].ack_delay = 8'd2;
    mid_core();
    rclk_rst_n[3][0] = 1'b1;
    check_status_bits(3, 9'(1 << STATUS_TRN_ERROR | 1 << STATUS_GRP_RESET_A), 9'h000);

    // Write leveling ends with an error when a group resets during it
    for (int g = 0; g < 2; g++) begin
      wl_threshold[1][g] = 30;
      phy_clear[1][g]++;
    end
    leveling[1] = 1'b1;
    ring_write(REG_SWEEP_STATUS, 32'hff0);
    wait_core(2);
    ring_write(REG_WL_START, 32'h2);
    start = core_cycle;
    while (phy_status[1][0].steps_up < 3 && core_cycle - start < 2000)
      @(posedge core_clk);
    mid_core();
    rclk_rst_n[1][1] = 1'b0;
    expect_sweep_end(4'h2, 4'h2, 4000);
    leveling[1] = 1'b0;
    mid_core();
    rclk_rst_n[1][1] = 1'b1;
    check_status_bits(1, 9'(1 << STATUS_TRN_ERROR | 1 << (STATUS_GRP_RESET_A + 1)), 9'h000);
    wait_core(40);
    start_job(1, 1'b0, 32, 0, 0, 32'h0008_5000, CHECK_STRICT);
    wait_job(1, 1000);
  endtask

  // DR-4: ordinary reads outstanding as a sweep starts, training reads in flight as it ends
  task automatic test_handoff();
    watchdog_ns = 60000.0;
    for (int c = 0; c < 2; c++)
      for (int g = 0; g < 2; g++)
        random_eyes(c, g, 0, 0, 1, 5);
    configure_sweep(16, 16, 32, 0, 7);
    control[1].ack_delay = 8'd40;

    start_job(0, 1'b0, 3000, 500, 1, 32'h0009_0000, CHECK_STRICT);
    start_job(1, 1'b1, 2500, 0, 0, 32'h0009_8000, CHECK_STRICT);
    start_job(2, 1'b0, 2000, 0, 0, 32'h000a_0000, CHECK_STRICT);
    wait_core(300);
    start_sweep(4'h3, 1'b0);
    expect_sweep_end(4'h3, 4'h0, 20000);
    wait_jobs(4'h7, 20000);
    if (mc_status[0].delivered != 32'd3000)
      fail($sformatf("channel 0: %0d words delivered of 3000", mc_status[0].delivered));
    for (int c = 0; c < 2; c++)
      for (int g = 0; g < 2; g++) begin
        check_eye_tap(c, g, 1, 1'b0);
        check_eye_tap(c, g, 4, 1'b0);
      end
    start_job(1, 1'b0, 200, 0, 0, 32'h0009_8000, CHECK_STRICT);
    wait_job(1, 1000);
    control[1].ack_delay = 8'd2;
  endtask

  // DR-5: a user-pattern sweep with read gaps of every length, and pattern writes refused meanwhile
  task automatic test_user_pattern();
    logic [255:0] entry;
    watchdog_ns = 80000.0;
    for (int e = 0; e < 12; e++) begin
      for (int s = 0; s < 8; s++)
        entry[32*s +: 32] = 32'(next_random(test_random));
      write_pattern_entry(e, entry);
    end
    check_pattern_entry(0);
    check_pattern_entry(11);

    random_eyes(0, 0, 28, 29, 30, 31);
    random_eyes(0, 1, 28, 29, 30, 31);
    control[0].training_gaps = 8'd12;
    configure_sweep(12, 16, 64, 27, 31);
    start_sweep(4'h1, 1'b1);
    wait_read_phase(0, 2000);
    entry = ~user_pattern[3];
    ring_write(pattern_address(3, 7), entry[255:224], RING_BUSY);
    ring_check(pattern_address(5, 2), user_pattern[5][95:64], '1, "pattern entry 5 during a user-pattern sweep");
    expect_sweep_end(4'h1, 4'h0, 20000);
    control[0].training_gaps = 8'd0;
    check_pattern_entry(3);
    for (int tap = 27; tap <= 31; tap++)
      check_eye_tap(0, 0, tap, 1'b0);
    check_eye_tap(0, 1, 27, 1'b0);
    check_eye_tap(0, 1, 30, 1'b0);

    // Entry 3 is intact in both stores: one user-pattern sweep on each engine
    random_eyes(1, 0, 28, 29, 30, 31);
    random_eyes(1, 1, 28, 29, 30, 31);
    configure_sweep(12, 16, 64, 30, 30);
    start_sweep(4'h3, 1'b1);
    expect_sweep_end(4'h3, 4'h0, 8000);
    for (int c = 0; c < 2; c++)
      for (int g = 0; g < 2; g++)
        check_eye_tap(c, g, 30, 1'b0);
  endtask

  // DR-12: mc_rd_ready low with a word due drops it and counts it
  task automatic test_drops();
    watchdog_ns = 40000.0;
    for (int c = 0; c < CHANNELS; c++)
      clear_status(c);

    control[0].ready_low_after = 16'd40;
    control[0].ready_low_cycles = 8'd5;
    control[1].ready_low_after = 16'd64;
    control[1].ready_low_cycles = 8'd8;
    control[2].ready_low_after = 16'd10;
    control[2].ready_low_cycles = 8'd1;
    start_job(0, 1'b0, 100, 0, 0, 32'h000b_0000, CHECK_STRICT);
    start_job(1, 1'b0, 64, 0, 0, 32'h000b_1000, CHECK_STRICT);
    start_job(2, 1'b0, 50, 0, 0, 32'h000b_2000, CHECK_STRICT);
    start_job(3, 1'b0, 50, 0, 0, 32'h000b_3000, CHECK_STRICT);
    wait_jobs(4'hf, 2000);
    wait_core(20);

    if (mc_status[0].dropped != 32'd5 || mc_status[1].dropped != 32'd0 || mc_status[2].dropped != 32'd1)
      fail($sformatf("words offered with mc_rd_ready low: %0d, %0d, %0d on channels 0 to 2, expected 5, 0, 1",
                     mc_status[0].dropped, mc_status[1].dropped, mc_status[2].dropped));
    ring_check(partition_address(0, R_DROP_COUNT), 32'd5, 32'hffff, "DROP_COUNT of channel 0");
    ring_check(partition_address(1, R_DROP_COUNT), 32'd0, 32'hffff, "DROP_COUNT of channel 1");
    ring_check(partition_address(2, R_DROP_COUNT), 32'd1, 32'hffff, "DROP_COUNT of channel 2");
    ring_check(partition_address(3, R_DROP_COUNT), 32'd0, 32'hffff, "DROP_COUNT of channel 3");
    check_status_bits(0, 9'(1 << STATUS_RD_DROP), 9'h000);
    check_status_bits(1, 9'h000, 9'(1 << STATUS_RD_DROP));
    check_status_bits(2, 9'(1 << STATUS_RD_DROP), 9'h000);
    check_status_bits(3, 9'h000, 9'(1 << STATUS_RD_DROP));

    // Any write clears DROP_COUNT; RD_DROP clears by writing one
    ring_write(partition_address(0, R_DROP_COUNT), 32'h0);
    ring_check(partition_address(0, R_DROP_COUNT), 32'd0, 32'hffff, "DROP_COUNT after a write");
    ring_write(partition_address(0, R_STATUS), 32'(1 << STATUS_RD_DROP));
    check_status_bits(0, 9'h000, 9'(1 << STATUS_RD_DROP));

    // And counting starts again from zero
    control[0].ready_low_cycles = 8'd3;
    start_job(0, 1'b0, 100, 0, 0, 32'h000b_4000, CHECK_STRICT);
    wait_job(0, 1000);
    wait_core(20);
    ring_check(partition_address(0, R_DROP_COUNT), 32'd3, 32'hffff, "DROP_COUNT of channel 0 after clearing");
    for (int c = 0; c < 3; c++)
      control[c].ready_low_after = 16'd0;
  endtask


  // Back-to-back pattern writes and training reads, with patterns shorter than the pattern queue
  // and a full one, each with lanes that fail on chosen words
  task automatic test_trn_back_to_back();
    logic [255:0] entry;
    int           lengths [CHANNELS];
    watchdog_ns = 60000.0;
    lengths = '{1, 2, 3, 64};
    for (int e = 0; e < 3; e++) begin
      for (int s = 0; s < 8; s++)
        entry[32*s +: 32] = 32'(next_random(test_random));
      write_pattern_entry(e, entry);
    end

    for (int c = 0; c < CHANNELS; c++) begin
      open_eyes(c, 0);
      open_eyes(c, 1);
      eye_high[c][0][11 + c] = 6'd21;
      control[c].ack_delay = 8'd0;
    end
    word_errors[0][0][5] = 64'h1;
    word_errors[0][1][37] = 64'h1;
    word_errors[1][0][36] = 64'h2;
    word_errors[1][1][0] = 64'h3;
    word_errors[2][0][31] = 64'h4;
    word_errors[2][1][16] = 64'h5;
    word_errors[3][0][2] = 64'h8000_0000_0000_0001;
    word_errors[3][1][35] = 64'h0000_0100_0010_0000;

    // Channels 0 and 1 take both engines; 2 and 3 wait for them with their own settings
    configure_sweep(1, 16, 16, 20, 22);
    start_sweep(4'h1, 1'b0);
    configure_sweep(2, 16, 32, 20, 22);
    start_sweep(4'h2, 1'b0, 1'b0);
    configure_sweep(3, 16, 48, 20, 22);
    start_sweep(4'h4, 1'b1, 1'b0);
    configure_sweep(64, 16, 128, 20, 22);
    start_sweep(4'h8, 1'b0, 1'b0);
    expect_sweep_end(4'hf, 4'h0, 12000);

    for (int c = 0; c < CHANNELS; c++) begin
      if (mc_status[c].write_span != 32'(lengths[c] - 1))
        fail($sformatf("channel %0d: %0d pattern writes took %0d edges, expected back to back", c, lengths[c],
                       mc_status[c].write_span + 1));
      if (mc_status[c].read_gaps != 0)
        fail($sformatf("channel %0d: %0d gaps in the training read stream", c, mc_status[c].read_gaps));
      note($sformatf("channel %0d: write path opened %0d edges into the write phase", c,
                     mc_status[c].write_open_wait));
      check_sweep_taps(c, 20, 22);
      control[c].ack_delay = 8'd2;
    end
    clear_word_errors();
  endtask

  // Training reads with gaps of 1 to 3 cycles between bursts of 1 to 7, and pattern writes with
  // gaps too. Open eyes count 0 at every tap; lanes that fail on chosen words count exactly.
  task automatic test_trn_gaps();
    logic [255:0] entry;
    int           gaps [CHANNELS];
    watchdog_ns = 80000.0;
    gaps = '{3, 3, 1, 2};
    for (int e = 0; e < 8; e++) begin
      for (int s = 0; s < 8; s++)
        entry[32*s +: 32] = 32'(next_random(test_random));
      write_pattern_entry(e, entry);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      open_eyes(c, 0);
      open_eyes(c, 1);
      control[c].training_gaps = 8'(gaps[c]);
      control[c].write_gaps = 8'(gaps[c]);
    end
    word_errors[0][0][9] = 64'h08;
    word_errors[0][1][37] = 64'h21;
    eye_high[0][0][30] = 6'd5;
    word_errors[2][1][20] = 64'hff;
    word_errors[3][0][33] = 64'h80;

    configure_sweep(8, 16, 64, 0, 7);
    start_sweep(4'h1, 1'b0);
    start_sweep(4'h2, 1'b1, 1'b0);
    configure_sweep(8, 16, 64, 60, 63);
    start_sweep(4'h4, 1'b0, 1'b0);
    start_sweep(4'h8, 1'b1, 1'b0);
    expect_sweep_end(4'hf, 4'h0, 20000);

    for (int c = 0; c < CHANNELS; c++) begin
      if (mc_status[c].read_gaps == 0)
        fail($sformatf("channel %0d: the training reads had no gaps", c));
      if (mc_status[c].write_span < 32'd8)
        fail($sformatf("channel %0d: the pattern writes had no gaps", c));
      check_sweep_taps(c, channel_first[c], channel_last[c]);
      control[c].training_gaps = 8'd0;
      control[c].write_gaps = 8'd0;
    end
    clear_word_errors();
  endtask

  // Group resets that end a sweep at set points of each phase, each followed by a sweep that must
  // start again from word 0 in both phases
  task automatic abort_at(input int c, input int g, input int point);
    longint tap_loaded;
    case (point)
      // Write phase, with the preload under way and the acknowledge still to come
      0: begin
        wait_busy(c, 1'b1, 4000);
        wait_core(2);
      end
      // Write phase, after three pattern writes
      1: wait_pattern_writes(c, 3, 4000);
      // Read phase, waiting for the acknowledge
      2: begin
        wait_pattern_writes(c, 1, 4000);
        control[c].ack_delay = 8'd30;
        wait_busy(c, 1'b0, 4000);
        wait_core(4);
      end
      // Read phase, as the next tap is loaded while the counts go out
      3: begin
        wait_read_phase(c, 4000);
        wait_tap_move(c, 400);
        wait_tap_move(c, 400);
      end
      // Read phase, inside a compare window
      4: begin
        wait_read_phase(c, 4000);
        wait_tap_move(c, 400);
        wait_core(16 + 12);
      end
      // Read phase, while the last tap's counts go out. A tap moves at the first count beat of
      // the tap before, so the last one's beats start one tap time after it is loaded.
      default: begin
        wait_read_phase(c, 4000);
        while (phy_dly_tap[c][0] != 6'(channel_last[c] - 1))
          wait_tap_move(c, 400);
        tap_loaded = core_cycle;
        wait_tap_move(c, 400);
        wait_core(int'(core_cycle - tap_loaded) + 4);
      end
    endcase
    if (!mc_trn_busy[c] || mc_trn_write[c] != (point < 2))
      fail($sformatf("channel %0d: not in the %s phase at abort point %0d", c, pick(point < 2, "write", "read"), point));
    mid_core();
    rclk_rst_n[c][g] = 1'b0;
    expect_sweep_end(4'(1 << c), 4'(1 << c), 4000);
    control[c].ack_delay = 8'd2;
    check_status_bits(c, 9'(1 << STATUS_TRN_ERROR | 1 << (STATUS_GRP_RESET_A + g)), 9'h000);
    wait_core(8);
    mid_core();
    rclk_rst_n[c][g] = 1'b1;
    wait_core(40);
    clear_status(c);
  endtask

  task automatic test_trn_abort();
    int points [2][5];
    watchdog_ns = 100000.0;
    points = '{'{0, 1, 4, 2, 5}, '{3, 2, 0, 1, 5}};
    for (int c = 0; c < 2; c++) begin
      open_eyes(c, 0);
      open_eyes(c, 1);
      control[c].abort_allowed = 1'b1;
      clear_status(c);
    end
    word_errors[0][0][3] = 64'h12;
    word_errors[0][1][36] = 64'h81;
    word_errors[1][0][24] = 64'h40;
    word_errors[1][1][7] = 64'h0c;
    configure_sweep(8, 16, 32, 10, 13);

    // Each round aborts channel 0 and channel 1 at their own points, then runs both to the end
    for (int round = 0; round < 5; round++) begin
      for (int c = 0; c < 2; c++)
        if (points[c][round] == 0)
          control[c].ack_delay = 8'd30;
      // The watchers start first, because a short write phase can end before the start's response
      fork
        abort_at(0, round % 2, points[0][round]);
        abort_at(1, 1 - round % 2, points[1][round]);
        start_sweep(4'h3, 1'b0);
      join
      ring_check(REG_SWEEP_STATUS, 32'h0, 32'h3000, "engine busy after the aborted sweeps");
      start_sweep(4'h3, 1'b0);
      expect_sweep_end(4'h3, 4'h0, 4000);
      check_sweep_taps(0, 10, 13);
      check_sweep_taps(1, 10, 13);
    end
    for (int c = 0; c < 2; c++)
      control[c].abort_allowed = 1'b0;
    clear_word_errors();
  endtask

  // A reset of each domain in mid-sweep, then complete sweeps with exact counts
  task automatic group_reset_in_phase(input int c, input int g, input logic write);
    if (write)
      wait_pattern_writes(c, 2, 8000);
    else begin
      wait_read_phase(c, 8000);
      wait_core(30 + 7 * c);
    end
    mid_core();
    rclk_rst_n[c][g] = 1'b0;
    wait_core(6);
    mid_core();
    rclk_rst_n[c][g] = 1'b1;
  endtask

  task automatic test_trn_resets();
    logic [31:0] value;
    watchdog_ns = 100000.0;
    for (int c = 0; c < CHANNELS; c++) begin
      open_eyes(c, 0);
      open_eyes(c, 1);
      control[c].abort_allowed = 1'b1;
      clear_status(c);
      word_errors[c][c % 2][4 * c + 1] = 64'h3 << c;
    end

    // Every group reset once, half of them in a write phase and half in a read phase
    configure_sweep(8, 16, 16, 40, 41);
    for (int round = 0; round < 2; round++) begin
      fork
        group_reset_in_phase(0, round, round == 0);
        group_reset_in_phase(1, 1 - round, round == 1);
        group_reset_in_phase(2, round, round == 1);
        group_reset_in_phase(3, 1 - round, round == 0);
        start_sweep(4'hf, 1'b0);
      join
      expect_sweep_end(4'hf, 4'hf, 8000);
      for (int c = 0; c < CHANNELS; c++)
        check_status_bits(c, 9'(1 << STATUS_TRN_ERROR), 9'h000);
      wait_core(40);
      start_sweep(4'hf, 1'b0);
      expect_sweep_end(4'hf, 4'h0, 8000);
      for (int c = 0; c < CHANNELS; c++)
        check_sweep_taps(c, 40, 41);
      for (int c = 0; c < CHANNELS; c++)
        clear_status(c);
    end

    // core_rst_n in channel 0's write phase, then in channel 2's read phase with the
    // acknowledge kept high after the release. The reset returns every setting to its default.
    for (int round = 0; round < 2; round++) begin
      configure_sweep(8, 16, 32, 8, 9);
      control[2].reset_ack_hold = 8'd24;
      fork
        start_sweep(4'h5, 1'b0);
        begin
          if (round == 0)
            wait_pattern_writes(0, 4, 4000);
          else begin
            wait_read_phase(2, 8000);
            wait_core(45);
          end
          if (!mc_trn_busy[round * 2] || mc_trn_write[round * 2] != (round == 0))
            fail($sformatf("channel %0d not in its %s phase at the core reset", round * 2,
                           pick(round == 0, "write", "read")));
          mid_core();
          core_rst_n = 1'b0;
          wait_core(3);
          mid_core();
          core_rst_n = 1'b1;
        end
      join
      wait_core(60);
      control[2].reset_ack_hold = 8'd0;
      ring_check(REG_SWEEP_STATUS, 32'h0, 32'h3fff, "SWEEP_STATUS after core reset");
      ring_check(REG_SWEEP_CFG, 32'h0100_1040, 32'h01ff_ff7f, "SWEEP_CFG after core reset");
      configure_sweep(8, 16, 32, 8, 9);
      start_sweep(4'h5, 1'b0);
      expect_sweep_end(4'h5, 4'h0, 8000);
      check_sweep_taps(0, 8, 9);
      check_sweep_taps(2, 8, 9);
    end

    // ring_rst_n in channel 3's read phase leaves the sweep running
    configure_sweep(8, 16, 32, 50, 52);
    start_sweep(4'h8, 1'b0);
    wait_read_phase(3, 8000);
    wait_core(20);
    mid_ring();
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    mid_ring();
    ring_rst_n = 1'b1;
    expect_sweep_end(4'h8, 4'h0, 8000);
    check_sweep_taps(3, 50, 52);
    ring_read(REG_ID, value);
    for (int c = 0; c < CHANNELS; c++)
      control[c].abort_allowed = 1'b0;
    clear_word_errors();
  endtask

  // The hand-off with the acknowledge raised at once, late, and held, and dropped at the first
  // edge allowed, with ordinary traffic before and after each phase. The edge rules are checked
  // by the controller models throughout.
  task automatic test_trn_handshake();
    int delays [CHANNELS];
    int extras [CHANNELS];
    watchdog_ns = 80000.0;
    delays = '{0, 60, 2, 0};
    extras = '{0, 0, 50, 20};
    for (int c = 0; c < CHANNELS; c++) begin
      // Every eye holds tap 0, where the ordinary reads run
      random_eyes(c, 0, 0, 0, 2, 5);
      random_eyes(c, 1, 0, 0, 2, 5);
      control[c].ack_delay = 8'(delays[c]);
      control[c].ack_extra = 8'(extras[c]);
    end
    configure_sweep(16, 16, 32, 1, 4);

    for (int round = 0; round < 2; round++) begin
      // Reads and writes still outstanding or on offer as mc_trn_busy rises, and more queued
      // behind the phases
      for (int c = 0; c < CHANNELS; c++)
        start_job(c, (c + round) % 2 == 1, 600, 40 + 10 * c, 1 + c, 32'h000e_0000 + 32'h1000 * 32'(c)
                  + 32'h800 * 32'(round), CHECK_STRICT);
      wait_core(30);
      start_sweep(4'hf, 1'b0);
      expect_sweep_end(4'hf, 4'h0, 20000);
      wait_jobs(4'hf, 20000);
      for (int c = 0; c < CHANNELS; c++) begin
        note($sformatf("channel %0d: write path opened %0d edges into the write phase", c,
                       mc_status[c].write_open_wait));
        check_eye_tap(c, round, 3, 1'b0);
        check_eye_tap(c, 1 - round, 4, 1'b0);
      end
      for (int c = 0; c < CHANNELS; c++) begin
        control[c].ack_delay = 8'(delays[(c + 1) % CHANNELS]);
        control[c].ack_extra = 8'(extras[(c + 1) % CHANNELS]);
      end
    end
    for (int c = 0; c < CHANNELS; c++)
      control[c] = CONTROL_DEFAULT;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    start_up();
    case (test_name)
      "workload": test_workload();
      "repair": test_repair();
      "sweep": test_sweep();
      "write_level": test_write_level();
      "ring": test_ring();
      "resets": test_resets();
      "start_phase": test_start_phase();
      "deskew": test_deskew();
      "group_reset": test_group_reset();
      "handoff": test_handoff();
      "user_pattern": test_user_pattern();
      "drops": test_drops();
      "trn_back_to_back": test_trn_back_to_back();
      "trn_gaps": test_trn_gaps();
      "trn_abort": test_trn_abort();
      "trn_resets": test_trn_resets();
      "trn_handshake": test_trn_handshake();
      "ring_core_reset": test_ring_core_reset();
      "ring_reset_lost": test_ring_reset_lost();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    wait_core(64);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    $finish;
  end

endmodule
