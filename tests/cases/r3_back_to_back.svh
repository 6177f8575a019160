task automatic case_r3_back_to_back();
  int a;
  int x;
  int y;
  psn_t pa;
  psn_t px;
  psn_t py;

  // two or three connections of one slice, descriptors back to back
  a = handle_at(0, 0);
  x = handle_at(0, 1);
  y = handle_at(0, 2);
  init_conn(a, 24'h000100);
  init_conn(x, 24'h7FFFF8);
  init_conn(y, 24'hFFFFFC);
  pa = 24'h000100;
  px = 24'h7FFFF8;
  py = 24'hFFFFFC;
  for (int k = 0; k < 8; k++) begin
    void'(post(a, 1, OP_WRITE, 1));
    void'(post(x, 1, OP_SEND, 1));
    void'(post(y, 1, OP_WRITE_IMM, 1));
  end
  wait_posts_visible();

  // A X A X ...
  for (int k = 0; k < 4; k++) begin
    ack(a, pa + 24'(k));
    ack(x, px + 24'(k));
  end
  // A A A
  ack(a, pa + 24'd4);
  ack(a, pa + 24'd5);
  ack(a, pa + 24'd6);
  // A X Y A, the second A over two WQEs
  ack(y, py + 24'd0);
  ack(x, px + 24'd5);
  ack(y, py + 24'd2);
  ack(a, pa + 24'd7);
  ack(x, px + 24'd7);
  ack(y, py + 24'd7);
  wait_quiet();
endtask
