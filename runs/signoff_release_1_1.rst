Release 1.1 sign-off from a clean checkout
==========================================

``make signoff SIGNOFF_FLAGS=--release`` was run once on a clean checkout of
commit 8fbcf39 with an empty ``build/``: synthesis and layout of both
levels, the sign-off command at each level held to the release bars, then
the project's own checks on the routed netlists. Both levels gave
``SIGNOFF PASS``, and the figures that sign-off records matched those
recorded before the run::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ack_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ack_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

An earlier start at f08b236 was stopped during the slice's sign-off, after
the first run of ``make power-modes`` on release 1.1's netlists failed shift
on every SRAM clock (the gates are held open by ``scan_en`` there, by
design) and the top's timing model read 6.3 ps optimistic for setup at
``cqe_ready`` at the typical corner. Both checks were corrected first
(commits c6a2f4d and 8fbcf39).

The steps of the run, from the run's closing table (88 minutes on 15
cores)::

   step                     result    seconds  verdict
   build-slice              pass           72
   signoff-slice            pass          534  SIGNOFF PASS ack_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   build-top                pass           98
   signoff-top              pass         1271  SIGNOFF PASS ack_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   upf-check-final          pass           25
   equivalence-slice        pass           55
   equivalence-top          pass           13
   xcheck-slice             pass            5
   xcheck-top               pass            5
   isolation-sim            pass            8
   scan-sim-slice           pass            5
   scan-sim-top             pass            8
   check-floorplan-slice    pass            5
   check-floorplan-top      pass            6
   test-check-floorplan-top pass           56
   test-check-sram-clocks   pass            6
   flat-timing              pass          222
   port-clocks              pass          215
   level-summary            pass           11
   sram-clocks              pass           57
   sram-toggles             pass            5
   power-modes              pass          464
   model                    pass          284
   walker-proof             pass           70
   bist-write-proof         pass          372
   collision-runs           pass           68
   bist-faults              pass           10
   bist-faults-gate         pass          619
   exception-coverage       pass           33
   handoff                  pass           31
   handoff-readback         pass          569
   handoff-readback-selftest pass           97

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ack_slice``
     - ``ack_engine``
   * - synthesized cells
     - 11,487
     - 16,878
   * - placed cells (without fill)
     - 15,925
     - 22,683
   * - setup slack, SS, worst mode (ps)
     - +65.5
     - +88.6
   * - hold slack, FF, worst mode (ps)
     - +18.4
     - +10.2
   * - clock insertion, skew, port-register skew (ps)
     - 172, 40, 31
     - 351, 44, 35
   * - power over the workload window (mW)
     - 27.57
     - 134.41
   * - static drop, worst net
     - 0.290% of 0.7%
     - 0.900% of 1.7% (VSS)
   * - SLVT share
     - 1.8%
     - 1.9%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 20 of 20
   * - DRC, LVS
     - clean
     - clean

From the power checks of the two sign-off runs, with the project's power
by mode on the same netlists::

   ack_slice   power total pass  27.57 mW on the run test=workload, mode func, corner TT
   ack_engine  power total pass  134.4 mW on the run test=workload, mode func, corner TT
               note: each ack_slice counts with the 27.57 mW of its own run
   power-modes workload  engine  28.89  41.45  3.52  63.40  133.75  activity  levels on
   power-modes idle      engine  17.50   3.48  3.53  63.40   84.38  activity  levels on
   power-modes sleep     engine   7.71   0.39  0.40   9.00   17.10  activity  levels on
   power-modes shift     engine   7.78  17.75  3.51  63.40   88.93  activity  levels on

(power-modes columns: cells, SRAM Liberty, leakage within them, estimates,
total, in mW.)

Flat timing gave +65.5 ps of setup (the S2 state loop in ``u_slice0``) and
+10.8 ps of hold (``wqe_post_data[67]`` into the post skid buffer at the fast
corner). Power by mode came to 133.75 mW in the workload, 84.38 mW idle,
17.10 mW asleep and 88.93 mW in shift, of which 63.4 mW (9.0 mW asleep) are
the specification's fixed per-macro estimates.

``make survivor-proofs`` joined ``make signoff`` after this run and was run
on its own at commit a877278, where all eleven of its tasks gave their
expected outcome.
