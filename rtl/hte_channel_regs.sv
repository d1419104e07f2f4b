// Partition registers behind the register bus, answered two cycles after the request.

module hte_channel_regs (
  input  logic        clk,
  input  logic        rst_n,

  // Register bus
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  // No register has a field above bit 14
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Status events
  input  logic        group_reset_a,
  input  logic        group_reset_b,
  input  logic        overrun_a,
  input  logic        underrun_a,
  input  logic        overrun_b,
  input  logic        underrun_b,
  input  logic        realign,
  input  logic        trn_error,
  input  logic        read_offered,
  input  logic        mc_rd_ready,

  // Live state
  input  logic        readers_running,
  input  logic        trn_busy,
  input  logic        trn_ack_seen,
  input  logic        wl_done_a,
  input  logic        wl_error_a,
  input  logic [7:0]  wl_offset_a,
  input  logic        wl_done_b,
  input  logic        wl_error_b,
  input  logic [7:0]  wl_offset_b,

  // Settings
  output logic [5:0]  fail0_lane_a,
  output logic        fail0_enable_a,
  output logic [5:0]  fail1_lane_a,
  output logic        fail1_enable_a,
  output logic [5:0]  fail0_lane_b,
  output logic        fail0_enable_b,
  output logic [5:0]  fail1_lane_b,
  output logic        fail1_enable_b,
  output logic [5:0]  tap_a,
  output logic [5:0]  tap_b
);

  localparam logic [5:0] ADDR_STATUS = 6'h00;
  localparam logic [5:0] ADDR_LIVE = 6'h01;
  localparam logic [5:0] ADDR_DROP_COUNT = 6'h02;
  localparam logic [5:0] ADDR_REPAIR_A = 6'h04;
  localparam logic [5:0] ADDR_REPAIR_B = 6'h05;
  localparam logic [5:0] ADDR_TAP_A = 6'h06;
  localparam logic [5:0] ADDR_TAP_B = 6'h07;
  localparam logic [5:0] ADDR_WL_STATUS_A = 6'h08;
  localparam logic [5:0] ADDR_WL_STATUS_B = 6'h09;

  // Request, registered on entry
  logic        request;
  logic        request_write;
  logic [5:0]  request_addr;
  logic [14:0] request_data;
  logic        write_access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
    request_write <= reg_write;
    request_addr <= reg_addr;
    request_data <= reg_wdata[14:0];
  end

  assign write_access = request && request_write;

  // Dropped read words
  logic        dropped;
  logic [15:0] drop_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= 1'b0;
      drop_count <= 16'd0;
    end else begin
      dropped <= read_offered && !mc_rd_ready;

      if (write_access && request_addr == ADDR_DROP_COUNT) begin
        drop_count <= 16'(dropped);
      end else if (dropped && drop_count != 16'hffff) begin
        drop_count <= drop_count + 16'd1;
      end
    end
  end

  // STATUS, set by events and cleared by writing ones
  logic [8:0] status_set;
  logic [8:0] status_clear;
  logic [8:0] status;

  assign status_set = {trn_error, realign, dropped, underrun_b, overrun_b, underrun_a, overrun_a,
                       group_reset_b, group_reset_a};
  assign status_clear = (write_access && request_addr == ADDR_STATUS) ? request_data[8:0] : 9'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= 9'd0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // Repair maps and tap codes
  logic [13:0] repair_a;
  logic [13:0] repair_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repair_a <= 14'd0;
      repair_b <= 14'd0;
      tap_a <= 6'd0;
      tap_b <= 6'd0;
    end else if (write_access) begin
      if (request_addr == ADDR_REPAIR_A) begin
        repair_a <= {request_data[14:8], request_data[6:0]};
      end

      if (request_addr == ADDR_REPAIR_B) begin
        repair_b <= {request_data[14:8], request_data[6:0]};
      end

      if (request_addr == ADDR_TAP_A) begin
        tap_a <= request_data[5:0];
      end

      if (request_addr == ADDR_TAP_B) begin
        tap_b <= request_data[5:0];
      end
    end
  end

  assign fail0_lane_a = repair_a[5:0];
  assign fail0_enable_a = repair_a[6];
  assign fail1_lane_a = repair_a[12:7];
  assign fail1_enable_a = repair_a[13];
  assign fail0_lane_b = repair_b[5:0];
  assign fail0_enable_b = repair_b[6];
  assign fail1_lane_b = repair_b[12:7];
  assign fail1_enable_b = repair_b[13];

  // Read data
  logic [31:0] read_data;

  always_comb begin
    case (request_addr)
      ADDR_STATUS: read_data = {23'd0, status};
      ADDR_LIVE: read_data = {27'd0, trn_ack_seen, trn_busy, readers_running, group_reset_b, group_reset_a};
      ADDR_DROP_COUNT: read_data = {16'd0, drop_count};
      ADDR_REPAIR_A: read_data = {17'd0, repair_a[13:7], 1'b0, repair_a[6:0]};
      ADDR_REPAIR_B: read_data = {17'd0, repair_b[13:7], 1'b0, repair_b[6:0]};
      ADDR_TAP_A: read_data = {26'd0, tap_a};
      ADDR_TAP_B: read_data = {26'd0, tap_b};
      ADDR_WL_STATUS_A: read_data = {16'd0, wl_offset_a, 6'd0, wl_error_a, wl_done_a};
      ADDR_WL_STATUS_B: read_data = {16'd0, wl_offset_b, 6'd0, wl_error_b, wl_done_b};
      default: read_data = 32'd0;
    endcase
  end

  // Answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= request;
    end

    if (request) begin
      reg_rdata <= request_write ? 32'd0 : read_data;
    end
  end

endmodule
