// Partition side of training: the phase handshake, the write-phase word count, the compare
// window, the count read-out and the tap select.
// A request on trn_phase raises mc_trn_busy once the previous hand-off has seen mc_trn_ack low.
// The channel belongs to training while the acknowledge is high, and busy falls when the phase's
// work is finished, the request is withdrawn, or a group reset or a realignment in the read phase
// ends it with an error. mc_trn_ack arrives here through its pin register. Everything here runs
// on the gated training clock and reports through active while it needs it.

module hte_channel_training (
  input  logic       clk,
  input  logic       rst_n,

  // Sequencer
  input  logic [1:0] trn_phase,
  input  logic [6:0] trn_words,
  output logic       trn_granted,
  output logic       trn_done,
  output logic       trn_error,
  output logic       pattern_consume,
  input  logic       queue_primed,

  // Controller hand-off
  output logic       mc_trn_busy,
  output logic       mc_trn_write,
  input  logic       mc_trn_ack,
  output logic       ack_seen,
  input  logic       write_accept,
  output logic       write_blocked,
  output logic       pattern_write,

  // Read stream
  input  logic       group_reset,
  input  logic       realign,
  input  logic       deskew_valid,
  input  logic       pair_valid,
  output logic       identity,

  // Compare window and count read-out
  input  logic [8:0] trn_cmp_pairs,
  input  logic       trn_cmp_start,
  output logic       compare_clear,
  output logic       compare_enable,
  output logic       compare_shift,
  output logic       trn_cnt_valid,

  // Tap select
  input  logic [5:0] trn_tap,
  input  logic       trn_tap_load,
  input  logic [5:0] tap_a,
  input  logic [5:0] tap_b,
  output logic [5:0] phy_dly_tap_a,
  output logic [5:0] phy_dly_tap_b,

  // Write leveling
  output logic       level_start,
  output logic       level_abort,
  output logic       level_run,
  input  logic       level_running_a,
  input  logic       level_running_b,

  output logic       active
);

  localparam logic [1:0] PHASE_WRITE = 2'd1;
  localparam logic [1:0] PHASE_READ = 2'd2;
  localparam logic [1:0] PHASE_LEVEL = 2'd3;

  // Session state
  logic       request;
  logic       taken;
  logic [1:0] phase;
  logic       engaged;
  logic [6:0] remaining;
  logic       read_stream;
  logic       level_started;

  logic       take;
  logic       fail;
  logic       pattern_accept;
  logic       last_word;
  logic       level_finished;
  logic       work_finished;
  logic       busy_end;
  logic       session_end;

  assign request = trn_phase != 2'd0;
  assign take = request && !taken && !mc_trn_busy && !ack_seen;
  // The engine steps only on pairs, so a realignment in the read phase puts it out of step for good
  assign fail = (group_reset && (take || mc_trn_busy)) || (realign && mc_trn_busy && phase == PHASE_READ);

  assign pattern_accept = write_accept && mc_trn_ack && mc_trn_write;
  assign last_word = pattern_accept && remaining == 7'd1;
  assign level_finished = level_started && !level_running_a && !level_running_b;
  assign work_finished = last_word || (phase == PHASE_LEVEL && level_finished);
  assign busy_end = mc_trn_busy && (fail || !request || work_finished);
  assign session_end = engaged && !mc_trn_busy && !ack_seen;

  // Hand-off
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_seen <= 1'b0;
      taken <= 1'b0;
      mc_trn_busy <= 1'b0;
      mc_trn_write <= 1'b0;
      engaged <= 1'b0;
      trn_done <= 1'b0;
      trn_error <= 1'b0;
      pattern_write <= 1'b0;
      read_stream <= 1'b0;
    end else begin
      ack_seen <= mc_trn_ack;
      pattern_write <= pattern_accept;
      read_stream <= mc_trn_ack && mc_trn_busy && !busy_end && phase == PHASE_READ;

      if (take) begin
        taken <= 1'b1;
      end else if (!request) begin
        taken <= 1'b0;
      end

      if (take && !fail) begin
        mc_trn_busy <= 1'b1;
        mc_trn_write <= trn_phase == PHASE_WRITE;
        engaged <= 1'b1;
      end else if (busy_end) begin
        mc_trn_busy <= 1'b0;
        mc_trn_write <= 1'b0;
      end else if (session_end) begin
        engaged <= 1'b0;
      end

      if (!request) begin
        trn_done <= 1'b0;
      end else if (mc_trn_busy && !fail && work_finished) begin
        trn_done <= 1'b1;
      end

      if (!request) begin
        trn_error <= 1'b0;
      end else if (fail) begin
        trn_error <= 1'b1;
      end
    end

    if (take) begin
      phase <= trn_phase;
      remaining <= trn_words;
    end else if (pattern_accept) begin
      remaining <= remaining - 7'd1;
    end
  end

  assign trn_granted = ack_seen && engaged;
  // Once the acknowledge is in, the write path waits until the queue holds the first three
  // pattern words, so that a pattern write never finds the queue empty.
  assign write_blocked = (ack_seen && engaged && !mc_trn_write)
                      || (mc_trn_busy && mc_trn_write && mc_trn_ack && !queue_primed);
  assign pattern_consume = pattern_write || (deskew_valid && read_stream);
  assign identity = read_stream;

  // Write leveling runs from the first cycle the channel is handed over
  assign level_start = mc_trn_busy && !busy_end && phase == PHASE_LEVEL && ack_seen && !level_started;
  assign level_run = mc_trn_busy;

  // A leveling phase that ends before its search starts still reports, with DONE and ERROR
  assign level_abort = (take && fail && trn_phase == PHASE_LEVEL)
                    || (busy_end && phase == PHASE_LEVEL && !level_started);

  always_ff @(posedge clk) begin
    if (take) begin
      level_started <= 1'b0;
    end else if (level_start) begin
      level_started <= 1'b1;
    end
  end

  // Compare window, only while busy. A start during the read-out waits for its last beat,
  // because the clear would destroy counts that are still being sent.
  logic       window_active;
  logic [8:0] window_remaining;
  logic       start_pending;
  logic       window_begin;
  logic       window_close;
  logic       readout_active;
  logic [3:0] readout_beat;

  // The start comes across the top strip late in the cycle, so it is registered at the pin
  // before it fans out to the counter clears.
  logic       cmp_start_seen;

  assign window_begin = (cmp_start_seen || start_pending) && !readout_active && mc_trn_busy;
  assign window_close = window_active && pair_valid && window_remaining == 9'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_active <= 1'b0;
      cmp_start_seen <= 1'b0;
      start_pending <= 1'b0;
      readout_active <= 1'b0;
    end else begin
      cmp_start_seen <= trn_cmp_start;
      start_pending <= (cmp_start_seen || start_pending) && readout_active && mc_trn_busy;

      if (window_begin) begin
        window_active <= 1'b1;
      end else if (window_close || !mc_trn_busy) begin
        window_active <= 1'b0;
      end

      if (window_close && !window_begin) begin
        readout_active <= 1'b1;
      end else if (readout_beat == 4'd9) begin
        readout_active <= 1'b0;
      end
    end

    if (window_begin) begin
      window_remaining <= trn_cmp_pairs;
    end else if (window_active && pair_valid) begin
      window_remaining <= window_remaining - 9'd1;
    end

    if (!readout_active) begin
      readout_beat <= 4'd0;
    end else begin
      readout_beat <= readout_beat + 4'd1;
    end
  end

  assign compare_clear = window_begin;
  assign compare_enable = window_active && pair_valid;
  assign compare_shift = readout_active;
  assign trn_cnt_valid = readout_active;

  // Sweep tap, driven until the hand-off is over
  logic [5:0] sweep_tap;
  logic       sweep_tap_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_tap_active <= 1'b0;
    end else if (trn_tap_load && engaged) begin
      sweep_tap_active <= 1'b1;
    end else if (session_end) begin
      sweep_tap_active <= 1'b0;
    end

    if (trn_tap_load) begin
      sweep_tap <= trn_tap;
    end
  end

  assign phy_dly_tap_a = sweep_tap_active ? sweep_tap : tap_a;
  assign phy_dly_tap_b = sweep_tap_active ? sweep_tap : tap_b;

  assign active = taken || engaged || ack_seen || window_active || start_pending || readout_active;

endmodule
