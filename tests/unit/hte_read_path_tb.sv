`timescale 1ps/1ps
// Read path of one channel, capture to deskew, under drifting rclk phases
module hte_read_path_tb;

  parameter int DEPTH = 6;

  localparam int WIDTH = 304;
  localparam int PERIOD = 833;
  localparam int TOLERANCE = (DEPTH >= 6) ? PERIOD : PERIOD / 2;
  localparam int LONGEST_BURST = (DEPTH >= 6) ? 48 : 24;
  localparam int DRIFT_STEP = 13;
  localparam int BEYOND = 2 * PERIOD + 200;
  localparam longint LATENCY_LIMIT = 9 * PERIOD;
  localparam int SWEEP_STEPS = 64;

  // An entry may be read from the 0.7 ns data path plus setup after its write
  // until just before the write one lap later
  localparam longint SAFE_FIRST = 750;
  localparam longint SAFE_LAST = DEPTH * PERIOD - 100;

  // Until its rclk moves after the readers start, a group's entries are read two
  // to three cycles after their write
  localparam longint START_FIRST = 2 * PERIOD;
  localparam longint START_LAST = 3 * PERIOD;

  // Clocks

  logic core_clk;
  logic rclk [2];
  bit   clock_stopped [2] = '{1'b1, 1'b1};
  int   start_phase [2] = '{137, 523};
  int   drift_left [2] = '{0, 0};
  bit   moved_since_start [2] = '{1'b1, 1'b1};

  initial begin
    core_clk = 1'b0;
    forever begin
      #416;
      core_clk = 1'b1;
      #417;
      core_clk = 1'b0;
    end
  end

  // A stopped rclk resumes start_phase after a core edge. Drift is spent in
  // DRIFT_STEP pieces, one per rclk period, and a positive drift makes rclk later.
  for (genvar g = 0; g < 2; g++) begin : g_clock
    initial begin
      int step;
      rclk[g] = 1'b0;
      forever begin
        if (clock_stopped[g]) begin
          wait (!clock_stopped[g]);
          @(posedge core_clk);
          #(start_phase[g]);
        end
        rclk[g] = 1'b1;
        #416;
        rclk[g] = 1'b0;
        if (drift_left[g] > DRIFT_STEP)
          step = DRIFT_STEP;
        else if (drift_left[g] < -DRIFT_STEP)
          step = -DRIFT_STEP;
        else
          step = drift_left[g];
        drift_left[g] = drift_left[g] - step;
        if (step != 0)
          moved_since_start[g] = 1'b1;
        #(417 + step);
      end
    end
  end

  // Design under test with the channel glue

  logic             core_rst_n = 1'b1;
  logic             rclk_rst_n [2] = '{1'b1, 1'b1};
  logic             core_reset_n;
  logic             write_reset_n [2];
  logic             group_live_n [2];
  logic             phy_valid [2];
  logic [WIDTH-1:0] phy_data [2];
  logic             capture_valid [2];
  logic [WIDTH-1:0] capture_data [2];
  logic             can_start [2];
  logic             running [2];
  logic             read_valid [2];
  logic [WIDTH-1:0] read_data [2];
  logic             overrun [2];
  logic             underrun [2];
  logic             stop;
  logic             start_both;
  logic             restart;
  logic             out_valid;
  logic [WIDTH-1:0] out_data_a;
  logic [WIDTH-1:0] out_data_b;
  logic             realign;

  hte_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(1'b0),
    .rst_out_n(core_reset_n)
  );

  for (genvar g = 0; g < 2; g++) begin : g_group
    hte_reset_sync u_write_reset (
      .clk(rclk[g]),
      .rst_in_n(rclk_rst_n[g]),
      .test_mode(1'b0),
      .rst_out_n(write_reset_n[g])
    );

    hte_reset_sync u_group_reset (
      .clk(core_clk),
      .rst_in_n(rclk_rst_n[g]),
      .test_mode(1'b0),
      .rst_out_n(group_live_n[g])
    );

    hte_capture #(
      .WIDTH(WIDTH)
    ) u_capture (
      .clk(rclk[g]),
      .rst_n(write_reset_n[g]),
      .phy_data(phy_data[g]),
      .phy_valid(phy_valid[g]),
      .data(capture_data[g]),
      .valid(capture_valid[g])
    );

    hte_elastic_buffer #(
      .DEPTH(DEPTH),
      .WIDTH(WIDTH)
    ) u_buffer (
      .wr_clk(rclk[g]),
      .wr_rst_n(write_reset_n[g]),
      .wr_valid(capture_valid[g]),
      .wr_data(capture_data[g]),
      .rd_clk(core_clk),
      .rd_rst_n(core_reset_n),
      .rd_stop(stop),
      .rd_can_start(can_start[g]),
      .rd_start(start_both),
      .rd_running(running[g]),
      .rd_valid(read_valid[g]),
      .rd_data(read_data[g]),
      .rd_overrun(overrun[g]),
      .rd_underrun(underrun[g])
    );
  end

  assign stop = !group_live_n[0] || !group_live_n[1];
  assign start_both = can_start[0] && can_start[1] && !running[0] && !running[1] && !stop;
  // Deskew stays in restart until both readers run, so it cannot align on the
  // idle cycles before the start and then report the start as a realignment
  assign restart = stop || !running[0] || !running[1] || overrun[0] || underrun[0] || overrun[1] || underrun[1];

  hte_deskew #(
    .WIDTH(WIDTH)
  ) u_deskew (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .restart(restart),
    .in_valid_a(read_valid[0]),
    .in_data_a(read_data[0]),
    .in_valid_b(read_valid[1]),
    .in_data_b(read_data[1]),
    .out_valid(out_valid),
    .out_data_a(out_data_a),
    .out_data_b(out_data_b),
    .paired(),
    .realign(realign)
  );

  // Traffic

  int unsigned random_state = 32'h2545f491;

  function automatic int random_between(int low, int high);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return low + int'(random_state % (high - low + 1));
  endfunction

  // Bits 31:0 tag the word with its epoch, group and slot; the rest follow from the tag
  function automatic logic [WIDTH-1:0] word_of(int epoch_number, int group, int slot_number);
    logic [319:0] word;
    logic [31:0]  mix;
    word[31:0] = {epoch_number[7:0], group[0], slot_number[22:0]};
    mix = word[31:0] ^ 32'h5bd1e995;
    for (int k = 1; k < 10; k++) begin
      mix = mix ^ (mix << 13);
      mix = mix ^ (mix >> 17);
      mix = mix ^ (mix << 5);
      word[32 * k +: 32] = mix;
    end
    return word[WIDTH-1:0];
  endfunction

  int     epoch = 0;
  bit     pattern [$];
  int     expected [$];
  bit     strict = 1'b0;
  bit     armed [2] = '{1'b0, 1'b0};
  int     group_epoch [2] = '{0, 0};
  int     slot [2] = '{0, 0};
  bit     launched [2] = '{1'b0, 1'b0};
  bit     captured [2] = '{1'b0, 1'b0};
  longint launched_key [2];
  longint captured_key [2];
  longint capture_time [2][longint];
  longint read_time [2][longint];
  longint write_time [2][longint];

  function automatic longint key_of(int epoch_number, int slot_number);
    return (longint'(epoch_number) << 32) | longint'(slot_number);
  endfunction

  // Each group sends slot n of the epoch at its n-th rclk edge after the epoch
  // begins, 60 to 380 ps after the edge. The next edge captures it and the one
  // after writes it into the buffer.
  for (genvar g = 0; g < 2; g++) begin : g_phy
    initial begin
      phy_valid[g] = 1'b0;
      phy_data[g] = '0;
    end

    always @(posedge rclk[g]) begin
      bit beat_valid;
      if (captured[g])
        write_time[g][captured_key[g]] = $time;
      if (launched[g])
        capture_time[g][launched_key[g]] = $time;
      captured[g] = launched[g];
      captured_key[g] = launched_key[g];
      if (armed[g]) begin
        armed[g] = 1'b0;
        group_epoch[g] = epoch;
        slot[g] = 0;
      end else begin
        slot[g] = slot[g] + 1;
      end
      beat_valid = group_epoch[g] == epoch && slot[g] < pattern.size() && pattern[slot[g]];
      launched[g] = beat_valid;
      launched_key[g] = key_of(group_epoch[g], slot[g]);
      #(60 + (slot[g] * 97) % 321);
      phy_valid[g] = beat_valid;
      phy_data[g] = word_of(group_epoch[g], g, slot[g]);
    end
  end

  bit next_pattern [$];

  task automatic add_idle(int length);
    repeat (length)
      next_pattern.push_back(1'b0);
  endtask

  // Random bursts and gaps; a first burst longer than 0 replaces the first random one
  task automatic add_traffic(int length, int first_burst, int longest_burst, int longest_gap);
    int burst;
    int stop_at;
    stop_at = next_pattern.size() + length;
    burst = first_burst;
    while (next_pattern.size() < stop_at) begin
      if (burst == 0)
        burst = random_between(1, longest_burst);
      repeat (burst)
        next_pattern.push_back(1'b1);
      add_idle(random_between(1, longest_gap));
      burst = 0;
    end
  endtask

  // The new pattern takes over at a core edge, together with the epoch number
  task automatic begin_epoch(bit strict_mode);
    int next_expected [$];
    add_idle(48);
    foreach (next_pattern[i])
      if (next_pattern[i])
        next_expected.push_back(i);
    @(posedge core_clk);
    pattern = next_pattern;
    expected = next_expected;
    next_pattern.delete();
    epoch = epoch + 1;
    strict = strict_mode;
    pairs_in_epoch = 0;
    armed[0] = 1'b1;
    armed[1] = 1'b1;
  endtask

  task automatic idle_epoch();
    begin_epoch(1'b0);
  endtask

  task automatic traffic_epoch(bit strict_mode, int lead, int length, int first_burst);
    add_idle(lead);
    add_traffic(length, first_burst, LONGEST_BURST, 8);
    begin_epoch(strict_mode);
  endtask

  // Checks

  int     errors = 0;
  int     pairs = 0;
  int     pairs_in_epoch = 0;
  int     pairs_in_scene = 0;
  int     lost = 0;
  int     overrun_count [2] = '{0, 0};
  int     underrun_count [2] = '{0, 0};
  int     realign_count = 0;
  int     widest_wait = 0;
  real    worst_latency = 0.0;
  longint shortest_residency = 64'd1 << 40;
  longint longest_residency = 0;
  longint shortest_start = 64'd1 << 40;
  longint longest_start = 0;
  int     start_reads [2] = '{0, 0};
  bit     running_before [2] = '{1'b0, 1'b0};
  longint previous_edge = 0;
  bit     stop_before = 1'b1;
  bit     reset_before = 1'b1;
  bit     checking = 1'b0;
  string  scene = "power-up";

  task automatic fail(string message);
    errors = errors + 1;
    if (errors <= 20)
      $display("%0t ps [%s] ERROR %s", $time, scene, message);
  endtask

  task automatic check_pair();
    logic [31:0] tag_a;
    logic [31:0] tag_b;
    int          slot_a;
    int          slot_b;
    longint      key;
    longint      first_capture;
    real         latency;
    int          wait_cycles;
    tag_a = out_data_a[31:0];
    tag_b = out_data_b[31:0];
    slot_a = int'(tag_a[22:0]);
    slot_b = int'(tag_b[22:0]);
    pairs = pairs + 1;
    pairs_in_epoch = pairs_in_epoch + 1;
    pairs_in_scene = pairs_in_scene + 1;
    if (tag_a[23] != 1'b0 || out_data_a != word_of(int'(tag_a[31:24]), 0, slot_a))
      fail($sformatf("group a word corrupt, tag %h", tag_a));
    if (tag_b[23] != 1'b1 || out_data_b != word_of(int'(tag_b[31:24]), 1, slot_b))
      fail($sformatf("group b word corrupt, tag %h", tag_b));
    if (tag_a[31:24] != tag_b[31:24] || slot_a != slot_b) begin
      fail($sformatf("pair mixes beats: a epoch %0d slot %0d, b epoch %0d slot %0d",
                     tag_a[31:24], slot_a, tag_b[31:24], slot_b));
      return;
    end
    key = key_of(int'(tag_a[31:24]), slot_a);
    if (read_time[0].exists(key) && read_time[1].exists(key)) begin
      wait_cycles = int'((read_time[0][key] - read_time[1][key]) / longint'(PERIOD));
      if (wait_cycles < 0)
        wait_cycles = -wait_cycles;
      if (wait_cycles > widest_wait)
        widest_wait = wait_cycles;
    end
    if (tag_a[31:24] != epoch[7:0]) begin
      fail($sformatf("stale word of epoch %0d slot %0d in epoch %0d", tag_a[31:24], slot_a, epoch));
      return;
    end
    if (strict) begin
      if (expected.size() == 0 || expected[0] != slot_a) begin
        if (pairs_in_epoch == 1)
          fail($sformatf("first word after start is slot %0d, word 0 is slot %0d", slot_a,
                         (expected.size() > 0) ? expected[0] : -1));
        else
          fail($sformatf("slot %0d out of order, next expected %0d", slot_a,
                         (expected.size() > 0) ? expected[0] : -1));
        return;
      end
      void'(expected.pop_front());
      first_capture = (capture_time[0][key] < capture_time[1][key]) ? capture_time[0][key] : capture_time[1][key];
      latency = real'($time - first_capture) / real'(PERIOD);
      if (latency > worst_latency)
        worst_latency = latency;
      if ($time - first_capture > LATENCY_LIMIT)
        fail($sformatf("slot %0d latency %.3f cycles", slot_a, latency));
    end else begin
      while (expected.size() > 0 && expected[0] < slot_a) begin
        void'(expected.pop_front());
        lost = lost + 1;
      end
      if (expected.size() == 0 || expected[0] != slot_a)
        fail($sformatf("slot %0d repeated", slot_a));
      else
        void'(expected.pop_front());
    end
  endtask

  // A word on read_data was read from its entry at the previous core edge. Two
  // neighbouring valid slots must leave the buffer on neighbouring edges, so
  // that a slip never cuts a burst.
  task automatic check_read(int group);
    logic [31:0] tag;
    int          slot_number;
    longint      key;
    longint      residency;
    tag = read_data[group][31:0];
    slot_number = int'(tag[22:0]);
    key = key_of(int'(tag[31:24]), slot_number);
    if (tag[31:24] != epoch[7:0] || !write_time[group].exists(key))
      return;
    residency = previous_edge - write_time[group][key];
    if (!moved_since_start[group]) begin
      start_reads[group] = start_reads[group] + 1;
      if (residency < shortest_start)
        shortest_start = residency;
      if (residency > longest_start)
        longest_start = residency;
      if (residency < START_FIRST || residency > START_LAST)
        fail($sformatf("group %0d slot %0d read %0d ps after its write, outside the start band", group,
                       slot_number, residency));
    end
    if (!strict)
      return;
    if (residency < shortest_residency)
      shortest_residency = residency;
    if (residency > longest_residency)
      longest_residency = residency;
    if (residency < SAFE_FIRST || residency > SAFE_LAST)
      fail($sformatf("group %0d slot %0d read %0d ps after its write", group, slot_number, residency));
    if (slot_number > 0 && pattern[slot_number - 1] && read_time[group].exists(key_of(epoch, slot_number - 1)) &&
        $time - read_time[group][key_of(epoch, slot_number - 1)] != longint'(PERIOD))
      fail($sformatf("group %0d burst cut before slot %0d", group, slot_number));
  endtask

  // Flops start at random values, so nothing is judged before reset has acted
  always @(posedge core_clk) begin
    if (!checking) begin
      checking = !core_reset_n;
    end else begin
      check_edge();
    end
  end

  task automatic check_edge();
    if (read_valid[0])
      check_read(0);
    if (read_valid[1])
      check_read(1);
    for (int g = 0; g < 2; g++)
      if (read_valid[g])
        read_time[g][key_of(int'(read_data[g][31:24]), int'(read_data[g][22:0]))] = $time;
    previous_edge = $time;
    if (out_valid && stop_before)
      fail("pair offered while a group is in reset");
    if (out_valid && reset_before)
      fail("pair offered while the core side is in reset");
    if (out_valid)
      check_pair();
    for (int g = 0; g < 2; g++) begin
      if (read_valid[g] && !running[g])
        fail($sformatf("group %0d offers a word while its reader is stopped", g));
      if (overrun[g])
        overrun_count[g] = overrun_count[g] + 1;
      if (underrun[g])
        underrun_count[g] = underrun_count[g] + 1;
      if (strict && (overrun[g] || underrun[g]))
        fail($sformatf("group %0d overrun or underrun within the tolerance", g));
    end
    if (realign)
      realign_count = realign_count + 1;
    if (strict && realign)
      fail("realignment within the tolerance");
    for (int g = 0; g < 2; g++) begin
      if (running[g] && !running_before[g])
        moved_since_start[g] = 1'b0;
      running_before[g] = running[g];
    end
    stop_before = stop;
    reset_before = !core_reset_n;
  endtask

  // Scene helpers

  task automatic cycles(int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  task automatic report_scene();
    $display("scene %-16s pairs %0d, widest wait %0d, overrun a/b %0d/%0d, underrun a/b %0d/%0d, realignments %0d, lost %0d, start reads a/b %0d/%0d",
             scene, pairs_in_scene, widest_wait, overrun_count[0], overrun_count[1], underrun_count[0],
             underrun_count[1], realign_count, lost, start_reads[0], start_reads[1]);
  endtask

  task automatic begin_scene(string name);
    scene = name;
    overrun_count = '{0, 0};
    underrun_count = '{0, 0};
    realign_count = 0;
    pairs_in_scene = 0;
    widest_wait = 0;
    start_reads = '{0, 0};
  endtask

  task automatic drift(int amount_a, int amount_b);
    drift_left[0] = amount_a;
    drift_left[1] = amount_b;
    wait (drift_left[0] == 0 && drift_left[1] == 0);
  endtask

  // Waits for every word of a strict epoch, or for the end of a lossy one
  task automatic drain();
    int limit;
    limit = pattern.size() + 64;
    while (limit > 0 && (strict ? expected.size() > 0 : slot[0] < pattern.size() || slot[1] < pattern.size())) begin
      cycles(1);
      limit = limit - 1;
    end
    cycles(24);
    if (strict && expected.size() > 0)
      fail($sformatf("%0d words never came out", expected.size()));
    pairs_in_epoch = 0;
  endtask

  task automatic strict_epoch(int lead, int length);
    traffic_epoch(1'b1, lead, length, 0);
  endtask

  // Resets the chosen groups at once, holds them while their rclk stops and
  // comes back at a new phase, and releases them
  task automatic restart_groups(bit group_a, bit group_b, int phase_a, int phase_b, int hold);
    #(phase_a % 400);
    if (group_a)
      rclk_rst_n[0] = 1'b0;
    #(phase_b % 400);
    if (group_b)
      rclk_rst_n[1] = 1'b0;
    cycles(hold);
    idle_epoch();
    cycles(2);
    clock_stopped[0] = group_a;
    clock_stopped[1] = group_b;
    cycles(4);
    start_phase[0] = phase_a;
    start_phase[1] = phase_b;
    clock_stopped[0] = 1'b0;
    clock_stopped[1] = 1'b0;
    cycles(4);
    #(211 + phase_a % 300);
    rclk_rst_n[0] = 1'b1;
    #(phase_b % 300);
    rclk_rst_n[1] = 1'b1;
    cycles(2);
  endtask

  task automatic expect_counts(int overruns_a, int underruns_a, int overruns_b, int underruns_b);
    if ((overrun_count[0] > 0) != (overruns_a > 0) || (underrun_count[0] > 0) != (underruns_a > 0) ||
        (overrun_count[1] > 0) != (overruns_b > 0) || (underrun_count[1] > 0) != (underruns_b > 0))
      fail($sformatf("overrun/underrun a %0d/%0d b %0d/%0d", overrun_count[0], underrun_count[0],
                     overrun_count[1], underrun_count[1]));
  endtask

  // Scenes

  initial begin
    int phase_a;
    int phase_b;
    int direction;

    // power-up
    #100;
    core_rst_n = 1'b0;
    rclk_rst_n[0] = 1'b0;
    rclk_rst_n[1] = 1'b0;
    cycles(4);
    clock_stopped[0] = 1'b0;
    clock_stopped[1] = 1'b0;
    cycles(6);
    #211;
    rclk_rst_n[0] = 1'b1;
    #97;
    rclk_rst_n[1] = 1'b1;
    #150;
    core_rst_n = 1'b1;
    cycles(4);
    strict_epoch(24, 400);
    drain();

    begin_scene("sweep");

    // Start phase sweep: restart both groups mid-burst, so stale entries are
    // valid, and wander within the tolerance after every start
    for (int k = 0; k < SWEEP_STEPS; k++) begin
      scene = $sformatf("sweep %0d", k);
      realign_count = 0;
      phase_a = (k * PERIOD) / SWEEP_STEPS + 5;
      phase_b = (((k * 13) + 7) % SWEEP_STEPS) * PERIOD / SWEEP_STEPS + 11;
      traffic_epoch(1'b0, 0, 60, 60);
      cycles(30);
      restart_groups(1'b1, 1'b1, phase_a, phase_b, 3);
      strict_epoch(24, 300);
      cycles(30);
      direction = (k % 2 == 0) ? 1 : -1;
      drift(direction * TOLERANCE, -direction * TOLERANCE);
      drift(-2 * direction * TOLERANCE, 2 * direction * TOLERANCE);
      drift(direction * TOLERANCE, -direction * TOLERANCE);
      drain();
      if (realign_count != 1)
        fail($sformatf("%0d realignments after the group restart", realign_count));
      if (k == SWEEP_STEPS - 1)
        report_scene();
    end

    // Both groups drift three cycles and back, absorbed one idle entry at a time
    begin_scene("common drift");
    strict_epoch(8, 1200);
    cycles(20);
    drift(3 * PERIOD, 3 * PERIOD);
    drift(-3 * PERIOD, -3 * PERIOD);
    drain();

    // Group a drifts later by more than two cycles in one long burst
    begin_scene("underrun");
    traffic_epoch(1'b0, 8, 1200, 320);
    cycles(20);
    drift(BEYOND, 0);
    cycles(250);
    drift(-BEYOND, 0);
    drain();
    report_scene();
    expect_counts(0, 1, 0, 0);
    if (realign_count == 0)
      fail("no realignment after the underrun");
    begin_scene("after underrun");
    strict_epoch(8, 300);
    drain();

    if (DEPTH >= 6) begin
      // Group b drifts earlier by more than two cycles in one long burst
      begin_scene("overrun");
      traffic_epoch(1'b0, 8, 1200, 320);
      cycles(20);
      drift(0, -BEYOND);
      cycles(250);
      drift(0, BEYOND);
      drain();
      report_scene();
      expect_counts(0, 0, 1, 0);
      if (realign_count == 0)
        fail("no realignment after the overrun");
      begin_scene("after overrun");
      strict_epoch(8, 300);
      drain();

      // Opposite drift of two cycles each: the buffers slip, deskew overflows
      begin_scene("deskew overflow");
      traffic_epoch(1'b0, 8, 1200, 0);
      cycles(20);
      drift(2 * PERIOD, -2 * PERIOD);
      cycles(100);
      drift(-2 * PERIOD, 2 * PERIOD);
      drain();
      report_scene();
      expect_counts(0, 0, 0, 0);
      if (realign_count == 0)
        fail("no realignment after the deskew queue overflowed");
      begin_scene("after overflow");
      strict_epoch(8, 300);
      drain();
    end

    // Group b relocks in the middle of a burst while group a keeps receiving.
    // The drift in the idle lead puts group a ahead, so its queue holds words
    // when the restart comes.
    begin_scene("group b restart");
    traffic_epoch(1'b0, 100, 400, 200);
    drift(-TOLERANCE, TOLERANCE);
    cycles(80);
    restart_groups(1'b0, 1'b1, 0, 389, 20);
    strict_epoch(24, 300);
    drain();
    report_scene();
    if (realign_count != 1)
      fail($sformatf("%0d realignments after the group b restart", realign_count));

    // Core side reset in the middle of a burst, rclk sides keep running
    begin_scene("core reset");
    traffic_epoch(1'b0, 8, 400, 0);
    cycles(60);
    #123;
    core_rst_n = 1'b0;
    cycles(5);
    #301;
    core_rst_n = 1'b1;
    drain();
    begin_scene("after core reset");
    strict_epoch(24, 300);
    drain();

    // Core side reset in one long burst, so that the readers start on valid
    // entries and cannot slip before the first words are read
    begin_scene("start in burst");
    traffic_epoch(1'b0, 8, 400, 400);
    cycles(60);
    #123;
    core_rst_n = 1'b0;
    cycles(5);
    #301;
    core_rst_n = 1'b1;
    drain();
    report_scene();
    if (start_reads[0] == 0 || start_reads[1] == 0)
      fail($sformatf("start residency seen on %0d/%0d words only", start_reads[0], start_reads[1]));

    // Group b falls two cycles behind group a during the idle lead, and deskew
    // restarts in traffic whose gaps are too short to show a common pause.
    // Pairing may resume only at the long gap in the middle.
    begin_scene("short gaps");
    add_idle(100);
    add_traffic(300, 0, 2, 3);
    add_idle(12);
    add_traffic(300, 0, 2, 3);
    begin_epoch(1'b0);
    drift(-TOLERANCE, TOLERANCE);
    cycles(100);
    #123;
    core_rst_n = 1'b0;
    cycles(3);
    core_rst_n = 1'b1;
    drain();
    report_scene();
    if (pairs_in_scene == 0)
      fail("no pairs after the long gap");
    begin_scene("after short gaps");
    add_idle(100);
    add_traffic(300, 0, LONGEST_BURST, 8);
    begin_epoch(1'b1);
    drift(TOLERANCE, -TOLERANCE);
    drain();

    $display("pairs %0d, words lost in the error and reset scenes %0d", pairs, lost);
    $display("residency within the tolerance %0d to %0d ps", shortest_residency, longest_residency);
    $display("residency after a start %0d to %0d ps", shortest_start, longest_start);
    $display("worst read latency within the tolerance %.3f core cycles (limit 9)", worst_latency);
    if (errors == 0 && pairs > 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "read path bench failed");
    end
    $finish;
  end

  initial begin
    #(200_000 * PERIOD);
    $display("BENCH FAIL watchdog");
    $fatal(1, "read path bench hung");
  end

endmodule
