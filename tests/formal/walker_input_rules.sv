module walker_input_rules
  import ack_pkg::*;
(
  input  logic                             active,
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
  input  logic [3:0][RING_ENTRY_WIDTH-1:0] bank_data,

  output logic                             one_class,
  output logic                             bound_from_psn,
  output logic                             entry_span,
  output logic                             entry_order
);

  localparam int W = RETIRE_WIDTH;

  function automatic logic at_or_before(input logic [PSN_WIDTH-1:0] a, input logic [PSN_WIDTH-1:0] b);
    logic [PSN_WIDTH-1:0] distance;
    distance = b - a;
    return !distance[PSN_WIDTH-1];
  endfunction

  ring_entry_t                 slot_entry [W];
  logic [W-1:0]                slot_valid;
  logic [RING_COUNT_WIDTH-1:0] available;

  assign available = tail - head;

  always_comb begin
    for (int slot = 0; slot < W; slot++) begin
      logic [1:0] bank;
      bank = head[1:0] + 2'(slot);
      slot_entry[slot] = bank_data[bank];
      slot_valid[slot] = available > RING_COUNT_WIDTH'(slot);
    end
  end

  // at most one descriptor class
  assign one_class = !active
                     || (32'(is_ack) + 32'(is_sequence) + 32'(is_rnr) + 32'(is_fatal) + 32'(is_response)) <= 1;

  // psn for an ack, psn - 1 otherwise
  assign bound_from_psn = !active || bound == (is_ack ? psn : psn - 1'b1);

  // a ring entry starts at or before its last psn
  always_comb begin
    entry_span = 1'b1;
    for (int slot = 0; slot < W; slot++) begin
      if (active && slot_valid[slot] && !at_or_before(slot_entry[slot].first_psn, slot_entry[slot].last_psn)) begin
        entry_span = 1'b0;
      end
    end
  end

  // An entry follows the one ahead of it, or starts at or before una. The
  // second case is the first post after an init, at the init psn, behind a
  // post that was accepted before the INIT_CMD access completed.
  always_comb begin
    entry_order = 1'b1;
    for (int slot = 1; slot < W; slot++) begin
      if (active && slot_valid[slot]
          && slot_entry[slot].first_psn != slot_entry[slot-1].last_psn + 1'b1
          && !at_or_before(slot_entry[slot].first_psn, una)) begin
        entry_order = 1'b0;
      end
    end
  end

endmodule
