Slice laid out again after the RTL changes
==========================================

The post path now waits while an init is inside the slice (review row P4),
so the slice was synthesized and laid out again from the floorplan. The
first layout came out 0.54 um lower than the frozen outline, and its setup
margin fell by half. Both causes were in the flow.

Outline
-------

The floorplan script derived the die from the synthesized netlist each time.
The new netlist has 1,716.8 um\ :sup:`2` of cells against 1,736.0 at the
freeze, so the derivation gave 88.02 x 70.47 um instead of the frozen
88.02 x 71.01 um, and sign-off's area goal, which only bounds the area from
above, did not notice. The top's views then carried the lower slice.

The outline is now a setting (``frozen_outline``). The derivation still runs,
as a check that the netlist fits the frozen outline at 54%: it gives
88.02 x 70.47 um, so it fits. The floorplan check compares the die with the
frozen outline, and a new faulty copy (``short_die``, 0.54 um lower) is
rejected by it::

   pass: wide_die rejected by outline
   pass: short_die rejected by outline
   9 passed, 0 failed

Setup margin
------------

On the frozen outline the flow reported +20.3 ps of setup at the slow corner,
on a path from the pipeline's pending register through the retirement count
to a ring occupancy register. Setup repair aimed at 10 ps past zero, and
routing took the rest. Repair now aims at 40 ps. The stages after the
floorplan also depend on the settings and constraints now; before, a change
of the margin redid nothing.

.. list-table::
   :header-rows: 1

   * - Layout
     - Die (um)
     - Placed cells
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Source
   * - frozen RTL
     - 88.02 x 71.01
     - 15,684
     - +49.1
     - +17.9
     - ``ack_slice_full``
   * - new RTL, derived outline
     - 88.02 x 70.47
     - 15,354
     - +54.3
     - +14.1
     - ``--only logic,layout,decks,timing,goals``
   * - new RTL, frozen outline, repair to 10 ps
     - 88.02 x 71.01
     - 15,393
     - +20.3
     - +18.1
     - flow report
   * - new RTL, frozen outline, repair to 40 ps
     - 88.02 x 71.01
     - 15,756
     - +85.8
     - +17.8
     - ``ack_slice_head``

Whole run
---------

``ack_slice_head`` is a whole run of the last layout with the bench of that
commit (before the new directed cases). Every check passed but ``record``,
because setup moved from the recorded +49.1 ps to +85.8 ps::

   PASS  slack        54 of 54 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  record       17 of 18 items passed
           fail setup_slack_ns: 0.085802, recorded as 0.049103 (within 0.0222)

Power over the workload window is 47.83 mW and the drop 0.548% of the
0.7% share, both as before. The lock check did not apply in that copy of
the tree. The recorded figures are renewed by the next whole run.

Recorded run
------------

``ack_slice_record``, a whole run with ``--record`` on the committed bench
with its planted memory faults, passed 27 checks and failed ``gatesim`` in
the ``test=bist`` run on both netlists::

   fail synth/test=bist,...: fails from seed1, seed2, seed3, ones: BENCH FAIL at
   110737.237 ns (cycle 99673): slice 1 BIST passed with a planted fault in one
   of its macros: BIST_STATUS 0000011f

Sign-off flattens the slice for its gate-level runs and renames
``u_state_lo.u_macro`` to ``u_u_state_lo.u_macro``, so the macro models did
not take the faults named for ``u_slice1.u_state_lo`` and ``u_ring3``. The
models now leave out every ``u_`` that starts a name component before they
compare, and ``--only gatesim`` then passed 24 of 24. The run's figures went
into ``runs/signoff.csv``.
