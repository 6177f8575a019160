localparam int INIT_BIST_CONNECTION = 29;
localparam int INIT_BIST_CQE_CYCLES = 600;
localparam int INIT_BIST_AHB_WAITS = 12000;

// the init is issued offset cycles into the run; with cut, hresetn ends its
// access while the slice still runs
task automatic init_bist_point(int handle, int offset, bit cut);
  int slice;
  psn_t p;
  wqe_t wqe;
  bit [31:0] status;
  bit [31:0] dropped;
  longint start;
  string what;
  slice = handle / 64;
  p = psn_t'(rng.next());
  what = $sformatf("INIT_CMD of %02h at %06h, %0d cycles into the BIST of slice %0d", handle, p, offset, slice);
  if (cut)
    what = {what, ", cut short by hresetn"};

  bist_slice_start(slice, what);
  wait_cycles(offset);
  reg_read(REG_BIST_STATUS, status);
  if (status[slice + 1])
    fail($sformatf("%s: the run ended before the init was issued", what));

  if (!cut) begin
    init_conn(handle, p);
  end else begin
    busy[handle] = 1;
    reg_write(REG_INIT_PSN, 32'(p));
    mid_command_start(REG_INIT_CMD, 32'(handle));
    repeat (16) @(posedge hclk);
    if (mid_command_done) begin
      if (mid_command_op.error)
        fail($sformatf("%s: ended with ERROR in ON", what));
      note($sformatf("%s: the access ended before hresetn", what));
    end else begin
      mid_command_hresetn(0.0);
      wait (mid_command_done);
      if (!mid_command_op.aborted && mid_command_op.error)
        fail($sformatf("%s: ended with ERROR in ON", what));
    end
    model.init(handle, p);
    sched_nxt[handle] = p;
    wqe_count[handle] = 0;
    push_init_settle(handle);
    busy[handle] = 0;
  end

  // once the slice has cleared, one signaled WQE at the init's PSN and its ACK
  wait_bist(5'(1 << (slice + 1)), 400, status);
  wait_cycles(500);
  wqe = post(handle, 1, OP_WRITE, 1);
  ack(handle, wqe.last_psn);
  start = cycle;
  while (desc_queue.size() > 0 || desc_presenting || post_queue.size() > 0 || post_presenting
         || model.cqe_queue[slice].size() > 0) begin
    @(posedge clk_core);
    if (cycle - start > INIT_BIST_CQE_CYCLES) begin
      read_counter(CNT_DESC_DROPPED, dropped);
      fail($sformatf("%s: no CQE for the ACK at %06h %0d cycles after the run; CNT_DESC_DROPPED %0d, expected %0d",
                     what, p, INIT_BIST_CQE_CYCLES, dropped, model.count[CNT_DESC_DROPPED]));
    end
  end
  wait_quiet();
endtask

task automatic case_init_during_bist();
  int slice;
  int handle;
  int offsets[$];
  bit cuts[$];
  watchdog_limit = cycle + 60000;
  read_planted_faults();
  traffic_mode = 0;
  cqe_ready_mode = 0;
  rtx_ready_mode = 0;
  wait_quiet();

  // slice 1 unless a planted fault makes its run fail
  slice = -1;
  for (int k = 0; k < 4 && slice < 0; k++)
    if (!bist_unit_faulty((1 + k) % 4 + 1))
      slice = (1 + k) % 4;
  if (slice < 0)
    fail("every slice carries a planted fault, no clean run to meet an init");
  handle = handle_at(slice, INIT_BIST_CONNECTION);
  map_handle(handle);

  offsets = '{10, 900, 1900, 10, 1900};
  cuts = '{0, 0, 0, 1, 1};
  ahb_wait_limit = INIT_BIST_AHB_WAITS;
  foreach (offsets[i])
    init_bist_point(handle, offsets[i], cuts[i]);
  ahb_wait_limit = AHB_WAIT_LIMIT;
  note($sformatf("%0d inits of %02h issued during BIST runs of slice %0d, each in effect after the run", offsets.size(), handle, slice));

  foreach (active_list[i])
    if (active_list[i] / 64 == slice)
      init_conn(active_list[i], psn_t'(rng.next()));
endtask
