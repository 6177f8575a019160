// hresetn against a core command (interface specification, Resets: a command
// half received in clk_core is dropped). an INIT_CMD whose init must wait
// behind one still presented to its slice reads its connection and PSN only
// when that one is taken, which can be after hresetn has fallen. every init
// here names an idle connection with the PSN it already holds, so carrying
// one out and dropping it look the same.

localparam int MID_COMMAND_SLICE = 1;
localparam int MID_COMMAND_IDLE = 45;
localparam int MID_COMMAND_NAKS = 18;
localparam int MID_COMMAND_LOOKUPS = 48;
localparam int MID_COMMAND_DRAIN_CYCLES = 800;

// the slice takes the waiting init a fixed number of clk_core cycles after
// the release edge. hresetn that falls less than 2.22 ns (two clk_core
// cycles) before the core reads the command, with an hclk edge in between,
// meets the read; the first 0.22 ns of that span do so at any hclk phase,
// so the steps are shorter than that.
localparam int MID_COMMAND_INIT_STEPS = 64;
localparam real MID_COMMAND_INIT_FIRST_NS = 2.0;
localparam real MID_COMMAND_INIT_STEP_NS = 0.19;

localparam int MID_COMMAND_MAP_STEPS = 48;
localparam real MID_COMMAND_MAP_STEP_NS = 0.61;

bit mid_command_done;
ahb_op_t mid_command_op;

// returns in the data phase
task automatic mid_command_start(bit [11:0] offset, bit [31:0] data);
  mid_command_done = 0;
  fork
    begin
      ahb_lock();
      ahb_ops.delete();
      ahb_add(1, offset, data);
      ahb_execute();
      mid_command_op = ahb_ops[0];
      ahb_unlock();
      mid_command_done = 1;
    end
  join_none
  wait (ahb_data_phase);
endtask

// released at an hclk edge, as AHB requires
task automatic mid_command_hresetn(real delay_ns);
  #(delay_ns);
  hresetn = 1'b0;
  repeat (3) @(posedge hclk);
  #(AHB_DRIVE);
  hresetn = 1'b1;
endtask

task automatic mid_command_expect_drained(int slice, string what);
  longint start;
  bit [31:0] dropped;
  start = cycle;
  while (desc_queue.size() > 0 || desc_presenting || model.cqe_queue[slice].size() > 0
         || model.rtx_queue[slice].size() > 0) begin
    @(posedge clk_core);
    if (cycle - start > MID_COMMAND_DRAIN_CYCLES) begin
      read_counter(CNT_DESC_DROPPED, dropped);
      fail($sformatf("%s: slice %0d still owes %0d CQEs and %0d retransmit requests after %0d cycles (next CQE %s); CNT_DESC_DROPPED %0d, expected %0d",
                     what, slice, model.cqe_queue[slice].size(), model.rtx_queue[slice].size(),
                     MID_COMMAND_DRAIN_CYCLES,
                     model.cqe_queue[slice].size() > 0 ? cqe_text(model.cqe_queue[slice][0].data) : "none",
                     dropped, model.count[CNT_DESC_DROPPED]));
    end
  end
endtask

task automatic mid_command_init_once(int live[$], int idle, psn_t idle_psn, real delay_ns);
  int slice;
  int zero;
  wqe_t last[int];
  bit [31:0] dropped;
  string what;
  slice = idle / 64;
  zero = live[0];
  what = $sformatf("hresetn %0.2f ns after the edge that let slice %0d go", delay_ns, slice);

  // outstanding WQEs, two on connection 0
  foreach (live[i])
    last[live[i]] = post(live[i], 1, any_send_opcode(), 1);
  last[zero] = post(zero, 1, OP_WRITE, 1);
  wait_posts_visible();
  wait_quiet();

  // RNR NAKs hold the pipeline
  rtx_ready_mode = 3;
  for (int k = 0; k < MID_COMMAND_NAKS; k++)
    nak_rnr(zero, model.conn[zero].una, 5'(k));
  while (desc_queue.size() > 0 || desc_presenting)
    @(posedge clk_core);
  wait_cycles(12);

  // one init inside the slice, one abandoned at its port
  reg_write(REG_INIT_PSN, 32'(idle_psn));
  reg_write(REG_INIT_CMD, 32'(idle));
  model.init(idle, idle_psn);
  mid_command_start(REG_INIT_CMD, 32'(idle));
  repeat (24) @(posedge hclk);
  if (mid_command_done)
    fail($sformatf("slice %0d took a second init with its pipeline stopped", slice));
  mid_command_hresetn(0.0);
  wait (mid_command_done);
  if (!mid_command_op.aborted)
    fail($sformatf("INIT_CMD completed across hresetn with slice %0d stopped", slice));

  // the init under test
  reg_write(REG_INIT_PSN, 32'(idle_psn));
  mid_command_start(REG_INIT_CMD, 32'(idle));
  repeat (12) @(posedge hclk);
  if (mid_command_done)
    fail($sformatf("INIT_CMD completed while an abandoned init was still presented to slice %0d", slice));
  @(posedge clk_core);
  rtx_ready_mode = 0;
  mid_command_hresetn(delay_ns);
  wait (mid_command_done);
  if (!mid_command_op.aborted && mid_command_op.error)
    fail($sformatf("%s: INIT_CMD ended with ERROR", what));

  // requests, then connection 0, then the others
  mid_command_expect_drained(slice, what);
  wait_cycles(SETTLE_CYCLES);
  ack(zero, last[zero].last_psn);
  mid_command_expect_drained(slice, what);
  foreach (last[handle])
    if (handle != zero)
      ack(handle, last[handle].last_psn);
  mid_command_expect_drained(slice, what);
  wait_quiet();
  read_counter(CNT_DESC_DROPPED, dropped);
  if (dropped != model.count[CNT_DESC_DROPPED])
    fail($sformatf("%s: CNT_DESC_DROPPED is %0d, expected %0d", what, dropped, model.count[CNT_DESC_DROPPED]));
endtask

// a map write abandoned by hresetn may be done or dropped, and writes no
// other index and no other data. lookups on every cycle make it wait for the
// port, so the sweep also meets it while it waits.
task automatic mid_command_map_once(int live[$], int target, int sentinel, bit [31:0] entry, real delay_ns,
                                    inout int written, inout int dropped);
  bit [31:0] data;
  bit [1:0] status;
  bit [31:0] old_data;
  string what;
  what = $sformatf("hresetn %0.2f ns into MAP_CMD", delay_ns);
  model.map_read(target, old_data, status);

  reg_write(REG_MAP_INDEX, 32'(target));
  reg_write(REG_MAP_WDATA, entry);
  for (int k = 0; k < MID_COMMAND_LOOKUPS; k++) begin
    bit [23:0] qpn;
    qpn = qpn_of(live[k % live.size()]) ^ (24'h1 << (11 + k % 13));
    send(make_raw_desc(qpn, 24'(rng.next()), ack_syndrome(), 1'b0));
  end
  wait (desc_presenting);

  mid_command_start(REG_MAP_CMD, 32'h2);
  mid_command_hresetn(delay_ns);
  wait (mid_command_done);
  if (!mid_command_op.aborted && mid_command_op.error)
    fail($sformatf("%s: MAP_CMD ended with ERROR", what));
  wait_quiet();

  map_read_raw(target, data, status);
  if (status != 0 || (data != old_data && data != entry))
    fail($sformatf("%s: index %0d reads %08h with MAP_RSTATUS %0d, expected %08h or %08h",
                   what, target, data, status, old_data, entry));
  if (data == entry) begin
    model.map_write(target, entry, 0);
    written++;
  end else if (!mid_command_op.aborted) begin
    fail($sformatf("%s: MAP_CMD ended OKAY without writing index %0d", what, target));
  end else begin
    dropped++;
  end
  map_read_check(sentinel);
endtask

task automatic case_ahb_reset_mid_command();
  int slice;
  int live[$];
  int idle;
  psn_t idle_psn;
  int target;
  int sentinel;
  int written;
  int dropped;

  traffic_mode = 0;
  cqe_ready_mode = 0;
  rtx_ready_mode = 0;
  wait_quiet();
  reg_write(REG_MAP_FLIP, 0);

  // live connections, connection 0 first
  slice = MID_COMMAND_SLICE;
  live.push_back(handle_at(slice, 0));
  foreach (active_list[i])
    if (active_list[i] / 64 == slice && active_list[i] != live[0])
      live.push_back(active_list[i]);
  foreach (live[i]) begin
    if (!model.map_known[map_index_of(live[i])])
      map_handle(live[i]);
    init_conn(live[i], psn_t'(rng.next()));
  end
  idle = handle_at(slice, MID_COMMAND_IDLE);
  idle_psn = psn_t'(rng.next());
  init_conn(idle, idle_psn);

  // init sweep
  for (int step = 0; step < MID_COMMAND_INIT_STEPS; step++)
    mid_command_init_once(live, idle, idle_psn, MID_COMMAND_INIT_FIRST_NS + step * MID_COMMAND_INIT_STEP_NS);

  // map sweep, index 0 watched
  sentinel = 0;
  if (index_in_use(sentinel))
    fail("map index 0 belongs to a connection");
  target = 1500;
  while (index_in_use(target))
    target++;
  map_write(sentinel, 32'h0ACE5A17, 0);
  map_write(target, 32'h01234567, 0);
  written = 0;
  dropped = 0;
  for (int step = 0; step < MID_COMMAND_MAP_STEPS; step++)
    mid_command_map_once(live, target, sentinel, step % 2 == 0 ? 32'h00FEED00 | 32'(step) : 32'h3C000000 | 32'(step << 8),
                         step * MID_COMMAND_MAP_STEP_NS, written, dropped);
  note($sformatf("map writes met by hresetn: %0d done, %0d dropped", written, dropped));
  if (written == 0 || dropped == 0)
    fail("the hresetn sweep did not reach across the map write");

  foreach (active_list[i])
    map_read_check(map_index_of(active_list[i]));
  check_counters();
endtask
