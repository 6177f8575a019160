module ahb_register_block (
  input  logic        clk,
  input  logic        rst_n,

  // ahb-lite slave
  input  logic        hsel,
  input  logic [31:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // request toward clk_core, held until the acknowledge returns
  output logic        request,
  output logic [4:0]  request_index,
  output logic        request_write,
  output logic [7:0]  request_wdata,
  output logic [10:0] request_map_index,
  output logic [31:0] request_map_wdata,
  output logic [31:0] request_map_flip,
  output logic [23:0] request_init_psn,

  // answer from clk_core, held while the acknowledge is high
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_rdata,
  input  logic        response_map_read,
  input  logic [1:0]  response_map_status,
  input  logic        core_in_reset
);

  // register offsets, word index
  localparam logic [9:0] INDEX_ID = 10'h000;
  localparam logic [9:0] INDEX_POWER_CMD = 10'h001;
  localparam logic [9:0] INDEX_POWER_STATUS = 10'h002;
  localparam logic [9:0] INDEX_CORE_STATUS = 10'h003;
  localparam logic [9:0] INDEX_MAP_INDEX = 10'h004;
  localparam logic [9:0] INDEX_MAP_WDATA = 10'h005;
  localparam logic [9:0] INDEX_MAP_CMD = 10'h006;
  localparam logic [9:0] INDEX_MAP_RDATA = 10'h007;
  localparam logic [9:0] INDEX_MAP_RSTATUS = 10'h008;
  localparam logic [9:0] INDEX_MAP_FLIP = 10'h009;
  localparam logic [9:0] INDEX_INIT_PSN = 10'h00A;
  localparam logic [9:0] INDEX_INIT_CMD = 10'h00B;
  localparam logic [9:0] INDEX_BIST_CMD = 10'h00C;
  localparam logic [9:0] INDEX_BIST_STATUS = 10'h00D;
  localparam logic [9:0] INDEX_FIRST_COUNTER = 10'h010;
  localparam logic [9:0] INDEX_LAST_COUNTER = 10'h016;

  localparam logic [31:0] ENGINE_ID = 32'h41434B45;

  // data phase states
  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_LOCAL = 3'd1;
  localparam logic [2:0] STATE_CORE_START = 3'd2;
  localparam logic [2:0] STATE_CORE_WAIT = 3'd3;
  localparam logic [2:0] STATE_FINISH = 3'd4;
  localparam logic [2:0] STATE_ERROR_FIRST = 3'd5;
  localparam logic [2:0] STATE_ERROR_SECOND = 3'd6;

  localparam logic [2:0] QUIET_CYCLES = 3'd7;

  logic [2:0]  state;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic [9:0]  data_index;
  logic        data_write;
  logic [31:0] map_rdata;
  logic [1:0]  map_rstatus;
  logic        acknowledge_seen;
  logic        core_reset_seen;
  logic        recovering;
  logic [2:0]  quiet_count;
  logic        abort;

  logic        address_valid;
  logic [9:0]  address_index;
  logic        address_core;
  logic        local_write;
  logic        request_start;
  logic        forward;
  logic [31:0] write_value;
  logic [31:0] local_value;
  logic [10:0] map_index;
  logic [31:0] map_wdata;
  logic [31:0] map_flip;
  logic [23:0] init_psn;

  /* verilator lint_off UNUSEDSIGNAL */
  // Upper address bits are not decoded and every access is taken as a word.
  // NONSEQ and SEQ differ only in htrans[0].
  logic [21:0] unused_address;
  logic [2:0]  unused_size;
  logic        unused_sequential;
  assign unused_address = {haddr[31:12], haddr[1:0]};
  assign unused_size = hsize;
  assign unused_sequential = htrans[0];
  /* verilator lint_on UNUSEDSIGNAL */

  // crossings from clk_core
  sync_2ff #(
    .WIDTH (2)
  ) u_core_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({core_in_reset, acknowledge}),
    .q     ({core_reset_seen, acknowledge_seen})
  );

  // address phase decoded straight from the pins
  assign address_valid = hsel && htrans[1] && hready;
  assign address_index = haddr[11:2];
  assign address_core = address_index == INDEX_POWER_CMD
                     || address_index == INDEX_POWER_STATUS
                     || address_index == INDEX_MAP_CMD
                     || address_index == INDEX_INIT_CMD
                     || address_index == INDEX_BIST_CMD
                     || address_index == INDEX_BIST_STATUS
                     || (address_index >= INDEX_FIRST_COUNTER && address_index <= INDEX_LAST_COUNTER);

  assign local_write = state == STATE_LOCAL && data_write;
  assign request_start = state == STATE_CORE_START && !core_reset_seen && !acknowledge_seen && !recovering;

  // a read right behind a write to the same register sees the new value
  assign forward = local_write && data_index == address_index;
  assign write_value = forward ? hwdata : 32'd0;

  always_comb begin
    case (address_index)
      INDEX_ID: local_value = ENGINE_ID;
      INDEX_CORE_STATUS: local_value = {31'd0, core_reset_seen};
      INDEX_MAP_INDEX: local_value = {21'd0, forward ? write_value[10:0] : map_index};
      INDEX_MAP_WDATA: local_value = forward ? write_value : map_wdata;
      INDEX_MAP_RDATA: local_value = map_rdata;
      INDEX_MAP_RSTATUS: local_value = {30'd0, map_rstatus};
      INDEX_MAP_FLIP: local_value = forward ? write_value : map_flip;
      INDEX_INIT_PSN: local_value = {8'd0, forward ? write_value[23:0] : init_psn};
      default: local_value = 32'd0;
    endcase
  end

  // data phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      hrdata_q <= '0;
      data_index <= '0;
      data_write <= 1'b0;
      request <= 1'b0;
      map_rdata <= '0;
      map_rstatus <= '0;
    end else begin
      case (state)
        STATE_CORE_START: begin
          if (core_reset_seen) begin
            state <= STATE_ERROR_FIRST;
            hresp_q <= 1'b1;
          end else if (request_start) begin
            state <= STATE_CORE_WAIT;
            request <= 1'b1;
          end
        end
        STATE_CORE_WAIT: begin
          if (acknowledge_seen) begin
            request <= 1'b0;
            if (response_error) begin
              state <= STATE_ERROR_FIRST;
              hresp_q <= 1'b1;
            end else begin
              state <= STATE_FINISH;
              hreadyout_q <= 1'b1;
              hrdata_q <= response_rdata;
              if (response_map_read) begin
                map_rdata <= response_rdata;
                map_rstatus <= response_map_status;
              end
            end
          end else if (core_reset_seen) begin
            request <= 1'b0;
            state <= STATE_ERROR_FIRST;
            hresp_q <= 1'b1;
          end
        end
        STATE_ERROR_FIRST: begin
          state <= STATE_ERROR_SECOND;
          hreadyout_q <= 1'b1;
        end
        default: begin
          hresp_q <= 1'b0;
          if (address_valid) begin
            data_index <= address_index;
            data_write <= hwrite;
            if (address_core) begin
              state <= STATE_CORE_START;
              hreadyout_q <= 1'b0;
            end else begin
              state <= STATE_LOCAL;
              hrdata_q <= local_value;
            end
          end else begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // local registers, written at the end of their data phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_index <= '0;
      map_wdata <= '0;
      map_flip <= '0;
      init_psn <= '0;
    end else if (local_write) begin
      case (data_index)
        INDEX_MAP_INDEX: map_index <= hwdata[10:0];
        INDEX_MAP_WDATA: map_wdata <= hwdata;
        INDEX_MAP_FLIP: map_flip <= hwdata;
        INDEX_INIT_PSN: init_psn <= hwdata[23:0];
        default: ;
      endcase
    end
  end

  // After a reset or an abandoned command the acknowledge must stay low for
  // several cycles before the next request, so that a late answer to the old
  // request is never taken for the new one.
  assign abort = state == STATE_CORE_WAIT && !acknowledge_seen && core_reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      recovering <= 1'b1;
      quiet_count <= '0;
    end else if (acknowledge_seen) begin
      quiet_count <= '0;
    end else if (recovering) begin
      if (quiet_count == QUIET_CYCLES) begin
        recovering <= 1'b0;
      end else begin
        quiet_count <= quiet_count + 1'b1;
      end
    end
  end

  // Everything that clk_core reads under the request is copied as the
  // request rises and never reset, so that an hresetn in mid-command cannot
  // change it while the core still sees the request.
  always_ff @(posedge clk) begin
    if (request_start) begin
      request_index <= data_index[4:0];
      request_write <= data_write;
      request_wdata <= hwdata[7:0];
      request_map_index <= map_index;
      request_map_wdata <= map_wdata;
      request_map_flip <= map_flip;
      request_init_psn <= init_psn;
    end
  end

  // during hresetn the slave reads as ready and OKAY
  assign hrdata = hrdata_q;
  assign hreadyout = hreadyout_q || !rst_n;
  assign hresp = hresp_q && rst_n;

endmodule
