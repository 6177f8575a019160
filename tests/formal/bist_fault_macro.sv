module bist_fault_macro
  import bist_write_sizes::*;
#(
  parameter bit NEW_ON_COLLISION = 1'b0
) (
  input  logic                    rclk,
  input  logic                    ren_in,
  input  logic [ADDRESS_BITS-1:0] raddr_in,
  output logic [DATA_BITS-1:0]    rdata_out,
  input  logic                    wclk,
  input  logic                    wen_in,
  input  logic [ADDRESS_BITS-1:0] waddr_in,
  input  logic [DATA_BITS-1:0]    wdata_in,
  input  logic [DATA_BITS-1:0]    wmask_in,
  input  fault_t                  fault,
  input  load_t                   load,
  output words_t                  words
);

  logic [DATA_BITS-1:0] written;
  logic [DATA_BITS-1:0] read_word;
  logic                 old_bit;
  logic                 new_bit;
  logic                 fires;
  logic                 victim_bit;

  assign written = (words[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  // stuck bits act on every read
  // The bench's model returns the old word when a write to the same address
  // shares the edge. NEW_ON_COLLISION gives the written word instead, as a
  // macro whose two clock pins have drifted apart could.
  always_comb begin
    read_word = words[raddr_in];
    if (NEW_ON_COLLISION && wen_in && waddr_in == raddr_in) begin
      read_word = written;
    end
    if (fault.on && !fault.coupled && raddr_in == fault.address) begin
      read_word[fault.bit_index] = fault.value[0];
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= read_word;
    end
  end

  // coupling on a write to the aggressor
  assign old_bit = words[waddr_in][fault.bit_index];
  assign new_bit = written[fault.bit_index];
  assign victim_bit = words[fault.victim][fault.bit_index];

  always_comb begin
    case (fault.trigger)
      2'd0: fires = 1'b1;
      2'd1: fires = !old_bit && new_bit;
      default: fires = old_bit && !new_bit;
    endcase
  end

  // The proof loads the same words into both banks at its first edge, so
  // that the two copies start as one circuit.
  always_ff @(posedge wclk) begin
    if (load.enable) begin
      words <= load.words;
    end else if (wen_in) begin
      words[waddr_in] <= written;
      if (fault.on && fault.coupled && waddr_in == fault.address && fires) begin
        words[fault.victim][fault.bit_index] <= (fault.value == 2'd2) ? !victim_bit : fault.value[0];
      end
    end
  end

endmodule
