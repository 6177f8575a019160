Release 1.4: three RTL faults mended and hresetn timed in hclk
==============================================================

Release 1.4 mends three faults of release 1.3's RTL and times ``hresetn``
as an ``hclk`` input (design review rows J1 to J4). Release 1.3's sources
stay as they are: the RTL and bench changes are ``patches/rtl.patch`` and
``patches/tb.patch``, applied by ``make`` to a copy in ``build/src`` that
the design files name, and the three new bench cases are files of their own
in ``tests/cases``. Both levels are laid out again from the patched sources.
The figures below come from ``make signoff SIGNOFF_FLAGS=--release`` on a
clean checkout of commit 6b8a5c1, in a build folder that started empty,
and release 1.3's from its closing run (run record Release 1.3).

A new layout, not a metal-only change
-------------------------------------

Release 1.3's spare cells were placed for metal-only fixes of the size of
release 1.2's slice change. This change was laid out again instead:

* The top gains eight registers, the kept BIST results. From spares they
  would be the only flip-flops of the top outside the scan chains.
* The slice's mend holds its acceptance low for one more cycle. Synthesis
  had shared the acceptance enable with the walker's own signals across
  the pipeline and the post path (the walker's active flag alone drives
  more than thirty gates), so a metal-only change would have to find and
  rebuild each gate that uses it.
* ``hresetn`` now has a hold check into about 300 register-block
  flip-flops, whose repair in metal alone could use only spare buffers.

No metal-only change was tried, so the spares are still unused, and the
``base_layers`` table of ``[frozen]`` still waits for a change that uses
them. The frozen tables keep release 1.3's outline, pins, pin order and
ports at both levels.

The faults and their cases
--------------------------

Each case runs inside the run whose purpose it shares and alone as
``test=NAME``. ``make sim-cases-base`` builds the patched bench on release
1.3's RTL and requires each case to fail there::

   FAIL  test=init_during_bist    BENCH FAIL at 9085.237 ns (cycle 8178): INIT_CMD of 5d at 35ed01, 10 cycles into the BIST of slice 1: no CQE for the ACK at 35ed01 600 cycles after the run; CNT_DESC_DROPPED 1, expected 0
   FAIL  test=bist_status_power_cycle   BENCH FAIL at 7923.237 ns (cycle 7132): BIST_STATUS 00000000 with the slices off, sleep requested after the run of slice 0, expected 00000002
   FAIL  test=core_reset_answer   BENCH FAIL at 4203.237 ns (cycle 3783): rst_n 7.5 ns after the address phase of a CNT_DESC read: OKAY with 00000000, expected ERROR or OKAY with 00000006
   every new case fails on release 1.3's sources

On the patched sources all twelve runs pass (``make sim``, 12 passed,
0 failed), and the sweep of ``core_reset_answer`` prints::

   rst_n across a CNT_DESC read, 29 points: 15 ERROR, 14 OKAY with the count
   rst_n across a MAP_CMD read, 33 points: 17 ERROR, 16 OKAY with the entry
   rst_n across a refused wake request, 33 points: all ERROR

On release 1.3's RTL, with a copy of the case that counts rather than
stops, 8 of 29, 8 of 33 and 7 of 33 points answered wrongly. On release
1.3's RTL ``test=bist`` stops at its power-cycle check, before its two new
cases; copies of the run without that check showed both new cases failing
there too.

* J1, INIT_CMD during a slice BIST. The slice's BIST counted as busy only
  while its state was not idle, and the walker that clears the connections
  starts from the BIST's ``finished`` pulse one cycle later. In that cycle
  ``accept_enable`` was high, so a waiting init was accepted and then
  cleared. ``busy`` now includes ``finished``, which also keeps
  descriptors, posts and the slice's idle flag out of that cycle.
* J2, ``BIST_STATUS`` over a power cycle. The slices' done and failed bits
  were read straight through the clamps. The command unit now keeps them:
  each kept bit follows its slice's from the first start sent while the
  clamps are open, and holds from the clamps' closing until the next start.
  The slice clears its own bits two cycles after the start is sent, so the
  kept bits read the old result for three cycles after the command is
  taken. No register read can come that soon, because the next access
  needs a full handshake through both synchronizers.
* J3, a core reset during a core access's wait states. The four response
  words were cleared at the first edge of the reset while the acknowledge
  could already be in the ``hclk`` side's synchronizer. They now keep their
  values through the reset, as the crossing's declaration (held stable
  until the request falls) assumed.
* J4, ``hresetn``. See the next section.

hresetn as an hclk input
------------------------

``hresetn`` gets the AHB-Lite budget of an ``hclk`` input in func and sleep
(``port_budget`` at 50%, input delay 0 to 1,000 ps, hold checked), the
lock's limits of ``ack_engine`` hold it to the same budget, and synthesis no
longer treats it as asynchronous. Its crossing into ``clk_core`` keeps its
bound of one ``hclk`` period with no hold check, now named by the
synchronizer's pin. At synthesis the one gate from ``hresetn`` to each of
``ahb_hreadyout`` and ``ahb_hresp`` missed by 74 ps, since both ends had
half the period outside::

   Endpoint ahb_hresp, slack -74.0161
   Startpoint hresetn, rising edge of hclk
    1000.0000  1000.0000   input delay and latency
      30.0629  1041.0161 ^ _17799_/B -> Y (AND2x2_ASAP7_75t_SL) ahb_hresp

The assertion is asynchronous, and the release changes neither port,
because the registers behind them hold their reset values (1 and 0) from
the first ``hclk`` edge of the reset. Those two paths lose their setup
check only; the project's exception coverage refuses a false path on both
checks, and their hold check passes. The bench checks both ports 50 ps
after every release once its AHB checks are armed.

Sign-off's timing of the top, func, from ``hresetn``:

===================================== ========== ==========
Check                                 SS         FF
===================================== ========== ==========
setup, worst into the register block  +631.5 ps  +796.5 ps
hold, worst                           +56.3 ps   +23.5 ps
===================================== ========== ==========

Sign-off's checks of release 1.3's top under this release's limits
(``sdc``, ``constrained``, ``slack``) also pass: its
``set_max_delay -ignore_clock_latency`` from ``hresetn`` takes precedence
over the budget, and no check of the command judges that. The weaker
constraint is therefore shown by the constraints themselves, not by a
failing sign-off check.

Layout and closure
------------------

Both flows run as in release 1.3 but for three changes.

* The slice's first global route left one M6 edge above ring bank 2 over
  its adjusted capacity by one track, the track itself free: the read data
  of the west ring banks crosses them to the completion queue on M6 alone.
  More router rounds and routability-driven placement left it in place; M6
  now keeps no reserve, since its straps are already out of its capacity
  and no cell pin lies on it. The stage's stop rule lets a single edge over
  by one track go on to detailed routing; the final slice's global route
  had no edge over.
* The first legalization after global placement moves some cells by up to
  about 20 um (the top's reported 431 um of maximum displacement, as in
  release 1.3). With the patched netlist that left six top cells 20.4 to
  33.9 um and one slice cell 22.5 um from every spare group. Both spare
  stages now legalize first and choose the groups for the legal places.
* Repair still moved a slice clock gate of the top by 15 um and added a
  gate away from its neighbours (24.7 and 21.7 um). After the repairs of
  the placement, clock-tree and global-route stages, a logic cell beyond
  19 um of every group is moved toward the nearest group, just inside 18.5
  um, and legalized again. In the top it moved those two cells by 6.3 and
  3.3 um in the placement stage; nothing else moved at either level. Points
  at 10 um instead of 12 um in the top gave 111 groups and left ten clamp
  gates out of reach, so that trial was dropped.

Sign-off's figures of the final layouts against release 1.3's closing run:

=================================== ===================== =====================
Figure                              ``ack_slice`` 1.4     ``ack_engine`` 1.4
                                    (1.3)                 (1.3)
=================================== ===================== =====================
setup, SS                           +69.2 ps (+70.9)      +65.9 ps (+59.5)
hold, FF                            +17.8 ps (+18.2)      +11.3 ps (+13.1)
flat, setup at SS and hold at FF                          +65.9 and +11.4 ps
                                                          (+59.6 and +13.1)
cells, synthesized                  11,610 (11,552)       17,210 (17,269)
cells, placed                       16,447 (16,280)       25,849 (25,290)
spare groups and clusters           18 and 6 (19 and 6)   82 and 3 (89 and 3)
spare and tie cells                 492 (517)             2,071 (2,246)
worst reach                         18.58 um (18.50)      18.74 um (18.76)
power, workload window              27.66 mW (27.62)      135.19 mW (135.01)
static drop                         0.358% (0.289%)       VSS 0.903% (0.901%)
=================================== ===================== =====================

The top's worst setup path is again an ``rx_desc_data`` input, and its
worst hold path a ``wqe_post_data`` input at FF. The slice's drop rose at a
clock leaf buffer beside ring bank 0, inside its 0.6% bar. The fit check
still finds release 1.2's slice change in 109 of the free spares within
reach of the post path, with 83 left over. The 40 um detour through a spare
measures a median 51.5 ps (slice) and 52.4 ps (top) at SS through the x2
buffer, and 61 ps at x1.

What failed or went unchecked
-----------------------------

In the work tree, before the final layouts, the first false path from
``hresetn`` to the two ports removed both checks and failed the project's
exception coverage in func, shift, sleep and the flow's constraints ("a
false path on both checks leaves no path to count"), and the spare reach
checks failed on six top cells and one slice cell. Both are mended as
described above. A sign-off run of the top in the work tree failed
``levels`` and ``record``, because the slice's run stood in another folder
and the slices' power was then left out (24.56 mW); with the slice's run in
its place both passed at 135.19 mW.

The release run
^^^^^^^^^^^^^^^

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of 6b8a5c1, with
an empty build folder, ran all 50 steps in 90 min (5,425 s) while CI and
other runs shared the machine, and every step passed. Its slice and top
layouts are the same files, DEF for DEF, as those of the work tree. Its
step table, in part (seconds)::

   build-slice                  pass      70
   build-top                    pass     213
   release-1-3                  pass     282
   signoff-slice                pass     444  SIGNOFF PASS ack_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff-top                  pass    1057  SIGNOFF PASS ack_engine: 31 passed; not applicable: antenna, rebuilt, faults
   flat-timing                  pass     195
   power-modes                  pass     389
   sim-cases-base               pass      42
   bist-faults-gate             pass     603
   exception-coverage           pass      31
   check-spares-slice           pass       8
   check-spares-top             pass      10
   check-spare-fit              pass       7
   handoff-readback             pass     603

The step ``sim-cases-base`` is new: it builds the patched bench on release
1.3's RTL and fails unless each of the three new cases fails there.

CI (``.ci/run`` with an empty ``HOME`` on a clean clone of 6b8a5c1) passed
11 of 11 steps in 650 s while the release run shared the machine; its new
steps make the patched sources and run ``sim-cases-base``.

Not run, or not judged
^^^^^^^^^^^^^^^^^^^^^^

* The BIST write proof of release 1.1 is not run, as in releases 1.2 and
  1.3.
* No spare is used, so a used spare's rule and ``base_layers`` wait for a
  metal-only change.
* The kept BIST bits read the old result for three cycles after a start;
  that no register read can fall inside them rests on the handshake's
  length, not on a check.
* Whether ``rst_n`` clears ``BIST_STATUS`` is not checked by the bench.
