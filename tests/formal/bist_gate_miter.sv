module bist_gate_miter
  import bist_write_sizes::*;
#(
  parameter bit MUTANT = 1'b0
) (
  input  logic                    clk,
  input  logic                    rd_en,
  input  logic [ADDRESS_BITS-1:0] rd_addr,
  input  logic                    wr_en,
  input  logic [ADDRESS_BITS-1:0] wr_addr,
  input  logic [DATA_BITS-1:0]    wr_data,
  input  logic [DATA_BITS-1:0]    wr_mask,
  input  logic                    bist_en,
  input  logic                    bist_rd_en,
  input  logic [ADDRESS_BITS-1:0] bist_rd_addr,
  input  logic                    bist_wr_en,
  input  logic [ADDRESS_BITS-1:0] bist_wr_addr,
  input  logic [DATA_BITS-1:0]    bist_wr_data,
  input  logic                    scan_en,
  input  fault_t                  fault_choice,
  input  words_t                  first_words
);

  logic                 started = 1'b0;
  logic                 test_enable;
  fault_t               fault;
  load_t                load;
  logic [DATA_BITS-1:0] gated_rd_data;
  logic [DATA_BITS-1:0] open_rd_data;
  words_t               gated_words;
  words_t               open_words;

  // the first edge loads the same words and fault into both, through gates held open
  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!started) begin
      fault <= fault_choice;
    end
  end

  assign test_enable = scan_en || !started;
  assign load = '{enable: !started, words: first_words};

  if (MUTANT) begin : mutant
    ring_bank_small_mutant u_gated (
      .clk          (clk),
      .rd_en        (rd_en),
      .rd_addr      (rd_addr),
      .rd_data      (gated_rd_data),
      .wr_en        (wr_en),
      .wr_addr      (wr_addr),
      .wr_data      (wr_data),
      .wr_mask      (wr_mask),
      .bist_en      (bist_en),
      .bist_rd_en   (bist_rd_en),
      .bist_rd_addr (bist_rd_addr),
      .bist_wr_en   (bist_wr_en),
      .bist_wr_addr (bist_wr_addr),
      .bist_wr_data (bist_wr_data),
      .test_enable  (test_enable),
      .fault        (fault),
      .load         (load),
      .words        (gated_words)
    );

    ring_bank_small_mutant_open u_open (
      .clk          (clk),
      .rd_en        (rd_en),
      .rd_addr      (rd_addr),
      .rd_data      (open_rd_data),
      .wr_en        (wr_en),
      .wr_addr      (wr_addr),
      .wr_data      (wr_data),
      .wr_mask      (wr_mask),
      .bist_en      (bist_en),
      .bist_rd_en   (bist_rd_en),
      .bist_rd_addr (bist_rd_addr),
      .bist_wr_en   (bist_wr_en),
      .bist_wr_addr (bist_wr_addr),
      .bist_wr_data (bist_wr_data),
      .test_enable  (test_enable),
      .fault        (fault),
      .load         (load),
      .words        (open_words)
    );
  end else begin : original
    ring_bank_small u_gated (
      .clk          (clk),
      .rd_en        (rd_en),
      .rd_addr      (rd_addr),
      .rd_data      (gated_rd_data),
      .wr_en        (wr_en),
      .wr_addr      (wr_addr),
      .wr_data      (wr_data),
      .wr_mask      (wr_mask),
      .bist_en      (bist_en),
      .bist_rd_en   (bist_rd_en),
      .bist_rd_addr (bist_rd_addr),
      .bist_wr_en   (bist_wr_en),
      .bist_wr_addr (bist_wr_addr),
      .bist_wr_data (bist_wr_data),
      .test_enable  (test_enable),
      .fault        (fault),
      .load         (load),
      .words        (gated_words)
    );

    ring_bank_small_open u_open (
      .clk          (clk),
      .rd_en        (rd_en),
      .rd_addr      (rd_addr),
      .rd_data      (open_rd_data),
      .wr_en        (wr_en),
      .wr_addr      (wr_addr),
      .wr_data      (wr_data),
      .wr_mask      (wr_mask),
      .bist_en      (bist_en),
      .bist_rd_en   (bist_rd_en),
      .bist_rd_addr (bist_rd_addr),
      .bist_wr_en   (bist_wr_en),
      .bist_wr_addr (bist_wr_addr),
      .bist_wr_data (bist_wr_data),
      .test_enable  (test_enable),
      .fault        (fault),
      .load         (load),
      .words        (open_words)
    );
  end

  // Every register and latch starts at zero, so the clock is held low until
  // the first edge. A high clock at the start would count as an edge for the
  // flops and not for the gates, which no real start gives.
  always_comb begin
    assume (started || !clk);
  end

  // the gates pass exactly the edges at which the macro acts
  always_comb begin
    if (started) begin
      assert (gated_words == open_words);
      assert (gated_rd_data == open_rd_data);
    end
  end

endmodule
