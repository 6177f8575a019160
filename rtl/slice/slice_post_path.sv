module slice_post_path
  import ack_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          accept_enable,
  input  logic                          pause,
  input  logic                          clear,
  input  logic [CONNECTION_WIDTH-1:0]   clear_connection,

  input  logic                          post_valid,
  input  logic [SLICE_POST_WIDTH-1:0]   post_data,
  output logic                          post_ready,

  input  logic                          discard,
  input  logic [CONNECTION_WIDTH-1:0]   discard_connection,

  input  logic                          init_write,
  input  logic                          init_busy,
  input  logic [PSN_WIDTH-1:0]          init_psn,
  output logic                          write_valid,
  output logic [CONNECTION_WIDTH-1:0]   write_connection,
  output logic [PSN_WIDTH-1:0]          write_next_psn,
  output logic [RING_COUNT_WIDTH-1:0]   write_tail,
  output logic [3:0]                    ring_wr_en,
  output logic [6:0]                    ring_wr_addr,
  output logic [RING_ENTRY_WIDTH-1:0]   ring_wr_data,

  input  logic                          retire_valid,
  input  logic                          init_valid,
  input  logic [CONNECTION_WIDTH-1:0]   retire_connection,
  input  logic [RETIRE_WIDTH:1]         retire_count,
  input  logic [CONNECTION_WIDTH-1:0]   tail_connection,
  output logic [RING_COUNT_WIDTH-1:0]   tail_value,

  output logic                          blocked,
  output logic [1:0]                    held,
  output logic                          idle
);

  slice_post_t                          entry [2];
  logic                                 push;
  logic                                 commit;
  logic                                 full;
  logic [1:0]                           held_next;
  logic                                 keep_head;
  logic                                 keep_second;
  logic                                 keep_incoming;
  slice_post_t                          incoming;
  logic [CONNECTION_WIDTH-1:0]          connection;
  logic [RING_COUNT_WIDTH-1:0]          tail_now;
  logic [RING_COUNT_WIDTH-1:0]          occupancy_now;
  logic [RING_COUNT_WIDTH-1:0]          retire_occupancy;
  logic [RING_COUNT_WIDTH-1:0]          retired_occupancy;

  // tail pointer with lap bit, and ring occupancy 0 to 8, per connection
  logic [CONNECTIONS-1:0][RING_COUNT_WIDTH-1:0] tail;
  logic [CONNECTIONS-1:0][RING_COUNT_WIDTH-1:0] occupancy;

  assign incoming = post_data;
  assign push = post_valid && post_ready;
  assign connection = entry[0].connection;
  assign tail_now = tail[connection];
  assign occupancy_now = occupancy[connection];
  assign full = occupancy_now[RING_COUNT_WIDTH-1];

  // A post waits while an init is anywhere in the slice: in s2 the init takes
  // its head from this cycle's tail and writes its word B through this port,
  // and a post written before that cycle would be discarded by the init.
  assign commit = held != 2'd0 && !full && !init_busy && !pause;

  // An init accepted at this edge discards the posts of its connection that
  // stay in the buffer and one pushed at the same edge; a post committed at
  // this edge is in the ring. The acceptance reaches only registers, never
  // this cycle's commit.
  assign keep_head = held != 2'd0 && !commit
                  && !(discard && entry[0].connection == discard_connection);
  assign keep_second = held == 2'd2
                    && !(discard && entry[1].connection == discard_connection);
  assign keep_incoming = push
                      && !(discard && incoming.connection == discard_connection);

  assign held_next = {1'b0, keep_head} + {1'b0, keep_second} + {1'b0, keep_incoming};

  // input buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 2'd0;
      post_ready <= 1'b0;
    end else begin
      held <= held_next;
      post_ready <= accept_enable && held_next != 2'd2;
    end
  end

  // A discarded head is replaced as a committed one is. A discarded second
  // entry or incoming post needs no move, because held no longer counts it.
  always_ff @(posedge clk) begin
    if (commit || (held != 2'd0 && !keep_head)) begin
      entry[0] <= (held == 2'd2) ? entry[1] : incoming;
    end else if (push && held == 2'd0) begin
      entry[0] <= incoming;
    end
    if (push && (held == 2'd2 || (held == 2'd1 && !commit))) begin
      entry[1] <= incoming;
    end
  end

  // state word B: cleared, set by an init, or written with the post's ring entry
  always_comb begin
    write_valid = clear || init_write || commit;
    write_connection = connection;
    write_next_psn = entry[0].entry.last_psn + 1'b1;
    write_tail = tail_now + 1'b1;
    if (clear) begin
      write_connection = clear_connection;
      write_next_psn = '0;
      write_tail = '0;
    end else if (init_write) begin
      write_connection = tail_connection;
      write_next_psn = init_psn;
      write_tail = tail_value;
    end
  end

  assign ring_wr_addr = {connection, tail_now[2]};
  assign ring_wr_data = entry[0].entry;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      ring_wr_en[bank] = commit && tail_now[1:0] == 2'(bank);
    end
  end

  assign tail_value = tail[tail_connection];

  // occupancy after a retirement
  assign retire_occupancy = occupancy[retire_connection];

  always_comb begin
    retired_occupancy = retire_occupancy;
    for (int count = 1; count <= RETIRE_WIDTH; count++) begin
      if (retire_count[count]) begin
        retired_occupancy = retire_occupancy - RING_COUNT_WIDTH'(count);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      tail <= '0;
      occupancy <= '0;
    end else begin
      for (int index = 0; index < CONNECTIONS; index++) begin
        if (init_valid && retire_connection == CONNECTION_WIDTH'(index)) begin
          occupancy[index] <= RING_COUNT_WIDTH'(commit && connection == CONNECTION_WIDTH'(index));
        end else if (retire_valid && retire_connection == CONNECTION_WIDTH'(index)) begin
          occupancy[index] <= retired_occupancy
                            + RING_COUNT_WIDTH'(commit && connection == CONNECTION_WIDTH'(index));
        end else if (commit && connection == CONNECTION_WIDTH'(index)) begin
          occupancy[index] <= occupancy_now + 1'b1;
        end
        if (commit && connection == CONNECTION_WIDTH'(index)) begin
          tail[index] <= tail_now + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked <= 1'b0;
    end else begin
      blocked <= held != 2'd0 && full;
    end
  end

  assign idle = held == 2'd0 || full;

endmodule
