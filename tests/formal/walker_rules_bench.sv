module walker_rules_monitor
  import ack_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             active,
  input  logic                             flush,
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

  logic one_class;
  logic bound_from_psn;
  logic entry_span;
  logic entry_order;

  ring_entry_t                 slot0;
  ring_entry_t                 slot1;
  logic [RING_COUNT_WIDTH-1:0] available;
  logic                        reset_seen;
  logic                        nak_read_behind;
  logic                        seam;

  int unsigned active_cycles;
  int unsigned two_entry_cycles;
  int unsigned nak_read_behind_cycles;
  int unsigned seam_cycles;

  walker_input_rules u_rules (
    .active         (active),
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

  function automatic logic at_or_before(input logic [PSN_WIDTH-1:0] a, input logic [PSN_WIDTH-1:0] b);
    logic [PSN_WIDTH-1:0] distance;
    distance = b - a;
    return !distance[PSN_WIDTH-1];
  endfunction

  assign available = tail - head;
  assign slot0 = bank_data[head[1:0]];
  assign slot1 = bank_data[head[1:0] + 2'd1];

  // the case that both mutants touch: a nak whose walk retires slot 0 and
  // stops at a read in slot 1
  assign nak_read_behind = active && !flush && (is_sequence || is_rnr) && available >= 2
                           && slot0.opcode != OPCODE_READ && at_or_before(slot0.last_psn, bound)
                           && slot1.opcode == OPCODE_READ;

  // slot 1 is not contiguous with slot 0 and holds only by starting at or before una
  assign seam = active && available >= 2 && slot1.first_psn != slot0.last_psn + 1'b1;

  initial begin
    reset_seen = 1'b0;
    active_cycles = 0;
    two_entry_cycles = 0;
    nak_read_behind_cycles = 0;
    seam_cycles = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n) begin
      assert (one_class) else $error("walker rule one_class broken in %m");
      assert (bound_from_psn) else $error("walker rule bound_from_psn broken in %m");
      assert (entry_span) else $error("walker rule entry_span broken in %m: head %0d tail %0d", head, tail);
      assert (entry_order) else $error("walker rule entry_order broken in %m: head %0d tail %0d una %h",
                                       head, tail, una);
      if (active) begin
        active_cycles <= active_cycles + 1;
      end
      if (active && available >= 2) begin
        two_entry_cycles <= two_entry_cycles + 1;
      end
      if (nak_read_behind) begin
        nak_read_behind_cycles <= nak_read_behind_cycles + 1;
      end
      if (seam) begin
        seam_cycles <= seam_cycles + 1;
      end
    end
  end

  final begin
    $display("walker rules %m: %0d active cycles, %0d with two or more entries, %0d naks retiring slot 0 at a read in slot 1, %0d ring seams",
             active_cycles, two_entry_cycles, nak_read_behind_cycles, seam_cycles);
  end

endmodule

bind slice_state_pipeline walker_rules_monitor u_walker_rules (
  .clk         (clk),
  .rst_n       (rst_n),
  .active      (walk_active),
  .flush       (s2_flush),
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
