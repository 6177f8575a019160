module bist_idle_miter
  import bist_write_sizes::*;
#(
  parameter bit BIST_ENABLE_FREE = 1'b0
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
  input  logic [ADDRESS_BITS-1:0] bist_addr,
  input  logic                    bist_wr_en,
  input  logic [DATA_BITS-1:0]    bist_wr_data,
  input  logic                    scan_en,
  input  fault_t                  fault_choice,
  input  logic                    fault_appears,
  input  words_t                  first_words,
  input  logic                    victim_differs
);

  logic                 started = 1'b0;
  logic                 started_apart = 1'b0;
  logic                 fresh_read = 1'b0;
  logic                 read_word_equal = 1'b0;
  logic                 enable;
  fault_t               fault_setting;
  fault_t               fault;
  logic                 fault_on = 1'b0;
  words_t               victim_mask;
  words_t               original_words;
  words_t               mutant_words;
  logic [DATA_BITS-1:0] original_rd_data;
  logic [DATA_BITS-1:0] mutant_rd_data;
  load_t                original_load;
  load_t                mutant_load;

  // the state a pass leaves: banks equal, or apart in the victim bit of an acting fault
  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!started) begin
      fault_setting <= fault_choice;
      started_apart <= victim_differs;
    end
    fault_on <= fault_on || fault_appears;
    fresh_read <= started && rd_en;
    read_word_equal <= original_words[rd_addr] == mutant_words[rd_addr];
  end

  always_comb begin
    fault = fault_setting;
    fault.on = fault_on;
  end

  always_comb begin
    fault_t chosen;
    chosen = started ? fault_setting : fault_choice;
    victim_mask = '0;
    if (chosen.coupled) begin
      victim_mask[chosen.victim][chosen.bit_index] = 1'b1;
    end
  end

  assign original_load = '{enable: !started, words: first_words};
  assign mutant_load = '{enable: !started, words: first_words ^ (victim_differs ? victim_mask : '0)};

  // between passes the BIST enable is low, whatever its other pins do
  assign enable = BIST_ENABLE_FREE && bist_en;

  ring_bank_small_open u_original (
    .clk          (clk),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (original_rd_data),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_mask      (wr_mask),
    .bist_en      (enable),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_addr),
    .bist_wr_data (bist_wr_data),
    .test_enable  (scan_en),
    .fault        (fault),
    .load         (original_load),
    .words        (original_words)
  );

  ring_bank_small_mutant_open u_mutant (
    .clk          (clk),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (mutant_rd_data),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_mask      (wr_mask),
    .bist_en      (enable),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_addr),
    .bist_wr_data (bist_wr_data),
    .test_enable  (scan_en),
    .fault        (fault),
    .load         (mutant_load),
    .words        (mutant_words)
  );

  always_comb begin
    if (!started) begin
      assume (!victim_differs || (fault_choice.coupled && fault_appears));
    end
    assume (fault_setting.coupled ? fault_setting.victim != fault_setting.address
                                  : fault_setting.value != 2'd2);
    assume (int'(fault_setting.bit_index) < DATA_BITS);
  end

  // banks stay equal, or apart in the victim bit alone, and equal words read the same
  always_comb begin
    if (started) begin
      assert (((original_words ^ mutant_words) & ~victim_mask) == '0);
      assert (started_apart || original_words == mutant_words);
      assert (!fresh_read || !read_word_equal || original_rd_data == mutant_rd_data);
    end
  end

endmodule
