task automatic case_ecc_triple_error();
  bit [31:0] patterns[4];
  int handles[4];
  bit [31:0] data;
  bit [1:0] status;
  wqe_t wqe;

  // MAP_FLIP inverts data bits after the check bits are computed, so three
  // set bits store an entry with a three-bit error. SECDED detects such an
  // error when its check syndrome names no bit of the word; these patterns
  // are of that kind for the code's positions (check bits at the powers of
  // two, data bits in the other positions from 3 to 38, syndromes 61, 52, 57
  // and 62). The entry is then uncorrectable: MAP_RSTATUS 2, and a lookup
  // drops the descriptor and counts it in CNT_ECC_FATAL. Valid, tag, slice,
  // connection and software bits are all among those flipped.
  patterns[0] = 32'h80040001;
  patterns[1] = 32'h04010001;
  patterns[2] = 32'h10002010;
  patterns[3] = 32'h80020400;
  foreach (handles[s]) begin
    handles[s] = handle_at(s, 22);
    if ($countones(patterns[s]) != 3)
      fail($sformatf("pattern %08h does not flip three bits", patterns[s]));
    map_handle(handles[s], patterns[s]);

    // whatever the code, an odd number of flipped bits is never read as
    // clean, and an entry reported corrected reads back as written
    map_read_raw(map_index_of(handles[s]), data, status);
    if (status == 0 || (status == 1 && data != map_entry_of(handles[s])))
      fail($sformatf("map entry %08h with bits %08h flipped reads %08h with MAP_RSTATUS %0d",
                     map_entry_of(handles[s]), patterns[s], data, status));
    map_read_check(map_index_of(handles[s]));

    init_conn(handles[s], psn_t'(rng.next()));
    wqe = post(handles[s], 1, OP_WRITE, 1);
    ack(handles[s], wqe.last_psn);
    nak_seq(handles[s], wqe.first_psn);
  end
  wait_quiet();
  check_counters();

  // rewritten clean, the entries steer again
  foreach (handles[s]) begin
    map_write_read_check(map_index_of(handles[s]), map_entry_of(handles[s]), 0);
    ack(handles[s], model.conn[handles[s]].ring[0].last_psn);
  end
  wait_quiet();
endtask
