// what the 64x64 register file promises at its pins, and nothing more
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];
  logic        write_enable;

  // read port, old word on a same-edge write
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // The variant that ignores the write enable stands for a macro that writes
  // at every clock edge, which only its clock gate would then keep correct.
`ifdef WRITE_EVERY_EDGE
  assign write_enable = 1'b1;
`else
  assign write_enable = wen_in;
`endif

  // Every bit is its own enabled register, loaded from the write data alone.
  // Two copies that see the same writes then share their cells after
  // merging, so the proof does not have to find that their words agree.
  for (genvar word = 0; word < 64; word++) begin : gen_word
    logic [63:0] value;

    always_ff @(posedge wclk) begin
      if (write_enable && waddr_in == 6'(word)) begin
        for (int b = 0; b < 64; b++) begin
          if (wmask_in[b]) begin
            value[b] <= wdata_in[b];
          end
        end
      end
    end

    assign memory[word] = value;
  end

endmodule
