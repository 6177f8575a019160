Slice detailed route: ring bank pin access
==========================================

A new netlist (2,928 flip-flops against 2,996 before) narrowed the die from
79.758 to 79.542 um, which moved the east ring banks from x = 71.388 to
71.172 um. The detailed router then did not close:

::

   [INFO DRT-0199]   Number of violations = 306.
   [WARNING DRT-9910] 306 violations are left after 6 rounds; this layout does not close.
   violation type: Lef58EolKeepOut
       srcs: net:_02932_ net:VDD
       bbox = (71.2200, 0.4800) - (71.2560, 0.4800) on Layer M4

Almost all markers lay on M4 along the pin edge of ``u_ring1`` and
``u_ring3``. Their pins are 24 nm squares at the macro edge, and the
macro's own M4 supply rails begin 48 nm inside it. The router enters a pin
from an M5 track (48 nm pitch, 12 nm offset). At 71.172 um the nearest
tracks pass along the pin's inner side, so each entry ended next to a
supply rail of the macro. At 70.956 and 71.388 um, where the earlier runs
were clean, a track passes the pin's outer edge.

Macro x positions are now snapped to 432 nm, the least common multiple of
the site width (54 nm) and the M5 pitch. An R0 macro stands at a multiple
of 432 nm, with a track through the middle of its pins, and an MY macro
162 nm further on, with one 2 nm from the middle.

.. list-table::
   :header-rows: 1

   * - Same netlist
     - Router violations
     - Setup slack, SS (ps)
     - Hold slack, FF (ps)
   * - East banks at 71.172 um
     - 306
     - not extracted (the layout had shorts)
     - not extracted
   * - East banks at 70.848 um
     - 0
     - +31.4
     - +18.8

A third netlist (11,709 cells) came with a wider outline (88.02 um, the
least width that keeps the top's channels at 12 um), and the east banks at
79.488 um, a multiple of 432 nm with a track through the middle of their
pins, failed the same way:

::

   [INFO DRT-0199]   Number of violations = 674.
   violation type: Lef58EolKeepOut
       srcs: net:_02805_ net:VDD
       bbox = (79.5360, 0.4800) - (79.5610, 0.4800) on Layer M4

The earlier clean runs had their R0 banks at 70.956 and 71.388 um, 108 nm
past a multiple of 432 nm, where a track passes the outer edge of the pins.
R0 banks now stand there. On the third netlist they came to 79.596 um and
the route closed (246 violations after the first rounds, none at the end).

.. list-table::
   :header-rows: 1

   * - East banks (R0)
     - M5 track at the pins
     - Router violations
   * - 70.956 um
     - outer edge
     - 0
   * - 71.388 um
     - outer edge
     - 0
   * - 71.172 um
     - inner edge
     - 306
   * - 70.848 um
     - middle
     - 0
   * - 79.488 um
     - middle
     - 674
   * - 79.596 um
     - outer edge
     - 0
