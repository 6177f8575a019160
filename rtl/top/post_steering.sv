module post_steering
  import ack_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 enable,
  input  logic                                 flush,

  // north edge
  input  logic                                 wqe_valid,
  input  logic [71:0]                          wqe_data,
  output logic                                 wqe_ready,

  // slice post ports
  output logic [SLICES-1:0]                    post_valid,
  output logic [SLICES-1:0][SLICE_POST_WIDTH-1:0] post_data,
  input  logic [SLICES-1:0]                    post_ready,
  input  logic [SLICES-1:0]                    slice_blocked,

  // init acceptance at the slice ports
  input  logic [SLICES-1:0]                    init_accept,
  input  logic [CONNECTION_WIDTH-1:0]          init_connection,

  output logic [3:0]                           held,
  output logic                                 drained
);

  logic                   skid_valid;
  logic [71:0]            skid_data;
  logic                   skid_ready;
  logic [1:0]             skid_held;
  logic [SLICE_WIDTH-1:0] head_slice;
  logic [SLICES-1:0]      spare_full;
  logic [SLICES-1:0]      slice_empty;
  logic                   take;
  logic                   blocked;
  logic [3:0]             register_count;
  logic [SLICE_WIDTH-1:0] init_slice;

  // at most one slice takes an init at a time
  always_comb begin
    init_slice = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (init_accept[slice]) begin
        init_slice = SLICE_WIDTH'(slice);
      end
    end
  end

  // north skid buffer, arrivals are counted on the rx side only; it stops
  // taking posts while any slice holds a post on a full ring, so that
  // wqe_post_ready falls a cycle after the slice reports the wait
  /* verilator lint_off PINCONNECTEMPTY */
  input_skid_buffer #(
    .WIDTH     (72),
    .KEY_LSB   (64),
    .KEY_WIDTH (SLICE_WIDTH + CONNECTION_WIDTH)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (enable && !blocked),
    .flush     (flush),
    .pin_valid (wqe_valid),
    .pin_data  (wqe_data),
    .pin_ready (wqe_ready),
    .out_valid (skid_valid),
    .out_data  (skid_data),
    .out_ready (skid_ready),
    .discard   (|init_accept),
    .discard_key ({init_slice, init_connection}),
    .arrived   (),
    .held      (skid_held)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // a post waiting on a full ring inside a slice blocks every later post
  assign blocked = |slice_blocked;

  // the head waits while its slice has no free entry
  assign head_slice = skid_data[71:70];
  assign skid_ready = !spare_full[head_slice] && !blocked;
  assign take = skid_valid && skid_ready;

  // post register above each slice with a spare entry behind it, so that
  // post_ready only enables registers next to its own slice
  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice
    logic                        selected;
    logic                        register_load;
    logic                        register_full;
    logic [SLICE_POST_WIDTH-1:0] register_data;
    logic                        spare_valid;
    logic [SLICE_POST_WIDTH-1:0] spare_data;
    logic                        to_register;
    logic                        to_spare;
    logic                        register_discard;
    logic                        spare_discard;

    // An init accepted by this slice drops the posts of its connection held
    // here. A dropped register frees itself without a transfer, and a
    // dropped spare is not moved on. The skid never offers such a post.
    assign register_discard = register_full && init_accept[slice]
                           && register_data[SLICE_POST_WIDTH-1 -: CONNECTION_WIDTH] == init_connection;
    assign spare_discard = spare_valid && init_accept[slice]
                        && spare_data[SLICE_POST_WIDTH-1 -: CONNECTION_WIDTH] == init_connection;

    assign selected = take && head_slice == SLICE_WIDTH'(slice);
    assign register_load = !register_full || post_ready[slice] || register_discard;
    assign to_register = selected && register_load && !spare_valid;
    assign to_spare = selected && !to_register;

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        register_full <= 1'b0;
        spare_valid <= 1'b0;
      end else begin
        if (register_load) begin
          register_full <= (spare_valid && !spare_discard) || selected;
        end
        if (to_spare) begin
          spare_valid <= 1'b1;
        end else if (register_load || spare_discard) begin
          spare_valid <= 1'b0;
        end
      end
    end

    // data enables come from local or registered flags only
    always_ff @(posedge clk) begin
      if (register_load) begin
        register_data <= spare_valid ? spare_data : skid_data[SLICE_POST_WIDTH-1:0];
      end
      if (!spare_valid) begin
        spare_data <= skid_data[SLICE_POST_WIDTH-1:0];
      end
    end

    assign spare_full[slice] = spare_valid;
    assign slice_empty[slice] = !register_full && !spare_valid;
    assign post_valid[slice] = register_full;
    assign post_data[slice] = register_data;
  end

  // what is left waits on a full ring
  assign drained = (skid_held == 2'd0 || (skid_valid && blocked)) && &(slice_empty | slice_blocked);

  always_comb begin
    register_count = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      register_count = register_count + 4'(post_valid[slice]) + 4'(spare_full[slice]);
    end
  end

  assign held = register_count + {2'd0, skid_held};

endmodule
