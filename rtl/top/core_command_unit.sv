module core_command_unit
  import ack_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // request from the hclk side, held until the acknowledge returns
  input  logic                       request,
  input  logic [4:0]                 request_index,
  input  logic                       request_write,
  input  logic [7:0]                 request_wdata,
  input  logic [MAP_INDEX_WIDTH-1:0] map_index,
  input  logic [31:0]                map_wdata,
  input  logic [31:0]                map_flip,
  input  logic [PSN_WIDTH-1:0]       init_psn,
  input  logic                       hclk_reset_n,

  // answer, held while the acknowledge is high
  output logic                       acknowledge,
  output logic                       response_error,
  output logic [31:0]                response_rdata,
  output logic                       response_map_read,
  output logic [1:0]                 response_map_status,

  // power sequencer
  input  logic [2:0]                 power_state,
  output logic                       sleep_request,
  output logic                       wake_request,

  // qpn map port
  output logic                       map_command_valid,
  output logic                       map_command_write,
  output logic [MAP_INDEX_WIDTH-1:0] map_command_index,
  output logic [38:0]                map_command_word,
  input  logic                       map_command_grant,
  input  logic                       map_read_valid,
  input  logic [31:0]                map_read_data,
  input  logic [1:0]                 map_read_status,

  // connection init
  output logic [SLICES-1:0]          init_valid,
  output logic [SLICE_INIT_WIDTH-1:0] init_data,
  input  logic [SLICES-1:0]          init_ready,

  // bist
  output logic [SLICES-1:0]          slice_bist_start,
  input  logic [SLICES-1:0]          slice_bist_done,
  input  logic [SLICES-1:0]          slice_bist_fail,
  output logic                       top_bist_start,
  output logic                       top_bist_hold,
  input  logic                       top_bist_active,
  input  logic                       top_bist_done,
  input  logic                       top_bist_fail,
  input  logic                       ingress_idle,
  input  logic                       stage_empty,

  input  logic [6:0][31:0]           counters
);

  localparam logic [4:0] INDEX_POWER_CMD = 5'h01;
  localparam logic [4:0] INDEX_POWER_STATUS = 5'h02;
  localparam logic [4:0] INDEX_MAP_CMD = 5'h06;
  localparam logic [4:0] INDEX_INIT_CMD = 5'h0B;
  localparam logic [4:0] INDEX_BIST_CMD = 5'h0C;
  localparam logic [4:0] INDEX_BIST_STATUS = 5'h0D;
  localparam logic [4:0] INDEX_FIRST_COUNTER = 5'h10;

  localparam logic [2:0] POWER_ON = 3'd0;
  localparam logic [2:0] POWER_OFF = 3'd4;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_MAP = 2'd1;
  localparam logic [1:0] STATE_INIT = 2'd2;
  localparam logic [1:0] STATE_ACK = 2'd3;

  logic                   request_seen;
  logic                   hclk_reset_seen;
  logic                   hclk_in_reset;
  logic                   request_open;
  logic [1:0]             state;
  logic                   stale;
  logic                   map_write_pending;
  logic                   map_read_pending;
  logic                   map_read_wait;
  logic [SLICE_WIDTH-1:0] init_slice;
  logic                   init_loaded;
  logic                   init_transfer;
  logic                   top_pending;
  logic [6:0]             encoded_check;

  logic                   power_refused;
  logic [4:0]             bist_bits;
  logic                   bist_refused;
  logic [4:0]             bist_done_status;
  logic [4:0]             bist_fail_status;
  logic [31:0]            read_value;
  logic [2:0]             counter_number;

  // crossings from hclk
  sync_2ff #(
    .WIDTH (2)
  ) u_bus_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({hclk_reset_n, request}),
    .q     ({hclk_reset_seen, request_seen})
  );

  assign hclk_in_reset = !hclk_reset_seen;
  assign request_open = request_seen && !hclk_in_reset;

  // refusals
  assign power_refused = (request_wdata[0] && power_state != POWER_ON) || (request_wdata[1] && power_state != POWER_OFF);
  assign bist_bits = request_wdata[4:0];
  assign bist_refused = bist_bits == 5'd0 || (bist_bits[4:1] != 4'd0 && power_state != POWER_ON);

  // status read back
  assign bist_done_status = {slice_bist_done, top_bist_done && !top_pending && !top_bist_start};
  assign bist_fail_status = {slice_bist_fail, top_bist_fail && !top_pending && !top_bist_start};
  assign counter_number = 3'(request_index - INDEX_FIRST_COUNTER);

  always_comb begin
    read_value = 32'd0;
    if (request_index == INDEX_POWER_STATUS) begin
      read_value = {29'd0, power_state};
    end else if (request_index == INDEX_BIST_STATUS) begin
      read_value = {19'd0, bist_fail_status, 3'd0, bist_done_status};
    end else if (request_index >= INDEX_FIRST_COUNTER) begin
      case (counter_number)
        3'd0: read_value = counters[0];
        3'd1: read_value = counters[1];
        3'd2: read_value = counters[2];
        3'd3: read_value = counters[3];
        3'd4: read_value = counters[4];
        3'd5: read_value = counters[5];
        3'd6: read_value = counters[6];
        default: read_value = 32'd0;
      endcase
    end
  end

  secded_encoder u_encoder (
    .data  (map_wdata),
    .check (encoded_check)
  );

  assign init_transfer = |(init_valid & init_ready);

  // command handling
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      stale <= 1'b1;
      acknowledge <= 1'b0;
      response_error <= 1'b0;
      response_rdata <= '0;
      response_map_read <= 1'b0;
      response_map_status <= '0;
      sleep_request <= 1'b0;
      wake_request <= 1'b0;
      map_write_pending <= 1'b0;
      map_read_pending <= 1'b0;
      map_read_wait <= 1'b0;
      init_valid <= '0;
      init_loaded <= 1'b0;
      slice_bist_start <= '0;
      top_pending <= 1'b0;
    end else begin
      sleep_request <= 1'b0;
      wake_request <= 1'b0;
      slice_bist_start <= '0;
      init_valid <= init_valid & ~init_ready;
      if (top_bist_start) begin
        top_pending <= 1'b0;
      end

      case (state)
        STATE_IDLE: begin
          if (!request_seen) begin
            stale <= 1'b0;
          end
          if (request_open) begin
            state <= STATE_ACK;
            acknowledge <= 1'b1;
            response_error <= 1'b0;
            response_rdata <= request_write ? 32'd0 : read_value;
            response_map_read <= 1'b0;
            // a request still open from before a core reset is refused
            if (stale) begin
              response_error <= 1'b1;
            end else if (request_write) begin
              case (request_index)
                INDEX_POWER_CMD: begin
                  response_error <= power_refused;
                  sleep_request <= request_wdata[0] && !power_refused;
                  wake_request <= request_wdata[1] && !power_refused;
                end
                INDEX_MAP_CMD: begin
                  if (request_wdata[1:0] != 2'd0) begin
                    state <= STATE_MAP;
                    acknowledge <= 1'b0;
                    map_write_pending <= request_wdata[1];
                    map_read_pending <= request_wdata[0];
                  end
                end
                INDEX_INIT_CMD: begin
                  if (power_state != POWER_ON) begin
                    response_error <= 1'b1;
                  end else begin
                    state <= STATE_INIT;
                    acknowledge <= 1'b0;
                    init_loaded <= 1'b0;
                  end
                end
                INDEX_BIST_CMD: begin
                  response_error <= bist_refused;
                  if (!bist_refused) begin
                    slice_bist_start <= bist_bits[4:1];
                    if (bist_bits[0] && !top_bist_hold) begin
                      top_pending <= 1'b1;
                    end
                  end
                end
                default: ;
              endcase
            end
          end
        end

        // write first, then read, each waiting for the map port
        STATE_MAP: begin
          if (!request_open) begin
            state <= STATE_IDLE;
            map_write_pending <= 1'b0;
            map_read_pending <= 1'b0;
            map_read_wait <= 1'b0;
          end else if (map_read_wait && map_read_valid) begin
            state <= STATE_ACK;
            acknowledge <= 1'b1;
            response_rdata <= map_read_data;
            response_map_read <= 1'b1;
            response_map_status <= map_read_status;
            map_read_wait <= 1'b0;
          end else if (map_command_grant) begin
            if (map_write_pending) begin
              map_write_pending <= 1'b0;
            end else begin
              map_read_pending <= 1'b0;
              map_read_wait <= 1'b1;
            end
          end else if (!map_write_pending && !map_read_pending && !map_read_wait) begin
            state <= STATE_ACK;
            acknowledge <= 1'b1;
          end
        end

        // A dropped init stays presented until its slice takes it, because
        // a valid never falls before its transfer.
        STATE_INIT: begin
          if (!request_open) begin
            state <= STATE_IDLE;
          end else if (!init_loaded) begin
            if (init_valid == '0) begin
              init_valid[init_slice] <= 1'b1;
              init_loaded <= 1'b1;
            end
          end else if (init_transfer) begin
            state <= STATE_ACK;
            acknowledge <= 1'b1;
          end
        end

        default: begin
          if (!request_seen) begin
            state <= STATE_IDLE;
            acknowledge <= 1'b0;
            stale <= 1'b0;
          end
        end
      endcase
    end
  end

  // command data captured under the request
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && request_open) begin
      map_command_index <= map_index;
      map_command_word <= {encoded_check, map_wdata ^ map_flip};
      init_slice <= request_wdata[7:6];
    end
    if (state == STATE_INIT && request_open && !init_loaded && init_valid == '0) begin
      init_data <= {request_wdata[5:0], init_psn};
    end
  end

  assign map_command_valid = map_write_pending || map_read_pending;
  assign map_command_write = map_write_pending;

  // top bist starts once ingress and staging are empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_bist_start <= 1'b0;
    end else begin
      top_bist_start <= top_pending && !top_bist_start && ingress_idle && stage_empty;
    end
  end

  assign top_bist_hold = top_pending || top_bist_start || top_bist_active;

endmodule
