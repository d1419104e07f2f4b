// Per-lane error counters of one strobe group for the read-eye sweep.
// Every compared pair adds one to the 8-bit counter of each of the 38 lanes whose byte differs
// from the expected byte, saturating at 255. For the read-out the counters shift down by four
// lanes per beat and zeros enter at the top, so the low four lanes always form the current beat.

module hte_lane_compare (
  input  logic         clk,
  input  logic         clear,
  input  logic         enable,
  input  logic         shift,
  input  logic [303:0] data,
  input  logic [303:0] pattern,
  output logic [31:0]  beat
);

  logic [7:0] count [38];

  for (genvar lane = 0; lane < 38; lane++) begin : g_lane
    logic       differs;
    logic [7:0] shifted;

    assign differs = data[8*lane +: 8] != pattern[8*lane +: 8];

    if (lane + 4 < 38) begin : g_inner
      assign shifted = count[lane + 4];
    end else begin : g_top
      assign shifted = 8'd0;
    end

    always_ff @(posedge clk) begin
      if (clear) begin
        count[lane] <= 8'd0;
      end else if (shift) begin
        count[lane] <= shifted;
      end else if (enable && differs && count[lane] != 8'hff) begin
        count[lane] <= count[lane] + 8'd1;
      end
    end
  end

  assign beat = {count[3], count[2], count[1], count[0]};

endmodule
