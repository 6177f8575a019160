RTL freeze
==========

The RTL is frozen at commit 8c820d2, the last commit that changed ``rtl/``.
Both levels were taken to GDS from it and signed off as far as the open items
allow. From here on an RTL change needs a reason from a report, a review
finding or a failing test, and is recorded here with that reason.

Frozen outlines, derived in the plan (Floorplan):

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Derivation
   * - ``ack_slice``
     - 0 0 88.020 71.010
     - 0 0 88.020 70.200
     - 88 um wide for 12 um channels on the 100 um pitch; height from
       (1,736.0 + 1,591.7) um\ :sup:`2` at 54%, plus three rows above the
       core for the north pins
   * - ``ack_engine``
     - 0 0 445.068 181.980
     - 2.160 2.160 442.908 179.820
     - height from the upright 2048x39 map; width from the west channel,
       the map, four slices on a 100 um pitch and the east channel

The first change that this rule will admit is already known: the pipeline
model shows that a post written between a connection init's acceptance and
its S2 cycle is discarded (review row P4), so the slice must hold such posts.

Changes after the freeze
------------------------

Each change below had a failing case as its reason, which failed on the RTL
before it and passes after it. Equivalence of both netlists with the RTL,
coverage and mutants were run again after the changes, and both levels were
laid out again from synthesis.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 846977b
     - the slice's post path writes no post from an init's acceptance to the
       end of its S2 cycle
     - review row P4; pipeline model ``pipeline_post_after_init`` and bench
       case ``init_post_race``
   * - 846977b
     - post steering stops its north skid buffer while any slice holds a post
       on a full ring
     - review row F1; bench case ``post_stop``
   * - 8ada778
     - the register block copies the command words as the request rises, and
       ``hresetn`` leaves the copies alone
     - review row F3; bench case ``ahb_reset_mid_command``

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL
     - After the changes
   * - slice, synthesized cells
     - 11,703
     - 11,495
   * - top, synthesized cells
     - 17,573
     - 16,883 (4,792 flops, 105 more)
   * - slice, setup and hold (ps)
     - +49.1, +17.9
     - +85.8, +17.8
   * - top, setup and hold (ps)
     - +74.7, +11.8
     - +101.8, +6.5

The slice's setup gain comes from a repair margin raised from 10 to 40 ps
(run record Slice laid out again after the RTL changes), and the top's hold
loss is traced in run record Closing sign-off from a clean checkout.
