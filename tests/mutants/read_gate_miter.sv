module read_gate_miter (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask,
  input  logic        bist_en,
  input  logic        bist_rd_en,
  input  logic [5:0]  bist_rd_addr,
  input  logic        bist_wr_en,
  input  logic [5:0]  bist_wr_addr,
  input  logic [63:0] bist_wr_data,
  input  logic        test_enable
);

  logic        started = 1'b0;
  logic [63:0] original_rd_data;
  logic [63:0] mutant_rd_data;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  ram_1r1w_64x64 u_original (
    .clk          (clk),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (original_rd_data),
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
    .test_enable  (test_enable)
  );

  ram_1r1w_64x64_mutant u_mutant (
    .clk          (clk),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (mutant_rd_data),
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
    .test_enable  (test_enable)
  );

  // Every register and latch starts at zero, so the clock is held low until
  // the first edge. A high clock at the start would count as an edge for the
  // macro and not for the gates.
  always_comb begin
    assume (started || !clk);
  end

  always_comb begin
    assert (original_rd_data == mutant_rd_data);
  end

endmodule
