// Deskew of the two strobe groups of a channel. The n-th valid word of group a
// leaves with the n-th valid word of group b, and the group that arrives first
// waits in a queue of two words. A restart or a queue overflow drops every word
// until both inputs have been idle together for four cycles, so that both counts
// start again on the same beat. The pair leaves through a mux into the north
// output register, and a registered copy of its valid starts the training advance.
module hte_deskew #(
  parameter int WIDTH = 304
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             restart,
  input  logic             in_valid_a,
  input  logic [WIDTH-1:0] in_data_a,
  input  logic             in_valid_b,
  input  logic [WIDTH-1:0] in_data_b,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data_a,
  output logic [WIDTH-1:0] out_data_b,
  output logic             paired,
  output logic             realign
);

  logic             aligned;
  logic [1:0]       idle_count;
  logic             held_a;
  logic             empty_a;
  logic             full_a;
  logic             held_b;
  logic             empty_b;
  logic             full_b;
  logic [WIDTH-1:0] head_a;
  logic [WIDTH-1:0] tail_a;
  logic [WIDTH-1:0] head_b;
  logic [WIDTH-1:0] tail_b;

  // Pairing

  logic pair;
  logic pop_a;
  logic pop_b;
  logic push_a;
  logic push_b;
  logic overflow;
  logic drop;

  // Group g waits with one word or more while held_g is set, and with two while
  // full_g is set. held_g only steers the 304-bit output mux. Its complement
  // empty_g is a flop of its own that feeds all control, so that no decision
  // waits behind that select tree.
  assign pair = aligned && (!empty_a || in_valid_a) && (!empty_b || in_valid_b);
  assign pop_a = pair && !empty_a;
  assign pop_b = pair && !empty_b;
  assign push_a = aligned && in_valid_a && (!empty_a || !pair);
  assign push_b = aligned && in_valid_b && (!empty_b || !pair);
  assign overflow = (full_a && push_a && !pop_a) || (full_b && push_b && !pop_b);
  assign drop = restart || overflow;

  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      held_a <= 1'b0;
      empty_a <= 1'b1;
      full_a <= 1'b0;
    end else if (push_a && !pop_a) begin
      held_a <= 1'b1;
      empty_a <= 1'b0;
      full_a <= !empty_a;
    end else if (pop_a && !push_a) begin
      held_a <= full_a;
      empty_a <= !full_a;
      full_a <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      held_b <= 1'b0;
      empty_b <= 1'b1;
      full_b <= 1'b0;
    end else if (push_b && !pop_b) begin
      held_b <= 1'b1;
      empty_b <= 1'b0;
      full_b <= !empty_b;
    end else if (pop_b && !push_b) begin
      held_b <= full_b;
      empty_b <= !full_b;
      full_b <= 1'b0;
    end
  end

  // Wait queues

  logic take_head_a;
  logic take_tail_a;
  logic take_head_b;
  logic take_tail_b;

  // Only one queue can hold words, because a word in each would have paired.
  // So a valid word of b always pops the head of a, and the 304-bit enables
  // are two gates from flops instead of the whole pairing decision.
  assign take_head_a = empty_a || (aligned && in_valid_b);
  assign take_tail_a = !full_a || (aligned && in_valid_b);
  assign take_head_b = empty_b || (aligned && in_valid_a);
  assign take_tail_b = !full_b || (aligned && in_valid_a);

  // The head is the oldest word. A free slot may load whatever is on the input.
  always_ff @(posedge clk) begin
    if (take_head_a)
      head_a <= full_a ? tail_a : in_data_a;
    if (take_tail_a)
      tail_a <= in_data_a;
  end

  always_ff @(posedge clk) begin
    if (take_head_b)
      head_b <= full_b ? tail_b : in_data_b;
    if (take_tail_b)
      tail_b <= in_data_b;
  end

  // Alignment

  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      aligned <= 1'b0;
      idle_count <= 2'd0;
    end else if (!aligned) begin
      if (in_valid_a || in_valid_b)
        idle_count <= 2'd0;
      else if (idle_count == 2'd3)
        aligned <= 1'b1;
      else
        idle_count <= idle_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      realign <= 1'b0;
    else
      realign <= aligned && drop;
  end

  // Output select

  assign out_data_a = held_a ? head_a : in_data_a;
  assign out_data_b = held_b ? head_b : in_data_b;

  // A pair and an overflow never meet, so restart alone can cancel a pair
  assign out_valid = pair && !restart;

  always_ff @(posedge clk) begin
    if (!rst_n)
      paired <= 1'b0;
    else
      paired <= out_valid;
  end

endmodule
