module ram_1rw_2048x39 (
  input  logic        clk,
  input  logic        en,
  input  logic        wr_en,
  input  logic [10:0] addr,
  input  logic [38:0] wr_data,
  output logic [38:0] rd_data,
  input  logic        bist_en,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [10:0] bist_addr,
  input  logic [38:0] bist_wr_data,
  input  logic        test_enable
);

  logic        macro_ce;
  logic        macro_we;
  logic [10:0] macro_addr;
  logic [38:0] macro_wr_data;
  logic        macro_clk;

  // bist multiplexer
  assign macro_ce = bist_en ? bist_ce : en;
  assign macro_we = bist_en ? bist_we : wr_en;
  assign macro_addr = bist_en ? bist_addr : addr;
  assign macro_wr_data = bist_en ? bist_wr_data : wr_data;

  // clock gate on the macro's enable
  sram_clock_gate u_gate (
    .clk         (clk),
    .enable      (macro_ce),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram7_2048x39 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wr_data),
    .rd_out  (rd_data)
  );

endmodule
