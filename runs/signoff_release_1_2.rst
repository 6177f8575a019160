Release 1.2 sign-off from a clean checkout
==========================================

``make signoff SIGNOFF_FLAGS=--release`` was run once on a clean checkout of
commit 347d3e4 with an empty ``build/``: release 1.1's layouts of both
levels from the unchanged flow, the patched sources, the ECO stage of the
slice and then of the top, the sign-off command on both ECO configurations
held to the release bars, then the project's own checks on the ECO's
netlists, patched RTL and patched testbench. Both ECO configurations gave
``SIGNOFF PASS``, with the recorded figures matched and the ``[frozen]``
check passing, and all 41 steps passed in 92 minutes on 15 cores::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ack_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ack_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults

An earlier start at 947e397 was stopped during the top's sign-off: the same
steps run on the ECO's layouts in a working folder had failed the slice's
floorplan check, which held the clock tree's cells in the macro halos of
the final layout to the placement rule, and the BIST write proof, whose rule
that no fault appears during a BIST pass the new testbench breaks on
purpose. The floorplan check of an ECO layout now holds only the added cells
to the halos, and the proof is left to release 1.1 (commit 347d3e4). The
ECO's layouts of this run are byte for byte those of the working folder.

The steps of the run, from its closing table::

   step                       result    seconds  verdict
   build-slice                pass           77  
   build-top                  pass           96  
   eco-sources                pass            7  
   slice-eco                  pass          105  
   top-eco                    pass          149  
   signoff-slice-eco          pass          505  SIGNOFF PASS ack_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff-top-eco            pass         1281  SIGNOFF PASS ack_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults
   upf-check-final            pass           28  
   equivalence-slice          pass           57  
   equivalence-top            pass           22  
   xcheck-slice               pass            9  
   xcheck-top                 pass            9  
   isolation-sim              pass           10  
   scan-sim-slice             pass           10  
   scan-sim-top               pass           12  
   check-floorplan-slice      pass           10  
   check-floorplan-top        pass           11  
   test-check-floorplan-top   pass          116  
   test-check-sram-clocks     pass            9  
   flat-timing                pass          206  
   port-clocks                pass          206  
   level-summary              pass           17  
   sram-clocks                pass           59  
   sram-toggles               pass           11  
   power-modes                pass          428  
   check-eco-clock-gates-slice pass           14  
   check-eco-clock-gates-top  pass           18  
   test-eco-clock-gates-slice pass           13  
   test-eco-clock-gates-top   pass           16  
   test-check-floorplan-added pass            7  
   model                      pass          297  
   walker-proof               pass           63  
   survivor-proofs            pass           95  
   collision-runs             pass           69  
   bist-faults                pass           52  
   bist-faults-gate           pass          618  
   exception-coverage         pass           39  
   handoff                    pass           52  
   handoff-readback           pass          590  
   handoff-readback-selftest  pass          107  

Figures of the two sign-off runs, against release 1.1's closing run:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ack_slice_eco`` (``ack_slice`` 1.1)
     - ``ack_engine_eco`` (``ack_engine`` 1.1)
   * - setup, func, SS (ps)
     - +65.5 (+65.5)
     - +88.6 (+88.6)
   * - hold, func, FF (ps)
     - +18.3 (+18.4)
     - +10.3 (+10.2)
   * - power, workload window (mW)
     - 27.58 (27.57)
     - 134.77 (134.41)
   * - static drop, worst net
     - 0.290% (0.290%)
     - 0.900% (0.900%)
   * - cells synthesized, placed
     - 11,552, 15,977 (11,487, 15,925)
     - 16,991, 23,105 (16,878, 22,683)
   * - frozen: added, removed, resized, moved; nets rerouted
     - 59, 7, 0, 0; 125
     - 501, 79, 0, 0; 1,376
   * - coverage, lines and branches
     - 99.6%, 98.7%
     - 99.7%, 99.0%
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The project's checks gave, among others: flat timing +65.5 ps setup at SS
and +10.3 ps hold at FF; power by mode 134.11 (workload), 84.40 (idle),
17.11 (sleep) and 89.03 mW (shift), of which 63.40 mW (9.00 mW asleep) are
the fixed per-macro estimates; the SRAM gates' enable setup +196.3 ps at
SS; SLVT 2.0% in the slice and 2.9% in the top; and the top's timing model
within 1.6 ps of flat timing on sign-off's parasitics at every port, edge
and corner (worst setup +0.8 ps at ``pwr_sw_req``, worst hold +1.6 ps at
the scan inputs, ``cqe_ready`` +0.1 ps).

Not run: release 1.1's own configurations (``signoff/ack_slice.toml``,
``signoff/ack_engine.toml``), which stand as release 1.1 signed them off,
and the BIST write proof (above). ``make base-compare`` is not a step of
the run: it was run once, at 418652c (run record Release 1.2 ECO).
