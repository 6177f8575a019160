module slice_return_merge #(
  parameter int WIDTH = 8,
  parameter int SLICE_LSB = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [3:0]           slice_valid,
  input  logic [3:0][WIDTH-1:0] slice_data,
  output logic [3:0]           slice_ready,
  output logic                 merged_valid,
  output logic [WIDTH+1:0]     merged_data,
  input  logic                 merged_take
);

  logic [3:0]            ready_q;
  logic [3:0]            hold_valid;
  logic [WIDTH-1:0]      hold_data [4];
  logic [3:0]            transfer;
  logic [3:0]            candidate_valid;
  logic [WIDTH-1:0]      candidate_data [4];
  logic                  load;
  logic [3:0]            grant;
  logic [1:0]            grant_index;
  logic [3:0]            win;
  logic [3:0]            hold_next;
  logic [WIDTH-1:0]      winner_data;
  logic [WIDTH-1:0]      selected_data [4];

  // an item not granted waits in its slice's hold register
  for (genvar slice = 0; slice < 4; slice++) begin : gen_slice
    assign transfer[slice] = slice_valid[slice] && ready_q[slice];
    assign candidate_valid[slice] = hold_valid[slice] || transfer[slice];
    assign candidate_data[slice] = hold_valid[slice] ? hold_data[slice] : slice_data[slice];
    assign win[slice] = load && grant[slice];
    assign hold_next[slice] = candidate_valid[slice] && !win[slice];
    assign selected_data[slice] = candidate_data[slice] & {WIDTH{grant[slice]}};

    logic [WIDTH-1:0] waiting_data;

    always_ff @(posedge clk) begin
      if (transfer[slice]) begin
        waiting_data <= slice_data[slice];
      end
    end

    assign hold_data[slice] = waiting_data;
  end

  assign load = !merged_valid || merged_take;

  round_robin_arbiter #(
    .COUNT (4)
  ) u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (candidate_valid),
    .advance     (load),
    .grant       (grant),
    .grant_index (grant_index)
  );

  // one-hot and-or selection keeps the grant off a decoder
  assign winner_data = selected_data[0] | selected_data[1] | selected_data[2] | selected_data[3];

  // ready registered, so the slice side sees only flip-flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= '0;
      ready_q <= '0;
      merged_valid <= 1'b0;
    end else begin
      hold_valid <= hold_next;
      ready_q <= ~hold_next;
      if (load) begin
        merged_valid <= |candidate_valid;
      end
    end
  end

  // slice number inserted into the record; idle cycles keep the old record
  always_ff @(posedge clk) begin
    if (load && |candidate_valid) begin
      merged_data <= {winner_data[WIDTH-1:SLICE_LSB], grant_index, winner_data[SLICE_LSB-1:0]};
    end
  end

  assign slice_ready = ready_q;

endmodule
