// Training sequencer: runs each channel's read-eye sweep or write leveling and
// shares the two pattern engines among the channels. A sweep waits for a free
// engine (the lowest-numbered waiting channel goes first), runs the write phase,
// then the read phase with one compare window per tap, and frees the engine once
// the controller has let go of the channel. Write leveling needs no engine.

module hte_sequencer (
  input  logic            clk,
  input  logic            rst_n,

  // Commands and settings
  input  logic            sweep_start,
  input  logic            level_start,
  input  logic [3:0]      start_channels,
  input  logic            sweep_user,
  input  logic [6:0]      sweep_length,
  input  logic [7:0]      sweep_settle,
  input  logic [8:0]      sweep_pairs,
  input  logic [5:0]      sweep_first,
  input  logic [5:0]      sweep_last,

  // Partitions
  output logic [3:0][1:0] trn_phase,
  output logic [3:0][6:0] trn_words,
  input  logic [3:0]      trn_granted,
  input  logic [3:0]      trn_done,
  input  logic [3:0]      trn_error,
  output logic [3:0][5:0] trn_tap,
  output logic [3:0]      trn_tap_load,
  output logic [3:0][8:0] trn_cmp_pairs,
  output logic [3:0]      trn_cmp_start,
  input  logic [3:0]      trn_cnt_valid,

  // Engines
  output logic [1:0]      engine_restart,
  output logic [1:0]      engine_user,
  output logic [1:0][6:0] engine_length,
  input  logic [1:0]      engine_ready,
  output logic [1:0]      engine_busy,
  output logic [1:0]      pattern_busy,
  output logic [3:0]      channel_engine,
  output logic [1:0][3:0] engine_channels,

  // Status
  output logic [3:0]      channel_busy,
  output logic [3:0]      channel_finish,
  output logic [3:0]      channel_error,
  output logic            active
);

  localparam logic [3:0] BEATS = 4'd10;

  typedef enum logic [3:0] {
    IDLE,
    WAIT_ENGINE,
    WRITE_START,
    WRITE_WAIT,
    WRITE_RUN,
    WRITE_DRAIN,
    READ_START,
    READ_WAIT,
    READ_GRANT,
    TAP_SETTLE,
    TAP_WINDOW,
    TAP_FLUSH,
    RELEASE,
    LEVEL_RUN,
    ABORT
  } channel_state_t;

  function automatic logic [1:0] phase_of(input channel_state_t state);
    case (state)
      WRITE_RUN: phase_of = 2'd1;
      READ_GRANT,
      TAP_SETTLE,
      TAP_WINDOW,
      TAP_FLUSH: phase_of = 2'd2;
      LEVEL_RUN: phase_of = 2'd3;
      default: phase_of = 2'd0;
    endcase
  endfunction

  channel_state_t [3:0] state;
  channel_state_t [3:0] next_state;
  logic [3:0]           user;
  logic [3:0][7:0]      settle;
  logic [3:0][5:0]      first;
  logic [3:0][5:0]      last;
  logic [3:0]           sweeping;
  logic [3:0][7:0]      settle_count;
  logic [3:0][3:0]      beat_count;

  logic [6:0]           length_setting;
  logic [8:0]           pairs_setting;
  logic [3:0]           waiting;
  logic [1:0]           grant_channel;
  logic                 grant_engine;
  logic                 allocate;
  logic [3:0]           accept;
  logic [3:0]           load_first;
  logic [3:0]           load_next;
  logic [3:0]           compare;
  logic [3:0]           release_engine;
  logic [3:0]           finish;
  logic [3:0]           fail;
  logic [3:0]           restart_request;

  // Out-of-range settings run at the largest allowed value
  assign length_setting = sweep_length == 7'd0 || sweep_length > 7'd64 ? 7'd64 : sweep_length;
  assign pairs_setting = sweep_pairs == 9'd0 || sweep_pairs > 9'd256 ? 9'd256 : sweep_pairs;

  // Engine allocation
  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      waiting[channel] = state[channel] == WAIT_ENGINE;
    end
    grant_channel = 2'd0;
    for (int channel = 3; channel >= 0; channel--) begin
      if (waiting[channel]) begin
        grant_channel = 2'(channel);
      end
    end
    grant_engine = engine_busy[0];
    allocate = |waiting && !(&engine_busy);
  end

  // Channel state machines
  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      next_state[channel] = state[channel];
      accept[channel] = 1'b0;
      load_first[channel] = 1'b0;
      load_next[channel] = 1'b0;
      compare[channel] = 1'b0;
      release_engine[channel] = 1'b0;
      finish[channel] = 1'b0;
      fail[channel] = 1'b0;

      case (state[channel])
        IDLE: begin
          if (sweep_start && start_channels[channel]) begin
            next_state[channel] = WAIT_ENGINE;
            accept[channel] = 1'b1;
          end else if (level_start && start_channels[channel]) begin
            next_state[channel] = LEVEL_RUN;
          end
        end

        WAIT_ENGINE: begin
          if (allocate && grant_channel == 2'(channel)) begin
            next_state[channel] = WRITE_START;
          end
        end

        WRITE_START: begin
          next_state[channel] = WRITE_WAIT;
        end

        WRITE_WAIT: begin
          if (engine_ready[channel_engine[channel]]) begin
            next_state[channel] = WRITE_RUN;
          end
        end

        WRITE_RUN: begin
          if (trn_error[channel]) begin
            next_state[channel] = ABORT;
          end else if (trn_done[channel]) begin
            next_state[channel] = WRITE_DRAIN;
          end
        end

        WRITE_DRAIN: begin
          if (!trn_granted[channel]) begin
            next_state[channel] = READ_START;
          end
        end

        READ_START: begin
          next_state[channel] = READ_WAIT;
        end

        READ_WAIT: begin
          if (engine_ready[channel_engine[channel]]) begin
            next_state[channel] = READ_GRANT;
          end
        end

        READ_GRANT: begin
          if (trn_error[channel]) begin
            next_state[channel] = ABORT;
          end else if (trn_granted[channel]) begin
            next_state[channel] = TAP_SETTLE;
            load_first[channel] = 1'b1;
          end
        end

        // The compare may start only once the previous window's counts are
        // out, because the partition clears its counters at the start.
        TAP_SETTLE: begin
          if (trn_error[channel]) begin
            next_state[channel] = ABORT;
          end else if (settle_count[channel] == 8'd0 && beat_count[channel] == BEATS) begin
            next_state[channel] = TAP_WINDOW;
            compare[channel] = 1'b1;
          end
        end

        TAP_WINDOW: begin
          if (trn_error[channel]) begin
            next_state[channel] = ABORT;
          end else if (trn_cnt_valid[channel]) begin
            if (trn_tap[channel] == last[channel]) begin
              next_state[channel] = TAP_FLUSH;
            end else begin
              next_state[channel] = TAP_SETTLE;
              load_next[channel] = 1'b1;
            end
          end
        end

        TAP_FLUSH: begin
          if (trn_error[channel]) begin
            next_state[channel] = ABORT;
          end else if (beat_count[channel] == BEATS) begin
            next_state[channel] = RELEASE;
          end
        end

        RELEASE: begin
          if (!trn_granted[channel]) begin
            next_state[channel] = IDLE;
            release_engine[channel] = sweeping[channel];
            finish[channel] = 1'b1;
          end
        end

        LEVEL_RUN: begin
          if (trn_error[channel]) begin
            next_state[channel] = ABORT;
          end else if (trn_done[channel]) begin
            next_state[channel] = RELEASE;
          end
        end

        // Wait for the partition to drop trn_error, so that it cannot end the
        // channel's next request
        ABORT: begin
          if (!trn_error[channel]) begin
            next_state[channel] = IDLE;
            finish[channel] = 1'b1;
            fail[channel] = 1'b1;
          end
        end

        default: begin
          next_state[channel] = IDLE;
        end
      endcase

      if (next_state[channel] == ABORT && state[channel] != ABORT) begin
        release_engine[channel] = sweeping[channel];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int channel = 0; channel < 4; channel++) begin
        state[channel] <= IDLE;
      end
      sweeping <= 4'd0;
      trn_phase <= '0;
      trn_tap_load <= 4'd0;
      trn_cmp_start <= 4'd0;
      channel_finish <= 4'd0;
      channel_error <= 4'd0;
    end else begin
      state <= next_state;
      trn_tap_load <= load_first | load_next;
      trn_cmp_start <= compare;
      channel_finish <= finish;
      channel_error <= fail;
      for (int channel = 0; channel < 4; channel++) begin
        trn_phase[channel] <= phase_of(next_state[channel]);
        if (release_engine[channel]) begin
          sweeping[channel] <= 1'b0;
        end else if (allocate && grant_channel == 2'(channel)) begin
          sweeping[channel] <= 1'b1;
        end
      end
    end
  end

  // Serving engine, and settings as they were when the request was taken
  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      if (allocate && grant_channel == 2'(channel)) begin
        channel_engine[channel] <= grant_engine;
      end
      if (accept[channel]) begin
        user[channel] <= sweep_user;
        trn_words[channel] <= length_setting;
        settle[channel] <= sweep_settle;
        trn_cmp_pairs[channel] <= pairs_setting;
        first[channel] <= sweep_first;
        last[channel] <= sweep_last;
      end
    end
  end

  // Tap, settle time and count beats of each window
  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      if (load_first[channel]) begin
        trn_tap[channel] <= first[channel];
      end else if (load_next[channel]) begin
        trn_tap[channel] <= trn_tap[channel] + 6'd1;
      end

      if (load_first[channel] || load_next[channel]) begin
        settle_count[channel] <= settle[channel];
      end else if (settle_count[channel] != 8'd0) begin
        settle_count[channel] <= settle_count[channel] - 8'd1;
      end

      if (load_first[channel]) begin
        beat_count[channel] <= BEATS;
      end else if (compare[channel]) begin
        beat_count[channel] <= 4'd0;
      end else if (trn_cnt_valid[channel] && beat_count[channel] != BEATS) begin
        beat_count[channel] <= beat_count[channel] + 4'd1;
      end
    end
  end

  // Engines
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_busy <= 2'd0;
      engine_channels <= '0;
    end else begin
      for (int channel = 0; channel < 4; channel++) begin
        if (release_engine[channel]) begin
          engine_busy[channel_engine[channel]] <= 1'b0;
          engine_channels[channel_engine[channel]] <= 4'd0;
        end
      end
      if (allocate) begin
        engine_busy[grant_engine] <= 1'b1;
        engine_channels[grant_engine] <= 4'd1 << grant_channel;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      engine_user[grant_engine] <= user[grant_channel];
      engine_length[grant_engine] <= trn_words[grant_channel];
    end
  end

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      restart_request[channel] = state[channel] == WRITE_START || state[channel] == READ_START;
    end
    for (int engine = 0; engine < 2; engine++) begin
      engine_restart[engine] = |(restart_request & engine_channels[engine]);
    end
  end

  assign pattern_busy = engine_busy & engine_user;

  for (genvar channel = 0; channel < 4; channel++) begin : g_status
    assign channel_busy[channel] = state[channel] != IDLE;
  end

  assign active = |channel_busy || |channel_finish;

endmodule
