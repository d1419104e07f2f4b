// Core side of the ring node. An access handed over by the ring side is
// captured once its request is seen, decoded, carried out on the top
// registers, a partition's register bus, the pattern stores or an eye map,
// and answered with a status and read data that stay still while the
// acknowledge is up. After reset we report ready, and take requests, only
// once the request has been seen low, and an access whose request falls
// before it is answered is dropped without an acknowledge.

module hte_registers (
  input  logic              clk,
  input  logic              rst_n,

  // Ring side handshake
  input  logic              request,
  input  logic              request_write,
  input  logic [31:0]       request_address,
  input  logic [31:0]       request_data,
  output logic              acknowledge,
  output logic [1:0]        acknowledge_status,
  output logic [31:0]       acknowledge_data,
  output logic              ready,

  // Sequencer
  output logic              sweep_start,
  output logic              level_start,
  output logic [3:0]        start_channels,
  output logic              sweep_user,
  output logic [6:0]        sweep_length,
  output logic [7:0]        sweep_settle,
  output logic [8:0]        sweep_pairs,
  output logic [5:0]        sweep_first,
  output logic [5:0]        sweep_last,
  input  logic [3:0]        channel_busy,
  input  logic [3:0]        channel_finish,
  input  logic [3:0]        channel_error,
  input  logic [1:0]        engine_busy,
  input  logic [1:0]        pattern_busy,

  // Partition register bus
  output logic [3:0]        reg_req,
  output logic              reg_write,
  output logic [5:0]        reg_addr,
  output logic [31:0]       reg_wdata,
  input  logic [3:0]        reg_ack,
  input  logic [3:0][31:0]  reg_rdata,

  // Pattern stores
  output logic [1:0]        store_enable,
  output logic              store_write,
  output logic [5:0]        store_address,
  output logic [255:0]      store_write_data,
  input  logic [1:0][255:0] store_read_data,

  // Eye maps
  output logic [3:0]        map_request,
  output logic              map_group,
  output logic [7:0]        map_address,
  input  logic [3:0]        map_grant,
  input  logic [7:0][127:0] map_read_data
);

  localparam logic [31:0] ID_VALUE = 32'h4854_4501;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_WAITED = 2'd1;
  localparam logic [1:0] STATUS_BUSY = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    PARTITION_WAIT,
    STORE_DATA,
    MAP_DATA,
    RESPOND
  } access_state_t;

  logic             request_seen;
  logic [1:0]       settle;
  access_state_t    state;
  access_state_t    next_state;
  logic             respond;
  logic             wait_turn;
  logic [1:0]       response_status;
  logic [31:0]      response_data;

  logic             access_write;
  logic [12:0]      access_address;
  logic [31:0]      access_data;
  logic             in_top;
  logic             in_partition;
  logic             in_pattern;
  logic             in_map;
  logic             waited;
  logic             store_select;

  logic [31:0]      scratch;
  logic [3:0]       done;
  logic [3:0]       error;
  logic [6:0][31:0] staging;

  logic [7:0]       top_index;
  logic [1:0]       channel;
  logic [5:0]       partition_index;
  logic             top_known;
  logic             partition_known;
  logic             partition_read_only;
  logic             refused;
  logic             pattern_last_slice;
  logic [2:0]       map_index;
  logic [31:0]      top_read_data;
  logic [31:0]      store_slice;
  logic [31:0]      map_slice;
  logic             execute;
  logic             top_write;

  hte_sync #(.WIDTH(1), .STAGES(3)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // Ready for the ring side. The synchronizer reads 0 for its three stages
  // after reset, so we wait that long before trusting a low request. A
  // request raised before the reset ended keeps ready low until the ring
  // side drops it and answers ERROR.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 2'd0;
      ready <= 1'b0;
    end else if (settle != 2'd3) begin
      settle <= settle + 2'd1;
    end else if (!request_seen) begin
      ready <= 1'b1;
    end
  end

  // Captured access. The ring side holds these still while its request is up.
  always_ff @(posedge clk) begin
    if (state == IDLE && request_seen && ready) begin
      access_write <= request_write;
      access_address <= request_address[12:0];
      access_data <= request_data;
      in_top <= request_address[31:8] == 24'd0;
      in_partition <= request_address[31:12] == 20'd1 && request_address[11:10] == 2'd0 && request_address[7:6] == 2'd0;
      in_pattern <= request_address[31:9] == 23'h10;
      in_map <= request_address[31:13] == 19'd2;
    end
  end

  // Decode
  assign top_index = access_address[7:0];
  assign channel = access_address[9:8];
  assign partition_index = access_address[5:0];
  assign map_index = access_address[12:10];
  assign pattern_last_slice = access_address[2:0] == 3'd7;

  assign top_known = in_top && top_index <= 8'd6;
  assign partition_known = in_partition && partition_index <= 6'd9 && partition_index != 6'd3;
  assign partition_read_only = partition_index == 6'd1 || partition_index >= 6'd8;

  always_comb begin
    refused = 1'b1;
    if (top_known) begin
      refused = access_write && top_index == 8'd0;
    end else if (partition_known) begin
      refused = access_write && partition_read_only;
    end else if (in_pattern) begin
      refused = 1'b0;
    end else if (in_map) begin
      refused = access_write;
    end
  end

  assign execute = state == EXECUTE && !refused;
  assign top_write = execute && in_top && access_write;

  // Top registers
  always_comb begin
    case (top_index)
      8'd0: top_read_data = ID_VALUE;
      8'd2: top_read_data = {7'd0, sweep_pairs, sweep_settle, 1'b0, sweep_length};
      8'd3: top_read_data = {18'd0, sweep_last, 2'd0, sweep_first};
      8'd4: top_read_data = {18'd0, engine_busy, error, done, channel_busy};
      8'd6: top_read_data = scratch;
      default: top_read_data = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_length <= 7'd64;
      sweep_settle <= 8'd16;
      sweep_pairs <= 9'd256;
      sweep_first <= 6'd0;
      sweep_last <= 6'd63;
      scratch <= 32'd0;
      done <= 4'd0;
      error <= 4'd0;
      sweep_start <= 1'b0;
      level_start <= 1'b0;
    end else begin
      sweep_start <= top_write && top_index == 8'd1;
      level_start <= top_write && top_index == 8'd5;

      if (top_write && top_index == 8'd2) begin
        sweep_length <= access_data[6:0];
        sweep_settle <= access_data[15:8];
        sweep_pairs <= access_data[24:16];
      end

      if (top_write && top_index == 8'd3) begin
        sweep_first <= access_data[5:0];
        sweep_last <= access_data[13:8];
      end

      if (top_write && top_index == 8'd6) begin
        scratch <= access_data;
      end

      if (top_write && top_index == 8'd4) begin
        done <= (done & ~access_data[7:4]) | channel_finish;
        error <= (error & ~access_data[11:8]) | channel_error;
      end else begin
        done <= done | channel_finish;
        error <= error | channel_error;
      end
    end
  end

  assign start_channels = access_data[3:0];
  assign sweep_user = access_data[8];

  // Partition register bus
  assign reg_write = access_write;
  assign reg_addr = partition_index;
  assign reg_wdata = access_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_req <= 4'd0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        reg_req[index] <= execute && in_partition && channel == 2'(index);
      end
    end
  end

  // Pattern stores. Slices 0 to 6 collect in the staging register and slice 7
  // writes the entry into both stores at once. A read uses a store that no
  // user-pattern sweep is reading.
  always_ff @(posedge clk) begin
    if (execute && in_pattern && access_write && !pattern_last_slice) begin
      staging[access_address[2:0]] <= access_data;
    end
  end

  always_comb begin
    store_enable = 2'd0;
    if (execute && in_pattern) begin
      if (access_write) begin
        store_enable = pattern_last_slice && pattern_busy == 2'd0 ? 2'b11 : 2'b00;
      end else if (!pattern_busy[0]) begin
        store_enable = 2'b01;
      end else if (!pattern_busy[1]) begin
        store_enable = 2'b10;
      end
    end
  end

  assign store_write = access_write;
  assign store_address = access_address[8:3];
  assign store_write_data = {access_data, staging};

  always_ff @(posedge clk) begin
    if (store_enable == 2'b10) begin
      store_select <= 1'b1;
    end else if (store_enable == 2'b01) begin
      store_select <= 1'b0;
    end
  end

  assign store_slice = store_read_data[store_select][32 * access_address[2:0] +: 32];

  // Eye maps, through each channel's write-back
  for (genvar index = 0; index < 4; index++) begin : g_map_request
    assign map_request[index] = execute && in_map && map_index[2:1] == 2'(index);
  end

  assign map_group = map_index[0];
  assign map_address = access_address[9:2];
  assign map_slice = map_read_data[map_index][32 * access_address[1:0] +: 32];

  // Access sequence
  always_comb begin
    next_state = state;
    respond = 1'b0;
    wait_turn = 1'b0;
    response_status = STATUS_OK;
    response_data = 32'd0;

    case (state)
      IDLE: begin
        if (request_seen && ready) begin
          next_state = EXECUTE;
        end
      end

      EXECUTE: begin
        if (refused) begin
          respond = 1'b1;
          response_status = STATUS_ERROR;
        end else if (in_top) begin
          respond = 1'b1;
          response_data = access_write ? 32'd0 : top_read_data;
        end else if (in_partition) begin
          next_state = PARTITION_WAIT;
        end else if (in_pattern && access_write) begin
          respond = 1'b1;
          response_status = pattern_last_slice && pattern_busy != 2'd0 ? STATUS_BUSY : STATUS_OK;
        end else if (in_pattern) begin
          if (store_enable != 2'd0) begin
            next_state = STORE_DATA;
          end else begin
            wait_turn = 1'b1;
          end
        end else if (map_grant[map_index[2:1]]) begin
          next_state = MAP_DATA;
        end else begin
          wait_turn = 1'b1;
        end
      end

      PARTITION_WAIT: begin
        if (reg_ack[channel]) begin
          respond = 1'b1;
          response_data = access_write ? 32'd0 : reg_rdata[channel];
        end
      end

      STORE_DATA: begin
        respond = 1'b1;
        response_status = waited ? STATUS_WAITED : STATUS_OK;
        response_data = store_slice;
      end

      MAP_DATA: begin
        respond = 1'b1;
        response_status = waited ? STATUS_WAITED : STATUS_OK;
        response_data = map_slice;
      end

      RESPOND: begin
        if (!request_seen) begin
          next_state = IDLE;
        end
      end

      default: begin
        next_state = IDLE;
      end
    endcase

    // Only a ring reset drops the request before the acknowledge, and it
    // loses the response, so the access ends here without one
    if (!request_seen && (respond || wait_turn)) begin
      next_state = IDLE;
    end else if (respond) begin
      next_state = RESPOND;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
    end else begin
      state <= next_state;
      acknowledge <= next_state == RESPOND;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      waited <= 1'b0;
    end else if (wait_turn) begin
      waited <= 1'b1;
    end
  end

  // Response, still until the ring side has seen the acknowledge
  always_ff @(posedge clk) begin
    if (respond) begin
      acknowledge_status <= response_status;
      acknowledge_data <= response_data;
    end
  end

endmodule
