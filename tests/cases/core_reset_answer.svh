localparam real ANSWER_STEP_NS = 0.5;
localparam int ANSWER_RESET_EDGES = 8;
localparam int ANSWER_DESCRIPTORS = 6;
localparam int ANSWER_POLLS = 2000;

bit answer_reset_fired;

// one core access with rst_n falling reset_ns after its address phase is
// driven; a negative reset_ns leaves rst_n alone
task automatic answer_access(bit write, bit [11:0] offset, bit [31:0] data, real reset_ns, output ahb_op_t op);
  ahb_lock();
  ahb_ops.delete();
  ahb_add(write, offset, data);
  @(posedge hclk);
  #(AHB_DRIVE);
  answer_reset_fired = 0;
  if (reset_ns >= 0.0) begin
    fork
      begin
        #(reset_ns);
        rst_n = 1'b0;
        answer_reset_fired = 1;
      end
    join_none
  end
  ahb_execute(1);
  op = ahb_ops[0];
  ahb_unlock();
  if (reset_ns >= 0.0)
    wait (answer_reset_fired);
endtask

// time from the address phase to just after the end of the access
task automatic answer_span(bit write, bit [11:0] offset, bit [31:0] data, output real span);
  ahb_op_t op;
  answer_access(write, offset, data, -1.0, op);
  span = (op.waits + 2) * HCLK_PERIOD;
endtask

task automatic answer_recover();
  bit [31:0] value;
  bit error;
  int polls;
  while (core_reset_edges < ANSWER_RESET_EDGES)
    @(posedge clk_core);
  @(posedge clk_core);
  #(drive_delay);
  rst_n = 1'b1;
  polls = 0;
  do begin
    reg_read_resp(REG_POWER_STATUS, value, error);
    polls++;
    if (polls > ANSWER_POLLS)
      fail("sequencer never reached ON after rst_n");
  end while (error || value[2:0] != PWR_ON);
  wait_engine_ready();
endtask

task automatic answer_counter_point(int handle, real reset_ns, inout int errors, inout int answers);
  ahb_op_t op;
  bit [31:0] expected;
  for (int k = 0; k < ANSWER_DESCRIPTORS; k++)
    send(make_raw_desc(qpn_of(handle) ^ 24'h800000, psn_t'(rng.next()), ack_syndrome(), 1'b0));
  wait_quiet();
  expected = model.count[CNT_DESC];
  if (expected != ANSWER_DESCRIPTORS)
    fail($sformatf("%0d descriptors counted since rst_n, %0d sent", expected, ANSWER_DESCRIPTORS));
  answer_access(0, REG_CNT_BASE + 12'(4 * CNT_DESC), 0, reset_ns, op);
  if (!op.error && op.rdata != expected)
    fail($sformatf("rst_n %0.1f ns after the address phase of a CNT_DESC read: OKAY with %08h, expected ERROR or OKAY with %08h",
                   reset_ns, op.rdata, expected));
  if (op.error)
    errors++;
  else
    answers++;
  answer_recover();
endtask

task automatic answer_map_point(int index_a, int index_b, real reset_ns, inout int errors, inout int answers);
  ahb_op_t op;
  bit [31:0] entry_a;
  bit [31:0] entry_b;
  bit [31:0] data;
  bit [31:0] status;
  bit [1:0] clean;
  model.map_read(index_a, entry_a, clean);
  model.map_read(index_b, entry_b, clean);
  map_read_raw(index_b, data, clean);
  if (data != entry_b || clean != 0)
    fail($sformatf("MAP_RDATA %08h with MAP_RSTATUS %0d after a read of index %0d, expected %08h", data, clean, index_b, entry_b));
  reg_write(REG_MAP_INDEX, 32'(index_a));
  answer_access(1, REG_MAP_CMD, 32'h1, reset_ns, op);
  reg_read(REG_MAP_RDATA, data);
  reg_read(REG_MAP_RSTATUS, status);
  if (!op.error && (data != entry_a || status[1:0] != 0))
    fail($sformatf("rst_n %0.1f ns after the address phase of a MAP_CMD read of index %0d: OKAY with MAP_RDATA %08h and MAP_RSTATUS %0d, expected ERROR or OKAY with %08h and 0 (index %0d holds %08h)",
                   reset_ns, index_a, data, status[1:0], entry_a, index_b, entry_b));
  if (op.error && ((data != entry_a && data != entry_b) || status[1:0] != 0))
    fail($sformatf("rst_n %0.1f ns after the address phase of a MAP_CMD read of index %0d: ERROR with MAP_RDATA %08h and MAP_RSTATUS %0d, expected %08h or %08h and 0",
                   reset_ns, index_a, data, status[1:0], entry_a, entry_b));
  if (op.error)
    errors++;
  else
    answers++;
  answer_recover();
endtask

task automatic answer_wake_point(real reset_ns);
  ahb_op_t op;
  answer_access(1, REG_POWER_CMD, 32'h2, reset_ns, op);
  if (!op.error)
    fail($sformatf("rst_n %0.1f ns after the address phase of a wake request in ON: OKAY, expected ERROR", reset_ns));
  answer_recover();
endtask

task automatic case_core_reset_answer();
  real span;
  int steps;
  int errors;
  int answers;
  int index_a;
  int index_b;
  traffic_mode = 0;
  cqe_ready_mode = 0;
  rtx_ready_mode = 0;
  wait_quiet();
  watchdog_limit = cycle + 80000;
  index_a = map_index_of(active_list[0]);
  index_b = map_index_of(active_list[1]);

  // counters start from a reset
  @(posedge clk_core);
  #(drive_delay);
  rst_n = 1'b0;
  answer_recover();

  // counter read
  answer_span(0, REG_CNT_BASE + 12'(4 * CNT_DESC), 0, span);
  steps = int'(span / ANSWER_STEP_NS);
  errors = 0;
  answers = 0;
  for (int k = 0; k <= steps; k++)
    answer_counter_point(active_list[0], k * ANSWER_STEP_NS, errors, answers);
  note($sformatf("rst_n across a CNT_DESC read, %0d points: %0d ERROR, %0d OKAY with the count", steps + 1, errors, answers));
  if (errors == 0 || answers == 0)
    fail("the rst_n sweep did not reach across the CNT_DESC read");

  // map read over an older MAP_RDATA
  reg_write(REG_MAP_INDEX, 32'(index_a));
  answer_span(1, REG_MAP_CMD, 32'h1, span);
  steps = int'(span / ANSWER_STEP_NS);
  errors = 0;
  answers = 0;
  for (int k = 0; k <= steps; k++)
    answer_map_point(index_a, index_b, k * ANSWER_STEP_NS, errors, answers);
  note($sformatf("rst_n across a MAP_CMD read, %0d points: %0d ERROR, %0d OKAY with the entry", steps + 1, errors, answers));
  if (errors == 0 || answers == 0)
    fail("the rst_n sweep did not reach across the MAP_CMD read");

  // refused wake
  answer_span(1, REG_POWER_CMD, 32'h2, span);
  steps = int'(span / ANSWER_STEP_NS);
  for (int k = 0; k <= steps; k++)
    answer_wake_point(k * ANSWER_STEP_NS);
  note($sformatf("rst_n across a refused wake request, %0d points: all ERROR", steps + 1));

  foreach (active_list[i])
    init_conn(active_list[i], psn_t'(rng.next()));
endtask
