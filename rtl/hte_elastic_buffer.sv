// Mesochronous elastic buffer of one strobe group. The write side stores the
// capture register into one entry every rclk cycle, addressed by a Johnson
// counter, which is a cyclic Gray code of length DEPTH and crosses into core_clk
// through an hte_sync of SYNC_STAGES stages. The reader starts so that each
// entry is read two to three cycles after its write, keeps that residency by
// skipping or repeating one idle entry, and reports drift it cannot absorb as an
// overrun or underrun before recentring.
module hte_elastic_buffer #(
  parameter int DEPTH = 6,
  parameter int WIDTH = 304,
  parameter int SYNC_STAGES = 3
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_stop,
  output logic             rd_can_start,
  input  logic             rd_start,
  output logic             rd_running,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_overrun,
  output logic             rd_underrun
);

  // DEPTH must be even and at least 4, SYNC_STAGES at least 2
  localparam int HALF = DEPTH / 2;

  function automatic int wrap(input int index);
    return ((index % DEPTH) + DEPTH) % DEPTH;
  endfunction

  function automatic logic [HALF-1:0] johnson_code(input int index);
    logic [HALF-1:0] code;
    code = '0;
    for (int step = 0; step < index; step++)
      code = {code[HALF-2:0], ~code[HALF-1]};
    return code;
  endfunction

  // Write side

  logic [HALF-1:0]             write_pointer;
  logic [DEPTH-1:0]            write_select;
  logic [DEPTH-1:0][WIDTH-1:0] entry_data;
  logic [DEPTH-1:0]            entry_valid;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n)
      write_pointer <= '0;
    else
      write_pointer <= {write_pointer[HALF-2:0], ~write_pointer[HALF-1]};
  end

  always_ff @(posedge wr_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_select[i]) begin
        entry_data[i] <= wr_data;
        entry_valid[i] <= wr_valid;
      end
    end
  end

  // Write pointer crossing

  logic [HALF-1:0]  write_seen;
  logic [HALF-1:0]  write_seen_previous;
  logic [DEPTH-1:0] write_seen_select;
  logic             advancing;
  logic [1:0]       advance_count;

  hte_sync #(
    .WIDTH(HALF),
    .STAGES(SYNC_STAGES)
  ) u_write_pointer_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(write_pointer),
    .q(write_seen)
  );

  // Entry decode on both sides

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry_code
    localparam logic [HALF-1:0] CODE = johnson_code(i);
    assign write_select[i] = write_pointer == CODE;
    assign write_seen_select[i] = write_seen == CODE;
  end

  always_ff @(posedge rd_clk) begin
    write_seen_previous <= write_seen;
  end

  assign advancing = write_seen != write_seen_previous;

  // Writer seen running

  // Three changes in a row show that rclk runs and that the pointer has left the
  // reset jump, which is no Gray step. The flag then holds until the next stop.
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n || rd_stop) begin
      advance_count <= 2'd0;
      rd_can_start <= 1'b0;
    end else if (!rd_can_start) begin
      if (!advancing)
        advance_count <= 2'd0;
      else if (advance_count == 2'd2)
        rd_can_start <= 1'b1;
      else
        advance_count <= advance_count + 2'd1;
    end
  end

  // Residency of the entry read next

  localparam int SEEN_BAND = SYNC_STAGES - 1;
  localparam int START_AHEAD = SYNC_STAGES - 2;

  logic [DEPTH-1:0] read_select;
  logic [DEPTH-1:0] start_select;
  logic [DEPTH-1:0] band;
  logic             overrun_zone;
  logic             too_close;
  logic             too_far;
  logic             past_far;
  logic             behind;
  logic             came_from_far;

  // band[k] is set when the entry read at the next edge was written about k to
  // k+1 cycles before that edge. The seen pointer is SYNC_STAGES - 1 to
  // SYNC_STAGES cycles old, so the entry it names is in band SEEN_BAND and each
  // entry further back is one band higher.
  always_comb begin
    band = '0;
    for (int k = 0; k < DEPTH; k++)
      for (int i = 0; i < DEPTH; i++)
        band[k] = band[k] | (read_select[i] & write_seen_select[wrap(i + k - SEEN_BAND)]);
  end

  // The reader starts in band 2. The seen pointer moves on one entry at the
  // start edge, so the first entry lies START_AHEAD past it.
  for (genvar i = 0; i < DEPTH; i++) begin : g_start_select
    assign start_select[i] = write_seen_select[wrap(i - START_AHEAD)];
  end

  always_comb begin
    overrun_zone = 1'b0;
    for (int k = 4; k < DEPTH; k++)
      overrun_zone = overrun_zone | band[k];
  end

  // Band 0 is either the writer one lap ahead or the reader past the writer.
  // The band seen before it tells the two apart.
  always_ff @(posedge rd_clk) begin
    too_close <= band[1];
    too_far <= band[3];
    past_far <= overrun_zone;
    behind <= band[0];
    came_from_far <= too_far | past_far | (behind & came_from_far);
  end

  // Slip and recentre decisions

  logic settling;
  logic recentre_pending;
  logic following_valid;
  logic watching;
  logic overrun_now;
  logic underrun_now;
  logic recentre;
  logic repeat_entry;
  logic skip_entry;

  // The zone flags and following_valid describe the pointer of the cycle before,
  // so every decision waits one cycle after the pointer moves other than by one.
  assign watching = rd_running && !settling && !recentre_pending;
  assign overrun_now = watching && (past_far || (behind && came_from_far));
  assign underrun_now = watching && behind && !came_from_far;
  assign recentre = rd_running && !settling && (recentre_pending || overrun_now || underrun_now) && !rd_valid;
  assign repeat_entry = watching && too_close && !rd_valid;
  assign skip_entry = watching && too_far && !following_valid;

  // A repeat holds the pointer and hides the entry read now, so one idle cycle
  // is added right after an idle entry. A skip passes over the following entry,
  // whose valid bit was read a cycle early; it is safe to read then because the
  // reader is far behind the writer.
  always_ff @(posedge rd_clk) begin
    if (rd_start || recentre)
      read_select <= start_select;
    else if (skip_entry)
      read_select <= {read_select[DEPTH-3:0], read_select[DEPTH-1:DEPTH-2]};
    else if (!repeat_entry)
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
  end

  always_ff @(posedge rd_clk) begin
    settling <= rd_start || recentre || repeat_entry || skip_entry;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_start)
      recentre_pending <= 1'b0;
    else
      recentre_pending <= (recentre_pending || overrun_now || underrun_now) && !recentre;
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n || rd_stop)
      rd_running <= 1'b0;
    else if (rd_start)
      rd_running <= 1'b1;
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_overrun <= 1'b0;
      rd_underrun <= 1'b0;
    end else begin
      rd_overrun <= overrun_now;
      rd_underrun <= underrun_now;
    end
  end

  // Read registers

  logic [WIDTH-1:0] read_word;
  logic             read_flag;
  logic             following_flag;

  // Entry to read register paths cross from rclk and are held to 0.7 ns by
  // set_max_delay. Each ends in exactly one flop: rd_data, rd_valid or
  // following_valid.
  always_comb begin
    read_word = '0;
    read_flag = 1'b0;
    following_flag = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      read_word = read_word | (entry_data[i] & {WIDTH{read_select[i]}});
      read_flag = read_flag | (entry_valid[i] & read_select[i]);
      following_flag = following_flag | (entry_valid[(i + 2) % DEPTH] & read_select[i]);
    end
  end

  always_ff @(posedge rd_clk) begin
    rd_data <= read_word;
    following_valid <= following_flag;
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n)
      rd_valid <= 1'b0;
    else
      rd_valid <= read_flag && rd_running && !rd_stop && !repeat_entry;
  end

endmodule
