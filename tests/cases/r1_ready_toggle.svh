task automatic case_r1_ready_toggle();
  bit [31:0] pattern;
  bit [31:0] psn_pattern;
  bit [31:0] flip_pattern;

  // register write followed at once by its read
  pattern = rng.next();
  psn_pattern = rng.next();
  flip_pattern = rng.next();
  ahb_lock();
  ahb_ops.delete();
  ahb_add(1, REG_MAP_WDATA, pattern);
  ahb_add(0, REG_MAP_WDATA, 0);
  ahb_add(1, REG_INIT_PSN, psn_pattern);
  ahb_add(0, REG_INIT_PSN, 0);
  ahb_add(1, REG_MAP_FLIP, flip_pattern);
  ahb_add(0, REG_MAP_FLIP, 0);
  ahb_add(1, REG_MAP_FLIP, 0);
  ahb_add(0, REG_MAP_FLIP, 0);
  ahb_execute();
  if (ahb_ops[1].rdata != pattern || ahb_ops[3].rdata[23:0] != psn_pattern[23:0]
      || ahb_ops[5].rdata != flip_pattern || ahb_ops[7].rdata != 0)
    fail($sformatf("back-to-back write and read: MAP_WDATA %08h/%08h INIT_PSN %06h/%06h MAP_FLIP %08h/%08h then %08h",
                   ahb_ops[1].rdata, pattern, ahb_ops[3].rdata[23:0], psn_pattern[23:0],
                   ahb_ops[5].rdata, flip_pattern, ahb_ops[7].rdata));
  ahb_unlock();

  // readies toggling every cycle, then at random
  for (int mode = 1; mode <= 2; mode++) begin
    int handles[$];
    cqe_ready_mode = mode;
    rtx_ready_mode = mode;
    cqe_ready_percent = 50;
    rtx_ready_percent = 50;
    handles.delete();
    for (int i = 0; i < 8; i++)
      handles.push_back(active_list[i]);
    foreach (handles[i])
      init_conn(handles[i], psn_t'(rng.next()));
    foreach (handles[i])
      for (int k = 0; k < 8; k++)
        void'(post(handles[i], 1, OP_WRITE, 1));
    wait_posts_visible();
    for (int k = 0; k < 8; k++)
      foreach (handles[i]) begin
        psn_t p;
        p = model.conn[handles[i]].nxt - 24'd8 + 24'(k);
        if (k == 1)
          nak_rnr(handles[i], p, 5'(k + i));
        if (k == 3)
          nak_seq(handles[i], p);
        ack(handles[i], p);
      end
    wait_quiet();
  end
  cqe_ready_mode = 0;
  rtx_ready_mode = 0;
endtask
