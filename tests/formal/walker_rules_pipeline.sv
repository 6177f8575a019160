module walker_rules_assert
  import ack_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             s2_valid,
  input  logic                             is_ack,
  input  logic                             is_sequence,
  input  logic                             is_rnr,
  input  logic                             is_fatal,
  input  logic                             is_response,
  input  logic [PSN_WIDTH-1:0]             psn,
  input  logic [PSN_WIDTH-1:0]             bound,
  input  logic [PSN_WIDTH-1:0]             una,
  input  logic [RING_COUNT_WIDTH-1:0]      head,
  input  logic [RING_COUNT_WIDTH-1:0]      tail,
  input  logic [3:0][RING_ENTRY_WIDTH-1:0] bank_data
);

  logic reset_seen = 1'b0;
  logic one_class;
  logic bound_from_psn;
  logic entry_span;
  logic entry_order;

  // s2_valid holds in every cycle in which the walker is active
  walker_input_rules u_rules (
    .active         (s2_valid),
    .is_ack         (is_ack),
    .is_sequence    (is_sequence),
    .is_rnr         (is_rnr),
    .is_fatal       (is_fatal),
    .is_response    (is_response),
    .psn            (psn),
    .bound          (bound),
    .una            (una),
    .head           (head),
    .tail           (tail),
    .bank_data      (bank_data),
    .one_class      (one_class),
    .bound_from_psn (bound_from_psn),
    .entry_span     (entry_span),
    .entry_order    (entry_order)
  );

  // the ring rules depend on the ring banks and the posts, outside this module
  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || !rst_n;
    if (reset_seen) begin
      assert (one_class);
      assert (bound_from_psn);
    end
  end

endmodule

bind slice_state_pipeline walker_rules_assert u_walker_rules (
  .clk         (clk),
  .rst_n       (rst_n),
  .s2_valid    (s2_valid),
  .is_ack      (s2_ack),
  .is_sequence (s2_sequence),
  .is_rnr      (s2_rnr),
  .is_fatal    (s2_fatal),
  .is_response (s2_response),
  .psn         (s2_op.psn),
  .bound       (s2_bound),
  .una         (s2_a.una),
  .head        (s2_a.head),
  .tail        (s2_b.tail),
  .bank_data   (ring_rd_data)
);
