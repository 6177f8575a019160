module slice_bist (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                bist_start,
  input  logic                quiet,
  output logic                busy,
  output logic                running,
  output logic                finished,
  output logic                bist_done,
  output logic                bist_fail,
  output logic [5:0]          memory_rd_en,
  output logic [5:0]          memory_wr_en,
  output logic [6:0]          memory_addr,
  output logic [63:0]         memory_wr_data,
  input  logic [5:0][63:0]    memory_rd_data
);

  // memory order: state_lo, state_hi, ring0 to ring3
  localparam int MEMORIES = 6;
  localparam int SELECT_WIDTH = $clog2(MEMORIES);

  typedef enum logic [1:0] {
    IDLE,
    WAITING,
    TESTING
  } bist_state_t;

  bist_state_t                          state;
  logic                                 start_request;
  logic                                 march_start;
  logic                                 march_active;
  logic [SELECT_WIDTH-1:0]              march_select;
  logic                                 march_rd_en;
  logic                                 march_wr_en;
  logic                                 march_done;
  logic                                 march_fail;
  logic [MEMORIES-1:0][6:0]             last_address;
  logic [MEMORIES-1:0][63:0]            data_mask;
  logic [63:0]                          selected_rd_data;

  assign last_address[0] = 7'd63;
  assign last_address[1] = 7'd63;
  assign last_address[2] = 7'd127;
  assign last_address[3] = 7'd127;
  assign last_address[4] = 7'd127;
  assign last_address[5] = 7'd127;
  assign data_mask = '1;

  // start request from the port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_request <= 1'b0;
    end else begin
      start_request <= bist_start;
    end
  end

  // the test waits for the state pipeline to drain
  assign march_start = state == WAITING && quiet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      finished <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      finished <= 1'b0;
      case (state)
        IDLE: begin
          if (start_request) begin
            state <= WAITING;
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
          end
        end
        WAITING: begin
          if (quiet) begin
            state <= TESTING;
          end
        end
        TESTING: begin
          if (march_done) begin
            state <= IDLE;
            finished <= 1'b1;
            bist_done <= 1'b1;
            bist_fail <= march_fail;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = state != IDLE;
  assign running = state == TESTING;

  march_bist #(
    .MEMS   (MEMORIES),
    .ADDR_W (7),
    .DATA_W (64)
  ) u_march (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (march_start),
    .mem_last_addr (last_address),
    .mem_data_mask (data_mask),
    .rd_data       (selected_rd_data),
    .active        (march_active),
    .mem_sel       (march_select),
    .rd_en         (march_rd_en),
    .wr_en         (march_wr_en),
    .addr          (memory_addr),
    .wr_data       (memory_wr_data),
    .done          (march_done),
    .fail          (march_fail)
  );

  // enables and read data of the selected memory only
  always_comb begin
    selected_rd_data = '0;
    for (int index = 0; index < MEMORIES; index++) begin
      memory_rd_en[index] = march_active && march_rd_en && march_select == SELECT_WIDTH'(index);
      memory_wr_en[index] = march_active && march_wr_en && march_select == SELECT_WIDTH'(index);
      if (march_select == SELECT_WIDTH'(index)) begin
        selected_rd_data = memory_rd_data[index];
      end
    end
  end

endmodule
