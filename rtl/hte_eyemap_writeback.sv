// Eye-map write-back of one channel. The 10 count beats that follow each
// compare window are gathered four at a time into 128-bit words, and word w of
// both groups is written at {tap, w} of maps 2C and 2C+1 in the cycle after
// its last beat. A ring read of either map gets the port in any other cycle.

module hte_eyemap_writeback (
  input  logic              clk,
  input  logic              rst_n,

  // Partition counts
  input  logic [5:0]        trn_tap,
  input  logic              trn_cmp_start,
  input  logic              trn_cnt_valid,
  input  logic [31:0]       trn_cnt_a,
  input  logic [31:0]       trn_cnt_b,

  // Ring reads
  input  logic              read_request,
  input  logic              read_group,
  input  logic [7:0]        read_address,
  output logic              read_grant,

  // Map ports
  output logic              busy,
  output logic [1:0]        map_enable,
  output logic              map_write,
  output logic [7:0]        map_address,
  output logic [1:0][127:0] map_write_data
);

  localparam logic [3:0] BEATS = 4'd10;

  logic [5:0]       window_tap;
  logic [3:0]       beat;
  logic [3:0][31:0] beats_a;
  logic [3:0][31:0] beats_b;
  logic             write_pending;
  logic [1:0]       write_word;
  logic             take_beat;
  logic             word_complete;

  assign take_beat = trn_cnt_valid && beat != BEATS;
  assign word_complete = beat == 4'd3 || beat == 4'd7 || beat == 4'd9;

  always_ff @(posedge clk) begin
    if (trn_cmp_start) begin
      window_tap <= trn_tap;
    end
  end

  // Beat position in the window
  always_ff @(posedge clk) begin
    if (trn_cmp_start) begin
      beat <= 4'd0;
    end else if (take_beat) begin
      beat <= beat + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= take_beat && word_complete;
    end
  end

  // Beat k lands in slot k mod 4. The write of a word reads the slots in the
  // same cycle that the next beat replaces slot 0, which is safe.
  always_ff @(posedge clk) begin
    if (take_beat) begin
      beats_a[beat[1:0]] <= trn_cnt_a;
      beats_b[beat[1:0]] <= trn_cnt_b;
      write_word <= beat[3:2];
    end
  end

  // Word 2 holds lanes 32 to 37 and zeros above
  always_comb begin
    if (write_word == 2'd2) begin
      map_write_data[0] = {80'd0, beats_a[1][15:0], beats_a[0]};
      map_write_data[1] = {80'd0, beats_b[1][15:0], beats_b[0]};
    end else begin
      map_write_data[0] = beats_a;
      map_write_data[1] = beats_b;
    end
  end

  // Map ports, write-back first
  assign read_grant = read_request && !write_pending;
  assign map_write = write_pending;
  assign map_enable[0] = write_pending || (read_grant && !read_group);
  assign map_enable[1] = write_pending || (read_grant && read_group);
  assign map_address = write_pending ? {window_tap, write_word} : read_address;
  assign busy = write_pending;

endmodule
