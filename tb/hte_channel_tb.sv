// Self-checking testbench of one hte_channel at its own ports; +test=NAME picks the run
module hte_channel_tb;
  import hte_tb_pkg::*;

  localparam longint ORIGIN_PS = 2000;
  localparam logic [1:0] PHASE_WRITE = 2'd1;
  localparam logic [1:0] PHASE_READ = 2'd2;

  // Clocks and resets
  real         period_ns = 0.833;
  longint      period_ps = 833;
  longint      core_cycle = 0;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        rclk [2];
  logic        rclk_rst_n [2];
  int          rclk_offset_ps [2];

  // Design ports
  lane_word_t  phy_rd_data [2];
  logic        phy_rd_valid [2];
  lane_word_t  phy_wr_data [2];
  logic        phy_wr_valid [2];
  logic [5:0]  phy_dly_tap [2];
  logic        phy_wl_step [2];
  logic        phy_wl_up [2];
  north_word_t mc_rd_data;
  logic        mc_rd_valid;
  logic        mc_rd_ready = 1'b1;
  north_word_t mc_wr_data = '0;
  logic        mc_wr_valid = 1'b0;
  logic        mc_wr_ready;
  logic        mc_trn_busy;
  logic        mc_trn_write;
  logic        mc_trn_ack = 1'b0;
  logic [7:0]  scan_out;
  logic [1:0]  trn_phase = 2'd0;
  logic [6:0]  trn_words = 7'd1;
  logic        trn_granted;
  logic        trn_done;
  logic        trn_error;
  lane_word_t  trn_pattern = '0;
  logic        trn_advance;
  logic [5:0]  trn_tap = 6'd0;
  logic        trn_tap_load = 1'b0;
  logic [8:0]  trn_cmp_pairs = 9'd1;
  logic        trn_cmp_start = 1'b0;
  logic        trn_cnt_valid;
  logic [31:0] trn_cnt [2];
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [5:0]  reg_addr = 6'd0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // Bench state
  logic [63:0] test_random = 64'h0c4a_77e1_5eed_0001;
  string       test_name = "counts";
  real         watchdog_ns = 20000.0;
  logic        monitors_armed = 1'b0;

  initial begin
    for (int g = 0; g < 2; g++) begin
      rclk[g] = 1'b0;
      rclk_rst_n[g] = 1'b1;
      phy_rd_data[g] = '0;
      phy_rd_valid[g] = 1'b0;
    end
    rclk_offset_ps[0] = 250;
    rclk_offset_ps[1] = 560;
  end

  // core_clk at +period_ns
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

  // Every reset asserted together, early and asynchronously
  initial begin
    #0.1;
    core_rst_n = 1'b0;
    rclk_rst_n[0] = 1'b0;
    rclk_rst_n[1] = 1'b0;
  end

  hte_channel dut (
    .rclk_a(rclk[0]),
    .rclk_a_rst_n(rclk_rst_n[0]),
    .phy_rd_data_a(phy_rd_data[0]),
    .phy_rd_valid_a(phy_rd_valid[0]),
    .phy_wr_data_a(phy_wr_data[0]),
    .phy_wr_valid_a(phy_wr_valid[0]),
    .phy_dly_tap_a(phy_dly_tap[0]),
    .phy_wl_step_a(phy_wl_step[0]),
    .phy_wl_up_a(phy_wl_up[0]),
    .rclk_b(rclk[1]),
    .rclk_b_rst_n(rclk_rst_n[1]),
    .phy_rd_data_b(phy_rd_data[1]),
    .phy_rd_valid_b(phy_rd_valid[1]),
    .phy_wr_data_b(phy_wr_data[1]),
    .phy_wr_valid_b(phy_wr_valid[1]),
    .phy_dly_tap_b(phy_dly_tap[1]),
    .phy_wl_step_b(phy_wl_step[1]),
    .phy_wl_up_b(phy_wl_up[1]),
    .mc_rd_data(mc_rd_data),
    .mc_rd_valid(mc_rd_valid),
    .mc_rd_ready(mc_rd_ready),
    .mc_wr_data(mc_wr_data),
    .mc_wr_valid(mc_wr_valid),
    .mc_wr_ready(mc_wr_ready),
    .mc_trn_busy(mc_trn_busy),
    .mc_trn_write(mc_trn_write),
    .mc_trn_ack(mc_trn_ack),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_clk(1'b0),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .trn_phase(trn_phase),
    .trn_words(trn_words),
    .trn_granted(trn_granted),
    .trn_done(trn_done),
    .trn_error(trn_error),
    .trn_pattern(trn_pattern),
    .trn_advance(trn_advance),
    .trn_tap(trn_tap),
    .trn_tap_load(trn_tap_load),
    .trn_cmp_pairs(trn_cmp_pairs),
    .trn_cmp_start(trn_cmp_start),
    .trn_cnt_valid(trn_cnt_valid),
    .trn_cnt_a(trn_cnt[0]),
    .trn_cnt_b(trn_cnt[1]),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // PHY read side. Both groups launch by rclk edge index, so that beat n of group a and beat n of
  // group b always leave together whatever the phase between the two clocks.
  longint      launch_index [2];
  longint      stream_first = 0;
  longint      stream_last = -1;
  lane_word_t  stream_word [2];
  longint      burst_first = 0;
  lane_word_t  burst [2][$];

  initial
    for (int g = 0; g < 2; g++) begin
      launch_index[g] = 0;
      stream_word[g] = '0;
    end

  for (genvar g = 0; g < 2; g++) begin : group
    longint edge_index = 0;

    initial begin
      #1;
      forever begin
        edge_index++;
        #((real'(ORIGIN_PS + edge_index * period_ps + longint'(rclk_offset_ps[g])) - now_ps()) / 1000.0);
        rclk[g] = 1'b1;
        #(real'(period_ps / 2) / 1000.0);
        rclk[g] = 1'b0;
      end
    end

    always @(posedge rclk[g]) begin
      lane_word_t next_data;
      logic       next_valid;
      launch_index[g]++;
      next_valid = 1'b0;
      next_data = ~trn_pattern;
      if (launch_index[g] >= stream_first && launch_index[g] <= stream_last) begin
        next_valid = 1'b1;
        next_data = stream_word[g];
      end else if (launch_index[g] >= burst_first && burst[g].size() > 0) begin
        next_valid = 1'b1;
        next_data = burst[g].pop_front();
      end
      #0.2;
      phy_rd_data[g] = next_data;
      phy_rd_valid[g] = next_valid;
    end
  end

  function automatic longint next_launch();
    return (launch_index[0] > launch_index[1] ? launch_index[0] : launch_index[1]) + 3;
  endfunction

  // Pattern engine: word 0 until the first advance, wrapping after trn_words words
  lane_word_t  engine_words [PATTERN_ENTRIES];
  int          engine_index = 0;
  int          advances = 0;

  always @(posedge core_clk)
    if (monitors_armed && trn_advance) begin
      engine_index = (engine_index + 1) % int'(trn_words);
      advances++;
      trn_pattern <= engine_words[engine_index];
    end

  task automatic engine_restart(input int words);
    for (int w = 0; w < words; w++)
      for (int i = 0; i < 5; i++)
        engine_words[w][64*i +: 64] = next_random(test_random);
    trn_words = 7'(words);
    engine_index = 0;
    advances = 0;
    trn_pattern = engine_words[0];
  endtask

  // Controller writes; the test says whether the accepted words become pattern words
  typedef struct {
    longint     due;
    lane_word_t data_a;
    lane_word_t data_b;
  } write_t;

  write_t      writes_due [$];
  int          writes_left = 0;
  int          writes_accepted = 0;
  logic        writes_carry_pattern = 1'b0;

  function automatic lane_word_t identity_steer(logical_word_t logical);
    return {16'h0, logical};
  endfunction

  always @(posedge core_clk) begin
    write_t entry;
    if (!core_rst_n) begin
      writes_due.delete();
    end else if (mc_wr_valid && mc_wr_ready) begin
      entry.due = core_cycle + 2;
      if (writes_carry_pattern) begin
        entry.data_a = engine_words[writes_accepted % int'(trn_words)];
        entry.data_b = entry.data_a;
      end else begin
        entry.data_a = identity_steer(mc_wr_data[287:0]);
        entry.data_b = identity_steer(mc_wr_data[575:288]);
      end
      writes_due.push_back(entry);
      writes_accepted++;
      writes_left--;
    end
    if (writes_left <= 0) begin
      mc_wr_valid <= 1'b0;
    end else if (!mc_wr_valid || mc_wr_ready) begin
      mc_wr_valid <= 1'b1;
      mc_wr_data <= random_north(test_random);
    end

    if (monitors_armed && (phy_wr_valid[0] || phy_wr_valid[1])) begin
      if (writes_due.size() == 0 || writes_due[0].due != core_cycle) begin
        fail("phy_wr_valid with no accepted write due");
      end else begin
        entry = writes_due.pop_front();
        if (!(phy_wr_valid[0] && phy_wr_valid[1]))
          fail("phy_wr_valid_a and _b differ");
        if (phy_wr_data[0] != entry.data_a || phy_wr_data[1] != entry.data_b)
          fail($sformatf("%s write on the PHY differs from the one accepted two edges before",
                         pick(writes_carry_pattern, "pattern", "ordinary")));
      end
    end
    while (writes_due.size() > 0 && writes_due[0].due <= core_cycle) begin
      void'(writes_due.pop_front());
      fail("an accepted write never reached the PHY");
    end
  end

  task automatic offer_writes(input int words, input logic pattern);
    writes_carry_pattern = pattern;
    writes_accepted = 0;
    writes_left = words;
  endtask

  // Controller reads: every word offered must be the next ordinary beat
  north_word_t reads_due [$];

  always @(posedge core_clk)
    if (monitors_armed && mc_rd_valid && mc_rd_ready) begin
      if (reads_due.size() == 0)
        fail("mc_rd_valid with no ordinary read outstanding");
      else if (mc_rd_data != reads_due.pop_front())
        fail("read word differs from the beat the PHY returned");
    end

  // Port rules around resets and training
  int   edges_after_release = 1000;
  logic ack_seen_before = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n)
      edges_after_release = 0;
    else if (edges_after_release < 1000)
      edges_after_release++;
    if (monitors_armed && edges_after_release <= 3 && (mc_wr_ready || mc_rd_valid))
      fail("mc_wr_ready or mc_rd_valid high in core reset or within three edges of its release");
    if (monitors_armed && ack_seen_before && mc_rd_valid)
      fail("mc_rd_valid high while mc_trn_ack is seen high");
    ack_seen_before = mc_trn_ack;
  end

  // Count beats: 10 in a row after each window
  logic [31:0] beats [2][10];
  int          beat_run = 0;
  int          windows_read = 0;

  always @(posedge core_clk) begin
    if (!monitors_armed) begin
      beat_run = 0;
    end else if (trn_cnt_valid) begin
      if (beat_run < 10) begin
        beats[0][beat_run] = trn_cnt[0];
        beats[1][beat_run] = trn_cnt[1];
      end
      beat_run++;
    end else if (beat_run != 0) begin
      if (beat_run != 10)
        fail($sformatf("%0d count beats in a row, expected 10", beat_run));
      windows_read++;
      beat_run = 0;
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

  task automatic start_up();
    wait_core(30);
    mid_core();
    rclk_rst_n[0] = 1'b1;
    rclk_rst_n[1] = 1'b1;
    wait_core(6);
    mid_core();
    core_rst_n = 1'b1;
    wait_core(40);
    monitors_armed = 1'b1;
  endtask

  // Register bus
  task automatic reg_read(input int address, output logic [31:0] data);
    mid_core();
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = 6'(address);
    for (int waited = 1; waited <= 5; waited++) begin
      wait_core(1);
      reg_req = 1'b0;
      if (reg_ack) begin
        data = reg_rdata;
        return;
      end
    end
    fail($sformatf("no reg_ack within 4 cycles of a read of %02h", address));
    data = '0;
  endtask

  task automatic check_live(input logic [4:0] value, input logic [4:0] mask, input string when);
    logic [31:0] data;
    reg_read(R_LIVE, data);
    if ((data[4:0] & mask) != (value & mask))
      fail($sformatf("LIVE %02h %s, expected %02h under mask %02h", data[4:0], when, value, mask));
  endtask

  // Training requests, the read stream and the compare window
  task automatic request_phase(input logic [1:0] phase, input int words);
    engine_restart(words);
    mid_core();
    trn_phase = phase;
    wait_core(1);
    if (mc_trn_busy)
      fail("mc_trn_busy high one edge after trn_phase left 0");
    wait_core(1);
    if (!mc_trn_busy || mc_trn_write != (phase == PHASE_WRITE))
      fail($sformatf("two edges after trn_phase %0d: mc_trn_busy %b, mc_trn_write %b", phase, mc_trn_busy,
                     mc_trn_write));
  endtask

  task automatic set_ack(input logic value);
    mid_core();
    mc_trn_ack = value;
  endtask

  task automatic load_tap(input logic [5:0] tap);
    mid_core();
    trn_tap = tap;
    trn_tap_load = 1'b1;
    wait_core(1);
    trn_tap_load = 1'b0;
    wait_core(1);
    if (phy_dly_tap[0] != tap || phy_dly_tap[1] != tap)
      fail($sformatf("phy_dly_tap %0d and %0d after a load of tap %0d", phy_dly_tap[0], phy_dly_tap[1], tap));
  endtask

  // The stream repeats one word per group, with a different byte on each failing lane
  task automatic stream_errors(input logic [37:0] failing_a, input logic [37:0] failing_b);
    logic [37:0] failing [2];
    failing = '{failing_a, failing_b};
    for (int g = 0; g < 2; g++) begin
      stream_word[g] = trn_pattern;
      for (int lane = 0; lane < LANES; lane++)
        if (failing[g][lane])
          stream_word[g][8*lane +: 8] ^= 8'(1 << (lane % 8)) | 8'(lane & 8'hf0);
    end
  endtask

  task automatic stream_start();
    mid_core();
    stream_first = next_launch();
    stream_last = 64'h7fff_ffff_ffff_ffff;
  endtask

  task automatic stream_stop();
    mid_core();
    stream_last = next_launch() - 1;
  endtask

  task automatic compare_window(input int pairs, input logic [37:0] failing_a, input logic [37:0] failing_b);
    logic [37:0] failing [2];
    logic [7:0]  wanted;
    logic [7:0]  seen;
    int          windows_before;
    longint      start;
    int          lane;
    failing = '{failing_a, failing_b};
    windows_before = windows_read;
    mid_core();
    trn_cmp_pairs = 9'(pairs);
    trn_cmp_start = 1'b1;
    wait_core(1);
    trn_cmp_start = 1'b0;
    start = core_cycle;
    while (windows_read == windows_before && core_cycle - start < longint'(pairs + 100))
      wait_core(1);
    if (windows_read == windows_before) begin
      fail($sformatf("no count beats within %0d cycles of a window of %0d pairs", pairs + 100, pairs));
      return;
    end
    for (int g = 0; g < 2; g++)
      for (int k = 0; k < 10; k++)
        for (int j = 0; j < 4; j++) begin
          lane = 4 * k + j;
          wanted = lane < LANES && failing[g][lane] ? (pairs > 255 ? 8'd255 : 8'(pairs)) : 8'd0;
          seen = beats[g][k][8*j +: 8];
          if (seen != wanted)
            fail($sformatf("group %s beat %0d lane %0d: count %0d, expected %0d", pick(g, "b", "a"), k, lane, seen,
                           wanted));
        end
  endtask

  // Ordinary reads once training has handed the channel back
  task automatic read_burst(input int words);
    lane_word_t word [2];
    mid_core();
    burst_first = next_launch();
    for (int n = 0; n < words; n++) begin
      for (int g = 0; g < 2; g++) begin
        for (int i = 0; i < 5; i++)
          word[g][64*i +: 64] = next_random(test_random);
        burst[g].push_back(word[g]);
      end
      reads_due.push_back({word[1][287:0], word[0][287:0]});
    end
    wait_core(words + 40);
    if (reads_due.size() != 0)
      fail($sformatf("%0d of %0d ordinary reads never offered", reads_due.size(), words));
  endtask

  // Counts of every lane of both groups, spares included, in a window under 255 pairs and in one
  // that saturates
  task automatic test_counts();
    logic [37:0] failing_a;
    logic [37:0] failing_b;

    request_phase(PHASE_READ, 1);
    wait_core(4);
    set_ack(1'b1);
    load_tap(6'd9);

    failing_a = 38'h30_0401_2301;
    failing_b = 38'h28_8040_1008;
    stream_errors(failing_a, failing_b);
    stream_start();
    wait_core(30);
    if (!trn_granted)
      fail("trn_granted low in the read phase with mc_trn_ack seen high");
    compare_window(37, failing_a, failing_b);

    failing_a = 38'h28_0208_8012;
    failing_b = 38'h1c_0012_4400;
    stream_errors(failing_a, failing_b);
    wait_core(30);
    compare_window(256, failing_a, failing_b);

    // End of the phase and the drain
    mid_core();
    trn_phase = 2'd0;
    stream_stop();
    wait_core(4);
    if (mc_trn_busy)
      fail("mc_trn_busy high after trn_phase returned to 0");
    wait_core(20);
    set_ack(1'b0);
    wait_core(2);
    if (trn_granted)
      fail("trn_granted high once mc_trn_ack is seen low");
    read_burst(12);
  endtask

  // core_rst_n in a read phase while the controller keeps mc_trn_ack high for some time after the
  // release. The phase is abandoned, so the write path is the controller's again, and the next
  // request waits for the acknowledge to fall.
  task automatic test_abandoned();
    int advances_before;

    request_phase(PHASE_READ, 1);
    wait_core(4);
    set_ack(1'b1);
    load_tap(6'd17);
    stream_errors(38'h0, 38'h0);
    stream_start();
    wait_core(40);

    mid_core();
    core_rst_n = 1'b0;
    trn_phase = 2'd0;
    stream_stop();
    wait_core(2);
    if (mc_trn_busy || trn_granted)
      fail($sformatf("in core reset: mc_trn_busy %b, trn_granted %b", mc_trn_busy, trn_granted));
    wait_core(3);
    mid_core();
    core_rst_n = 1'b1;

    // Ordinary writes while the stale acknowledge stays high
    offer_writes(6, 1'b0);
    wait_core(8);
    for (int i = 0; i < 24; i++) begin
      if (!mc_wr_ready || trn_granted || mc_trn_busy)
        fail($sformatf("%0d cycles after core reset, acknowledge high: mc_wr_ready %b, trn_granted %b, mc_trn_busy %b",
                       i + 8, mc_wr_ready, trn_granted, mc_trn_busy));
      wait_core(1);
    end
    if (writes_accepted != 6 || writes_left != 0)
      fail($sformatf("%0d of 6 ordinary writes accepted after core reset", writes_accepted));
    check_live(5'h14, 5'h1c, "with the stale mc_trn_ack high");

    // A write phase asked for meanwhile waits for the acknowledge to fall
    engine_restart(4);
    mid_core();
    trn_phase = PHASE_WRITE;
    wait_core(8);
    if (mc_trn_busy)
      fail("mc_trn_busy rose while mc_trn_ack was still seen high");
    set_ack(1'b0);
    wait_core(4);
    if (!mc_trn_busy || !mc_trn_write)
      fail("no write phase within four edges of mc_trn_ack falling");

    // Pattern writes: engine words in order, on all lanes of both groups
    wait_core(3);
    set_ack(1'b1);
    advances_before = advances;
    mid_core();
    offer_writes(4, 1'b1);
    wait_core(12);
    if (writes_accepted != 4)
      fail($sformatf("%0d of 4 pattern writes accepted", writes_accepted));
    if (advances - advances_before != 4)
      fail($sformatf("the engine stepped %0d times for 4 pattern writes", advances - advances_before));
    if (mc_trn_busy || !trn_done || mc_wr_ready)
      fail($sformatf("after the pattern writes: mc_trn_busy %b, trn_done %b, mc_wr_ready %b", mc_trn_busy, trn_done,
                     mc_wr_ready));
    mid_core();
    trn_phase = 2'd0;
    wait_core(3);
    set_ack(1'b0);
    wait_core(2);
    if (trn_granted || !mc_wr_ready)
      fail($sformatf("after the write phase: trn_granted %b, mc_wr_ready %b", trn_granted, mc_wr_ready));
    read_burst(12);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    start_up();
    case (test_name)
      "counts": test_counts();
      "abandoned": test_abandoned();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    wait_core(32);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    $finish;
  end

endmodule
