module slice_retire_walker
  import ack_pkg::*;
(
  input  logic                                          active,
  input  logic                                          flush,
  input  logic                                          is_ack,
  input  logic                                          is_sequence,
  input  logic                                          is_rnr,
  input  logic                                          is_fatal,
  input  logic                                          is_response,
  input  logic [PSN_WIDTH-1:0]                          psn,
  input  logic [PSN_WIDTH-1:0]                          bound,
  input  logic [PSN_WIDTH-1:0]                          psn_next,
  input  logic [SYNDROME_WIDTH-1:0]                     syndrome,
  input  logic [PSN_WIDTH-1:0]                          una,
  input  logic                                          retry,
  input  logic                                          error,
  input  logic [RING_COUNT_WIDTH-1:0]                   head,
  input  logic [RING_COUNT_WIDTH-1:0]                   tail,
  input  logic [3:0][RING_ENTRY_WIDTH-1:0]              bank_data,

  output logic                                          walk_continue,
  output logic                                          walk_decided,
  output logic [RETIRE_WIDTH:0]                         leave_count,
  output logic [PSN_WIDTH-1:0]                          una_next,
  output logic                                          retry_next,
  output logic                                          error_next,
  output logic [RETIRE_WIDTH-1:0]                       slot_completion,
  output logic [RETIRE_WIDTH-1:0][STATUS_WIDTH-1:0]     slot_status,
  output logic [RETIRE_WIDTH-1:0][RING_ENTRY_WIDTH-1:0] slot_entry,
  output logic                                          request_valid,
  output logic [PSN_WIDTH-1:0]                          request_psn,
  output logic [REASON_WIDTH-1:0]                       request_reason,
  output logic [RNR_TIMER_WIDTH-1:0]                    request_timer
);

  localparam int W = RETIRE_WIDTH;

  // serial-number order: a at or before b
  function automatic logic at_or_before(input logic [PSN_WIDTH-1:0] a, input logic [PSN_WIDTH-1:0] b);
    logic [PSN_WIDTH-1:0] distance;
    distance = b - a;
    return !distance[PSN_WIDTH-1];
  endfunction

  ring_entry_t                  bank_entry [4];
  logic [3:0]                   bank_read;
  logic [3:0]                   bank_last_covered;
  logic [3:0]                   bank_last_at_bound;
  logic [3:0]                   bank_last_at_psn;
  logic [3:0]                   bank_first_later;
  logic [3:0]                   bank_blocks;
  logic [3:0]                   bank_blocks_strict;
  logic [3:0]                   bank_in_order;
  logic [3:0]                   bank_holds_psn;
  logic [3:0][PSN_WIDTH-1:0]    bank_missing;

  logic                         psn_at_una;

  logic [RING_COUNT_WIDTH-1:0]  available;
  logic                         more;
  logic [W-1:0]                 slot_valid;
  logic [W-1:0]                 slot_read;
  logic [W-1:0]                 slot_last_covered;
  logic [W-1:0]                 slot_last_at_bound;
  logic [W-1:0]                 slot_last_at_psn;
  logic [W-1:0]                 slot_blocks;
  logic [W-1:0]                 slot_in_order;
  logic [W-1:0]                 slot_holds_psn;
  logic [W-1:0]                 slot_first_later;
  logic [W-1:0][PSN_WIDTH-1:0]  slot_missing;
  logic [W-1:0]                 slot_signaled;

  logic [W-1:0]                 retire;
  logic [W:0]                   run;
  logic [W-1:0]                 found;
  logic [W-1:0]                 behind;
  logic [W-1:0]                 success;
  logic [W-1:0]                 in_order_leaves;
  logic [W-1:0]                 fatal_leaves;
  logic [W-1:0]                 leave;

  logic                         all_retired;
  logic                         boundary;
  logic                         walk_on;
  logic                         decide;
  logic                         stop_found;
  logic                         stop_read;
  logic                         stop_blocks;
  logic                         stop_in_order;
  logic                         stop_first_later;
  logic [PSN_WIDTH-1:0]         missing;
  logic                         implied;
  logic                         restart_moved;

  assign psn_at_una = psn == una;

  // per bank, in parallel, straight from the macro outputs
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign bank_entry[bank] = bank_data[bank];
    assign bank_read[bank] = bank_entry[bank].opcode == OPCODE_READ;
    assign bank_last_covered[bank] = at_or_before(bank_entry[bank].last_psn, bound);
    assign bank_last_at_bound[bank] = bank_entry[bank].last_psn == bound;
    assign bank_last_at_psn[bank] = bank_entry[bank].last_psn == psn;

    // missing(R) = later(una, R.first_psn)
    logic first_covered;
    logic first_at_psn;
    assign first_covered = at_or_before(bank_entry[bank].first_psn, psn);
    assign first_at_psn = bank_entry[bank].first_psn == psn;
    assign bank_first_later[bank] = at_or_before(una, bank_entry[bank].first_psn)
                                  && una != bank_entry[bank].first_psn;
    assign bank_missing[bank] = bank_first_later[bank] ? bank_entry[bank].first_psn : una;

    // The walk stops at an entry that starts at or before psn + 1, and una
    // lies at or before the psn inside the window. A stopping read therefore
    // blocks an ack unless it starts at psn + 1, and always blocks a read
    // response. A nak needs missing(R) strictly before the psn.
    assign bank_blocks[bank] = first_covered;
    assign bank_blocks_strict[bank] = bank_first_later[bank] ? !first_at_psn : !psn_at_una;

    // in order when the read holds the psn and misses exactly it. The bound
    // is psn - 1 for a response, so an uncovered last psn means psn <= last_psn.
    assign bank_in_order[bank] = !bank_last_covered[bank]
                                 && (bank_first_later[bank] ? first_at_psn : psn_at_una);

    // first_psn <= psn <= last_psn, for a nak's bound of psn - 1
    assign bank_holds_psn[bank] = first_covered && !bank_last_covered[bank];
  end

  // slots in ring order from the head
  assign available = tail - head;
  assign more = available > RING_COUNT_WIDTH'(W);

  always_comb begin
    for (int slot = 0; slot < W; slot++) begin
      logic [1:0] bank;
      bank = head[1:0] + 2'(slot);
      slot_valid[slot] = available > RING_COUNT_WIDTH'(slot);
      slot_read[slot] = bank_read[bank];
      slot_last_covered[slot] = bank_last_covered[bank];
      slot_last_at_bound[slot] = bank_last_at_bound[bank];
      slot_last_at_psn[slot] = bank_last_at_psn[bank];
      slot_blocks[slot] = (is_sequence || is_rnr) ? bank_blocks_strict[bank] : bank_blocks[bank];
      slot_in_order[slot] = bank_in_order[bank];
      slot_holds_psn[slot] = bank_holds_psn[bank];
      slot_first_later[slot] = bank_first_later[bank];
      slot_missing[slot] = bank_missing[bank];
      slot_signaled[slot] = bank_entry[bank].signaled;
      slot_entry[slot] = bank_data[bank];
    end
  end

  // the walk: leading entries that are not reads and are covered by the bound
  assign retire = slot_valid & ~slot_read & slot_last_covered;

  assign run[0] = 1'b1;
  assign behind[0] = 1'b0;

  for (genvar slot = 0; slot < W; slot++) begin : g_slot
    assign run[slot+1] = run[slot] && retire[slot];
    assign found[slot] = run[slot] && !retire[slot] && slot_valid[slot];
    if (slot > 0) begin : g_behind
      assign behind[slot] = behind[slot-1] || found[slot-1];
    end
  end

  assign all_retired = run[W];

  // an ack or a plain nak that ends exactly on the last slot cannot be
  // blocked by the next entry, whose first psn is bound + 1
  assign boundary = all_retired && slot_last_at_bound[W-1] && (is_ack || is_sequence || is_rnr);
  assign walk_on = all_retired && more && !boundary;

  assign stop_found = |found;
  assign stop_read = |(found & slot_read);
  assign stop_blocks = |(found & slot_read & slot_blocks);
  assign stop_in_order = |(found & slot_read & slot_in_order);
  assign stop_first_later = |(found & slot_first_later);

  always_comb begin
    missing = '0;
    for (int slot = 0; slot < W; slot++) begin
      missing = missing | (slot_missing[slot] & {PSN_WIDTH{found[slot]}});
    end
  end

  // entries that leave this cycle, always a prefix of the slots. A fatal nak
  // takes every entry from its stop to the tail, in this and later cycles.
  assign success = flush ? '0 : run[W:1];
  assign in_order_leaves = flush ? '0
                         : found & slot_in_order & slot_read & slot_last_at_psn & {W{is_response}};
  assign fatal_leaves = flush ? slot_valid : (found | behind) & slot_valid & {W{is_fatal}};
  assign leave = (success | in_order_leaves | fatal_leaves) & {W{active}};

  // only the entry that holds the psn carries the syndrome
  always_comb begin
    for (int slot = 0; slot < W; slot++) begin
      if (fatal_leaves[slot] && slot_holds_psn[slot]) begin
        slot_status[slot] = syndrome;
      end else if (fatal_leaves[slot]) begin
        slot_status[slot] = STATUS_FLUSHED;
      end else begin
        slot_status[slot] = STATUS_SUCCESS;
      end
    end
  end

  assign slot_completion = leave & (slot_signaled | fatal_leaves);

  // number of leaving entries, one-hot
  always_comb begin
    leave_count[0] = !leave[0];
    for (int count = 1; count < W; count++) begin
      leave_count[count] = leave[count-1] && !leave[count];
    end
    leave_count[W] = leave[W-1];
  end

  // a fatal nak keeps flushing the entries behind its stop
  assign walk_continue = active && (flush ? more : (walk_on || (is_fatal && stop_found && more)));
  assign decide = active && !flush && !walk_on;
  assign walk_decided = decide;

  // outcome of the walk
  assign implied = (is_ack && stop_blocks) || (is_response && stop_read && !stop_in_order);
  assign restart_moved = stop_blocks ? stop_first_later : !psn_at_una;

  always_comb begin
    una_next = una;
    retry_next = retry;
    error_next = error;
    request_valid = 1'b0;
    request_psn = missing;
    request_reason = REASON_IMPLIED_NAK;
    request_timer = '0;
    if (decide) begin
      if (implied) begin
        una_next = missing;
        retry_next = 1'b1;
        request_valid = !(retry && !stop_first_later);
      end else if (is_ack) begin
        una_next = psn_next;
        retry_next = 1'b0;
      end else if (is_sequence || is_rnr) begin
        una_next = stop_blocks ? missing : psn;
        request_psn = stop_blocks ? missing : psn;
        if (is_sequence) begin
          retry_next = 1'b1;
          request_valid = !(retry && !restart_moved);
          request_reason = REASON_SEQUENCE_ERROR;
        end else begin
          request_valid = 1'b1;
          request_reason = REASON_RNR;
          request_timer = syndrome[RNR_TIMER_WIDTH-1:0];
        end
      end else if (is_fatal) begin
        error_next = 1'b1;
      end else if (is_response) begin
        if (stop_in_order) begin
          una_next = psn_next;
          retry_next = 1'b0;
        end else begin
          una_next = psn;
        end
      end
    end
  end

endmodule
