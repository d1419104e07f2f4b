// Ring node, ring_clk side. Every beat passes through two registers and the
// output register, so forwarded beats leave exactly three cycles after they
// enter. A request with hop count 0 is taken off the ring and handed to the
// core side over a four-phase request/acknowledge handshake, and its response
// goes out as a new packet once no forwarded beat is in flight. An access that
// meets the core side not ready before its acknowledge is seen is answered
// ERROR, and it is handed over only if the core side was seen ready
// throughout from its header on.

module hte_ring_node (
  input  logic        clk,
  input  logic        rst_n,

  // Ring
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // Core side
  output logic        request,
  output logic        request_write,
  output logic [31:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [1:0]  acknowledge_status,
  input  logic [31:0] acknowledge_data,
  input  logic        core_ready
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    HELD,
    REQUESTED,
    RESPOND
  } access_state_t;

  logic          acknowledge_seen;
  logic          core_ready_seen;

  logic [1:0]    position;
  logic          packet_forward;
  logic          header_forward;
  logic          in_forward;

  logic          a_forward;
  logic          a_own;
  logic [1:0]    a_position;
  logic [31:0]   a_data;
  logic          b_valid;
  logic [31:0]   b_data;
  logic          out_valid;
  logic [31:0]   out_data;

  access_state_t state;
  logic [3:0]    held_tag;
  logic [1:0]    response_status;
  logic [31:0]   response_data;

  logic          reject_capture;
  logic          reject_pending;
  logic          reject_write;
  logic [3:0]    reject_tag;
  logic [1:0]    reject_status;
  logic [31:0]   reject_address;

  logic          sending;
  logic [1:0]    send_position;
  logic          send_reject;
  logic          start;
  logic          emit;
  logic [1:0]    emit_position;
  logic          emit_reject;
  logic [31:0]   response_beat;

  // Crossings from the core side
  hte_sync #(.WIDTH(1), .STAGES(2)) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  hte_sync #(.WIDTH(1), .STAGES(2)) u_core_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (core_ready_seen)
  );

  // Packet framing at the input
  assign header_forward = ring_in_data[31] || ring_in_data[23:16] != 8'd0;
  assign in_forward = ring_in_valid && (position == 2'd0 ? header_forward : packet_forward);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 2'd0;
      packet_forward <= 1'b0;
    end else if (ring_in_valid) begin
      position <= position == 2'd2 ? 2'd0 : position + 2'd1;
      if (position == 2'd0) begin
        packet_forward <= header_forward;
      end
    end
  end

  // Forwarding pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_forward <= 1'b0;
      a_own <= 1'b0;
      b_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      a_forward <= in_forward;
      a_own <= ring_in_valid && !in_forward;
      b_valid <= a_forward;
      out_valid <= b_valid || emit;
    end
  end

  always_ff @(posedge clk) begin
    a_position <= position;
    a_data <= ring_in_data;
    if (a_position == 2'd0 && !a_data[31]) begin
      b_data <= {a_data[31:24], a_data[23:16] - 8'd1, a_data[15:0]};
    end else begin
      b_data <= a_data;
    end
    out_data <= b_valid ? b_data : response_beat;
  end

  // Own requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      reject_capture <= 1'b0;
      reject_pending <= 1'b0;
    end else begin
      if (a_own && a_position == 2'd0) begin
        if (state == IDLE) begin
          state <= CAPTURE;
        end else begin
          reject_capture <= !reject_pending;
        end
      end

      if (a_own && a_position == 2'd2) begin
        if (state == CAPTURE) begin
          state <= HELD;
        end
        if (reject_capture) begin
          reject_capture <= 1'b0;
          reject_pending <= 1'b1;
        end
      end

      case (state)
        HELD: begin
          if (response_status == STATUS_ERROR || !core_ready_seen) begin
            state <= RESPOND;
          end else if (!acknowledge_seen) begin
            request <= 1'b1;
            state <= REQUESTED;
          end
        end

        REQUESTED: begin
          if (acknowledge_seen || !core_ready_seen) begin
            request <= 1'b0;
            state <= RESPOND;
          end
        end

        default: begin
        end
      endcase

      if (sending && send_position == 2'd2) begin
        if (send_reject) begin
          reject_pending <= 1'b0;
        end else begin
          state <= IDLE;
        end
      end
    end
  end

  // The address, data and write bit stay still from before the request rises
  // until the acknowledge is seen, so the core side may sample them directly.
  always_ff @(posedge clk) begin
    if (a_own && state == CAPTURE) begin
      case (a_position)
        2'd1: request_address <= a_data;
        2'd2: request_data <= a_data;
        default: begin
        end
      endcase
    end

    if (a_own && a_position == 2'd0 && state == IDLE) begin
      request_write <= a_data[30];
      held_tag <= a_data[27:24];
    end

    // Response. Before the request, the status also records whether the
    // core side has been seen not ready since the header.
    if (state == REQUESTED && acknowledge_seen) begin
      response_status <= acknowledge_status;
      response_data <= acknowledge_data;
    end else if (state != RESPOND && !core_ready_seen) begin
      response_status <= STATUS_ERROR;
      response_data <= 32'd0;
    end else if (state == IDLE) begin
      response_status <= STATUS_OK;
    end
  end

  // A second request while one is in progress is answered BUSY from these
  // registers. A third one in that time is dropped.
  always_ff @(posedge clk) begin
    if (a_own && a_position == 2'd0 && state != IDLE && !reject_pending) begin
      reject_write <= a_data[30];
      reject_tag <= a_data[27:24];
      reject_status <= core_ready_seen ? STATUS_BUSY : STATUS_ERROR;
    end
    if (a_own && a_position == 2'd1 && reject_capture) begin
      reject_address <= a_data;
    end
  end

  // Response sender
  assign start = !sending && (state == RESPOND || reject_pending) && !b_valid && !a_forward && !in_forward;
  assign emit = start || sending;
  assign emit_position = start ? 2'd0 : send_position;
  assign emit_reject = start ? reject_pending : send_reject;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
    end else if (start) begin
      sending <= 1'b1;
    end else if (sending) begin
      sending <= send_position != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      send_position <= 2'd1;
      send_reject <= reject_pending;
    end else if (sending) begin
      send_position <= send_position + 2'd1;
    end
  end

  always_comb begin
    case (emit_position)
      2'd0: begin
        if (emit_reject) begin
          response_beat = {1'b1, reject_write, reject_status, reject_tag, 8'd0, 16'd0};
        end else begin
          response_beat = {1'b1, request_write, response_status, held_tag, 8'd0, 16'd0};
        end
      end
      2'd1: response_beat = emit_reject ? reject_address : request_address;
      default: response_beat = emit_reject ? 32'd0 : response_data;
    endcase
  end

  // Nothing leaves while the ring side is in reset, from the moment it asserts
  assign ring_out_valid = out_valid && rst_n;
  assign ring_out_data = out_data;

endmodule
