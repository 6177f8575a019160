module drain_miter
  import ack_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          core_rst_n,
  input  logic                                          sleep_request,
  input  logic                                          wake_request,
  input  logic                                          pwr_sw_good,
  input  logic [3:0]                                    slice_ready,
  input  logic                                          scan_en,
  input  logic                                          test_mode,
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
  input  logic                                          other_idle,
  input  logic                                          other_drained
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // one copy each of the slice's completion queue and idle flag, its clock
  // gate and the power sequencer
  logic [1:0]                      accept;
  logic [1:0]                      cpl_valid;
  logic [1:0][SLICE_CQE_WIDTH-1:0] cpl_data;
  logic [1:0]                      empty;
  logic [1:0]                      cfg_idle;
  logic [1:0]                      drained;
  logic [1:0][2:0]                 state;
  logic [1:0]                      traffic_enable;
  logic [1:0]                      drop_posts;
  logic [1:0]                      isolation_open;
  logic [1:0]                      slice_clock_enable;
  logic [1:0]                      slice_reset_n;
  logic [1:0]                      supply_request;
  logic [1:0]                      slice_clock;

  for (genvar copy = 0; copy < 2; copy++) begin : gen_copy
    power_sequencer u_sequencer (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .sleep_request      (sleep_request),
      .wake_request       (wake_request),
      .pwr_sw_good        (pwr_sw_good),
      .drained            (drained[copy]),
      .slice_ready        (slice_ready),
      .state              (state[copy]),
      .traffic_enable     (traffic_enable[copy]),
      .drop_posts         (drop_posts[copy]),
      .isolation_open     (isolation_open[copy]),
      .slice_clock_enable (slice_clock_enable[copy]),
      .slice_reset_n      (slice_reset_n[copy]),
      .supply_request     (supply_request[copy])
    );

    clock_gate u_slice_clock_gate (
      .clk         (clk),
      .enable      (slice_clock_enable[copy]),
      .test_enable (scan_en),
      .gated_clk   (slice_clock[copy])
    );

    if (copy == 0) begin : original
      slice_completion_queue u_completion (
        .clk             (slice_clock[copy]),
        .rst_n           (slice_reset_n[copy]),
        .write_enable    (write_enable),
        .push            (push),
        .push_valid      (push_valid),
        .push_status     (push_status),
        .push_entry      (push_entry),
        .push_qpn        (push_qpn),
        .push_connection (push_connection),
        .push_msn        (push_msn),
        .accept          (accept[copy]),
        .cpl_valid       (cpl_valid[copy]),
        .cpl_data        (cpl_data[copy]),
        .cpl_ready       (cpl_ready),
        .empty           (empty[copy])
      );
    end else begin : mutant
      slice_completion_queue_mutant u_completion (
        .clk             (slice_clock[copy]),
        .rst_n           (slice_reset_n[copy]),
        .write_enable    (write_enable),
        .push            (push),
        .push_valid      (push_valid),
        .push_status     (push_status),
        .push_entry      (push_entry),
        .push_qpn        (push_qpn),
        .push_connection (push_connection),
        .push_msn        (push_msn),
        .accept          (accept[copy]),
        .cpl_valid       (cpl_valid[copy]),
        .cpl_data        (cpl_data[copy]),
        .cpl_ready       (cpl_ready),
        .empty           (empty[copy])
      );
    end

    // the slice's idle flag as ack_slice registers it, the other queues,
    // the post path, the init walker and the memory test in other_idle
    always_ff @(posedge slice_clock[copy]) begin
      if (!slice_reset_n[copy]) begin
        cfg_idle[copy] <= 1'b0;
      end else begin
        cfg_idle[copy] <= !pipeline_busy && empty[copy] && other_idle;
      end
    end

    // through the isolation clamp into the engine's drain condition, the
    // other slices, the top's queues and this slice's held posts in other_drained
    assign drained[copy] = cfg_idle[copy] && (isolation_open[copy] || test_mode) && other_drained;
  end

  // rules of the state pipeline on the queue's inputs
  always_comb begin
    assume (!push || (write_enable && push_valid != '0));
    assume (!write_enable || (pipeline_busy && accept[0]));
  end

  // the first edge is a core reset, with the clock low before it
  always_comb begin
    assume (started || !clk);
    assume (started || !core_rst_n);
  end

  // The two queues and sequencers hold the same state, apart from the idle
  // flag and the drain count. A mutant's extra idle cycle comes alone, while
  // the output buffer holds the record, and the clock runs while draining.
  // These invariants are asserted too, so that the proof closes by induction.
  `define ORIGINAL_QUEUE gen_copy[0].original.u_completion
  `define MUTANT_QUEUE gen_copy[1].mutant.u_completion

  always_comb begin
    begin
      assert (`ORIGINAL_QUEUE.count == `MUTANT_QUEUE.count);
      assert (`ORIGINAL_QUEUE.count != 2'd3);
      assert (`ORIGINAL_QUEUE.count == 2'd0 || `ORIGINAL_QUEUE.pending != '0);
      assert (`ORIGINAL_QUEUE.write_pointer == `MUTANT_QUEUE.write_pointer);
      assert (`ORIGINAL_QUEUE.read_pointer == `MUTANT_QUEUE.read_pointer);
      assert (`ORIGINAL_QUEUE.sent == `MUTANT_QUEUE.sent);
      assert (`ORIGINAL_QUEUE.record[0] == `MUTANT_QUEUE.record[0]);
      assert (`ORIGINAL_QUEUE.record[1] == `MUTANT_QUEUE.record[1]);
      assert (`ORIGINAL_QUEUE.u_output.out_valid == `MUTANT_QUEUE.u_output.out_valid);
      assert (`ORIGINAL_QUEUE.u_output.spare_valid == `MUTANT_QUEUE.u_output.spare_valid);
      assert (`ORIGINAL_QUEUE.u_output.out_data == `MUTANT_QUEUE.u_output.out_data);
      assert (`ORIGINAL_QUEUE.u_output.spare_data == `MUTANT_QUEUE.u_output.spare_data);
      assert (gen_copy[0].u_sequencer.settle_count == gen_copy[1].u_sequencer.settle_count);
      assert (gen_copy[0].u_sequencer.wake_pending == gen_copy[1].u_sequencer.wake_pending);
      assert (gen_copy[0].u_sequencer.slice_seen == gen_copy[1].u_sequencer.slice_seen);
      assert (gen_copy[0].u_sequencer.u_good_sync.first_stage == gen_copy[1].u_sequencer.u_good_sync.first_stage);
      assert (gen_copy[0].u_sequencer.power_good == gen_copy[1].u_sequencer.power_good);
      assert (gen_copy[0].u_slice_clock_gate.u_icg.enable_latched == gen_copy[1].u_slice_clock_gate.u_icg.enable_latched);
      assert (!cfg_idle[0] || cfg_idle[1]);
      assert (cfg_idle[0] == cfg_idle[1] || `ORIGINAL_QUEUE.u_output.out_valid);
      assert (cfg_idle[0] == cfg_idle[1] || gen_copy[0].u_sequencer.drained_count == 2'd0);
      assert (cfg_idle[0] == cfg_idle[1] || state[0] != 3'd1 || slice_clock_enable[0]);
      assert (gen_copy[0].u_sequencer.drained_count == gen_copy[1].u_sequencer.drained_count
              || (!cfg_idle[0] && !cfg_idle[1]));
      assert (state[0] != 3'd1 || (slice_clock_enable[0] && slice_reset_n[0]));
    end
  end

  // every output that leaves the two blocks
  always_comb begin
    begin
      assert (accept[0] == accept[1]);
      assert (cpl_valid[0] == cpl_valid[1]);
      assert (cpl_data[0] == cpl_data[1]);
      assert (state[0] == state[1]);
      assert (traffic_enable[0] == traffic_enable[1]);
      assert (drop_posts[0] == drop_posts[1]);
      assert (isolation_open[0] == isolation_open[1]);
      assert (slice_clock_enable[0] == slice_clock_enable[1]);
      assert (slice_reset_n[0] == slice_reset_n[1]);
      assert (supply_request[0] == supply_request[1]);
    end
  end

endmodule
