module walker_miter
  import ack_pkg::*;
#(
  parameter bit ASSUME_SPAN = 1'b1,
  parameter bit ASSUME_ORDER = 1'b1
) (
  input  logic                             active,
  input  logic                             flush,
  input  logic                             is_ack,
  input  logic                             is_sequence,
  input  logic                             is_rnr,
  input  logic                             is_fatal,
  input  logic                             is_response,
  input  logic [PSN_WIDTH-1:0]             psn,
  input  logic [PSN_WIDTH-1:0]             bound,
  input  logic [PSN_WIDTH-1:0]             psn_next,
  input  logic [SYNDROME_WIDTH-1:0]        syndrome,
  input  logic [PSN_WIDTH-1:0]             una,
  input  logic                             retry,
  input  logic                             error,
  input  logic [RING_COUNT_WIDTH-1:0]      head,
  input  logic [RING_COUNT_WIDTH-1:0]      tail,
  input  logic [3:0][RING_ENTRY_WIDTH-1:0] bank_data
);

  localparam int W = RETIRE_WIDTH;

  typedef struct packed {
    logic                                          walk_continue;
    logic                                          walk_decided;
    logic [W:0]                                    leave_count;
    logic [PSN_WIDTH-1:0]                          una_next;
    logic                                          retry_next;
    logic                                          error_next;
    logic [W-1:0]                                  slot_completion;
    logic [W-1:0][STATUS_WIDTH-1:0]                slot_status;
    logic [W-1:0][RING_ENTRY_WIDTH-1:0]            slot_entry;
    logic                                          request_valid;
    logic [PSN_WIDTH-1:0]                          request_psn;
    logic [REASON_WIDTH-1:0]                       request_reason;
    logic [RNR_TIMER_WIDTH-1:0]                    request_timer;
  } walker_outputs_t;

  walker_outputs_t original;
  walker_outputs_t mutant;

  logic one_class;
  logic bound_from_psn;
  logic entry_span;
  logic entry_order;

  slice_retire_walker u_original (
    .active          (active),
    .flush           (flush),
    .is_ack          (is_ack),
    .is_sequence     (is_sequence),
    .is_rnr          (is_rnr),
    .is_fatal        (is_fatal),
    .is_response     (is_response),
    .psn             (psn),
    .bound           (bound),
    .psn_next        (psn_next),
    .syndrome        (syndrome),
    .una             (una),
    .retry           (retry),
    .error           (error),
    .head            (head),
    .tail            (tail),
    .bank_data       (bank_data),
    .walk_continue   (original.walk_continue),
    .walk_decided    (original.walk_decided),
    .leave_count     (original.leave_count),
    .una_next        (original.una_next),
    .retry_next      (original.retry_next),
    .error_next      (original.error_next),
    .slot_completion (original.slot_completion),
    .slot_status     (original.slot_status),
    .slot_entry      (original.slot_entry),
    .request_valid   (original.request_valid),
    .request_psn     (original.request_psn),
    .request_reason  (original.request_reason),
    .request_timer   (original.request_timer)
  );

  slice_retire_walker_mutant u_mutant (
    .active          (active),
    .flush           (flush),
    .is_ack          (is_ack),
    .is_sequence     (is_sequence),
    .is_rnr          (is_rnr),
    .is_fatal        (is_fatal),
    .is_response     (is_response),
    .psn             (psn),
    .bound           (bound),
    .psn_next        (psn_next),
    .syndrome        (syndrome),
    .una             (una),
    .retry           (retry),
    .error           (error),
    .head            (head),
    .tail            (tail),
    .bank_data       (bank_data),
    .walk_continue   (mutant.walk_continue),
    .walk_decided    (mutant.walk_decided),
    .leave_count     (mutant.leave_count),
    .una_next        (mutant.una_next),
    .retry_next      (mutant.retry_next),
    .error_next      (mutant.error_next),
    .slot_completion (mutant.slot_completion),
    .slot_status     (mutant.slot_status),
    .slot_entry      (mutant.slot_entry),
    .request_valid   (mutant.request_valid),
    .request_psn     (mutant.request_psn),
    .request_reason  (mutant.request_reason),
    .request_timer   (mutant.request_timer)
  );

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

  always_comb begin
    assume (one_class);
    assume (bound_from_psn);
    if (ASSUME_SPAN) begin
      assume (entry_span);
    end
    if (ASSUME_ORDER) begin
      assume (entry_order);
    end
  end

  // the mutation reaches the walk's outcome
  always_comb begin
    cover (original.walk_decided && (is_sequence || is_rnr)
           && u_original.stop_blocks != u_mutant.stop_blocks);
  end

  // one assertion per output, so that a failure names it
  always_comb begin
    assert (original.walk_continue == mutant.walk_continue);
    assert (original.walk_decided == mutant.walk_decided);
    assert (original.leave_count == mutant.leave_count);
    assert (original.una_next == mutant.una_next);
    assert (original.retry_next == mutant.retry_next);
    assert (original.error_next == mutant.error_next);
    assert (original.slot_completion == mutant.slot_completion);
    assert (original.slot_status == mutant.slot_status);
    assert (original.slot_entry == mutant.slot_entry);
    assert (original.request_valid == mutant.request_valid);
    assert (original.request_psn == mutant.request_psn);
    assert (original.request_reason == mutant.request_reason);
    assert (original.request_timer == mutant.request_timer);
  end

endmodule
