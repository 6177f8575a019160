task automatic case_r5_lost_response();
  int handle;
  wqe_t wqe;
  longint requests;

  // one response lost out of 64 gives one request, whatever follows it
  handle = handle_at(2, 3);
  init_conn(handle, psn_t'(rng.next()));
  wqe = post(handle, 64, OP_READ, 1);
  requests = model.produced_rtx;
  for (int k = 0; k < 64; k++)
    if (k != 20)
      read_resp(handle, wqe.first_psn + 24'(k));
  wait_quiet();
  if (model.produced_rtx - requests != 1)
    fail($sformatf("model expects %0d requests for one lost response", model.produced_rtx - requests));
  for (int k = 20; k < 64; k++)
    read_resp(handle, wqe.first_psn + 24'(k));
  wait_quiet();
endtask
