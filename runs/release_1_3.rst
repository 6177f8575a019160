Release 1.3: the next full-layer base, with spare cells
=======================================================

Release 1.3 folds release 1.2's change into the sources and lays both levels
out again from them, with spare cells for metal-only changes (plan, Spare
cells). Its function is exactly release 1.2's. The figures below come from
``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit
f5cf064, in a build folder that started empty, and release 1.2's from its closing run (run record Release
1.2 sign-off from a clean checkout).

Sources
-------

The RTL and testbench are release 1.2's, with ``eco/rtl.patch`` and
``eco/tb.patch`` applied and the seven case files of ``eco/tests/cases``
among ``tests/cases``. The patches, their make rules and the configurations
``ack_slice_eco`` and ``ack_engine_eco`` are gone from the tip, and
``designs/*.json`` hold release 1.2's file lists and bench runs. On the
folded sources, in a build folder of its own:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make sim`` (the twelve runs of both design files)
     - 12 passed, 0 failed
   * - ``make model``
     - the two protocol models and the pipeline model pass; the six
       superseded rules fail as they must
   * - ``make collision-runs``
     - 144 runs; only ``u_state_hi``, which is relied on, fails (random
       seeds 1 and 2), as in release 1.2
   * - ``make bist-faults``
     - 11 passed, 0 failed
   * - ``make walker-proof survivor-proofs``
     - pass (walker equivalence 8 of 8, survivor proofs 11 of 11)
   * - coverage and mutants (sign-off, both levels)
     - engine lines 99.72%, branches 99.01%, mutants 28 of 30 (control 20
       of 20); slice lines 99.62%, branches 98.71%, 28 of 30 (20 of 20)

Spare cells as built
--------------------

The spare stage (``flow/common/spares.tcl``) chose the group points on the
global placement and packed each group into four rows at the free sites
nearest its point. The ledgers, checks and pictures come from the final
layouts of commit f5cf064, the same files as b4a9674's.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ack_slice``
     - ``ack_engine``
   * - logic cells at the stage
     - 9,262
     - 12,912
   * - point radius, and a placed group's counted reach (um)
     - 15.0, 16.5
     - 12.0, 13.0
   * - groups and clusters
     - 19 and 6
     - 89 and 3
   * - spare cells and their tie cells
     - 435 and 82 (517)
     - 1,887 and 359 (2,246)
   * - tied inputs, tie nets, most loads on a tie net
     - 872, 82, 12
     - 3,934, 359, 12
   * - worst reach of a logic cell to the farthest cell of its group
     - 18.50 um
     - 18.76 um
   * - cluster distance beyond the halo
     - 0 to 0.93 um (halo 3.24 um)
     - 0.39 to 1.32 um (row halo 1.08 um)

Cell types are those of the plan (``flow/common/spares.tsv``), all RVT:
``SDFHx2``, ``ICGx2``, ``NAND2x2``, ``NOR2x2``, ``INVx2``, ``AOI22x1``,
``OAI22x1``, ``AO22x2``, ``XOR2x2``, ``XNOR2x2``, ``BUFx2``, ``HB2xp67`` and
``HB4xp67``, with ``TIELOx1`` ties.

Fit. 656 registers of ``u_post`` have 10 groups and 2 clusters in reach:
ao22 10, aoi22 10, buf 34, hold 28, inv 20, nand2 30, nor2 30, oai22 10,
xnor2 10, xor2 10 (and 20 flip-flops and 10 clock gates). The check found
release 1.2's 59 cells in 109 of them, with 83 left over::

   PASS map: 39 ways for 16 classes and 9 stand-ins give the Liberty function of each of 18 masters
   demand: 109 spares for 59 cells: ao22 10, aoi22 9, buf 15, hold 2, inv 34, nand2 19, nor2 9, oai22 1, xnor2 5, xor2 5
   PASS fit: 59 cells of the change in 109 spares, 83 of the free spares in reach left over

The assignment takes every AO22 in reach, so AO22 is the function that
would run out first. With half of those groups removed the check fails,
short of 14 AO22 even in its best assignment.

Detour. ``make spare-detour-slice spare-detour-top`` timed eight
register-to-register stages of each level at SS as extracted, with a spare
of the stage's own group spliced in beside the logic, and across a 40 um
detour (20 um of M5 each way, 3.43 fF and 386 ohm a leg):

.. list-table::
   :header-rows: 1

   * - Median (range), ps
     - BUFx2
     - INVx2
     - INVx1
     - NAND2x2
     - NAND2x1
   * - slice: detour
     - 52.3 (35.3 to 54.6)
     - 49.5 (32.0 to 52.1)
     - 61.6 (43.3 to 65.2)
     - 49.7 (31.7 to 51.2)
     - 61.0 (42.6 to 63.6)
   * - slice: the spare's own delay
     - 34.1
     - 21.1
     - 18.3
     - 54.0
     - 38.2
   * - top: detour
     - 50.2 (48.1 to 52.5)
     - 49.0 (47.6 to 49.5)
     - 61.1 (58.6 to 61.8)
     - 49.4 (49.1 to 50.7)
     - 60.8 (59.7 to 61.7)
   * - top: the spare's own delay
     - 34.0
     - 20.7
     - 18.2
     - 53.8
     - 37.7

The plan estimated 25 ps at x2 and twice that at x1. About 25 ps of the
measured cost is paid at the spare's input, where the logic's own driver,
mostly an x1 gate, charges the extra 3.4 fF of wire, and the estimate left
that part out. The spare's leg back is about 25 ps at x2 and 36 ps at x1. So
a 40 um detour takes the whole 50 ps that the release keeps at setup, and x2
saves about 10 ps over x1, not half. The lowest figures come from stages
driven by x2 gates.

Cost. The spares add 517 placed cells to the slice (3.3% of 15,763 without
them) and 2,246 to the top (9.7% of 23,044), most of it in the 89 groups that the
top's spread logic needs. In area they take 67.0 um2 of the slice's core
(1.08%, a little over the plan's estimate of under 1%) and 300.1 um2 of the
top's (0.38%). The slice's power in the workload
window is 27.618 mW against release 1.2's 27.6, and the engine's 135.0 mW
against 134.8; the spare flip-flops' clock pins (38 in a slice, 178 in the
top) are in those figures.


Layout and closure
------------------

Each run below was read before the next: the worst paths, the pictures and
the check outputs. The slice needed one build, the top eight.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Result
   * - slice 1
     - spare stage (points at 15 um), adder split
     - routed +61.6 ps setup (slow) and +19.1 ps hold (fast) in the flow's
       report; sign-off +70.9 ps and +18.2 ps, ``SIGNOFF PASS`` first time,
       ``frozen`` passing
   * - top 1
     - spare stage (59 groups)
     - ``frozen`` failed: 432 pins and 394 pin-order places moved, since the
       pin placer follows the netlist
   * - top 2
     - pins placed from release 1.2's final layout (``flow/top/pins.tsv``)
     - ``frozen`` passes; setup +96.2 ps, hold +3.0 ps at sign-off, the
       hold on ``wqe_post_data`` inputs into the post skid
   * - top 3
     - hold margin 25 ps, to cover the 10 ps that those inputs lost from
       global to detailed routes
     - setup +85.1 ps, hold +10.4 ps; the reach check failed on 3 of 12,917
       cells (one moved 18 um by setup repair, one added by remapping)
   * - top 4, 5
     - three extra group points where those cells stood; then setup repair
       aimed at 60 ps and hold repair held to the setup margin
     - reach passed, but an ``rx_desc_data`` input took a fifth hold
       buffer: setup +48.7 and +40.6 ps at sign-off (slack check only),
       while that input kept +31 ps of hold; two new remapped cells out of
       reach in build 5
   * - top 6
     - point radius 12 um instead of extra points (89 groups); hold margin
       25 ps
     - reach passes (worst 18.76 um); setup +34.7 ps at sign-off, on
       ``rx_desc_data`` with five hold buffers
   * - top 7
     - hold margin 20 ps
     - setup +58.1 ps, hold +5.3 ps at sign-off; every check passes
   * - top 8
     - hold margin 15 ps, as in release 1.2
     - setup +59.5 ps (``rx_desc_data[23]``), hold +13.1 ps
       (``ahb_hwdata[31]``, FF); every check passes. This is the final
       layout, and three builds of it from the same files gave the same DEF


Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ack_slice`` 1.3 (1.2)
     - ``ack_engine`` 1.3 (1.2)
   * - synthesized cells
     - 11,552 (11,552)
     - 17,269 (16,991)
   * - placed cells, of which spare and tie cells
     - 16,280, 517 (15,977)
     - 25,290, 2,246 (23,105)
   * - cell area (um2)
     - 2,368.4 (2,328.9)
     - 3,743.6 (3,486.4)
   * - setup, SS (ps)
     - +70.9 (+65.5)
     - +59.5 (+88.6)
   * - hold, FF (ps)
     - +18.2 (+18.3)
     - +13.1 (+10.3)
   * - flat setup and hold (ps)
     - in the slice +71.0 (SS), +18.2 (FF)
     - +59.6 (SS), +13.1 (FF) (+65.5, +10.3)
   * - power, workload window (mW)
     - 27.618 (27.6)
     - 135.0 (134.8)
   * - power by mode: workload, idle, sleep, shift (mW)
     -
     - 134.35, 85.14, 17.46, 88.97 (134.11, 84.4, 17.1, 89.0)
   * - static drop
     - VDD 0.289%, VSS 0.281% (0.290%)
     - VSS 0.901%, VDD_SW0 to 3 0.848 to 0.850%, VDD 0.572% (0.900%,
       0.849%, 0.571%)
   * - SLVT share
     - 2.4%
     - 1.3%
   * - clock latency and skew at SS (ps)
     - 171, 42
     - 348, 42

The top's extra cell area over release 1.2 is its spare and tie cells
(300 um2) and the rest of its new layout. The worst paths:

.. list-table::
   :header-rows: 1

   * - Level, check
     - Path
   * - slice, setup SS
     - ``u_ring0.u_macro/rdata_out[33]`` to ``u_completion.count[1]``, +70.9 ps
   * - slice, hold FF
     - ``u_retransmit.u_output.out_data[33]`` to
       ``u_retransmit.u_output.spare_data[35]/SI``, +18.2 ps
   * - top, setup SS
     - ``rx_desc_data[23]`` to ``u_ingress.u_skid.capture_data[23]``, +59.5
       ps, through four hold buffers
   * - top, hold FF
     - ``ahb_hwdata[31]`` to ``u_register_block.map_flip[31]``, +13.1 ps
   * - slice's S2 state loop, setup SS
     - ``u_pipeline.s2_a[25]`` to ``u_pipeline.s2_a[47]``, +96.2 ps (release
       1.2: +58.2 ps), on each layout's own extraction

The spares cost the S2 state loop nothing, and no port path falls below the
release's 50 ps. On each layout's own extraction at SS, release 1.3 against
release 1.2:

.. list-table::
   :header-rows: 1

   * - Ports
     - 1.3 (ps)
     - 1.2 (ps)
   * - slice inputs, setup
     - +82.8 (``rst_n``)
     - +75.9
   * - slice outputs, setup
     - +262.5 (``rtx_valid``)
     - +231.8
   * - top ``rx_desc_data``, setup
     - +60.0
     - +86.1
   * - top ``wqe_post_data``, hold at FF
     - +15.6
     - +10.2
   * - top ``cqe_data``, hold at FF
     - +16.7
     - +28.3

``rx_desc_data`` lost 26 ps against release 1.2 in the hold buffers that the
flow puts on its inputs (four, about 150 ps at SS). Builds that gave them a
fifth kept only +35 to +49 ps (see Layout and closure), while sign-off still
found about 30 ps of hold to spare on those inputs at FF.

The pictures with the spares marked are ``doc/img/ack_slice_spares.png``
and ``doc/img/ack_engine_spares.png``, and the routed levels
``doc/img/ack_slice.png`` and ``doc/img/ack_engine.png``.


What failed or went unchecked
-----------------------------

The release run
^^^^^^^^^^^^^^^

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of b4a9674, with
an empty build folder, ran all 49 steps in 105 min while CI and other runs
shared the machine. Its slice and top layouts were the same files, DEF for
DEF, as those of the work tree. 48 steps passed::

   build-slice                  pass           84
   build-top                    pass          235
   release-1-2                  pass          380
   signoff-slice                pass          555  SIGNOFF PASS ack_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff-top                  pass         1487  SIGNOFF PASS ack_engine: 31 passed; not applicable: antenna, rebuilt, faults
   flat-timing                  pass          243
   power-modes                  pass          468
   bist-faults-gate             pass          624
   check-spares-slice           pass            5
   check-spares-top             pass            7
   check-spare-fit              pass            6
   handoff                      pass           55
   handoff-readback             pass          677
   handoff-readback-selftest    pass           94
   handoff-readback-slice-selftest fail           42

The failing step was the slice model read-back's selftest, in its good
case: the read-back's default model had been made the hand-off's, written
from sign-off's parasitics, while the selftest times the slice on the
layout's own extraction. Commit f5cf064 points the selftest at the layout's
own view again, and the step passes on the same build. The layouts, views
and every other step are unchanged by it.
A clean run of f5cf064 then closed the release: both levels ``SIGNOFF
PASS`` with ``--release``, and all 49 steps passed in 105 min. Its layouts are the same files as b4a9674's, and its
figures are those below. Its step table, in part::

   signoff-slice                pass          470  SIGNOFF PASS ack_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff-top                  pass         1266  SIGNOFF PASS ack_engine: 31 passed; not applicable: antenna, rebuilt, faults
   flat-timing                  pass          204
   power-modes                  pass          506
   check-spares-slice           pass            7
   check-spares-top             pass           10
   check-spare-fit              pass            6
   handoff-readback             pass          964
   handoff-readback-selftest    pass          111
   handoff-readback-slice-selftest pass           72


Not run, or not judged
^^^^^^^^^^^^^^^^^^^^^^

* The BIST write proof of release 1.1 is not run, as in release 1.2: the
  testbench plants the fault that it stood in for.
* No metal-only change has used a spare yet, so the rule that holds a used
  spare to its change's netlist, and a ``[frozen]`` table with
  ``base_layers``, wait for the next change. The spare checks only exempt a
  used spare from the tie and open rules.
* The full adder split searches the ports' worst setup paths; adders on
  their hold paths are not split, and only the model read-back would find
  one there (it found none).
* The detour figures model the extra wire as M5 with no vias or coupling,
  spliced at a stage's load pin.
* The top flow's hold buffers on ``rx_desc_data`` inputs are sized from
  estimates. Two top builds in a scratch folder and in the work tree
  (hold margins 15 and 20 ps, flow scripts that differed from the final
  ones in three comment lines and that margin) gave one layout, +58.1 ps of
  setup and +5.3 ps of hold at sign-off, different from the final one,
  which three later builds, the release run's among them, reproduced
  exactly. The cause was not found.
* The slice's spare cells take 1.08% of its core, a little over the plan's
  estimate of under 1%.
* CI (``.ci/run`` with an empty ``HOME`` on a clean clone of b4a9674) passed
  9 of 9 steps in 594 s while the release run shared the machine.

