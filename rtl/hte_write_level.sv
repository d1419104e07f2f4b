// Write leveling of one strobe group.
// Each sample takes 16 valid words from the group's elastic buffer read side, where a word votes 1
// when at least 17 of its 32 DQ lanes show bit 0 set, and the sample is 1 on 9 votes or more.
// The strobe steps down while samples are 1 and up while they are 0, and stops at the first 1
// that follows a 0. After each step the words of the next 16 cycles are dropped.

module hte_write_level (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        abort,
  input  logic        run,
  input  logic        word_valid,
  input  logic [31:0] first_bits,
  output logic        phy_wl_step,
  output logic        phy_wl_up,
  output logic        running,
  output logic        done,
  output logic        error,
  output logic [7:0]  offset
);

  typedef enum logic [1:0] {
    IDLE,
    SAMPLE,
    SETTLE
  } level_state_t;

  level_state_t state;

  // Vote, first stage: ones in each group of eight lanes
  logic       group_valid;
  logic [3:0] group_ones [4];

  for (genvar group = 0; group < 4; group++) begin : g_group
    logic [3:0] ones;

    always_comb begin
      ones = 4'd0;
      for (int lane = 0; lane < 8; lane++) begin
        ones = ones + 4'(first_bits[8*group + lane]);
      end
    end

    always_ff @(posedge clk) begin
      group_ones[group] <= ones;
    end
  end

  // Vote, second stage: majority of the 32 lanes
  logic       vote_valid;
  logic       vote;
  logic [5:0] word_ones;

  assign word_ones = 6'(group_ones[0]) + 6'(group_ones[1]) + 6'(group_ones[2]) + 6'(group_ones[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      vote_valid <= 1'b0;
    end else begin
      group_valid <= word_valid && state == SAMPLE;
      vote_valid <= group_valid;
    end
    vote <= word_ones >= 6'd17;
  end

  // Sample decision on the 16th vote
  logic [3:0] words;
  logic [3:0] votes;
  logic       sample_one;
  logic       seen_zero;
  logic [6:0] steps;
  logic [4:0] settle;

  assign sample_one = votes >= 4'd9 || (votes == 4'd8 && vote);

  // Search
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      phy_wl_step <= 1'b0;
      phy_wl_up <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
      offset <= 8'd0;
    end else begin
      phy_wl_step <= 1'b0;

      if (start) begin
        state <= SAMPLE;
        words <= 4'd0;
        votes <= 4'd0;
        seen_zero <= 1'b0;
        steps <= 7'd0;
        done <= 1'b0;
        error <= 1'b0;
        offset <= 8'd0;
      end else if (abort) begin
        state <= IDLE;
        done <= 1'b1;
        error <= 1'b1;
        offset <= 8'd0;
      end else if (state != IDLE && !run) begin
        state <= IDLE;
        done <= 1'b1;
        error <= 1'b1;
      end else if (state == SAMPLE && vote_valid && words != 4'd15) begin
        words <= words + 4'd1;
        votes <= votes + 4'(vote);
      end else if (state == SAMPLE && vote_valid) begin
        words <= 4'd0;
        votes <= 4'd0;

        if (seen_zero && sample_one) begin
          state <= IDLE;
          done <= 1'b1;
        end else if (steps == 7'd64) begin
          state <= IDLE;
          done <= 1'b1;
          error <= 1'b1;
        end else begin
          state <= SETTLE;
          settle <= 5'd0;
          phy_wl_step <= 1'b1;
          phy_wl_up <= !sample_one;
          seen_zero <= seen_zero || !sample_one;
          steps <= steps + 7'd1;
          offset <= sample_one ? offset - 8'd1 : offset + 8'd1;
        end
      end else if (state == SETTLE && settle == 5'd16) begin
        state <= SAMPLE;
      end else if (state == SETTLE) begin
        settle <= settle + 5'd1;
      end
    end
  end

  assign running = state != IDLE;

endmodule
