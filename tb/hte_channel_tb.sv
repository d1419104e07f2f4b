// Self-checking testbench of one hte_channel at its own ports; +test=NAME picks the run
module hte_channel_tb;
  import hte_tb_pkg::*;

  localparam longint ORIGIN_PS = 2000;
  localparam logic [1:0] PHASE_WRITE = 2'd1;
  localparam logic [1:0] PHASE_READ = 2'd2;
  localparam logic [1:0] PHASE_LEVEL = 2'd3;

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
  longint      burst_stop = 64'h7fff_ffff_ffff_ffff;
  longint      beats_launched = 0;

  typedef struct {
    logic       valid;
    lane_word_t data;
  } beat_t;

  beat_t       burst [2][$];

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
      beat_t      beat;
      launch_index[g]++;
      next_valid = 1'b0;
      next_data = ~trn_pattern;
      if (launch_index[g] >= stream_first && launch_index[g] <= stream_last) begin
        next_valid = 1'b1;
        next_data = stream_word[g];
      end else if (launch_index[g] >= burst_first && launch_index[g] < burst_stop && burst[g].size() > 0) begin
        beat = burst[g].pop_front();
        next_valid = beat.valid;
        if (beat.valid)
          next_data = beat.data;
      end
      if (g == 0 && next_valid)
        beats_launched++;
      #0.2;
      phy_rd_data[g] = next_data;
      phy_rd_valid[g] = next_valid;
    end
  end

  function automatic longint next_launch();
    return (launch_index[0] > launch_index[1] ? launch_index[0] : launch_index[1]) + 3;
  endfunction

  // Pattern engine as at the top: trn_advance is registered on arrival and the engine steps at the
  // edge after, so the partition loads the word held while the advance register is high. Word 0
  // is held after a restart, and the words wrap after trn_words.
  lane_word_t  engine_words [PATTERN_ENTRIES];
  int          engine_index = 0;
  logic        engine_step = 1'b0;
  int          advances = 0;

  always @(posedge core_clk) begin
    if (engine_step) begin
      engine_index = (engine_index + 1) % int'(trn_words);
      trn_pattern <= engine_words[engine_index];
    end
    engine_step <= monitors_armed && trn_advance;
    if (monitors_armed && trn_advance)
      advances++;
  end

  // New words for every phase, so that a word left over from the last one cannot pass for the next
  task automatic engine_restart(input int words);
    for (int w = 0; w < words; w++)
      for (int i = 0; i < 5; i++)
        engine_words[w][64*i +: 64] = next_random(test_random);
    trn_words = 7'(words);
    engine_index = 0;
    engine_step = 1'b0;
    trn_pattern = engine_words[0];
  endtask

  // Controller writes
  typedef struct {
    longint     due;
    logic       pattern;
    lane_word_t data_a;
    lane_word_t data_b;
  } write_t;

  write_t      writes_due [$];
  int          writes_left = 0;
  int          writes_accepted = 0;
  int          pattern_writes = 0;
  logic        write_phase_before = 1'b0;
  int          write_gaps = 0;
  int          write_gap_left = 0;
  int          write_gap_next = 1;
  logic        ack_sampled = 1'b0;

  function automatic lane_word_t identity_steer(logical_word_t logical);
    return {16'h0, logical};
  endfunction

  // A write accepted in a write phase once mc_trn_ack is seen carries the next pattern word;
  // every other write, the one at the edge that first samples the acknowledge among them, is
  // ordinary and goes through write repair (identity here)
  always @(posedge core_clk) begin
    write_t      entry;
    logic        accepted;
    north_word_t data;
    accepted = mc_wr_valid && mc_wr_ready;
    if (mc_trn_busy && mc_trn_write && !write_phase_before)
      pattern_writes = 0;
    write_phase_before = mc_trn_busy && mc_trn_write;
    if (!core_rst_n) begin
      writes_due.delete();
    end else if (accepted) begin
      entry.due = core_cycle + 2;
      entry.pattern = mc_trn_busy && mc_trn_write && ack_sampled;
      if (entry.pattern) begin
        entry.data_a = engine_words[pattern_writes % int'(trn_words)];
        entry.data_b = entry.data_a;
        pattern_writes++;
      end else begin
        entry.data_a = identity_steer(mc_wr_data[287:0]);
        entry.data_b = identity_steer(mc_wr_data[575:288]);
      end
      writes_due.push_back(entry);
      writes_accepted++;
      writes_left--;
    end
    ack_sampled = mc_trn_ack;

    // Offers, back to back or with gaps of 1 to write_gaps cycles after each accepted write
    if (accepted && write_gaps != 0) begin
      write_gap_left = write_gap_next;
      write_gap_next = write_gap_next % write_gaps + 1;
    end
    if (writes_left <= 0 || write_gap_left > 0) begin
      mc_wr_valid <= 1'b0;
      if (write_gap_left > 0)
        write_gap_left--;
    end else if (!mc_wr_valid || mc_wr_ready) begin
      data = random_north(test_random);
      mc_wr_valid <= 1'b1;
      mc_wr_data <= data;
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
                         pick(entry.pattern, "pattern", "ordinary")));
      end
    end
    while (writes_due.size() > 0 && writes_due[0].due <= core_cycle) begin
      void'(writes_due.pop_front());
      fail("an accepted write never reached the PHY");
    end
  end

  task automatic offer_writes(input int words, input int gaps = 0);
    writes_accepted = 0;
    write_gaps = gaps;
    write_gap_left = 0;
    write_gap_next = 1;
    writes_left = words;
  endtask

  // Controller reads: every word offered must be the next ordinary beat. Beats that reach the
  // north register while training owns the channel are discarded, and only the handshake test
  // lets them be skipped.
  north_word_t reads_due [$];
  logic        discards_allowed = 1'b0;

  always @(posedge core_clk)
    if (monitors_armed && mc_rd_valid && mc_rd_ready) begin
      int found;
      found = -1;
      for (int i = 0; i < reads_due.size() && found < 0; i++)
        if (reads_due[i] == mc_rd_data)
          found = i;
      if (reads_due.size() == 0) begin
        fail("mc_rd_valid with no ordinary read outstanding");
      end else if (found < 0 || (found > 0 && !discards_allowed)) begin
        fail("read word differs from the beat the PHY returned");
        void'(reads_due.pop_front());
      end else begin
        for (int i = 0; i <= found; i++)
          void'(reads_due.pop_front());
      end
    end

  // Port rules around resets and training, as sampled at each edge. mc_rd_valid is low from the
  // edge after the one that samples mc_trn_ack high until the edge after the one that samples it
  // low. mc_wr_ready is high whenever the acknowledge was low at the last two edges. Once the
  // acknowledge is seen in a write phase, the write path opens when the preload can have brought
  // three words and stays open until the N-th pattern write. The queue asks for three words at the
  // start of each phase and never runs more than three advances ahead of the words consumed.
  int     edges_after_release = 1000;
  logic   [1:0] ack_history = 2'b00;
  logic   busy_before = 1'b0;
  int     phase_pattern_writes = 0;
  longint phase_first = 0;
  logic   write_path_open = 1'b0;
  int     phase_advances = 0;
  longint phase_beats = 0;

  always @(posedge core_clk) begin
    logic busy_write;
    busy_write = mc_trn_busy && mc_trn_write;
    if (!core_rst_n)
      edges_after_release = 0;
    else if (edges_after_release < 1000)
      edges_after_release++;
    if (monitors_armed && edges_after_release <= 3 && (mc_wr_ready || mc_rd_valid))
      fail("mc_wr_ready or mc_rd_valid high in core reset or within three edges of its release");
    if (monitors_armed && edges_after_release >= 5 && ack_history[1] && mc_rd_valid)
      fail("mc_rd_valid high two edges after mc_trn_ack was sampled high");
    if (monitors_armed && edges_after_release >= 4 && ack_history == 2'b00 && !mc_wr_ready)
      fail($sformatf("mc_wr_ready low with mc_trn_ack low at the last two edges%s", pick(busy_write, " (write phase)", "")));

    // The word consumed as busy falls still sends its advance, in the first cycle after the fall,
    // and nothing is sent after that
    if (monitors_armed && trn_advance && !mc_trn_busy && !busy_before)
      fail("trn_advance high more than one cycle after mc_trn_busy fell");
    if (mc_trn_busy && !busy_before) begin
      phase_first = core_cycle;
      phase_advances = 0;
      phase_beats = beats_launched;
      phase_pattern_writes = 0;
      write_path_open = 1'b0;
    end
    busy_before = mc_trn_busy;
    if (mc_trn_busy && trn_advance)
      phase_advances++;
    if (monitors_armed && mc_trn_busy && core_cycle == phase_first + 3 && phase_advances != 3)
      fail($sformatf("%0d advances in the first three cycles of a phase, expected 3", phase_advances));
    if (monitors_armed && mc_trn_busy
        && longint'(phase_advances) > 3 + longint'(phase_pattern_writes) + beats_launched - phase_beats)
      fail($sformatf("%0d advances in a phase with %0d pattern writes and %0d beats read", phase_advances,
                     phase_pattern_writes, beats_launched - phase_beats));

    if (monitors_armed && busy_write && core_rst_n && ack_history[0]) begin
      if (mc_wr_ready && !write_path_open) begin
        write_path_open = 1'b1;
        if (core_cycle < phase_first + 4)
          fail($sformatf("pattern writes open %0d edges into the write phase, before three words can be held",
                         core_cycle - phase_first));
      end
      if (!mc_wr_ready && !write_path_open && core_cycle >= phase_first + 5)
        fail($sformatf("mc_wr_ready still low %0d edges into the write phase with mc_trn_ack seen",
                       core_cycle - phase_first));
      if (!mc_wr_ready && write_path_open && phase_pattern_writes < int'(trn_words))
        fail($sformatf("mc_wr_ready fell after %0d of %0d pattern writes", phase_pattern_writes, trn_words));
      if (mc_wr_ready && phase_pattern_writes >= int'(trn_words))
        fail($sformatf("mc_wr_ready high after all %0d pattern writes", trn_words));
      if (mc_wr_ready && mc_wr_valid)
        phase_pattern_writes++;
    end
    ack_history = {ack_history[0], mc_trn_ack && core_rst_n};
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

  // One window; wanted holds each lane's count
  task automatic run_window(input int pairs, input int wanted [2][LANES], input int limit);
    logic [7:0] seen;
    int         windows_before;
    longint     start;
    int         lane;
    windows_before = windows_read;
    mid_core();
    trn_cmp_pairs = 9'(pairs);
    trn_cmp_start = 1'b1;
    wait_core(1);
    trn_cmp_start = 1'b0;
    start = core_cycle;
    while (windows_read == windows_before && core_cycle - start < longint'(limit))
      wait_core(1);
    if (windows_read == windows_before) begin
      fail($sformatf("no count beats within %0d cycles of a window of %0d pairs", limit, pairs));
      return;
    end
    for (int g = 0; g < 2; g++)
      for (int k = 0; k < 10; k++)
        for (int j = 0; j < 4; j++) begin
          lane = 4 * k + j;
          seen = beats[g][k][8*j +: 8];
          if (seen != (lane < LANES ? 8'(wanted[g][lane]) : 8'd0))
            fail($sformatf("group %s beat %0d lane %0d: count %0d, expected %0d", pick(g, "b", "a"), k, lane, seen,
                           lane < LANES ? wanted[g][lane] : 0));
        end
  endtask

  task automatic compare_window(input int pairs, input logic [37:0] failing_a, input logic [37:0] failing_b);
    logic [37:0] failing [2];
    int          wanted [2][LANES];
    failing = '{failing_a, failing_b};
    for (int g = 0; g < 2; g++)
      for (int lane = 0; lane < LANES; lane++)
        wanted[g][lane] = failing[g][lane] ? (pairs > 255 ? 255 : pairs) : 0;
    run_window(pairs, wanted, pairs + 100);
  endtask

  // Ordinary reads once training has handed the channel back
  task automatic read_burst(input int words);
    read_burst_start(words);
    wait_core(words + 40);
    if (reads_due.size() != 0)
      fail($sformatf("%0d of %0d ordinary reads never offered", reads_due.size(), words));
  endtask

  task automatic read_burst_start(input int words);
    lane_word_t word [2];
    mid_core();
    burst_first = next_launch();
    for (int n = 0; n < words; n++) begin
      for (int g = 0; g < 2; g++) begin
        for (int i = 0; i < 5; i++)
          word[g][64*i +: 64] = next_random(test_random);
        burst[g].push_back('{1'b1, word[g]});
      end
      reads_due.push_back({word[1][287:0], word[0][287:0]});
    end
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
    offer_writes(6);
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
    advances_before = advances;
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
    wait_core(1);
    offer_writes(4);
    wait_core(12);
    if (writes_accepted != 4 || pattern_writes != 4)
      fail($sformatf("%0d writes accepted, %0d of them pattern writes, expected 4 and 4", writes_accepted,
                     pattern_writes));
    // Three preload advances, then one for each word consumed while busy is high
    if (advances - advances_before < 4 || advances - advances_before > 7)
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


  // Pattern read stream: beat n carries word n mod N of the engine, and a lane marked in
  // lane_errors is wrong on the words whose bits are set. With gaps, each burst of 1 to 7 beats is
  // followed by 1 to gaps idle beats.
  logic [63:0] lane_errors [2][LANES];

  task automatic stream_pattern(input int beats, input int gaps);
    lane_word_t word;
    int         burst_left;
    int         burst_next;
    int         gap_next;
    burst_left = 1;
    burst_next = 2;
    gap_next = 1;
    mid_core();
    burst_first = next_launch();
    for (int n = 0; n < beats; n++) begin
      for (int g = 0; g < 2; g++) begin
        word = engine_words[n % int'(trn_words)];
        for (int lane = 0; lane < LANES; lane++)
          if (lane_errors[g][lane][n % int'(trn_words)])
            word[8*lane +: 8] ^= 8'h5a;
        burst[g].push_back('{1'b1, word});
      end
      burst_left--;
      if (gaps != 0 && burst_left == 0) begin
        for (int i = 0; i < gap_next; i++)
          for (int g = 0; g < 2; g++)
            burst[g].push_back('{1'b0, '0});
        gap_next = gap_next % gaps + 1;
        burst_left = burst_next;
        burst_next = burst_next % 7 + 1;
      end
    end
  endtask

  // Both groups stop at the same launch index, so that deskew keeps its count
  task automatic stream_flush();
    mid_core();
    burst_stop = next_launch();
    wait_core(6);
    burst[0].delete();
    burst[1].delete();
    burst_stop = 64'h7fff_ffff_ffff_ffff;
  endtask

  // A window of a multiple of N pairs meets each word pairs / N times
  task automatic pattern_window(input int pairs, input int limit);
    int          wanted [2][LANES];
    logic [63:0] marked;
    for (int g = 0; g < 2; g++)
      for (int lane = 0; lane < LANES; lane++) begin
        marked = lane_errors[g][lane] & ((64'd1 << trn_words) - 64'd1);
        wanted[g][lane] = pairs / int'(trn_words) * $countones(marked);
      end
    if (pairs % int'(trn_words) != 0)
      fail("a pattern window needs a multiple of N pairs");
    run_window(pairs, wanted, limit);
  endtask

  // Write phase of N pattern words, offered once the acknowledge is seen
  task automatic pattern_write_phase(input int words, input int gaps, input int withdraw_after);
    longint start;
    request_phase(PHASE_WRITE, words);
    wait_core(3);
    set_ack(1'b1);
    wait_core(1);
    offer_writes(withdraw_after > 0 ? withdraw_after : words, gaps);
    start = core_cycle;
    if (withdraw_after > 0) begin
      while (pattern_writes < withdraw_after && core_cycle - start < 100)
        wait_core(1);
      mid_core();
      trn_phase = 2'd0;
    end else begin
      while (!trn_done && core_cycle - start < 100)
        wait_core(1);
      if (!trn_done || pattern_writes != words)
        fail($sformatf("write phase of %0d words: trn_done %b after %0d pattern writes", words, trn_done,
                       pattern_writes));
      if (phase_advances < words || phase_advances > words + 3)
        fail($sformatf("%0d advances in a write phase of %0d words", phase_advances, words));
      mid_core();
      trn_phase = 2'd0;
    end
    wait_core(3);
    if (mc_trn_busy)
      fail("mc_trn_busy high after the write phase");
    set_ack(1'b0);
    wait_core(4);
  endtask

  task automatic pattern_read_phase(input int words);
    request_phase(PHASE_READ, words);
    wait_core(3);
    set_ack(1'b1);
    wait_core(3);
  endtask

  task automatic end_read_phase();
    mid_core();
    trn_phase = 2'd0;
    stream_flush();
    wait_core(30);
    set_ack(1'b0);
    wait_core(8);
  endtask

  // The pattern queue at the partition's ports, with the engine's round trip modelled: words in
  // order on phy_wr_data in the write phase and in the counts in the read phase, back to back and
  // with gaps, and no word of one phase used in the next
  task automatic test_queue();
    for (int g = 0; g < 2; g++)
      for (int lane = 0; lane < LANES; lane++)
        lane_errors[g][lane] = '0;

    // Write phases: back to back, a pattern shorter than the queue, gaps of 1 to 3 cycles
    pattern_write_phase(5, 0, 0);
    pattern_write_phase(2, 0, 0);
    pattern_write_phase(7, 3, 0);

    // A write phase withdrawn after two words leaves three in the queue, and the next phase must
    // start again from its own word 0
    pattern_write_phase(6, 0, 2);
    pattern_write_phase(6, 1, 0);

    // Read phases: the first window opens before the stream, so it compares the phase's first
    // pairs; back-to-back pairs, then gaps of 1 to 3 cycles, with lanes wrong on chosen words
    lane_errors[0][3] = 64'h1;
    lane_errors[0][37] = 64'h6;
    lane_errors[1][20] = 64'hf;
    lane_errors[1][36] = 64'h8;
    for (int round = 0; round < 2; round++) begin
      int gaps;
      gaps = 3 * round;
      pattern_read_phase(4);
      fork
        pattern_window(8, 100);
        begin
          wait_core(2);
          stream_pattern(400, gaps);
        end
      join
      pattern_window(16, 100);
      pattern_window(64, 200);
      if (phase_advances > 3 + int'(beats_launched - phase_beats))
        fail("the engine ran more than three words ahead of the pairs read");
      end_read_phase();
    end

    // A group reset inside a window ends the read phase; the next phase compares from its word 0
    pattern_read_phase(5);
    stream_pattern(300, 2);
    wait_core(30);
    mid_core();
    trn_cmp_pairs = 9'd200;
    trn_cmp_start = 1'b1;
    wait_core(1);
    trn_cmp_start = 1'b0;
    wait_core(20);
    mid_core();
    rclk_rst_n[1] = 1'b0;
    wait_core(3);
    if (!trn_error || mc_trn_busy)
      fail($sformatf("group reset in a read phase: trn_error %b, mc_trn_busy %b", trn_error, mc_trn_busy));
    end_read_phase();
    mid_core();
    rclk_rst_n[1] = 1'b1;
    wait_core(40);
    while (beat_run != 0)
      wait_core(1);
    pattern_read_phase(5);
    fork
      pattern_window(10, 100);
      begin
        wait_core(2);
        stream_pattern(200, 1);
      end
    join
    pattern_window(40, 100);
    end_read_phase();

    // And after a core reset in a write phase with words in the queue
    request_phase(PHASE_WRITE, 6);
    wait_core(3);
    set_ack(1'b1);
    wait_core(1);
    offer_writes(2);
    wait_core(8);
    mid_core();
    core_rst_n = 1'b0;
    trn_phase = 2'd0;
    wait_core(3);
    set_ack(1'b0);
    mid_core();
    core_rst_n = 1'b1;
    wait_core(40);
    pattern_write_phase(6, 2, 0);
    read_burst(12);
  endtask

  // Hand-off edge by edge, with an ordinary stream or ordinary writes running through it: the
  // acknowledge raised at once or late, and dropped at once or held
  logic        logging = 1'b0;
  longint      log_first = 0;
  logic        log_ack [$];
  logic        log_busy_write [$];
  logic        log_rd_valid [$];
  north_word_t log_rd_data [$];
  logic        log_ready [$];
  logic        log_accepted [$];

  always @(posedge core_clk)
    if (logging) begin
      if (log_ack.size() == 0)
        log_first = core_cycle;
      log_ack.push_back(mc_trn_ack);
      log_busy_write.push_back(mc_trn_busy && mc_trn_write);
      log_rd_valid.push_back(mc_rd_valid);
      log_rd_data.push_back(mc_rd_data);
      log_ready.push_back(mc_wr_ready);
      log_accepted.push_back(mc_wr_valid && mc_wr_ready);
    end

  task automatic log_start();
    log_ack.delete();
    log_busy_write.delete();
    log_rd_valid.delete();
    log_rd_data.delete();
    log_ready.delete();
    log_accepted.delete();
    logging = 1'b1;
  endtask

  // Edges, counted in the log, at which the acknowledge is first sampled high and then low
  task automatic log_ack_edges(output int rise, output int fall);
    rise = -1;
    fall = -1;
    for (int n = 0; n < log_ack.size(); n++) begin
      if (rise < 0 && log_ack[n])
        rise = n;
      else if (rise >= 0 && fall < 0 && !log_ack[n])
        fall = n;
    end
    if (rise < 0 || fall < 0)
      fail("the log holds no rise and fall of mc_trn_ack");
  endtask

  task automatic handshake_read(input int ack_after, input int drop_after);
    north_word_t stream [$];
    int          k;
    int          j;
    int          index_before;
    int          index_after;
    read_burst_start(300);
    stream = reads_due;
    wait_core(30);
    discards_allowed = 1'b1;
    log_start();
    request_phase(PHASE_READ, 1);
    wait_core(ack_after);
    set_ack(1'b1);
    wait_core(24);
    mid_core();
    trn_phase = 2'd0;
    wait_core(drop_after);
    set_ack(1'b0);
    wait_core(8);
    logging = 1'b0;
    wait_core(300);
    discards_allowed = 1'b0;
    if (reads_due.size() != 0)
      fail($sformatf("%0d ordinary reads never offered", reads_due.size()));

    log_ack_edges(k, j);
    if (k < 0 || j < 0)
      return;
    for (int n = 0; n < log_rd_valid.size(); n++) begin
      if (n >= k + 2 && n <= j + 1 && log_rd_valid[n])
        fail($sformatf("mc_rd_valid high %0d edges after mc_trn_ack was first sampled high (low at %0d edges)", n - k,
                       j - k));
      if ((n <= k + 1 || n >= j + 2) && !log_rd_valid[n])
        fail($sformatf("mc_rd_valid low %0d edges from the acknowledge with the stream running", n - k));
    end
    index_before = -1;
    index_after = -1;
    foreach (stream[i]) begin
      if (stream[i] == log_rd_data[k + 1])
        index_before = i;
      if (stream[i] == log_rd_data[j + 2])
        index_after = i;
    end
    if (index_after - index_before != j + 1 - k)
      fail($sformatf("the first read after the acknowledge fell is beat %0d of the stream, %0d after the last one before, expected %0d",
                     index_after, index_after - index_before, j + 1 - k));
  endtask

  task automatic handshake_write(input int ack_after, input int drop_after);
    int k;
    int j;
    int f;
    int open;
    int wanted;
    offer_writes(100000);
    wait_core(10);
    log_start();
    request_phase(PHASE_WRITE, 4);
    wait_core(ack_after);
    set_ack(1'b1);
    while (mc_trn_busy)
      wait_core(1);
    mid_core();
    trn_phase = 2'd0;
    wait_core(drop_after);
    set_ack(1'b0);
    wait_core(8);
    logging = 1'b0;
    mid_core();
    writes_left = 0;
    wait_core(4);
    if (pattern_writes != 4)
      fail($sformatf("%0d pattern writes in a write phase of 4", pattern_writes));

    log_ack_edges(k, j);
    f = -1;
    foreach (log_busy_write[n])
      if (f < 0 && log_busy_write[n])
        f = n;
    if (k < 0 || j < 0 || f < 0)
      return;
    open = -1;
    for (int n = 0; n < log_ready.size(); n++) begin
      if (n <= k && !log_accepted[n])
        fail($sformatf("ordinary write not accepted %0d edges before the acknowledge was first sampled", k - n));
      if (open < 0 && n > k && log_ready[n])
        open = n;
    end
    wanted = k + 1 > f + 5 ? k + 1 : f + 5;
    if (open < (k + 1 > f + 4 ? k + 1 : f + 4) || open > wanted)
      fail($sformatf("pattern writes open %0d edges into the write phase, acknowledge first sampled at %0d; expected by %0d",
                     open - f, k - f, wanted - f));
    for (int n = open; n < log_ready.size(); n++) begin
      if (n < open + 4 && !log_accepted[n])
        fail($sformatf("pattern write %0d not accepted at the edge after the one before", n - open));
      if (n >= open + 4 && n <= j && log_ready[n])
        fail($sformatf("mc_wr_ready high %0d edges after the last pattern write, before the acknowledge fell",
                       n - open - 3));
      if (n >= j + 2 && !log_ready[n])
        fail($sformatf("mc_wr_ready low %0d edges after mc_trn_ack was first sampled low", n - j));
    end
  endtask

  task automatic test_handshake();
    handshake_write(0, 0);
    handshake_write(20, 30);
    handshake_read(0, 0);
    handshake_read(20, 30);
    handshake_write(5, 0);
    handshake_read(7, 12);
    read_burst(12);
  endtask

  // Write-leveling feedback. Bit 0 of every DQ lane carries the strobe sample, which is 1 from step
  // level_edge up, and the position counts from the start of each leveling.
  int          level_edge [2];
  int          level_position [2];
  lane_word_t  level_noise [2];

  function automatic lane_word_t level_word(int g);
    lane_word_t word;
    word = level_noise[g];
    for (int lane = 0; lane < DQ_LANES; lane++)
      word[8*lane] = level_position[g] >= level_edge[g];
    return word;
  endfunction

  always @(posedge core_clk)
    for (int g = 0; g < 2; g++)
      if (phy_wl_step[g]) begin
        level_position[g] += phy_wl_up[g] ? 1 : -1;
        stream_word[g] = level_word(g);
      end

  task automatic reg_store(input int address, input logic [31:0] data);
    mid_core();
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = 6'(address);
    reg_wdata = data;
    for (int waited = 1; waited <= 5; waited++) begin
      wait_core(1);
      reg_req = 1'b0;
      reg_write = 1'b0;
      if (reg_ack)
        return;
    end
    fail($sformatf("no reg_ack within 4 cycles of a write of %02h", address));
  endtask

  task automatic check_register(input int address, input logic [31:0] value, input logic [31:0] mask,
                                input string name, input string when);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s %04h %s, expected %04h under mask %04h", name, data, when, value, mask));
  endtask

  task automatic check_level_status(input logic [15:0] value_a, input logic [15:0] value_b, input string when);
    check_register(R_WL_STATUS_A, 32'(value_a), 32'hffff_ffff, "WL_STATUS_A", when);
    check_register(R_WL_STATUS_A + 1, 32'(value_b), 32'hffff_ffff, "WL_STATUS_B", when);
  endtask

  // A whole leveling, which leaves DONE and the edge of each group as OFFSET
  task automatic level_clean(input int edge_a, input int edge_b);
    longint start;
    level_edge = '{edge_a, edge_b};
    for (int g = 0; g < 2; g++) begin
      level_position[g] = 0;
      for (int i = 0; i < 5; i++)
        level_noise[g][64*i +: 64] = next_random(test_random);
      stream_word[g] = level_word(g);
    end

    request_phase(PHASE_LEVEL, 1);
    wait_core(3);
    set_ack(1'b1);
    stream_start();
    start = core_cycle;
    while (!trn_done && !trn_error && core_cycle - start < 2000)
      wait_core(1);
    if (!trn_done || trn_error)
      fail($sformatf("write leveling to steps %0d and %0d: trn_done %b, trn_error %b", edge_a, edge_b, trn_done,
                     trn_error));
    mid_core();
    trn_phase = 2'd0;
    stream_stop();
    wait_core(30);
    if (mc_trn_busy)
      fail("mc_trn_busy high after write leveling");
    set_ack(1'b0);
    wait_core(8);

    for (int g = 0; g < 2; g++)
      if (level_position[g] != level_edge[g])
        fail($sformatf("group %s strobe left at step %0d, edge at %0d", pick(g, "b", "a"), level_position[g],
                       level_edge[g]));
    check_level_status({8'(edge_a), 8'h01}, {8'(edge_b), 8'h01}, "after a whole write leveling");
  endtask

  // Wait for the phase to end with trn_error, which then holds until trn_phase returns to 0
  task automatic level_error_end(input string when);
    longint start;
    start = core_cycle;
    while ((!trn_error || mc_trn_busy) && core_cycle - start < 12)
      wait_core(1);
    if (!trn_error || mc_trn_busy)
      fail($sformatf("write leveling %s: trn_error %b, mc_trn_busy %b 12 edges on", when, trn_error, mc_trn_busy));
    wait_core(4);
    if (!trn_error)
      fail($sformatf("write leveling %s: trn_error fell with trn_phase still 3", when));
    mid_core();
    trn_phase = 2'd0;
    wait_core(3);
    if (trn_error)
      fail($sformatf("write leveling %s: trn_error high after trn_phase returned to 0", when));
  endtask

  // The group's reset ended the phase: both groups DONE and ERROR with OFFSET 0, and TRN_ERROR set
  task automatic level_check_ended(input int g, input string when);
    mid_core();
    rclk_rst_n[g] = 1'b1;
    wait_core(40);
    while (beat_run != 0)
      wait_core(1);
    check_level_status(16'h0003, 16'h0003, when);
    check_register(R_STATUS, 32'(1 << STATUS_TRN_ERROR | 1 << (STATUS_GRP_RESET_A + g)),
                   32'(1 << STATUS_TRN_ERROR | 1 << (STATUS_GRP_RESET_A + g)), "STATUS", when);
    reg_store(R_STATUS, 32'h1ff);
  endtask

  // Request taken while the group is in reset, so the controller is never asked for the channel
  task automatic level_refused(input int g);
    string when;
    when = $sformatf("asked for with group %s in reset", pick(g, "b", "a"));
    mid_core();
    rclk_rst_n[g] = 1'b0;
    wait_core(8);
    check_live(5'(1 << g), 5'h03, "with the group held in reset");
    mid_core();
    trn_phase = PHASE_LEVEL;
    for (int i = 0; i < 12; i++) begin
      wait_core(1);
      if (mc_trn_busy) begin
        fail($sformatf("write leveling %s: mc_trn_busy high", when));
        break;
      end
    end
    level_error_end(when);
    level_check_ended(g, when);
  endtask

  // Group reset once mc_trn_busy is high and before the acknowledge is seen. With ack_after at 0 or
  // more, the controller raises mc_trn_ack that many edges after the reset if busy is still high,
  // which the partition can see before the reset has passed its synchronizer.
  task automatic level_reset_early(input int g, input int ack_after);
    string when;
    when = $sformatf("with group %s reset before the acknowledge%s", pick(g, "b", "a"),
                     ack_after < 0 ? "" : $sformatf(" (acknowledge %0d edges after it)", ack_after));
    request_phase(PHASE_LEVEL, 1);
    mid_core();
    rclk_rst_n[g] = 1'b0;
    if (ack_after >= 0) begin
      wait_core(ack_after);
      mid_core();
      if (mc_trn_busy)
        mc_trn_ack = 1'b1;
    end
    level_error_end(when);
    set_ack(1'b0);
    wait_core(4);
    level_check_ended(g, when);
  endtask

  // Write leveling that ends before its search starts still reports DONE and ERROR in both groups.
  // A whole leveling before each case leaves a result that would show if it were kept.
  task automatic test_level_abort();
    watchdog_ns = 16000.0;

    level_clean(-6, 3);
    level_refused(0);
    level_clean(5, -4);
    level_refused(1);

    level_clean(-6, 3);
    level_reset_early(1, -1);
    level_clean(5, -4);
    level_reset_early(0, -1);
    level_clean(-6, 3);
    level_reset_early(0, 0);
    level_clean(5, -4);
    level_reset_early(1, 2);

    // A core reset before the acknowledge returns WL_STATUS to its reset value
    level_clean(-6, 3);
    request_phase(PHASE_LEVEL, 1);
    mid_core();
    core_rst_n = 1'b0;
    trn_phase = 2'd0;
    wait_core(4);
    mid_core();
    core_rst_n = 1'b1;
    wait_core(40);
    check_level_status(16'h0000, 16'h0000, "after a core reset in write leveling");

    level_clean(2, 2);
    read_burst(12);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    start_up();
    case (test_name)
      "counts": test_counts();
      "abandoned": test_abandoned();
      "queue": test_queue();
      "handshake": test_handshake();
      "level_abort": test_level_abort();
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
