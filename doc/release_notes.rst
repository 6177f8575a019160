Release notes
=============

Release 1.0
-----------

Release 1.0 is the first hand-off of the requester acknowledgment engine to
chip integration: the RTL of both levels, the layouts of the slice and the
top, and the views that ``make handoff`` builds from them. Both levels are signed off: one ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of commit 2bff547 gave
``SIGNOFF PASS`` at ``ack_slice`` and at ``ack_engine``, held to the release
bars with nothing open, and every check of the project's own that the run
makes passed. The release commit adds documents, records and the CI's tool
check to 2bff547, none of which the build or sign-off reads, so that run
stands for it.

Contents
^^^^^^^^

* RTL of ``ack_slice`` and ``ack_engine`` at ``RETIRE_WIDTH`` 4, with the
  three changes made after the freeze for faults found by tests (design
  review rows P4, F1 and F3).
* The Interface specification, the plan with its derivations, the design
  review table, the integration notes and the two protocol models.
* The self-checking testbench with twelve runs, the directed cases of
  ``tests/cases``, the memory-fault runs of the BIST and the proofs of the
  retirement walker's two surviving mutants.
* Constraints for the func, shift and sleep modes of both levels, the
  layout flows, the bump map, UPF, and the hand-off and sign-off targets.

Figures
^^^^^^^

All from ``make signoff`` at 2bff547 (run record Closing sign-off from a
clean checkout).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ack_slice``
     - ``ack_engine``
   * - outline (um)
     - 88.02 x 71.01
     - 445.07 x 181.98
   * - cells, synthesized and placed
     - 11,495 and 15,756
     - 16,883 and 23,525
   * - setup, SS (ps)
     - +85.8
     - +101.8
   * - hold, FF (ps)
     - +17.8
     - +6.5
   * - power over the workload window (est.)
     - 47.8 mW
     - 225.4 mW in all
   * - static drop, worst net (est.)
     - 0.548% of 0.7%
     - 1.549% of 1.7%
   * - throughput, descriptor to retransmit request
     - 1000 descriptors a kcycle, 12 cycles
     -

Flat timing across the hierarchy gives +85.8 ps of setup and
+5.7 ps of hold.

Known limits
^^^^^^^^^^^^

* SRAM timing rests on the kit's typical-only views, derated by 10%, and SRAM
  power on those views plus the specification's per-macro estimates. Power
  and drop figures are estimates until a memory compiler's views replace
  them, and the SRAMs are empty cells in the GDS.
* The SRAM clocks run in every cycle, and the kit's views charge each clock
  edge, so about 128 mW of the 225 mW is SRAM clock-pin power. Gating each
  SRAM clock by its enables would take a slice from 47.8 to about 26.5 mW.
  The drop meets its share without it, and it is not done.
* A post accepted for a connection before its ``INIT_CMD`` access completes
  may be kept with PSNs from before the init, and a READ among such posts can
  move the restart point of a later sequence-error NAK (review row F2). The
  Interface specification forbids such posts; no bench case builds the state.
* BIST reports a failure for each unit, not for each SRAM, as the register
  map defines it.
* The ASAP7 kit has no LVS deck. Sign-off traces the GDS's metal and vias to
  the cells' pins and extracts no device.
* Sleep and shift power are not measured.
