module ram_1r1w_128x64 #(
  parameter bit ONE_GATE = 1'b0
) (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask,
  input  logic        bist_en,
  input  logic        bist_rd_en,
  input  logic [6:0]  bist_rd_addr,
  input  logic        bist_wr_en,
  input  logic [6:0]  bist_wr_addr,
  input  logic [63:0] bist_wr_data,
  input  logic        test_enable
);

  logic        macro_rd_en;
  logic [6:0]  macro_rd_addr;
  logic        macro_wr_en;
  logic [6:0]  macro_wr_addr;
  logic [63:0] macro_wr_data;
  logic [63:0] macro_wr_mask;
  logic        read_clk;
  logic        write_clk;

  // bist multiplexer
  assign macro_rd_en = bist_en ? bist_rd_en : rd_en;
  assign macro_rd_addr = bist_en ? bist_rd_addr : rd_addr;
  assign macro_wr_en = bist_en ? bist_wr_en : wr_en;
  assign macro_wr_addr = bist_en ? bist_wr_addr : wr_addr;
  assign macro_wr_data = bist_en ? bist_wr_data : wr_data;
  assign macro_wr_mask = bist_en ? {64{1'b1}} : wr_mask;

  // clock gates on the macro's own enables
  // A macro whose read and write of one address at the same edge the design
  // relies on gets one gate for both ports, so that the two pins cannot
  // drift apart and the read always returns the old word.
  if (ONE_GATE) begin : shared
    sram_clock_gate u_gate (
      .clk         (clk),
      .enable      (macro_rd_en || macro_wr_en),
      .test_enable (test_enable),
      .gated_clk   (read_clk)
    );

    assign write_clk = read_clk;
  end else begin : split
    sram_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (macro_rd_en),
      .test_enable (test_enable),
      .gated_clk   (read_clk)
    );

    sram_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (macro_wr_en),
      .test_enable (test_enable),
      .gated_clk   (write_clk)
    );
  end

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (macro_rd_en),
    .raddr_in  (macro_rd_addr),
    .rdata_out (rd_data),
    .wclk      (write_clk),
    .wen_in    (macro_wr_en),
    .waddr_in  (macro_wr_addr),
    .wdata_in  (macro_wr_data),
    .wmask_in  (macro_wr_mask)
  );

endmodule
