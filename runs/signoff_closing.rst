Closing sign-off from a clean checkout
======================================

``make signoff SIGNOFF_FLAGS=--release`` was run twice from a clean checkout
with an empty ``build/``: synthesis and layout of both levels, the sign-off
command at each level held to the release bars, then the project's own
checks on the routed netlists. The second run, at commit 2bff547, gave
``SIGNOFF PASS`` at both levels.

First run
---------

At commit 29788da the slice passed and the top failed one check::

   SIGNOFF PASS ack_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  record       16 of 19 items passed, 0 s
           fail excepted_endpoints: 5190, recorded as 5188 (within 0.02)
           fail synth_cells: 17936, recorded as 16883 (within 338)
           fail wire_length_um: 3.4784e+05, recorded as 3.373e+05 (within 6.75e+03)
   SIGNOFF FAIL ack_engine (not signed off): 29 passed; failed: record

The sign-off steps passed ``SLICE_LIB`` to every sub-make, and the top's
synthesis reads that variable, so the clean run synthesized the top against
the slice's timing view where ``make top-final`` and CI synthesize it with
the slice as a black box: 17,936 cells against 16,883. Nothing else read the
variable, and the steps no longer pass it. Every project check that ran
passed in that run; the flat timing, port-register clocks and level summary
were skipped after the top's failure and passed when run by hand on its
netlists (setup +85.8 ps, hold +8.1 ps flat).

Second run
----------

From the step logs of the run at 2bff547::

   SIGNOFF PASS ack_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ack_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The steps of the run, from ``build/signoff/steps/status`` (65 minutes on
15 cores)::

   build-slice              pass           65
   signoff-slice            pass          451  SIGNOFF PASS ack_slice
   build-top                pass           90
   signoff-top              pass         1276  SIGNOFF PASS ack_engine
   upf-check-final          pass           22
   equivalence-slice        pass            8
   equivalence-top          pass           11
   xcheck-slice             pass            4
   xcheck-top               pass            4
   isolation-sim            pass            6
   scan-sim-slice           pass            3
   scan-sim-top             pass            7
   check-floorplan-slice    pass            4
   check-floorplan-top      absent          0
   flat-timing              pass          221
   port-clocks              pass          208
   level-summary            pass            9
   model                    pass          273
   walker-proof             pass           59
   bist-faults              pass           42
   bist-faults-gate         pass          754
   exception-coverage       pass           36
   handoff                  pass           20
   handoff-readback         pass          331

``check-floorplan-top`` is not defined: the top's floorplan is held by
sign-off's placement and macros checks and by the floorplan's own derivation
checks. Flat timing gave +85.8 ps of setup and +5.7 ps of hold (the
``wqe_post_data`` inputs at the fast corner). The SLVT share is 0.8% in the
slice and 4.6% in the top. The hand-off read-back read 27 files: the slice's
LEF and Liberty by timing the top with them at each corner in a session of
its own, the SPEF of both levels with every loaded net annotated, the SDC of
every mode, the netlists by equivalence with the RTL, and the UPF by the
project's check. The GDS files and the netlists with supply pins were not
read back.


.. list-table::
   :header-rows: 1

   * - Figure
     - ``ack_slice``
     - ``ack_engine``
   * - synthesized cells
     - 11,495
     - 16,883
   * - placed cells (without fill)
     - 15,756
     - 23,525
   * - die (um)
     - 88.02 x 71.01
     - 445.07 x 181.98
   * - setup slack, SS, worst mode (ps)
     - +85.8
     - +101.8
   * - hold slack, FF, worst mode (ps)
     - +17.8
     - +6.5
   * - clock insertion, skew, port-register skew (ps)
     - 166, 21, 14
     - 335, 32, 23
   * - power over the workload window (mW)
     - 47.83
     - 225.43
   * - static drop, worst net
     - 0.548% of 0.7%
     - 1.549% of 1.7% (VSS)
   * - coverage, lines and branches
     - 99.6%, 98.7%
     - 99.7%, 99.0%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 30 of 30, 20 of 20
   * - DRC, LVS
     - clean
     - clean

The slice's three surviving mutants are the two retirement-walker
selections, which ``make walker-proof`` proves equal to the original under
its written input rules, and the inverted BIST write enable of ring bank 3,
which the planted faults cannot tell apart from the original because the
write then lands in the read cycle of the same address.

The top's hold margin fell from +11.8 ps at the frozen RTL to +6.5 ps at
the fast corner. The worst paths are the ``wqe_post_data`` inputs into the
post skid buffer's capture registers (+6.5 to +9.2 ps for the first four),
whose hold follows the clock's arrival at those port registers against the
port budget. A hold repair that aimed 25 ps past zero brought the flow's
figure to +13.1 ps for 3,000 more cells and 41 ps less setup margin, and
20 ps gave +6.9 ps, so the repair margin stayed at 15 ps.
