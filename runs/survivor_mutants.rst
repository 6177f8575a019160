Surviving mutants of release 1.1
================================

The testbench is locked for release 1.1, so a surviving mutant cannot get a
new case in the sign-off runs. Sign-off's mutant check passes at both levels
(slice 28 of 30 and 19 of 20, top 28 of 30 and 20 of 20). Its survivors were
answered by proof or by the case that tells them apart.

Ring bank 3's BIST write enable
-------------------------------

The slice's control survivor inverts ``u_ring3.bist_wr_en`` in the BIST
multiplexer, which in release 1.1 also gates the bank's write clock. During
a pass the mutant writes bank 3 throughout the other five memories' tests,
moves each write of the bank's own test into the read cycle of the same
address, and writes word 0 in the two cycles that end the pass.
``make bist-write-proof`` checks it on the slice's own controller and bank
wrapper, derived at 8 and 16 words of one bit, against a macro model with
one planted fault. BIST's done and fail agree in every pass for any starting
words and any single fault of the model's kinds present for the whole pass.
A clean pass leaves the banks equal, and a failed one can leave them apart
only in the victim bit of the fault found. The argument that carries this
to 128 x 64 is in ``tests/formal/bist_write.rst``.

The result rests on four rules: the fault is fixed for a pass, no reset
arrives in a pass, a same-edge read returns the old word, and the pipeline
is idle in a pass. The bench holds the first, second and fourth in all
twelve runs. The third is what the macro models do, and the two clock pins
of ring bank 3 stand 0.5 ps apart at SS (``make sram-clocks``). A ring 3
coupling fault from word 1 to word 0 that appears at 7,600 ns in
``test=bist`` fails the mutant's pass and leaves the original's clean, and
the bench cannot plant it. Whether the slice reads ring words that no post
has rewritten since a failed pass or a reset is not proved.

========================================= ================================ =======
Check                                     Result                           Time
========================================= ================================ =======
pass, 8 words                             pass                             14.1 s
pass, 16 words                            pass                             255.8 s
gates, between passes                     pass                             0.6 s
fault appearing in a pass                 differs (counterexample)         34.1 s
reset in a pass                           differs (counterexample)         0.8 s
macro returning the new word              differs (counterexample)         36.5 s
bench rules, twelve runs                  pass                             2.4 s
fault in a pass, full size                original clean, mutant fails     6 s
========================================= ================================ =======

The top's two survivors
-----------------------

The top's draw moved with the new RTL and left two survivors:

* ``u_slice1.u_state_lo.split.u_read_gate.enable`` stuck at 1. The macro
  then gets a read clock edge in every cycle, but its own read enable pin
  still follows the enable, and the macro holds its read data while that pin
  is low, so only power changes. Proved with a pin-level macro model and the
  gate's latch model (k-induction, 12 s). Tying the macro's read enable high
  too, or opening the write gate on a macro that writes at every edge, gives
  a counterexample.
* ``u_slice3.u_completion.empty`` with ``count == 2'd0`` stuck at 1. The
  whole-system proof timed out at 600 s, so it is split at the slice's idle
  flag. On the slice side (k-induction, 7.6 s) the flag held at 1 only adds
  lone cycles to ``cfg_idle``, with both flags low around them, and leaves
  the queue's other outputs equal. On the top side (PDR, 7.7 s) every output
  of the power sequencer is equal when one slice's idle input carries such
  pulses, because its drain filter needs four cycles. A queue whose empty
  flag ignores its output buffer, pulses of four cycles and a one-cycle drain
  filter each fail.

``make survivor-proofs`` gives every one of its eleven tasks the expected
outcome (1 minute 34 seconds). It was added to ``make signoff`` after the
closing run of release 1.1 and was run on its own at commit a877278.
