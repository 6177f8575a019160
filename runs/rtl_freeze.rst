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
