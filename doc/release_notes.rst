Release notes
=============

Release 1.4
-----------

Release 1.4 mends three faults of release 1.3's RTL and times ``hresetn`` as
the ``hclk`` input that it is (review rows J1 to J4). Release 1.3's sources
stay as they are; the changes are patches in ``patches/``, which ``make``
applies to a copy in ``build/src`` that the design files name, and both
levels are laid out again from the patched sources. Both levels are signed
off: one ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
commit 6b8a5c1 gave ``SIGNOFF PASS`` at ``ack_slice`` and at
``ack_engine``, held to the release bars with nothing open, and all 50
steps of the run passed. Each level's ``[frozen]`` table keeps the outline,
pins, pin order and ports of release 1.3's final layout of that level,
which ``make release-1-3`` builds from commit f5cf064 in a folder of its
own.

Changes from release 1.3
^^^^^^^^^^^^^^^^^^^^^^^^

* An ``INIT_CMD`` that waits on a slice BIST is in effect once the slice
  has cleared its connections. The slice's BIST stays busy in the cycle in
  which it reports the end of its run, so the slice takes no init,
  descriptor or post until the clear has begun.
* ``BIST_STATUS`` keeps each slice's result while the slice is off and
  after it powers up, until the next start of that slice. The command unit
  keeps the slices' done and failed bits in the always-on top.
* An access that ``clk_core`` answered before a core reset ends with that
  answer or with ERROR, never with cleared words: the response words of the
  register crossing are no longer reset by the core reset.
* ``hresetn`` is an ``hclk`` input with the AHB-Lite budget (input delay 0 to
  50% of ``hclk``, hold checked) in func and sleep, and no longer one of
  synthesis's asynchronous inputs. Its crossing into ``clk_core`` keeps its
  bound of one ``hclk`` period. Its gates to ``ahb_hreadyout`` and
  ``ahb_hresp`` have no setup check, since the release changes neither
  port. The integration notes' port table and the hand-off views carry the
  budget.
* The bench has a case for each fault (``init_during_bist``,
  ``bist_status_power_cycle``, ``core_reset_answer``), inside
  ``test=bist`` and ``test=core_reset``, and each fails on release 1.3's
  RTL (``make sim-cases-base``). ``test=bist`` expects every unit's result
  kept over its power cycle, and the bench checks ``ahb_hreadyout`` and
  ``ahb_hresp`` at every release of ``hresetn``.
* Both spare stages legalize the placement before choosing the groups, and
  after the repairs of the placement, clock-tree and global-route stages a
  logic cell beyond the spare reach is moved back into it. The slice's M6
  keeps no global-routing reserve, and its global route lets a single edge
  over by one track go on to detailed routing.

Figures
^^^^^^^

All from ``make signoff SIGNOFF_FLAGS=--release`` at 6b8a5c1 (run record
Release 1.4); release 1.3's from its closing run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ack_slice`` 1.4 (1.3)
     - ``ack_engine`` 1.4 (1.3)
   * - cells, synthesized and placed
     - 11,610 and 16,447, of which 492 spare and tie cells (11,552 and
       16,280, 517)
     - 17,210 and 25,849, of which 2,071 spare and tie cells (17,269 and
       25,290, 2,246)
   * - spare groups and clusters
     - 18 and 6 (19 and 6)
     - 82 and 3 (89 and 3)
   * - setup, SS (ps)
     - +69.2 (+70.9)
     - +65.9 (+59.5)
   * - hold, FF (ps)
     - +17.8 (+18.2)
     - +11.3 (+13.1)
   * - ``hresetn``, setup at SS and hold at FF (ps)
     - no such port
     - +631.5 and +23.5 (not timed against a budget)
   * - power, workload window (mW)
     - 27.7 (27.6)
     - 135.2 (135.0)
   * - static drop
     - 0.358% (0.289%)
     - VSS 0.903%, VDD_SW 0.849% to 0.851%, VDD 0.603% (0.901%, 0.849%,
       0.572%)
   * - spare detour, 40 um at SS, x2 buffer median (ps)
     - 51.5 (52.3)
     - 52.4 (50.2)

Known limits
^^^^^^^^^^^^

* No spare is used: this release is an all-layer change, so the spares and
  the ``base_layers`` rule still wait for a metal-only fix.
* A 40 um detour through a spare costs about 50 ps at SS at x2, which takes
  the whole setup margin that the release keeps.
* After a slice BIST is started, ``BIST_STATUS`` reads that slice's old
  result for three ``clk_core`` cycles; no register read can come that soon
  after the command.
* The slice's static drop rose from 0.289% to 0.358%, at a clock leaf
  buffer beside ring bank 0, still inside its 0.6% bar.
* SRAM timing and power remain estimates from typical-only views and the
  specification's per-macro figures.

Release 1.3
-----------

Release 1.3 is the next all-layer base of the block. Release 1.2's change is
folded into the sources, and both levels are laid out again from them with
spare cells, so that a later fix can be taken in the metal layers alone.
Its function is exactly release 1.2's. Both levels are signed off: one ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of commit f5cf064 gave
``SIGNOFF PASS`` at ``ack_slice`` and at ``ack_engine``, held to the release
bars with nothing open, and all 49 steps of the run passed. An earlier
clean run of b4a9674 passed 48; its failing step, the selftest of the slice
model's read-back, failed in its own wiring and is fixed in f5cf064. Each level's
``[frozen]`` table keeps the outline, pins, pin order and ports of release
1.2's final layout of that level, which ``make release-1-2`` builds from
commit 347d3e4 in a folder of its own.

Changes from release 1.2
^^^^^^^^^^^^^^^^^^^^^^^^

* The RTL and testbench are release 1.2's patched files, with its case
  files among ``tests/cases``. ``eco/rtl.patch``, ``eco/tb.patch``,
  ``eco/tests/cases`` and the configurations ``ack_slice_eco`` and
  ``ack_engine_eco`` are gone, and sign-off runs on ``ack_slice`` and
  ``ack_engine`` again.
* Both levels have spare cells (plan, Spare cells): groups of 21 cells at x2
  drive where the kit offers it, placed so that every logic cell lies within
  20 um of each cell of a group, and a cluster of four hold-delay cells and
  two buffers outside each SRAM's pin-side halo. The slice has 19 groups and
  6 clusters (517 cells with their tie cells), the top 89 groups and 3
  clusters (2,246 cells). Inputs are tied low, outputs open, and each spare
  flip-flop hangs on a leaf of the ungated ``clk_core`` tree.
* The spare stage runs after global placement, scan stitching and tie
  repair, before detailed placement, and the spares stay fixed. The top's
  placement is split into three stages around it.
* Each level's spare ledger is written from its final layout and goes into
  the hand-off with a picture of the level. The spare checks, the fit check
  and the scan checks' spare rule read it, each seen to fail on a bad
  layout.
* Both flows split a full adder whose ``CON`` to ``SN`` arc lies on a port's
  worst setup path, in or out, after setup repair and after hold repair. The
  slice split one (``_15958_``, on ``cfg_init_data`` and ``post_data``
  inputs) and the top none. The hand-off read-back judges the slice's
  model against the slice's own timing as well as the top's against flat
  timing.
* The top's pins are placed from a table of release 1.2's final layout
  (``flow/top/pins.tsv``), since the pin placer put 432 of them elsewhere
  for the new netlist.
* The ECO stage, its clock-gate check and the layout comparison stay, with
  their fault cases, pointed at this release's layouts.

Figures
^^^^^^^

All from ``make signoff SIGNOFF_FLAGS=--release`` at f5cf064 (run record
Release 1.3); release 1.2's from its
closing run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ack_slice`` 1.3 (1.2)
     - ``ack_engine`` 1.3 (1.2)
   * - cells, synthesized and placed
     - 11,552 and 16,280, of which 517 spare and tie cells (11,552 and
       15,977)
     - 17,269 and 25,290, of which 2,246 spare and tie cells (16,991 and
       23,105)
   * - setup, SS (ps)
     - +70.9 (+65.5)
     - +59.5 (+88.6)
   * - hold, FF (ps)
     - +18.2 (+18.3)
     - +13.1 (+10.3)
   * - power, workload window (mW)
     - 27.6 (27.6)
     - 135.0 (134.8)
   * - static drop
     - 0.289% (0.290%)
     - VSS 0.901%, VDD_SW 0.849%, VDD 0.572% (0.900%, 0.849%, 0.571%)
   * - spare detour, 40 um at SS, x2 buffer median (ps)
     - 52.3
     - 50.2

Known limits
^^^^^^^^^^^^

* A 40 um detour through a spare costs about 50 ps at SS at x2 (61 ps at
  x1), which takes the whole setup margin that the release keeps. A fix on
  a tighter path must use a spare nearer than the reach.
* The spares are sized for a control fix of release 1.2's slice change. A
  change of the size of release 1.2's top change is an all-layer change.
* The top's worst setup path is an ``rx_desc_data`` input at +59.5 ps (SS).
  The flow sizes its hold buffers from estimates that differ from
  sign-off's by up to about 30 ps, and builds that gave it one buffer more
  kept only +35 to +49 ps.
* SRAM timing and power remain estimates from typical-only views and the
  specification's per-macro figures.

Release 1.2
-----------

Release 1.2 makes an init discard the posts of its connection that were
made before it, in hardware (review row F2). It is a functional ECO on the
routed layouts of release 1.1: release 1.1's RTL, testbench and flow
scripts are unchanged, ``make`` rebuilds its layouts (``make base-compare``
shows them equal to a build of release commit 4145c66, every cell, pin, net
and wire of both levels and both GDS files), and the change is a patch in
``eco/`` that ``make`` applies to a copy. Both ECO configurations are signed off: one ``make
signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit 347d3e4
gave ``SIGNOFF PASS`` at ``ack_slice_eco`` and at ``ack_engine_eco``, held to
the release bars with nothing open, and all 41 steps of the run passed.
Release 1.1's own configurations stand as release 1.1 signed them off, and
release 1.1 stays buildable from its commit.

Changes from release 1.1
^^^^^^^^^^^^^^^^^^^^^^^^

* The edge at which the slice accepts an init divides the connection's
  posts (Interface specification, Connection state). A post whose ring
  write came at or before that edge is emptied with the ring. A post of
  that connection outside the ring at that edge is discarded where it
  stands, in the north pin register, the skid entries, the post register
  and its spare above the slice, or the slice's post buffer, and in every
  move between them at that edge. A post taken at the north port at that
  edge or later is kept. ``post_valid`` of the slice port may fall without
  a transfer in the cycle after such an acceptance.
* The acceptance reaches only registers: the slice's post count, its
  ``post_ready`` and its head entry's load, and the top's skid and post
  registers. The slice's ``commit``, ring write enables and SRAM clock-gate
  enables keep their logic.
* The ECO stage of each level (plan, Late functional changes) copies the
  cone of every changed endpoint from the resynthesized patched RTL into the
  routed database with every start cell locked. The slice gained 59 cells
  and lost 7, the top gained 501 and lost 79; no start cell
  moved or changed size, and the slice's LEF is release 1.1's.
* The top's stage also splits a full adder whose ``CON`` to ``SN`` arc lies
  on an input port's worst path, because the timing model writer leaves
  that arc out. One adder was split, on the path of ``cqe_ready``.
* The testbench's patch changes the reference model's rule alone and adds
  six case files (the F2 case at the ports, a stale post in each place and
  each move at the acceptance edge, the edge one cycle either side, the
  counts of a discarded post, ``hresetn`` during the access, and the
  neighbours of the connection). The BIST run plants a fault that appears
  late in a pass, which catches ring bank 3's inverted BIST write enable.
* The pipeline model takes the new rule, and the release 1.1 rule fails
  with the F2 trace (``make model``).
* The hand-off's netlists and SPEF are those of the sign-off runs, and both
  levels' timing models are written from sign-off's parasitics. The
  read-back compares each port's rising and falling edge.

Figures
^^^^^^^

All from ``make signoff SIGNOFF_FLAGS=--release`` at 347d3e4 (run
record Release 1.2 sign-off from a clean checkout; the ECO itself in run
record Release 1.2 ECO).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ack_slice_eco`` 1.2 (1.1)
     - ``ack_engine_eco`` 1.2 (1.1)
   * - cells, synthesized and placed
     - 11,552 and 15,977 (11,487 and 15,925)
     - 16,991 and 23,105 (16,878 and 22,683)
   * - ECO: cells added, removed, resized, moved; nets rerouted
     - 59, 7, 0, 0; 125
     - 501, 79, 0, 0; 1,376
   * - setup, SS (ps)
     - +65.5 (+65.5)
     - +88.6 (+88.6)
   * - hold, FF (ps)
     - +18.3 (+18.4)
     - +10.3 (+10.2)
   * - power over the workload window (est.)
     - 27.6 mW (27.6 mW)
     - 134.8 mW in all (134.4 mW)
   * - power by mode, engine (est.)
     -
     - workload 134.1, idle 84.4, sleep 17.1, shift 89.0 mW
   * - static drop, worst net (est.)
     - 0.290% of 0.7% (0.290%)
     - 0.900% of 1.7% (0.900%)
   * - throughput, descriptor to retransmit request
     - 1000 descriptors a kcycle, 12 cycles
     -

Flat timing across the hierarchy gives +65.5 ps of setup and +10.3 ps of
hold (release 1.1: +65.5 and +10.8 ps). The worst paths of both levels are
those of release 1.1. The new path from the top's ``init_data`` register into
a slice's post count is the worst one into a slice at SS, with 139.5 ps of
flat setup slack. The top's timing model, written from
sign-off's parasitics, is within 1.6 ps of flat timing at every port, edge
and corner (release 1.1's model against sign-off's parasitics: up to 14.9 ps,
and 18.8 ps at a rising ``cqe_ready`` with each edge compared).

Known limits
^^^^^^^^^^^^

* SRAM timing rests on the kit's typical-only views, derated by 10%, and SRAM
  power on those views plus the specification's per-macro estimates. Power
  and drop figures are estimates until a memory compiler's views replace
  them, and the SRAMs are empty cells in the GDS.
* Mutants: the slice keeps the retirement walker's two survivors, proved
  equal at the ports (``make walker-proof``), and the top keeps its two,
  proved equal (``make survivor-proofs``).
* The top's timing model is written by the layout tool, whose writer leaves
  out a full adder's ``CON`` to ``SN`` arc. The ECO splits such adders on
  the ports' worst paths; a later change that puts a full adder there again
  would make the model optimistic, which the read-back finds.
* BIST reports a failure for each unit, not for each SRAM.
* The ASAP7 kit has no LVS deck. Sign-off traces the GDS's metal and vias to
  the cells' pins and extracts no device.

Release 1.1
-----------

Release 1.1 recovers the SRAMs' clock power of release 1.0 and completes the
hand-off. It is a new netlist through the whole flow, not an ECO, and release
1.0 stays buildable from its own commit. Both levels are signed off: one
``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit
8fbcf39 gave ``SIGNOFF PASS`` at ``ack_slice`` and at ``ack_engine``, held
to the release bars with nothing open, and all 32 steps of the run passed.
The release commit adds documents, records, the survivor proofs' step and a
renamed option of a proof script to 8fbcf39. None of them changes what the
build or sign-off reads for either level, and the survivor proofs and the
renamed script were run on their own (11 of 11 and 4 of 4 parts).

Changes from release 1.0
^^^^^^^^^^^^^^^^^^^^^^^^

* Every SRAM clock is gated by the enables at its pins (plan, SRAM clocks).
  Each wrapper holds 8x clock gates of its own: the read clock on the read
  enable, the write clock on the write enable, the map's clock on its chip
  enable, and one gate on read or write for both ports of ``u_state_hi``,
  the only macro whose same-edge read of a written address the design
  relies on (``make collision-runs``). This is an RTL change after the
  freeze, and its reason is release 1.0's power report (review rows G1 to
  G3, g1 and g2).
* Layout places each gate at its macro pin, fed from the net that feeds the
  nearest register leaf, in the LVT flavour, and a check after the clock
  tree fails when an SRAM clock pin is driven by anything but its own gate.
* The slice pitch at the top is a whole number of M5 tracks, 99.984 um, so
  every channel between slices is 11.964 um. Release 1.0 left one at
  12.012 um (review row F4).
* New hand-off views: Liberty of ``ack_engine`` at the slow, typical and
  fast corners, read back against flat timing of the top's ports.
* New checks: the top's floorplan check (now a required step of ``make
  signoff``), the SRAM clock record (``make sram-clocks``), the SRAM
  clock-pin toggle rates against their enables (``make sram-toggles``),
  power by mode (``make power-modes``), and fault tests of each.

Figures
^^^^^^^

All from ``make signoff SIGNOFF_FLAGS=--release`` at 8fbcf39 (run
record Release 1.1 sign-off from a clean checkout), and from ``make
power-modes`` for power by mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ack_slice`` 1.1 (1.0)
     - ``ack_engine`` 1.1 (1.0)
   * - cells, synthesized and placed
     - 11,487 and 15,925 (11,495 and 15,756)
     - 16,878 and 22,683 (16,883 and 23,525)
   * - setup, SS (ps)
     - +65.5 (+85.8)
     - +88.6 (+101.8)
   * - hold, FF (ps)
     - +18.4 (+17.8)
     - +10.2 (+6.5)
   * - power over the workload window (est.)
     - 27.6 mW (47.8 mW)
     - 134.4 mW in all (225.4 mW)
   * - power by mode, engine (est.)
     -
     - workload 133.8, idle 84.4, sleep 17.1, shift 88.9 mW
   * - static drop, worst net (est.)
     - 0.290% of 0.7% (0.548%)
     - 0.900% of 1.7% (1.549%)
   * - SRAM clock-pin slew, SS (ps)
     - 33 to 36, 61 on the shared gate (39 to 40)
     - 33 to 35 (27 to 50)
   * - throughput, descriptor to retransmit request
     - 1000 descriptors a kcycle, 12 cycles
     -

Flat timing across the hierarchy gives +65.5 ps of setup and +10.8 ps of
hold (release 1.0: +85.8 and +5.7 ps). The setup margin of the slice fell
because its worst path is now the S2 state loop at the margin that repair
aims for, and the SRAM-launched paths lost 10 to 17 ps to the later macro
clock. The top's fell because the hold buffers on its RX inputs came out
slower (run record SRAM clock gating).

Known limits
^^^^^^^^^^^^

* SRAM timing rests on the kit's typical-only views, derated by 10%, and SRAM
  power on those views plus the specification's per-macro estimates, which
  sign-off adds in full whatever the clock does. Power and drop figures are
  estimates until a memory compiler's views replace them, and the SRAMs are
  empty cells in the GDS.
* The hand-off SPEF comes from the layout tool's extraction, and sign-off
  extracts its own. The top's timing model agrees with flat timing on the
  hand-off parasitics within 2.3 ps at the corners where each check binds,
  and reads 6.3 ps optimistic for setup at ``cqe_ready`` at the typical
  corner, which is recorded and not judged. Against sign-off's parasitics it
  is up to 14.9 ps optimistic at some ports (hand-off notes).
* Mutants: the slice keeps release 1.0's three survivors and the top has two
  new ones (run record SRAM clock gating). The testbench is locked for this
  release, so no case joins the sign-off runs. Ring bank 3's inverted BIST
  write enable is proved equal under four written rules that the bench
  keeps, and a fault that appears in the last elements of a BIST pass tells
  the two apart (``make bist-write-proof``). The top's two survivors, a
  held-open read gate and a completion queue's empty flag held at 1, are
  proved equal at the ports (``make survivor-proofs``).
* A post accepted for a connection before its ``INIT_CMD`` access completes
  may be kept with PSNs from before the init (review row F2), as in release
  1.0.
* BIST reports a failure for each unit, not for each SRAM.
* The ASAP7 kit has no LVS deck. Sign-off traces the GDS's metal and vias to
  the cells' pins and extracts no device.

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
* Power was measured over the workload window only. Release 1.1 adds power
  by mode (Integration notes, Power by mode).
