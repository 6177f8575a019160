module power_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sleep_request,
  input  logic       wake_request,
  input  logic       pwr_sw_good,
  input  logic       drained,
  input  logic [3:0] slice_ready,

  output logic [2:0] state,
  output logic       traffic_enable,
  output logic       drop_posts,
  output logic       isolation_open,
  output logic       slice_clock_enable,
  output logic       slice_reset_n,
  output logic       supply_request
);

  localparam logic [2:0] STATE_ON = 3'd0;
  localparam logic [2:0] STATE_DRAIN = 3'd1;
  localparam logic [2:0] STATE_ISOLATE = 3'd2;
  localparam logic [2:0] STATE_RESET = 3'd3;
  localparam logic [2:0] STATE_OFF = 3'd4;
  localparam logic [2:0] STATE_POWER_UP = 3'd5;
  localparam logic [2:0] STATE_SETTLE = 3'd6;
  localparam logic [2:0] STATE_RELEASE = 3'd7;

  // 64 settle cycles, then 16 clocked cycles with the slice reset held
  localparam logic [6:0] SETTLE_CLOCKS_ON = 7'd63;
  localparam logic [6:0] SETTLE_LAST = 7'd79;
  localparam logic [1:0] DRAIN_STABLE = 2'd3;

  logic       power_good;
  logic [6:0] settle_count;
  logic [1:0] drained_count;
  logic       wake_pending;
  logic [3:0] slice_seen;

  sync_2ff u_good_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pwr_sw_good),
    .q     (power_good)
  );

  // The slice status flags are registered a cycle apart from the top's own
  // queues, so the drain condition must hold for four cycles in a row.
  always_ff @(posedge clk) begin
    if (!rst_n || state != STATE_DRAIN || !drained) begin
      drained_count <= '0;
    end else if (drained_count != DRAIN_STABLE) begin
      drained_count <= drained_count + 1'b1;
    end
  end

  assign drop_posts = state == STATE_DRAIN && drained && drained_count == DRAIN_STABLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_POWER_UP;
      settle_count <= '0;
      wake_pending <= 1'b0;
      supply_request <= 1'b1;
      isolation_open <= 1'b0;
      slice_clock_enable <= 1'b0;
      slice_reset_n <= 1'b0;
      slice_seen <= '0;
    end else begin
      case (state)
        STATE_ON: begin
          slice_seen <= slice_seen | slice_ready;
          if (sleep_request) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (drop_posts) begin
            state <= STATE_ISOLATE;
            isolation_open <= 1'b0;
          end
        end
        STATE_ISOLATE: begin
          state <= STATE_RESET;
          slice_clock_enable <= 1'b0;
          slice_reset_n <= 1'b0;
        end
        STATE_RESET: begin
          state <= STATE_OFF;
          supply_request <= 1'b0;
        end
        STATE_OFF: begin
          if (wake_request) begin
            wake_pending <= 1'b1;
          end
          if ((wake_request || wake_pending) && !power_good) begin
            state <= STATE_POWER_UP;
            wake_pending <= 1'b0;
            supply_request <= 1'b1;
          end
        end
        STATE_POWER_UP: begin
          if (power_good) begin
            state <= STATE_SETTLE;
            settle_count <= '0;
          end
        end
        STATE_SETTLE: begin
          settle_count <= settle_count + 1'b1;
          if (settle_count == SETTLE_CLOCKS_ON) begin
            slice_clock_enable <= 1'b1;
          end
          if (settle_count == SETTLE_LAST) begin
            state <= STATE_RELEASE;
            slice_reset_n <= 1'b1;
          end
        end
        default: begin
          state <= STATE_ON;
          isolation_open <= 1'b1;
          slice_seen <= '0;
        end
      endcase
    end
  end

  // traffic waits until every slice has cleared its connections
  assign traffic_enable = state == STATE_ON && &slice_seen;

endmodule
