module completion_idle_miter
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
  input  logic                                          cpl_ready,
  input  logic                                          pipeline_busy,
  input  logic                                          other_idle
);

  logic [1:0]                      accept;
  logic [1:0]                      cpl_valid;
  logic [1:0][SLICE_CQE_WIDTH-1:0] cpl_data;
  logic [1:0]                      empty;
  logic [1:0]                      cfg_idle;
  logic [1:0]                      previous_idle;
  logic                            started = 1'b0;

  slice_completion_queue u_original (
    .clk             (clk),
    .rst_n           (rst_n),
    .write_enable    (write_enable),
    .push            (push),
    .push_valid      (push_valid),
    .push_status     (push_status),
    .push_entry      (push_entry),
    .push_qpn        (push_qpn),
    .push_connection (push_connection),
    .push_msn        (push_msn),
    .accept          (accept[0]),
    .cpl_valid       (cpl_valid[0]),
    .cpl_data        (cpl_data[0]),
    .cpl_ready       (cpl_ready),
    .empty           (empty[0])
  );

  slice_completion_queue_mutant u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .write_enable    (write_enable),
    .push            (push),
    .push_valid      (push_valid),
    .push_status     (push_status),
    .push_entry      (push_entry),
    .push_qpn        (push_qpn),
    .push_connection (push_connection),
    .push_msn        (push_msn),
    .accept          (accept[1]),
    .cpl_valid       (cpl_valid[1]),
    .cpl_data        (cpl_data[1]),
    .cpl_ready       (cpl_ready),
    .empty           (empty[1])
  );

  // idle flag as the slice registers it, other_idle standing for the
  // retransmit queue, the post path, the init walker and the memory test
  for (genvar copy = 0; copy < 2; copy++) begin : gen_idle
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cfg_idle[copy] <= 1'b0;
      end else begin
        cfg_idle[copy] <= !pipeline_busy && empty[copy] && other_idle;
      end
    end
  end

  always_ff @(posedge clk) begin
    started <= 1'b1;
    previous_idle <= cfg_idle;
  end

  // state pipeline rules
  always_comb begin
    assume (!push || (write_enable && push_valid != '0));
    assume (!write_enable || (pipeline_busy && accept[0]));
  end

  // The two copies are the same flops, so they power up alike, and the
  // power sequencer holds the slice reset over the first clocked edges.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (cfg_idle[0] == cfg_idle[1]);
      assume (u_original.record[0] == u_mutant.record[0]);
      assume (u_original.record[1] == u_mutant.record[1]);
      assume (u_original.count == u_mutant.count);
      assume (u_original.write_pointer == u_mutant.write_pointer);
      assume (u_original.read_pointer == u_mutant.read_pointer);
      assume (u_original.sent == u_mutant.sent);
      assume (u_original.u_output.out_valid == u_mutant.u_output.out_valid);
      assume (u_original.u_output.out_data == u_mutant.u_output.out_data);
      assume (u_original.u_output.spare_valid == u_mutant.u_output.spare_valid);
      assume (u_original.u_output.spare_data == u_mutant.u_output.spare_data);
    end
  end

  // queue outputs
  always_comb begin
    assert (accept[0] == accept[1]);
    assert (cpl_valid[0] == cpl_valid[1]);
    assert (cpl_data[0] == cpl_data[1]);
  end

  // idle differs only in lone cycles, mutant high, between cycles with both low
  always_comb begin
    assert (!cfg_idle[0] || cfg_idle[1]);
    if (started && cfg_idle[0] != cfg_idle[1]) begin
      assert (previous_idle == 2'b00);
    end
    if (started && previous_idle[0] != previous_idle[1]) begin
      assert (cfg_idle == 2'b00);
    end
  end

  // the mutant's extra idle cycle is reachable
  always_comb begin
    cover (cfg_idle[0] != cfg_idle[1]);
  end

  // Both copies hold the same queue state, and a record always has a slot
  // left to send. These are asserted so that induction closes.
  always_comb begin
    if (started) begin
      assert (u_original.record[0] == u_mutant.record[0]);
      assert (u_original.record[1] == u_mutant.record[1]);
      assert (u_original.count == u_mutant.count);
      assert (u_original.write_pointer == u_mutant.write_pointer);
      assert (u_original.read_pointer == u_mutant.read_pointer);
      assert (u_original.sent == u_mutant.sent);
      assert (u_original.u_output.out_valid == u_mutant.u_output.out_valid);
      assert (u_original.u_output.out_data == u_mutant.u_output.out_data);
      assert (u_original.u_output.spare_valid == u_mutant.u_output.spare_valid);
      assert (!u_original.u_output.spare_valid || u_original.u_output.spare_data == u_mutant.u_output.spare_data);
      assert (u_original.count != 2'd3);
      assert (u_original.write_pointer == (u_original.read_pointer ^ u_original.count[0]));
      assert (u_original.count != 2'd0 || u_original.sent == '0);
      assert (u_original.count == 2'd0 || u_original.pending != '0);
      assert (u_original.count != 2'd2 || u_original.record[!u_original.read_pointer].valid != '0);
    end
  end

endmodule
