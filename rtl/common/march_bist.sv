module march_bist #(
  parameter int MEMS = 6,
  parameter int ADDR_W = 7,
  parameter int DATA_W = 64,
  localparam int SEL_W = (MEMS > 1) ? $clog2(MEMS) : 1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         start,
  input  logic [MEMS-1:0][ADDR_W-1:0]  mem_last_addr,
  input  logic [MEMS-1:0][DATA_W-1:0]  mem_data_mask,
  input  logic [DATA_W-1:0]            rd_data,
  output logic                         active,
  output logic [SEL_W-1:0]             mem_sel,
  output logic                         rd_en,
  output logic                         wr_en,
  output logic [ADDR_W-1:0]            addr,
  output logic [DATA_W-1:0]            wr_data,
  output logic                         done,
  output logic                         fail
);

  // march c- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [SEL_W-1:0] LAST_MEMORY = SEL_W'(MEMS - 1);

  logic [2:0]        element;
  logic              write_value;
  logic              check_valid;
  logic              check_value;
  logic [ADDR_W-1:0] last_addr;
  logic [DATA_W-1:0] data_mask;
  logic              descending;
  logic              at_end;
  logic              element_reads;
  logic              element_writes;
  logic              read_value;
  logic              mismatch;
  logic              switching;
  logic [2:0]        next_element;
  logic [ADDR_W-1:0] next_addr;
  logic              next_rd_en;
  logic              next_wr_en;

  // selected memory, no index past MEMS - 1
  always_comb begin
    last_addr = '0;
    data_mask = '0;
    for (int m = 0; m < MEMS; m++) begin
      if (mem_sel == SEL_W'(m)) begin
        last_addr = mem_last_addr[m];
        data_mask = mem_data_mask[m];
      end
    end
  end

  // element decode
  assign descending = element >= 3'd3;
  assign element_reads = element != 3'd0;
  assign element_writes = element != LAST_ELEMENT;
  assign read_value = element == 3'd2 || element == 3'd4;
  assign at_end = descending ? (addr == '0) : (addr == last_addr);

  // an idle cycle between memories lets the last read be compared
  assign switching = active && !rd_en && !wr_en;

  // next operation
  always_comb begin
    next_element = element;
    next_addr = addr;
    next_rd_en = 1'b0;
    next_wr_en = 1'b0;
    if (rd_en && element_writes) begin
      next_wr_en = 1'b1;
    end else if (at_end) begin
      if (element != LAST_ELEMENT) begin
        next_element = element + 3'd1;
        next_addr = (next_element >= 3'd3) ? last_addr : '0;
        next_rd_en = 1'b1;
      end
    end else begin
      next_addr = descending ? addr - 1'b1 : addr + 1'b1;
      next_rd_en = element_reads;
      next_wr_en = !element_reads;
    end
  end

  // read data arrives the cycle after rd_en
  assign mismatch = check_valid && |((rd_data ^ {DATA_W{check_value}}) & data_mask);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      mem_sel <= '0;
      element <= '0;
      rd_en <= 1'b0;
      wr_en <= 1'b0;
      addr <= '0;
      write_value <= 1'b0;
      check_valid <= 1'b0;
      check_value <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      mem_sel <= '0;
      element <= '0;
      rd_en <= 1'b0;
      wr_en <= 1'b1;
      addr <= '0;
      write_value <= 1'b0;
      check_valid <= 1'b0;
      check_value <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      check_valid <= rd_en;
      check_value <= read_value;
      if (mismatch) begin
        fail <= 1'b1;
      end
      if (switching) begin
        if (mem_sel == LAST_MEMORY) begin
          active <= 1'b0;
          done <= 1'b1;
        end else begin
          mem_sel <= mem_sel + 1'b1;
          element <= '0;
          wr_en <= 1'b1;
          addr <= '0;
          write_value <= 1'b0;
        end
      end else if (active) begin
        element <= next_element;
        addr <= next_addr;
        rd_en <= next_rd_en;
        wr_en <= next_wr_en;
        write_value <= next_element == 3'd1 || next_element == 3'd3;
      end
    end
  end

  assign wr_data = {DATA_W{write_value}};

endmodule
