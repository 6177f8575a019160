module slice_completion_queue
  import ack_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,

  input  logic                                          write_enable,
  input  logic                                          push,
  input  logic [RETIRE_WIDTH-1:0]                       push_valid,
  input  logic [RETIRE_WIDTH-1:0][STATUS_WIDTH-1:0]     push_status,
  input  logic [RETIRE_WIDTH-1:0][RING_ENTRY_WIDTH-1:0] push_entry,
  input  logic [QPN_WIDTH-1:0]                          push_qpn,
  input  logic [CONNECTION_WIDTH-1:0]                   push_connection,
  input  logic [MSN_WIDTH-1:0]                          push_msn,
  output logic                                          accept,

  output logic                                          cpl_valid,
  output logic [SLICE_CQE_WIDTH-1:0]                    cpl_data,
  input  logic                                          cpl_ready,
  output logic                                          empty
);

  localparam int DEPTH = 2;
  localparam int SLOT_WIDTH = (RETIRE_WIDTH > 1) ? $clog2(RETIRE_WIDTH) : 1;

  // one record holds the completions of one walk cycle
  typedef struct packed {
    logic [RETIRE_WIDTH-1:0]                       valid;
    logic [RETIRE_WIDTH-1:0][STATUS_WIDTH-1:0]     status;
    logic [RETIRE_WIDTH-1:0][RING_ENTRY_WIDTH-1:0] entry;
    logic [QPN_WIDTH-1:0]                          qpn;
    logic [CONNECTION_WIDTH-1:0]                   connection;
    logic [MSN_WIDTH-1:0]                          msn;
  } record_t;

  record_t                 record [DEPTH];
  logic [1:0]              count;
  logic                    write_pointer;
  logic                    read_pointer;
  record_t                 head;
  logic [RETIRE_WIDTH-2:0] sent;
  logic [RETIRE_WIDTH-1:0] pending;
  logic [RETIRE_WIDTH-1:0] pick;
  logic [SLOT_WIDTH-1:0]   pick_slot;
  logic                    last;
  logic                    send;
  logic                    pop;
  logic                    buffer_ready;
  logic                    buffer_empty;
  ring_entry_t             picked_entry;
  slice_cqe_t              cqe;

  // from the count alone, so the stall of s2 stays shallow
  assign accept = count != 2'(DEPTH);

  // record store, written whenever its free slot may be claimed
  always_ff @(posedge clk) begin
    if (write_enable && accept) begin
      record[write_pointer] <= '{
        valid:      push_valid,
        status:     push_status,
        entry:      push_entry,
        qpn:        push_qpn,
        connection: push_connection,
        msn:        push_msn
      };
    end
  end

  // unpack one completion a cycle, oldest slot first
  assign head = record[read_pointer];
  // the last slot always goes last, so it needs no sent bit
  assign pending = (count != 2'd0) ? (head.valid & ~{1'b0, sent}) : '0;

  always_comb begin
    pick = '0;
    pick_slot = '0;
    for (int slot = RETIRE_WIDTH - 1; slot >= 0; slot--) begin
      if (pending[slot]) begin
        pick = '0;
        pick[slot] = 1'b1;
        pick_slot = SLOT_WIDTH'(slot);
      end
    end
  end

  assign last = (pending & ~pick) == '0;
  assign send = pending != '0 && buffer_ready;
  assign pop = send && last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      sent <= '0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
        sent <= '0;
      end else if (send) begin
        sent <= sent | pick[RETIRE_WIDTH-2:0];
      end
    end
  end

  assign picked_entry = head.entry[pick_slot];

  assign cqe.msn = head.msn + MSN_WIDTH'(pick_slot) + 1'b1;
  assign cqe.last_psn = picked_entry.last_psn;
  assign cqe.first_psn = picked_entry.first_psn;
  assign cqe.connection = head.connection;
  assign cqe.qpn = head.qpn;
  assign cqe.tag = picked_entry.tag;
  assign cqe.signaled = picked_entry.signaled;
  assign cqe.opcode = picked_entry.opcode;
  assign cqe.status = head.status[pick_slot];

  slice_output_buffer #(
    .WIDTH (SLICE_CQE_WIDTH)
  ) u_output (
    .clk        (clk),
    .rst_n      (rst_n),
    .push_valid (send),
    .push_data  (cqe),
    .push_ready (buffer_ready),
    .out_valid  (cpl_valid),
    .out_data   (cpl_data),
    .out_ready  (cpl_ready),
    .empty      (buffer_empty)
  );

  assign empty = count == 2'd0 && buffer_empty;

endmodule
