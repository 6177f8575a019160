module sequencer_pulse_miter #(
  parameter int PULSE_LENGTH = 1
) (
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       sleep_request,
  input  logic       wake_request,
  input  logic       pwr_sw_good,
  input  logic [3:0] slice_ready,
  input  logic [1:0] slice_idle,
  input  logic       slice_tick,
  input  logic       others_drained
);

  logic [1:0]      drained;
  logic [1:0][2:0] state;
  logic [1:0]      traffic_enable;
  logic [1:0]      drop_posts;
  logic [1:0]      isolation_open;
  logic [1:0]      slice_clock_enable;
  logic [1:0]      slice_reset_n;
  logic [1:0]      supply_request;
  logic            started = 1'b0;

  // Slice 3's idle flag through its clamp, every other term of the drain
  // condition in others_drained, alike in both copies.
  assign drained = slice_idle & {2{others_drained}};

  power_sequencer u_original (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .sleep_request      (sleep_request),
    .wake_request       (wake_request),
    .pwr_sw_good        (pwr_sw_good),
    .drained            (drained[0]),
    .slice_ready        (slice_ready),
    .state              (state[0]),
    .traffic_enable     (traffic_enable[0]),
    .drop_posts         (drop_posts[0]),
    .isolation_open     (isolation_open[0]),
    .slice_clock_enable (slice_clock_enable[0]),
    .slice_reset_n      (slice_reset_n[0]),
    .supply_request     (supply_request[0])
  );

`ifdef ONE_CYCLE_FILTER
  power_sequencer_mutant u_pulsed (
`else
  power_sequencer u_pulsed (
`endif
    .clk                (clk),
    .rst_n              (core_rst_n),
    .sleep_request      (sleep_request),
    .wake_request       (wake_request),
    .pwr_sw_good        (pwr_sw_good),
    .drained            (drained[1]),
    .slice_ready        (slice_ready),
    .state              (state[1]),
    .traffic_enable     (traffic_enable[1]),
    .drop_posts         (drop_posts[1]),
    .isolation_open     (isolation_open[1]),
    .slice_clock_enable (slice_clock_enable[1]),
    .slice_reset_n      (slice_reset_n[1]),
    .supply_request     (supply_request[1])
  );

  // slice_tick marks a core cycle that began with a slice clock edge. The
  // gate passes an edge whenever the enable was high in the cycle before,
  // and scan_en may add edges at any time, so extra ticks are left free.
  logic       clock_enabled = 1'b0;
  logic [1:0] previous_idle = 2'b00;
  logic [1:0] prior_held = 2'b00;
  logic [1:0] prior_idle;
  logic [2:0] prior_run_held = 3'd0;
  logic [2:0] prior_run;
  logic [2:0] run;
  logic [1:0] differ;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    clock_enabled <= slice_clock_enable[0];
    previous_idle <= slice_idle;
    prior_held <= prior_idle;
    prior_run_held <= prior_run;
  end

  // idle in the slice cycle before this one, and the length of the run of
  // differing slice cycles that it ended
  assign prior_idle = slice_tick ? previous_idle : prior_held;
  assign prior_run = slice_tick ? (previous_idle[0] != previous_idle[1] ? prior_run_held + 3'd1 : 3'd0)
                                : prior_run_held;
  assign differ = {prior_idle[0] != prior_idle[1], slice_idle[0] != slice_idle[1]};
  assign run = differ[0] ? prior_run + 3'd1 : 3'd0;

  // first edge is a core reset
  always_comb begin
    if (!started) begin
      assume (!core_rst_n);
    end
  end

  // the idle flags are slice registers and follow the slice clock
  always_comb begin
    if (started) begin
      assume (!clock_enabled || slice_tick);
      assume (slice_tick || slice_idle == previous_idle);
    end
  end

  // The pulsed copy is high in lone runs of slice cycles where the original
  // is low, with both low in the slice cycles before and after.
  always_comb begin
    if (differ[0]) begin
      assume (!slice_idle[0] && slice_idle[1] && !prior_idle[0]);
      assume (run <= 3'(PULSE_LENGTH));
    end
    if (differ[1] && !differ[0]) begin
      assume (slice_idle == 2'b00);
    end
  end

  // outputs
  always_comb begin
    if (started) begin
      assert (state[0] == state[1]);
      assert (traffic_enable[0] == traffic_enable[1]);
      assert (drop_posts[0] == drop_posts[1]);
      assert (isolation_open[0] == isolation_open[1]);
      assert (slice_clock_enable[0] == slice_clock_enable[1]);
      assert (slice_reset_n[0] == slice_reset_n[1]);
      assert (supply_request[0] == supply_request[1]);
    end
  end

  // the pulse reaches the sequencer in the drain state
  always_comb begin
    cover (started && state[0] == 3'd1 && drained[1] && !drained[0]);
  end

endmodule
