// Lane repair steering between 38 physical and 36 logical lanes.
// Each output lane takes one of three input lanes (offset 0, 1 or 2) or zero, chosen by a two-bit
// code per lane. The codes are registered from the repair map, which changes only by register
// writes, so the data path through here is a single mux level. The read direction takes logical
// lane i from the i-th good physical lane, and the write direction places it there.

module hte_lane_repair #(
  parameter bit WRITE = 1'b0,
  localparam int IN_LANES = WRITE ? 36 : 38,
  localparam int OUT_LANES = WRITE ? 38 : 36
) (
  input  logic                   clk,
  input  logic                   identity,
  input  logic [5:0]             fail0_lane,
  input  logic                   fail0_enable,
  input  logic [5:0]             fail1_lane,
  input  logic                   fail1_enable,
  input  logic [8*IN_LANES-1:0]  in_data,
  output logic [8*OUT_LANES-1:0] out_data
);

  // Marked lanes
  logic mark0;
  logic mark1;
  logic two_marked;

  assign mark0 = fail0_enable && fail0_lane <= 6'd37;
  assign mark1 = fail1_enable && fail1_lane <= 6'd37;
  assign two_marked = mark0 && mark1 && fail0_lane != fail1_lane;

  // Select codes: 0, 1 and 2 take the input lane at that offset, 3 (write only) drives zero
  logic [2*OUT_LANES-1:0] code_next;
  logic [2*OUT_LANES-1:0] code;

  for (genvar lane = 0; lane < OUT_LANES; lane++) begin : g_code
    logic one_below;
    logic two_below;

    if (WRITE) begin : g_write
      logic unmapped;

      // Physical lane p carries logical lane p - shift, where shift counts the marks below p.
      if (lane == 0) begin : g_first
        assign one_below = 1'b0;
        assign two_below = 1'b0;
      end else begin : g_other
        assign one_below = (mark0 && fail0_lane <= 6'(lane - 1)) || (mark1 && fail1_lane <= 6'(lane - 1));
        assign two_below = two_marked && fail0_lane <= 6'(lane - 1) && fail1_lane <= 6'(lane - 1);
      end

      assign unmapped = (mark0 && fail0_lane == 6'(lane)) || (mark1 && fail1_lane == 6'(lane));
      assign code_next[2*lane +: 2] = identity ? 2'd0
                                    : unmapped ? 2'd3
                                    : {two_below, one_below && !two_below};
    end else begin : g_read
      // Logical lane i comes from physical lane i + shift. The second mark counts once it lies at
      // or below i + 1, because the first mark has already moved lane i up by one.
      assign one_below = (mark0 && fail0_lane <= 6'(lane)) || (mark1 && fail1_lane <= 6'(lane));
      assign two_below = two_marked && fail0_lane <= 6'(lane + 1) && fail1_lane <= 6'(lane + 1);
      assign code_next[2*lane +: 2] = identity ? 2'd0 : {two_below, one_below && !two_below};
    end
  end

  always_ff @(posedge clk) begin
    code <= code_next;
  end

  // Input lanes. On the write side two zero lanes at each end feed the physical lanes that no
  // logical lane reaches, such as lanes 36 and 37 with nothing marked.
  localparam int PADDED_LANES = WRITE ? 40 : 38;

  logic [8*PADDED_LANES-1:0] padded;

  if (WRITE) begin : g_pad
    assign padded = {16'd0, in_data, 16'd0};
  end else begin : g_nopad
    assign padded = in_data;
  end

  // Steering
  for (genvar lane = 0; lane < OUT_LANES; lane++) begin : g_steer
    logic [1:0] select;
    logic [7:0] offset0;
    logic [7:0] offset1;
    logic [7:0] offset2;

    assign select = code[2*lane +: 2];

    if (WRITE) begin : g_write
      assign offset0 = padded[8*(lane+2) +: 8];
      assign offset1 = padded[8*(lane+1) +: 8];
      assign offset2 = padded[8*lane +: 8];
      assign out_data[8*lane +: 8] = select[1] ? (select[0] ? 8'd0 : offset2)
                                               : (select[0] ? offset1 : offset0);
    end else begin : g_read
      assign offset0 = padded[8*lane +: 8];
      assign offset1 = padded[8*(lane+1) +: 8];
      assign offset2 = padded[8*(lane+2) +: 8];
      assign out_data[8*lane +: 8] = select[1] ? offset2 : (select[0] ? offset1 : offset0);
    end
  end

endmodule
