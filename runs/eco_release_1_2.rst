Release 1.2 ECO: an init discards the posts made before it
==========================================================

Release 1.2 changes the rule between an init and the posts of its
connection (Interface specification, Connection state) as a functional ECO
on the routed layouts of release 1.1 (plan, Late functional changes). The
figures below come from ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of commit 347d3e4 (run record Release 1.2 sign-off from a clean
checkout), and the release 1.1 figures from that release's closing run.

The patch
---------

``eco/rtl.patch`` changes six files, with 84 lines added and 12 removed.

* ``slice_post_path``: the post buffer's count is now the number of posts
  it keeps. At the edge at which the slice accepts an init, an entry of the
  init's connection that is not written at that edge, and a post of that
  connection pushed at that edge, are not kept. A discarded head is replaced
  as a committed one is. ``commit`` and the ring and word B writes keep
  their logic, since the acceptance reaches only the count, ``post_ready``
  and the head entry's load.
* ``ack_slice``: the acceptance and the connection field of
  ``cfg_init_data`` go to the post path. No port changes.
* ``input_skid_buffer``: items whose key matches a discard leave at that
  edge, the head popped unseen, the second entry given back to the write
  side, the captured item neither stored nor passed on. The ingress ties
  the discard off.
* ``post_steering`` and ``ack_engine``: the slice's acceptance of an init
  (``init_valid`` and the clamped ``cfg_init_ready``) drops a matching post
  register, which then loads as if free, and a matching spare entry, which
  is not moved on, and gives the skid buffer its key.

The base
--------

``make`` rebuilds release 1.1's layouts from the unchanged RTL and flow.
``make base-compare`` builds release commit 4145c66 from an archive in a
folder of its own and compares the two builds with
``scripts/compare_layouts.py`` (every pin, component and net of each routed
DEF, with every wire segment and via) and KLayout's ``strmcmp`` (both GDS
files). Its first run, on commit 418652c::

   PINS: 382 equal, 0 differ, 0 only in the first, 0 only in the second
   COMPONENTS: 33911 equal, 0 differ, 0 only in the first, 0 only in the second
   SPECIALNETS: 2 equal, 0 differ, 0 only in the first, 0 only in the second
   NETS: 16490 equal, 0 differ, 0 only in the first, 0 only in the second
   layouts EQUAL
   PINS: 616 equal, 0 differ, 0 only in the first, 0 only in the second
   COMPONENTS: 180724 equal, 0 differ, 0 only in the first, 0 only in the second
   SPECIALNETS: 6 equal, 0 differ, 0 only in the first, 0 only in the second
   NETS: 24110 equal, 0 differ, 0 only in the first, 0 only in the second
   layouts EQUAL
   base equals release 1.1 (4145c66): both levels, cells, nets, wires and GDS

``make test-compare-layouts`` shows the comparison failing on a copy with
one cell moved by a site, one with a wire segment moved by a track, and one
with a connection moved to another pin.

The testbench on both RTLs
--------------------------

The patched testbench's new cases, each run alone, on release 1.1's RTL
(``make eco-sim-base``)::

   FAIL  test=f2_stale_read      BENCH FAIL at 909.353 ns (cycle 819): retransmit request mismatch on slice 0
   FAIL  test=init_edge_divide   BENCH FAIL at 1417.080 ns (cycle 1275): acceptance edge of connection 21: ACK 100202: slice 0 still owes 3 CQEs ...
   FAIL  test=init_stale_places  BENCH FAIL at 2950.260 ns (cycle 2655): 6 stale posts of 26 held in place: ACK 200000 at the last kept post ...
   FAIL  test=init_neighbours    BENCH FAIL at 1548.178 ns (cycle 1393): neighbours of 33 in flow: ACK 400000 at the last kept post ...
   FAIL  test=discard_counts     BENCH FAIL at 2471.237 ns (cycle 2224): check failed: post on the full ring of 2f: CNT_POST_BLOCKED +214 over 200 cycles ...
   FAIL  test=init_hreset        BENCH FAIL at 3062.471 ns (cycle 2756): INIT_CMD of 32 cut short by hresetn: ACK 300000 at the last kept post ...
   0 passed, 6 failed

and on the patched RTL (``make eco-sim``) all six pass, as do the twelve
runs of sign-off. The eight parts of ``init_stale_places`` also fail one by
one on release 1.1's RTL (``+part=N``). On release 1.1's RTL the twelve
runs give 10 passed and 2 failed (``test=ahb_reset``, ``test=review``).

Changed endpoints and cells
---------------------------

=============================== ================== ==================
Figure                          ``ack_slice_eco``  ``ack_engine_eco``
=============================== ================== ==================
endpoints compared              7,113              11,156
endpoints changed               8                  293
cells added                     59                 501
cells removed                   7                  79
cells resized                   0                  0
cells moved                     0                  0
nets rerouted                   125                1,376
=============================== ================== ==================

In the slice the changed endpoints are the D inputs of ``u_post.held[1:0]``
and ``u_post.post_ready`` and the enables of the five inferred clock gates
of the head entry (``clockgate$_106`` to ``_110``). The ring write enables,
``u_state_hi``'s write and every SRAM clock gate's enable proved unchanged.
The 59 added cells are 40 copied from the new netlist, 17 buffers and 2 hold
buffers of the repair. The 7 removed cells are the old count adder and
enable gates.

In the top the changed endpoints are the D inputs of the four post
registers (70 bits each), their full and spare flags, and the skid
buffer's count, pointers and ready. The patch copied 175 cells, of which
repair rebuilt some, and rewired 281 AO332 multiplexers of the layout in
place, whose select trees changed. The removed cells are the old select
trees with their repair buffers, and the full adder that the top's stage
split (below).

No start cell moved or changed size at either level, no register or clock
gate was added, and every clock pin hangs under the gate that clocks it in
the resynthesized netlist (``make check-eco-clock-gates-slice``,
``check-eco-clock-gates-top``). The slice's LEF is release 1.1's.

.. image:: ../doc/img/ack_slice_eco_region.png
   :width: 45%
.. image:: ../doc/img/ack_slice_eco.png
   :width: 45%

The slice's ECO region, 25.3 to 43.7 um by 48.3 to 65.9 um, with the added
cells highlighted, beside the whole routed slice.

.. image:: ../doc/img/ack_engine_eco_region.png
   :width: 90%
.. image:: ../doc/img/ack_engine_eco.png
   :width: 60%

The top's ECO region, with the added cells highlighted, beside the whole
routed top. The post registers stand above each slice along the spine, so
the region spans the four slices.

Timing before and after
-----------------------

Sign-off's worst slacks, release 1.1's closing run against release 1.2's,
in ps (shift has a 10 ns period, so its setup is not shown):

============ ===================== ===================== =====================
Level        func setup SS         func hold FF          hold SS, every mode
============ ===================== ===================== =====================
slice        +65.5, +65.5          +18.4, +18.3          +50.1, +51.2
top          +88.6, +88.6          +10.2, +10.3          +36.1, +36.2
============ ===================== ===================== =====================

Setup at FF is +356.1 ps in the slice and +229.6 ps in the top (release
1.1: +356.3 and +229.7), and sleep's setup and every mode's hold at FF
equal func's. Flat timing across the hierarchy (``make flat-timing``) gives +65.5 ps of
setup at SS and +10.3 ps of hold at FF (release 1.1: +65.5 and +10.8 ps).
The new path from the top's ``init_data`` register into a slice's post
count is the worst one into a slice at SS, with 139.5 ps of setup slack
(``u_command.init_data[28]`` to ``u_slice3/u_post.held[0]``).

The worst paths of both levels are those of release 1.1 (the slice's S2
state loop) and do not touch the patch. In a timing session on the slice's
sign-off run (its layout, SPEF and SS libraries, with the slice's
functional constraints), the slice's
``cfg_init_*`` inputs reach only registers and the head entry's gate
enables, with 352 ps of setup slack at SS. The enables of the ring write
gates keep 217 ps or more and ``u_state_hi``'s gate 196.3 ps (release 1.1:
195.4 ps), which ``make sram-clocks`` also gives. The slice's own timing views grew at ``cfg_init_data[29:24]``
and ``post_data[69:64]`` (setup from about 130 to 350 ps and from 170 to
390 ps), and release 1.1's top timed against them keeps only 6 ps at
``u_slice3/cfg_init_data[28]``, so the top's stage also opened the 19 cells
and nets in front of any slice input under 60 ps to repair. None of them
was resized or moved, and those inputs keep 151 ps.

The top's timing model
----------------------

The top's Liberty model, now written from sign-off's parasitics, read
18.8 ps optimistic for the setup of a rising ``cqe_ready`` at the slow
corner on release 1.1's layouts. The layout tool's model writer leaves out
the full adder's arc from ``CON`` to ``SN``, which lay on that port's worst
path (into ``u_completion.u_output.spare_count[0]`` through the adder
``_27757_``). The top's patch stage now times the worst rising and falling
setup path of every input port and splits each full adder whose ``CON`` to
``SN`` arc lies on one into XOR2, XNOR2, MAJ and INV cells at its place.
One adder was split, and the model then matches flat timing at
``cqe_ready`` within 0.1 ps at every corner (``make handoff-readback``: every port within 1.6 ps at every corner).

What failed or went unchecked
-----------------------------

* The slice's ECO layout failed the floorplan check of release 1.1 in a
  first run of the steps, because that check, written for the placed
  layout, held the clock tree's and repair's cells in the macro halos of
  the final layout (19 cells, the same as on release 1.1's final layout).
  On an ECO layout it now holds only the added cells to the halos, and is
  seen to reject an added cell in a halo (``make
  test-check-floorplan-added``).
* The BIST write proof of release 1.1 failed on the patched testbench, as
  it must: its rule that no fault appears during a BIST pass is what the new
  BIST case breaks. Ring bank 3's inverted BIST write enable is now caught
  by the mutants check, and the proof is not run on the ECO.
* A first whole sign-off run of the top read a ``[frozen]`` exception for
  the full adder before the adder had been split, and failed on that item
  alone. The clean run passes it.
* The top's timing model read 18.8 ps optimistic at ``cqe_ready`` before
  the adder was split (above).
* The fault of review row H2, a patch that leaves the five clock-gate
  enables of the slice's head entry on their old logic, was built by hand
  once on the slice's ECO database and proved different from the patched
  RTL by eqcheck (``NOT-EQUIVALENT``, exit 1). It is not a make target.
* The patch adds no flip-flop, so the stage's path for new scan flip-flops
  (stitching into a chain) has not run on a real case; the stage stops with
  an error if a register appears in the new netlist that the layout lacks.
* The top is resynthesized against the ECO slice's slow view, where release
  1.1's top was synthesized with the slice as a black box with ports only.
  Only the changed endpoints' cones are taken from it.
* One of the top's 15,663 compare points of sign-off's ``rtl`` check
  (``u_command.map_command_word[38]``, which the ECO does not touch) rests
  on 20,000 random cycles, as a note of the check says; eqcheck proves the
  whole top equal to the patched RTL.
