localparam int POWER_CYCLE_POLLS = 1000;

// a unit fails its next run when a planted fault acts before that run starts
function automatic bit bist_unit_faulty(int unit);
  foreach (planted_units[i])
    if (planted_units[i][unit] && planted_from_ns[i] < $realtime)
      return 1;
  return 0;
endfunction

task automatic bist_slice_start(int slice, string what);
  bit [31:0] status;
  reg_write(REG_BIST_CMD, 32'(1 << (slice + 1)));
  model.slice_clear(slice);
  for (int c = 0; c < 64; c++)
    init_settled[handle_at(slice, c)] = 0;
  reg_read(REG_BIST_STATUS, status);
  if (status[slice + 1] || status[slice + 9])
    fail($sformatf("%s: BIST_STATUS %08h right after the start of slice %0d, its bits must read 0 until the run ends",
                   what, status, slice));
endtask

task automatic bist_status_expect(bit [31:0] kept, string what);
  bit [31:0] status;
  reg_read(REG_BIST_STATUS, status);
  if (status[12:0] != kept[12:0])
    fail($sformatf("BIST_STATUS %08h %s, expected %08h", status, what, kept));
endtask

task automatic bist_status_off_and_on(bit [31:0] kept, string what);
  wait_power_state(PWR_OFF, 4000);
  model.slices_off();
  for (int h = 0; h < 256; h++)
    init_settled[h] = 0;
  bist_status_expect(kept, $sformatf("with the slices off, %s", what));
  reg_write(REG_POWER_CMD, 32'h2);
  wait_power_state(PWR_ON, 4000);
  wait_engine_ready();
  bist_status_expect(kept, $sformatf("after wake, %s", what));
endtask

task automatic case_bist_status_power_cycle();
  int slice;
  int state;
  int polls;
  bit [31:0] status;
  bit [31:0] kept;
  string what;
  watchdog_limit = cycle + 30000;
  read_planted_faults();
  traffic_mode = 0;
  cqe_ready_mode = 0;
  rtx_ready_mode = 0;
  wait_quiet();

  // slice 0 run to its end, other units as they were
  slice = 0;
  reg_read(REG_BIST_STATUS, kept);
  kept[slice + 1] = 1;
  kept[slice + 9] = bist_unit_faulty(slice + 1);
  what = $sformatf("sleep requested after the run of slice %0d", slice);
  bist_slice_start(slice, what);
  wait_bist(5'(1 << (slice + 1)), 400, status);
  bist_status_expect(kept, $sformatf("at the end of the run of slice %0d", slice));

  // power cycle after the run
  reg_write(REG_POWER_CMD, 32'h1);
  bist_status_off_and_on(kept, what);

  // a new start clears the bits, and a sleep requested during the run waits for it
  what = $sformatf("sleep requested during the run of slice %0d", slice);
  kept[slice + 9] = bist_unit_faulty(slice + 1);
  bist_slice_start(slice, what);
  reg_write(REG_POWER_CMD, 32'h1);
  read_power_state(state);
  if (state != PWR_DRAIN)
    fail($sformatf("%s: POWER_STATUS %0d, expected DRAIN until the run ends", what, state));
  reg_read(REG_BIST_STATUS, status);
  if (status[slice + 1] || status[slice + 9])
    fail($sformatf("%s: BIST_STATUS %08h in DRAIN, the run is still going", what, status));

  // once the sequencer has left DRAIN the run must show done
  polls = 0;
  do begin
    read_power_state(state);
    reg_read(REG_BIST_STATUS, status);
    if (state != PWR_DRAIN && !status[slice + 1])
      fail($sformatf("%s: BIST_STATUS %08h after POWER_STATUS read %0d, expected %08h", what, status, state, kept));
    polls++;
    if (polls > POWER_CYCLE_POLLS)
      fail($sformatf("%s: POWER_STATUS still %0d after %0d polls", what, state, polls));
    repeat (20) @(posedge hclk);
  end while (state != PWR_OFF);
  bist_status_off_and_on(kept, what);
  note($sformatf("BIST_STATUS %08h kept over two power cycles", kept));

  foreach (active_list[i])
    init_conn(active_list[i], psn_t'(rng.next()));
endtask
