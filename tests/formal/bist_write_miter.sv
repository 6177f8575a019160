module bist_write_miter
  import bist_write_sizes::*;
#(
  parameter bit READ_INVERTED = 1'b0,
  parameter bit NEW_ON_COLLISION = 1'b0,
  parameter bit ASSUME_FAULT_FIXED = 1'b1,
  parameter bit ASSUME_NO_RESET = 1'b1,
  parameter int REACH = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [4:0][DATA_BITS-1:0] other_rd_data,
  input  logic                      ring_rd_en,
  input  logic [ADDRESS_BITS-1:0]   ring_rd_addr,
  input  logic                      ring_wr_en,
  input  logic [ADDRESS_BITS-1:0]   ring_wr_addr,
  input  logic [DATA_BITS-1:0]      ring_wr_data,
  input  logic [DATA_BITS-1:0]      ring_wr_mask,
  input  fault_t                    fault_choice,
  input  logic                      fault_appears,
  input  words_t                    first_words,
  input  logic                      victim_differs
);

  typedef struct packed {
    logic                    busy;
    logic                    running;
    logic                    finished;
    logic                    bist_done;
    logic                    bist_fail;
    logic [5:0]              rd_en;
    logic [5:0]              wr_en;
    logic [ADDRESS_BITS-1:0] addr;
    logic [DATA_BITS-1:0]    wr_data;
    logic [DATA_BITS-1:0]    ring_rd_data;
    words_t                  words;
  } copy_t;

  copy_t  original;
  copy_t  mutant;
  fault_t fault_setting;
  fault_t fault;
  logic   fault_on = 1'b0;
  logic   started = 1'b0;
  logic   bist_rst_n;
  load_t  original_load;
  load_t  mutant_load;
  words_t victim_mask;
  words_t difference;
  logic   started_apart = 1'b0;
  logic   fresh_read = 1'b0;
  logic   read_word_equal = 1'b0;
  logic   first_pass_over = 1'b0;
  logic   first_pass_failed = 1'b0;
  logic   [11:0] cycle = '0;

  // Every register starts at zero. The first edge resets both controllers
  // and loads the same words into both banks, so that the copies start as
  // one circuit and the solver sees them merge. After a failed pass the
  // banks may differ in the victim bit of the fault that the pass found, so
  // the mutant's bank may start with that bit inverted.
  assign bist_rst_n = rst_n && started;
  assign original_load = '{enable: !started, words: first_words};
  assign mutant_load = '{enable: !started, words: first_words ^ (victim_differs ? victim_mask : '0)};

  always_comb begin
    fault_t chosen;
    chosen = started ? fault_setting : fault_choice;
    victim_mask = '0;
    if (chosen.coupled) begin
      victim_mask[chosen.victim][chosen.bit_index] = 1'b1;
    end
  end

  assign difference = original.words ^ mutant.words;

  // one fault, chosen at the first edge, acting from that edge or a later one
  always_ff @(posedge clk) begin
    if (!started) begin
      fault_setting <= fault_choice;
    end
    fault_on <= fault_on || fault_appears;
  end

  always_comb begin
    fault = fault_setting;
    fault.on = fault_on;
  end

  // original
  slice_bist_small u_original_bist (
    .clk            (clk),
    .rst_n          (bist_rst_n),
    .bist_start     (1'b1),
    .quiet          (1'b1),
    .busy           (original.busy),
    .running        (original.running),
    .finished       (original.finished),
    .bist_done      (original.bist_done),
    .bist_fail      (original.bist_fail),
    .memory_rd_en   (original.rd_en),
    .memory_wr_en   (original.wr_en),
    .memory_addr    (original.addr),
    .memory_wr_data (original.wr_data),
    .memory_rd_data ({original.ring_rd_data, other_rd_data})
  );

  ring_bank_small_open #(
    .NEW_ON_COLLISION (NEW_ON_COLLISION)
  ) u_original_ring (
    .clk          (clk),
    .rd_en        (ring_rd_en),
    .rd_addr      (ring_rd_addr),
    .rd_data      (original.ring_rd_data),
    .wr_en        (ring_wr_en),
    .wr_addr      (ring_wr_addr),
    .wr_data      (ring_wr_data),
    .wr_mask      (ring_wr_mask),
    .bist_en      (original.running),
    .bist_rd_en   (original.rd_en[5]),
    .bist_rd_addr (original.addr),
    .bist_wr_en   (original.wr_en[5]),
    .bist_wr_addr (original.addr),
    .bist_wr_data (original.wr_data),
    .test_enable  (scan_en),
    .fault        (fault),
    .load         (original_load),
    .words        (original.words)
  );

  // mutant, or the inverted read enable that must be told apart
  slice_bist_small u_mutant_bist (
    .clk            (clk),
    .rst_n          (bist_rst_n),
    .bist_start     (1'b1),
    .quiet          (1'b1),
    .busy           (mutant.busy),
    .running        (mutant.running),
    .finished       (mutant.finished),
    .bist_done      (mutant.bist_done),
    .bist_fail      (mutant.bist_fail),
    .memory_rd_en   (mutant.rd_en),
    .memory_wr_en   (mutant.wr_en),
    .memory_addr    (mutant.addr),
    .memory_wr_data (mutant.wr_data),
    .memory_rd_data ({mutant.ring_rd_data, other_rd_data})
  );

  if (READ_INVERTED) begin : read_inverted
    ring_bank_small_read_inverted_open #(
      .NEW_ON_COLLISION (NEW_ON_COLLISION)
    ) u_mutant_ring (
      .clk          (clk),
      .rd_en        (ring_rd_en),
      .rd_addr      (ring_rd_addr),
      .rd_data      (mutant.ring_rd_data),
      .wr_en        (ring_wr_en),
      .wr_addr      (ring_wr_addr),
      .wr_data      (ring_wr_data),
      .wr_mask      (ring_wr_mask),
      .bist_en      (mutant.running),
      .bist_rd_en   (mutant.rd_en[5]),
      .bist_rd_addr (mutant.addr),
      .bist_wr_en   (mutant.wr_en[5]),
      .bist_wr_addr (mutant.addr),
      .bist_wr_data (mutant.wr_data),
      .test_enable  (scan_en),
      .fault        (fault),
      .load         (mutant_load),
      .words        (mutant.words)
    );
  end else begin : write_inverted
    ring_bank_small_mutant_open #(
      .NEW_ON_COLLISION (NEW_ON_COLLISION)
    ) u_mutant_ring (
      .clk          (clk),
      .rd_en        (ring_rd_en),
      .rd_addr      (ring_rd_addr),
      .rd_data      (mutant.ring_rd_data),
      .wr_en        (ring_wr_en),
      .wr_addr      (ring_wr_addr),
      .wr_data      (ring_wr_data),
      .wr_mask      (ring_wr_mask),
      .bist_en      (mutant.running),
      .bist_rd_en   (mutant.rd_en[5]),
      .bist_rd_addr (mutant.addr),
      .bist_wr_en   (mutant.wr_en[5]),
      .bist_wr_addr (mutant.addr),
      .bist_wr_data (mutant.wr_data),
      .test_enable  (scan_en),
      .fault        (fault),
      .load         (mutant_load),
      .words        (mutant.words)
    );
  end

  // start, reads outside a pass and the first pass's result
  // The slice uses ring read data only in the cycle after its own read.
  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!started) begin
      started_apart <= victim_differs;
    end
    fresh_read <= started && !original.running && ring_rd_en;
    read_word_equal <= original.words[ring_rd_addr] == mutant.words[ring_rd_addr];
    if (original.finished && !first_pass_over) begin
      first_pass_over <= 1'b1;
      first_pass_failed <= original.bist_fail;
    end
    if (!cycle[11]) begin
      cycle <= cycle + 1'b1;
    end
  end

  // apart at the start only in the victim of a fault that acts
  always_comb begin
    if (!started) begin
      assume (!victim_differs || (fault_choice.coupled && fault_appears));
    end
  end

  // faults of the kinds the macro model takes
  always_comb begin
    assume (fault_setting.trigger != 2'd3);
    assume (fault_setting.value != 2'd3);
    assume (fault_setting.coupled ? fault_setting.victim != fault_setting.address
                                  : fault_setting.value != 2'd2);
    assume (int'(fault_setting.bit_index) < DATA_BITS);
  end

  // a pass runs to its end with the same fault throughout
  // Resets between passes are left out as well, so that every cycle of the
  // bounded check belongs to the first pass or follows it directly. They
  // touch neither bank, and a pass starts the same after any of them.
  always_comb begin
    if (ASSUME_FAULT_FIXED && started) begin
      assume (!(fault_appears && original.running));
    end
    if (ASSUME_NO_RESET && started) begin
      assume (rst_n);
    end
  end

  // Reach checks, each asserting that its case never happens, so that its
  // failure gives a trace: the mutant's bank is written apart, a read in the
  // pass answers apart, a pass ends clean, a pass catches the fault, and a
  // failed pass leaves the banks apart.
  logic [5:1] reached;

  assign reached[1] = original.running && difference != '0;
  assign reached[2] = original.running && original.ring_rd_data != mutant.ring_rd_data;
  assign reached[3] = original.finished && !original.bist_fail;
  assign reached[4] = original.finished && original.bist_fail && fault_on;
  assign reached[5] = !original.running && first_pass_over && difference != '0;

  always_comb begin
    if (REACH != 0 && !started_apart) begin
      assert (!reached[REACH]);
    end
  end

  // one assertion per observation, so that a failure names it
  always_comb begin
    if (started) begin
      assert (original.busy == mutant.busy);
      assert (original.running == mutant.running);
      assert (original.finished == mutant.finished);
      assert (original.bist_done == mutant.bist_done);
      assert (original.bist_fail == mutant.bist_fail);
      assert (original.running || (difference & ~victim_mask) == '0);
      assert (original.running || !first_pass_over || first_pass_failed || difference == '0);
      assert (!fresh_read || !read_word_equal || original.ring_rd_data == mutant.ring_rd_data);
    end
  end

  // the bounded check holds the whole first pass
  always_comb begin
    if (ASSUME_NO_RESET) begin
      assert (int'(cycle) <= PASS_CYCLES + 6 || first_pass_over);
    end
  end

endmodule
