module slice_state_pipeline
  import ack_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          accept_enable,

  input  logic                                          desc_valid,
  input  logic [SLICE_DESC_WIDTH-1:0]                   desc_data,
  output logic                                          desc_ready,
  input  logic                                          init_valid,
  input  logic [SLICE_INIT_WIDTH-1:0]                   init_data,
  output logic                                          init_ready,

  input  logic                                          clear_valid,
  input  logic [CONNECTION_WIDTH-1:0]                   clear_connection,

  input  logic                                          post_write_valid,
  input  logic [CONNECTION_WIDTH-1:0]                   post_write_connection,
  input  logic [PSN_WIDTH-1:0]                          post_write_next_psn,
  input  logic [RING_COUNT_WIDTH-1:0]                   post_write_tail,
  output logic                                          init_write,
  output logic                                          init_busy,
  output logic [PSN_WIDTH-1:0]                          init_psn,

  output logic                                          state_rd_en,
  output logic [CONNECTION_WIDTH-1:0]                   state_rd_addr,
  // the top bits of both state words are spare
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                                   state_lo_rd_data,
  input  logic [63:0]                                   state_hi_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                          state_lo_wr_en,
  output logic [CONNECTION_WIDTH-1:0]                   state_lo_wr_addr,
  output logic [63:0]                                   state_lo_wr_data,
  output logic                                          state_hi_wr_en,
  output logic [CONNECTION_WIDTH-1:0]                   state_hi_wr_addr,
  output logic [63:0]                                   state_hi_wr_data,

  output logic                                          ring_rd_en,
  output logic [3:0][6:0]                               ring_rd_addr,
  input  logic [3:0][RING_ENTRY_WIDTH-1:0]              ring_rd_data,

  output logic                                          retire_valid,
  output logic                                          retire_init,
  output logic [CONNECTION_WIDTH-1:0]                   retire_connection,
  output logic [RETIRE_WIDTH:1]                         retire_count,
  output logic [CONNECTION_WIDTH-1:0]                   tail_connection,
  input  logic [RING_COUNT_WIDTH-1:0]                   post_tail,

  output logic                                          record_enable,
  output logic                                          completion_push,
  output logic [RETIRE_WIDTH-1:0]                       completion_valid,
  output logic [RETIRE_WIDTH-1:0][STATUS_WIDTH-1:0]     completion_status,
  output logic [RETIRE_WIDTH-1:0][RING_ENTRY_WIDTH-1:0] completion_entry,
  output logic [QPN_WIDTH-1:0]                          completion_qpn,
  output logic [CONNECTION_WIDTH-1:0]                   completion_connection,
  output logic [MSN_WIDTH-1:0]                          completion_msn,
  input  logic                                          completion_accept,
  output logic                                          request_push,
  output slice_request_t                                request_data,
  input  logic                                          request_accept,

  output logic                                          drop,
  output logic                                          busy
);

  localparam int W = RETIRE_WIDTH;

  // an init travels the pipeline in a descriptor slot
  typedef struct packed {
    logic                        is_init;
    logic [CONNECTION_WIDTH-1:0] connection;
    logic                        read_resp;
    logic [SYNDROME_WIDTH-1:0]   syndrome;
    logic [QPN_WIDTH-1:0]        qpn;
    logic [PSN_WIDTH-1:0]        psn;
  } operation_t;

  // state word A, bits 54:0 of u_state_lo, written by the descriptor pipeline only
  typedef struct packed {
    logic                        retry;
    logic                        error;
    logic                        valid;
    logic [RING_COUNT_WIDTH-1:0] head;
    logic [MSN_WIDTH-1:0]        msn;
    logic [PSN_WIDTH-1:0]        una;
  } word_a_t;

  // state word B, bits 27:0 of u_state_hi, written by the post path only
  typedef struct packed {
    logic [RING_COUNT_WIDTH-1:0] tail;
    logic [PSN_WIDTH-1:0]        nxt;
  } word_b_t;

  // An s2 result is written to word A from a register one cycle later. The
  // post path writes an init's word B at the end of the init's s2 cycle, a
  // cycle ahead of word A, so only this register forwards b.
  typedef struct packed {
    logic                        valid;
    logic                        init;
    logic [CONNECTION_WIDTH-1:0] connection;
    word_a_t                     a;
    word_b_t                     b;
  } write_back_t;

  // word A as written at the last edge
  typedef struct packed {
    logic                        valid;
    logic [CONNECTION_WIDTH-1:0] connection;
    word_a_t                     a;
  } written_t;

  localparam int A_WIDTH = $bits(word_a_t);
  localparam int B_WIDTH = $bits(word_b_t);

  // slot head + ((bank - head) mod 4) lives in this bank
  function automatic logic [6:0] bank_address(input logic [CONNECTION_WIDTH-1:0] connection,
                                              input logic [2:0] head,
                                              input logic [1:0] bank);
    return {connection, head[2] ^ (bank < head[1:0])};
  endfunction

  operation_t incoming_desc;
  operation_t incoming_init;
  logic       desc_arrive;
  logic       init_arrive;
  logic       desc_skid_valid;
  logic       init_skid_valid;
  logic       desc_skid_first;
  logic [SLICE_DESC_WIDTH-1:0] desc_skid;
  logic [SLICE_INIT_WIDTH-1:0] init_skid;
  logic       take_desc_skid;
  logic       take_init_skid;
  logic       take_init;
  logic       take_desc;
  logic       desc_skid_keep;
  logic       init_skid_keep;
  logic       desc_skid_next;
  logic       init_skid_next;

  logic       s0_valid;
  operation_t s0_op;
  logic       s0_load;

  logic       s1_valid;
  operation_t s1_op;
  logic       s1_fresh;
  logic       s1_accept;
  word_a_t    hold_a;
  word_b_t    hold_b;
  word_a_t    base_a;
  word_b_t    base_b;
  word_a_t    s1_a;
  word_b_t    s1_b;
  word_a_t    s1_a_early;
  logic       s2_hit;
  logic       pending_hit;
  logic       written_hit;
  logic       s1_ack;
  logic       s1_rnr;
  logic       s1_sequence;
  logic       s1_fatal;
  logic       s1_malformed;

  logic                  s2_valid;
  operation_t            s2_op;
  logic                  s2_ack;
  logic                  s2_rnr;
  logic                  s2_sequence;
  logic                  s2_fatal;
  logic                  s2_response;
  logic                  s2_malformed;
  logic [PSN_WIDTH-1:0]  s2_bound;
  logic [PSN_WIDTH-1:0]  s2_psn_next;
  word_a_t               s2_a;
  word_b_t               s2_b;
  logic                  s2_first;
  logic                  s2_flush;
  logic                  s2_drop;
  logic                  s2_stall;
  logic                  s2_accept;
  logic                  in_window;
  word_a_t               s2_result_a;
  word_b_t               init_b;
  logic [RING_COUNT_WIDTH-1:0] head_next;
  logic [MSN_WIDTH-1:0]  msn_next;

  write_back_t           pending;
  written_t              written;
  logic [W:1]            pending_count;

  logic                  walk_active;
  logic                  walk_continue;
  logic                  walk_decided;
  logic [W:0]            leave_count;
  logic [PSN_WIDTH-1:0]  una_next;
  logic                  retry_next;
  logic                  error_next;
  logic                  request_valid;
  logic [PSN_WIDTH-1:0]  request_psn;
  logic [REASON_WIDTH-1:0] request_reason;
  logic [RNR_TIMER_WIDTH-1:0] request_timer;

  function automatic operation_t descriptor_operation(input logic [SLICE_DESC_WIDTH-1:0] data);
    slice_desc_t fields;
    fields = data;
    return '{
      is_init:    1'b0,
      connection: fields.connection,
      read_resp:  fields.read_resp,
      syndrome:   fields.syndrome,
      qpn:        fields.qpn,
      psn:        fields.psn
    };
  endfunction

  function automatic operation_t init_operation(input logic [SLICE_INIT_WIDTH-1:0] data);
    slice_init_t fields;
    fields = data;
    return '{
      is_init:    1'b1,
      connection: fields.connection,
      read_resp:  1'b0,
      syndrome:   '0,
      qpn:        '0,
      psn:        fields.psn
    };
  endfunction

  assign incoming_desc = descriptor_operation(desc_data);
  assign incoming_init = init_operation(init_data);

  assign desc_arrive = desc_valid && desc_ready;
  assign init_arrive = init_valid && init_ready;

  // s0 takes the oldest waiting operation, and an init beats a descriptor
  // that arrives at the same edge
  assign s0_load = !s0_valid || s1_accept;
  assign take_desc_skid = desc_skid_valid && (!init_skid_valid || desc_skid_first);
  assign take_init_skid = init_skid_valid && !take_desc_skid;
  assign take_init = !desc_skid_valid && !init_skid_valid && init_arrive;
  assign take_desc = !desc_skid_valid && !init_skid_valid && !init_arrive && desc_arrive;

  assign desc_skid_keep = desc_skid_valid && !(s0_load && take_desc_skid);
  assign init_skid_keep = init_skid_valid && !(s0_load && take_init_skid);
  assign desc_skid_next = desc_skid_keep || (desc_arrive && !(s0_load && take_desc));
  assign init_skid_next = init_skid_keep || (init_arrive && !(s0_load && take_init));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_skid_valid <= 1'b0;
      init_skid_valid <= 1'b0;
      desc_skid_first <= 1'b0;
      desc_ready <= 1'b0;
      init_ready <= 1'b0;
      s0_valid <= 1'b0;
    end else begin
      desc_skid_valid <= desc_skid_next;
      init_skid_valid <= init_skid_next;
      if (!(desc_skid_keep && init_skid_keep)) begin
        desc_skid_first <= desc_skid_keep;
      end
      desc_ready <= accept_enable && !desc_skid_next;
      init_ready <= accept_enable && !init_skid_next;
      if (s0_load) begin
        s0_valid <= take_desc_skid || take_init_skid || take_init || take_desc;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (desc_arrive && !(s0_load && take_desc)) begin
      desc_skid <= desc_data;
    end
    if (init_arrive && !(s0_load && take_init)) begin
      init_skid <= init_data;
    end
    if (s0_load) begin
      if (take_desc_skid) begin
        s0_op <= descriptor_operation(desc_skid);
      end else if (take_init_skid) begin
        s0_op <= init_operation(init_skid);
      end else if (take_init) begin
        s0_op <= incoming_init;
      end else begin
        s0_op <= incoming_desc;
      end
    end
  end

  // s0: the input register addresses both state macros
  assign state_rd_en = s0_valid;
  assign state_rd_addr = s0_op.connection;

  // s1: newest copy of the state, the s2 result first, then the write waiting
  // for the macro, then the word written at the last edge, then the macro
  // output or the hold register. Word B changes only by an init here, and a
  // post is seen once it is in the macro.
  assign s1_accept = !s1_valid || s2_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_fresh <= 1'b0;
    end else begin
      s1_fresh <= s1_accept;
      if (s1_accept) begin
        s1_valid <= s0_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s1_accept) begin
      s1_op <= s0_op;
    end
  end

  assign base_a = s1_fresh ? word_a_t'(state_lo_rd_data[A_WIDTH-1:0]) : hold_a;
  assign base_b = s1_fresh ? word_b_t'(state_hi_rd_data[B_WIDTH-1:0]) : hold_b;
  assign s2_hit = s2_valid && s2_op.connection == s1_op.connection;
  assign pending_hit = pending.valid && pending.connection == s1_op.connection;
  assign written_hit = written.valid && written.connection == s1_op.connection;

  always_comb begin
    s1_a_early = base_a;
    s1_b = base_b;
    if (pending_hit) begin
      s1_a_early = pending.a;
    end else if (written_hit) begin
      s1_a_early = written.a;
    end
    s1_a = s2_hit ? s2_result_a : s1_a_early;
    if (s2_hit && s2_op.is_init) begin
      s1_b = init_b;
    end else if (pending_hit && pending.init) begin
      s1_b = pending.b;
    end
  end

  // a held descriptor keeps its merged words here, since the macro output
  // moves on with s0 and a write-back is forwarded for one cycle only
  always_ff @(posedge clk) begin
    if (s1_valid) begin
      hold_a <= s1_a;
      hold_b <= s1_b;
    end
  end

  // s1: descriptor class
  always_comb begin
    logic [SYNDROME_WIDTH-1:0] syndrome;
    logic                      nak_or_ack;
    syndrome = s1_op.syndrome;
    nak_or_ack = !s1_op.is_init && !s1_op.read_resp;
    s1_ack = nak_or_ack && syndrome[7:5] == 3'b000;
    s1_rnr = nak_or_ack && syndrome[7:5] == 3'b001;
    s1_sequence = nak_or_ack && syndrome == SYNDROME_SEQUENCE_ERROR;
    s1_fatal = nak_or_ack && syndrome >= SYNDROME_INVALID_REQUEST
               && syndrome <= SYNDROME_INVALID_RD_REQUEST;
    s1_malformed = nak_or_ack && !s1_ack && !s1_rnr && !s1_sequence && !s1_fatal;
  end

  // s2
  assign s2_stall = s2_valid && !s2_op.is_init && !(completion_accept && request_accept);
  assign s2_accept = !s2_valid || ((s2_op.is_init || !walk_continue) && !s2_stall);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_first <= 1'b0;
      s2_flush <= 1'b0;
    end else if (s2_accept) begin
      s2_valid <= s1_valid;
      s2_first <= 1'b1;
      s2_flush <= 1'b0;
    end else if (!s2_stall) begin
      s2_first <= 1'b0;
      s2_flush <= s2_flush || (s2_fatal && walk_decided);
    end
  end

  always_ff @(posedge clk) begin
    if (s2_accept) begin
      s2_op <= s1_op;
      s2_ack <= s1_ack;
      s2_rnr <= s1_rnr;
      s2_sequence <= s1_sequence;
      s2_fatal <= s1_fatal;
      s2_malformed <= s1_malformed;
      s2_bound <= s1_ack ? s1_op.psn : s1_op.psn - 1'b1;
      s2_a <= s1_a;
      s2_b <= s1_b;
    end else if (!s2_stall) begin
      s2_a.head <= head_next;
      s2_a.msn <= msn_next;
      s2_a.error <= error_next;
    end
  end

  // (p - una) mod 2^24 < (nxt - una) mod 2^24, from three compares side by
  // side instead of two subtractions in series
  always_comb begin
    logic psn_wrapped;
    logic next_wrapped;
    psn_wrapped = s2_op.psn < s2_a.una;
    next_wrapped = s2_b.nxt < s2_a.una;
    in_window = (psn_wrapped == next_wrapped) ? s2_op.psn < s2_b.nxt : next_wrapped;
  end

  // drops are decided in the first cycle
  assign s2_drop = s2_first && !s2_op.is_init
                   && (!s2_a.valid || s2_a.error || s2_malformed || !in_window);

  assign s2_response = !s2_op.is_init && s2_op.read_resp;
  assign s2_psn_next = s2_op.psn + 1'b1;
  assign walk_active = s2_valid && !s2_op.is_init && !s2_drop;

  slice_retire_walker u_walker (
    .active          (walk_active),
    .flush           (s2_flush),
    .is_ack          (s2_ack),
    .is_sequence     (s2_sequence),
    .is_rnr          (s2_rnr),
    .is_fatal        (s2_fatal),
    .is_response     (s2_response),
    .psn             (s2_op.psn),
    .bound           (s2_bound),
    .psn_next        (s2_psn_next),
    .syndrome        (s2_op.syndrome),
    .una             (s2_a.una),
    .retry           (s2_a.retry),
    .error           (s2_a.error),
    .head            (s2_a.head),
    .tail            (s2_b.tail),
    .bank_data       (ring_rd_data),
    .walk_continue   (walk_continue),
    .walk_decided    (walk_decided),
    .leave_count     (leave_count),
    .una_next        (una_next),
    .retry_next      (retry_next),
    .error_next      (error_next),
    .slot_completion (completion_valid),
    .slot_status     (completion_status),
    .slot_entry      (completion_entry),
    .request_valid   (request_valid),
    .request_psn     (request_psn),
    .request_reason  (request_reason),
    .request_timer   (request_timer)
  );

  // head and msn after the walk, selected from precomputed sums
  always_comb begin
    head_next = '0;
    msn_next = '0;
    for (int count = 0; count <= W; count++) begin
      head_next = head_next | ((s2_a.head + RING_COUNT_WIDTH'(count)) & {RING_COUNT_WIDTH{leave_count[count]}});
      msn_next = msn_next | ((s2_a.msn + MSN_WIDTH'(count)) & {MSN_WIDTH{leave_count[count]}});
    end
  end

  // an init empties the ring by moving the head to the post path's tail
  always_comb begin
    if (s2_op.is_init) begin
      s2_result_a = '{
        retry: 1'b0,
        error: 1'b0,
        valid: 1'b1,
        head:  post_tail,
        msn:   '0,
        una:   s2_op.psn
      };
    end else begin
      s2_result_a = '{
        retry: retry_next,
        error: error_next,
        valid: s2_a.valid,
        head:  head_next,
        msn:   msn_next,
        una:   una_next
      };
    end
  end

  assign init_b = '{tail: post_tail, nxt: s2_op.psn};

  // state write-back, every s2 cycle that is not held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending.valid <= 1'b0;
      written.valid <= 1'b0;
    end else begin
      pending.valid <= s2_valid && !s2_stall;
      written.valid <= pending.valid;
    end
  end

  always_ff @(posedge clk) begin
    pending.init <= s2_op.is_init;
    pending.connection <= s2_op.connection;
    pending_count <= leave_count[W:1];
    pending.a <= s2_result_a;
    pending.b <= init_b;
    written.connection <= pending.connection;
    written.a <= pending.a;
  end

  assign state_lo_wr_en = pending.valid || clear_valid;
  assign state_lo_wr_addr = clear_valid ? clear_connection : pending.connection;
  assign state_lo_wr_data = clear_valid ? '0 : 64'(pending.a);

  // the post path writes every word B, an init's included
  assign init_write = s2_valid && s2_op.is_init;

  // an init is inside the slice from its acceptance to the end of its s2
  // cycle; the post path writes no post meanwhile, so that a post made after
  // the INIT_CMD access completed lands behind the head that the init sets
  assign init_busy = init_skid_valid || (s0_valid && s0_op.is_init)
                  || (s1_valid && s1_op.is_init) || init_write;
  assign init_psn = s2_op.psn;

  assign state_hi_wr_en = post_write_valid;
  assign state_hi_wr_addr = post_write_connection;
  assign state_hi_wr_data = 64'(word_b_t'{tail: post_write_tail, nxt: post_write_next_psn});

  // ring reads: a held s2 reads its slots again, a walking s2 reads the next
  // group, otherwise s1 reads from its forwarded head. The addresses for
  // every head that s2 can leave are formed in advance, so the walk's count
  // only selects one of them.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [6:0] s2_next_address;
      s2_next_address = '0;
      for (int count = 0; count <= W; count++) begin
        s2_next_address = s2_next_address
                          | (bank_address(s2_op.connection, s2_a.head[2:0] + 3'(count), 2'(bank))
                             & {7{leave_count[count]}});
      end
      if (s2_op.is_init) begin
        s2_next_address = bank_address(s2_op.connection, post_tail[2:0], 2'(bank));
      end
      if (s2_stall) begin
        ring_rd_addr[bank] = bank_address(s2_op.connection, s2_a.head[2:0], 2'(bank));
      end else if (s2_hit) begin
        ring_rd_addr[bank] = s2_next_address;
      end else if (s2_valid && walk_continue) begin
        ring_rd_addr[bank] = bank_address(s2_op.connection, s2_a.head[2:0] + 3'(W), 2'(bank));
      end else begin
        ring_rd_addr[bank] = bank_address(s1_op.connection, s1_a_early.head[2:0], 2'(bank));
      end
    end
  end

  assign ring_rd_en = s1_valid || s2_valid;

  // occupancy follows the write-back register, one cycle behind s2, which
  // can only hold a post back and keeps the walk's count off the counters
  assign retire_valid = pending.valid && !pending.init;
  assign retire_init = pending.valid && pending.init;
  assign retire_connection = pending.connection;
  assign retire_count = pending_count;
  assign tail_connection = s2_op.connection;

  // records
  assign record_enable = s2_valid && !s2_op.is_init && !s2_stall;
  assign completion_push = record_enable && completion_valid != '0;
  assign completion_qpn = s2_op.qpn;
  assign completion_connection = s2_op.connection;
  assign completion_msn = s2_a.msn;
  assign request_push = record_enable && request_valid;
  assign request_data = '{
    rnr_timer:   request_timer,
    connection:  s2_op.connection,
    reason:      request_reason,
    qpn:         s2_op.qpn,
    restart_psn: request_psn
  };

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop <= 1'b0;
    end else begin
      drop <= s2_valid && s2_drop && !s2_stall;
    end
  end

  assign busy = s0_valid || s1_valid || s2_valid || desc_skid_valid || init_skid_valid || pending.valid;

endmodule
