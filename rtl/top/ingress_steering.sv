module ingress_steering
  import ack_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 enable,
  input  logic                                 hold,

  // west edge
  input  logic                                 rx_valid,
  input  logic [56:0]                          rx_data,
  output logic                                 rx_ready,

  // qpn map port
  output logic                                 map_enable,
  output logic                                 map_write,
  output logic [MAP_INDEX_WIDTH-1:0]           map_address,
  output logic [38:0]                          map_write_data,
  input  logic [38:0]                          map_read_data,

  // map commands from the register block
  input  logic                                 command_valid,
  input  logic                                 command_write,
  input  logic [MAP_INDEX_WIDTH-1:0]           command_index,
  input  logic [38:0]                          command_word,
  output logic                                 command_grant,
  output logic                                 command_read_valid,
  output logic [31:0]                          command_read_data,
  output logic [1:0]                           command_read_status,

  // slice descriptor ports
  output logic [SLICES-1:0]                    desc_valid,
  output logic [SLICES-1:0][SLICE_DESC_WIDTH-1:0] desc_data,
  input  logic [SLICES-1:0]                    desc_ready,

  output logic                                 lookup_idle,
  output logic                                 empty,
  output logic                                 desc_accepted,
  output logic                                 ecc_corrected,
  output logic                                 ecc_fatal,
  output logic                                 map_miss
);

  localparam int DESC_WIDTH = 57;
  localparam logic [4:0] COMMAND_PATIENCE = 5'd16;

  logic                        skid_valid;
  logic [DESC_WIDTH-1:0]       skid_data;
  logic [1:0]                  skid_held;
  logic                        transit_valid;
  logic [DESC_WIDTH-1:0]       transit_desc;
  logic                        transit_load;
  logic                        lookup_valid;
  logic [DESC_WIDTH-1:0]       lookup_desc;
  logic                        command_read_pending;
  logic                        lookup_wanted;
  logic                        issue;
  logic                        issue_allowed;
  logic [4:0]                  wait_count;

  logic [31:0]                 entry;
  logic                        entry_corrected;
  logic                        entry_uncorrectable;
  logic                        entry_hit;
  logic                        result_valid;
  logic [SLICE_WIDTH-1:0]      result_slice;
  logic [SLICE_DESC_WIDTH-1:0] result_desc;

  logic                        dispatch_valid;
  logic [SLICE_WIDTH-1:0]      dispatch_slice;
  logic [SLICE_DESC_WIDTH-1:0] dispatch_desc;
  logic                        dispatch_go;
  logic                        dispatch_free;
  logic                        overflow_valid;
  logic [SLICE_WIDTH-1:0]      overflow_slice;
  logic [SLICE_DESC_WIDTH-1:0] overflow_desc;

  logic [SLICES-1:0]           queue_empty;
  logic [SLICES-1:0]           queue_full;
  logic [SLICES-1:0]           spine_valid;

  // rx skid buffer in the west channel
  input_skid_buffer #(
    .WIDTH (DESC_WIDTH)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (enable),
    .flush     (1'b0),
    .pin_valid (rx_valid),
    .pin_data  (rx_data),
    .pin_ready (rx_ready),
    .out_valid (skid_valid),
    .out_data  (skid_data),
    .out_ready (transit_load),
    .discard   (1'b0),
    .discard_key (1'b0),
    .arrived   (desc_accepted),
    .held      (skid_held)
  );

  // map port arbitration
  // The lookup may leave the transit register only when the dispatch stage
  // can place its result, which is decided from registers alone: a stalled
  // dispatch register with its overflow register or the lookup stage busy
  // stops the next lookup.
  assign issue_allowed = !(dispatch_valid && !dispatch_go && (overflow_valid || lookup_valid));
  assign lookup_wanted = transit_valid && issue_allowed && !hold;
  assign command_grant = command_valid && !hold && (!lookup_wanted || wait_count == COMMAND_PATIENCE);
  assign issue = lookup_wanted && !command_grant;
  assign transit_load = !transit_valid || issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (command_valid && !command_grant) begin
      if (wait_count != COMMAND_PATIENCE) begin
        wait_count <= wait_count + 1'b1;
      end
    end else begin
      wait_count <= '0;
    end
  end

  assign map_enable = issue || command_grant;
  assign map_write = command_grant && command_write;
  assign map_address = command_grant ? command_index : transit_desc[24 +: MAP_INDEX_WIDTH];
  assign map_write_data = command_word;

  // transit and lookup registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transit_valid <= 1'b0;
      lookup_valid <= 1'b0;
      command_read_pending <= 1'b0;
    end else begin
      if (transit_load) begin
        transit_valid <= skid_valid;
      end
      lookup_valid <= issue;
      command_read_pending <= command_grant && !command_write;
    end
  end

  // the lookup stage copies the transit register in every cycle
  always_ff @(posedge clk) begin
    if (transit_load) begin
      transit_desc <= skid_data;
    end
    lookup_desc <= transit_desc;
  end

  // secded check, tag compare
  secded_decoder u_decoder (
    .word          (map_read_data),
    .data          (entry),
    .corrected     (entry_corrected),
    .uncorrectable (entry_uncorrectable)
  );

  assign entry_hit = entry[31] && entry[30:18] == lookup_desc[47:35];
  assign result_valid = lookup_valid && !entry_uncorrectable && entry_hit;
  assign result_slice = entry[17:16];
  assign result_desc = {entry[15:10], lookup_desc};

  assign ecc_corrected = lookup_valid && entry_corrected;
  assign ecc_fatal = lookup_valid && entry_uncorrectable;
  assign map_miss = lookup_valid && !entry_uncorrectable && !entry_hit;

  assign command_read_valid = command_read_pending;
  assign command_read_data = entry;
  assign command_read_status = {entry_uncorrectable, entry_corrected};

  // dispatch register with one overflow register behind it
  assign dispatch_go = dispatch_valid && !queue_full[dispatch_slice];
  assign dispatch_free = !dispatch_valid || dispatch_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid <= 1'b0;
      overflow_valid <= 1'b0;
    end else if (dispatch_free) begin
      dispatch_valid <= overflow_valid || result_valid;
      overflow_valid <= 1'b0;
    end else if (result_valid) begin
      overflow_valid <= 1'b1;
    end
  end

  // Only the valid flags wait for the tag compare. The data registers load
  // whenever their stage moves, because the map read leaves little time.
  always_ff @(posedge clk) begin
    if (dispatch_free) begin
      dispatch_slice <= overflow_valid ? overflow_slice : result_slice;
      dispatch_desc <= overflow_valid ? overflow_desc : result_desc;
    end else if (!overflow_valid) begin
      overflow_slice <= result_slice;
      overflow_desc <= result_desc;
    end
  end

  // per-slice queue and spine register
  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice
    logic                        selected;
    logic                        spine_load;
    logic                        bypass;
    logic                        push;
    logic                        pop;
    logic [SLICE_DESC_WIDTH-1:0] head_data;
    logic                        spine_full;
    logic [SLICE_DESC_WIDTH-1:0] spine_desc;

    assign selected = dispatch_go && dispatch_slice == SLICE_WIDTH'(slice);
    assign spine_load = !spine_full || desc_ready[slice];
    assign bypass = selected && queue_empty[slice] && spine_load;
    assign push = selected && !bypass;
    assign pop = spine_load && !queue_empty[slice];

    steering_queue #(
      .WIDTH (SLICE_DESC_WIDTH),
      .DEPTH (4)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (push),
      .push_data (dispatch_desc),
      .pop       (pop),
      .head_data (head_data),
      .empty     (queue_empty[slice]),
      .full      (queue_full[slice])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        spine_full <= 1'b0;
      end else if (spine_load) begin
        spine_full <= pop || bypass;
      end
    end

    always_ff @(posedge clk) begin
      if (pop) begin
        spine_desc <= head_data;
      end else if (bypass) begin
        spine_desc <= dispatch_desc;
      end
    end

    assign spine_valid[slice] = spine_full;
    assign desc_data[slice] = spine_desc;
  end

  assign desc_valid = spine_valid;

  assign lookup_idle = skid_held == 2'd0 && !transit_valid && !lookup_valid;
  assign empty = lookup_idle && !dispatch_valid && !overflow_valid && &queue_empty && !(|spine_valid);

endmodule
