module input_skid_buffer #(
  parameter int WIDTH = 8,
  parameter int KEY_LSB = 0,
  parameter int KEY_WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             flush,
  input  logic             pin_valid,
  input  logic [WIDTH-1:0] pin_data,
  output logic             pin_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  input  logic             discard,
  input  logic [KEY_WIDTH-1:0] discard_key,
  output logic             arrived,
  output logic [1:0]       held
);

  logic             capture_valid;
  logic [WIDTH-1:0] capture_data;
  logic             capture_ready;
  logic             ready_q;
  logic [WIDTH-1:0] entry [2];
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             stored;
  logic             pop;
  logic             push;
  logic             head_discard;
  logic             second_discard;
  logic             capture_discard;

  // pin registers with nothing in front of them
  always_ff @(posedge clk) begin
    capture_valid <= pin_valid;
    capture_data <= pin_data;
  end

  // an item was taken at the pin only if ready was high at that edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_ready <= 1'b0;
    end else begin
      capture_ready <= ready_q;
    end
  end

  assign arrived = capture_valid && capture_ready;
  assign stored = count != 2'd0;

  // Items whose key matches at a discard leave at this edge: a head is
  // popped unseen, a second entry is given back to the write side, and the
  // captured item is neither stored nor passed on.
  assign head_discard = stored && discard
                     && entry[read_pointer][KEY_LSB +: KEY_WIDTH] == discard_key;
  assign second_discard = count == 2'd2 && discard
                       && entry[!read_pointer][KEY_LSB +: KEY_WIDTH] == discard_key;
  assign capture_discard = arrived && discard
                        && capture_data[KEY_LSB +: KEY_WIDTH] == discard_key;

  // the captured item bypasses the entries when they are empty
  assign out_valid = stored ? !head_discard : arrived && !capture_discard;
  assign out_data = stored ? entry[read_pointer] : capture_data;

  assign pop = stored && (out_ready || head_discard);
  assign push = arrived && !capture_discard && !flush && (stored || !out_ready);
  assign count_next = flush ? 2'd0
                    : count + {1'b0, push} - {1'b0, pop} - {1'b0, second_discard};

  // The free tail entry takes the captured word in every cycle, so that the
  // consumer's ready moves only the pointers.
  always_ff @(posedge clk) begin
    if (count != 2'd2) begin
      entry[write_pointer] <= capture_data;
    end
  end

  // Ready assumes that the current ready takes an item at this edge, so the
  // entries can absorb everything already launched toward them.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      count <= count_next;
      write_pointer <= write_pointer ^ push ^ second_discard;
      read_pointer <= read_pointer ^ pop;
      ready_q <= enable && ({1'b0, count_next} + {2'd0, ready_q} <= 3'd1);
    end
  end

  assign pin_ready = ready_q;
  assign held = count + {1'b0, arrived};

endmodule
