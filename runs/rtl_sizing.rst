Retirement width at the first synthesis
=======================================

The slice was synthesized at each retirement width that the specification
accepts, from the same RTL, at the slow corner with the project's synthesis
settings (``make synth-slice`` in a copy of the tree with ``RETIRE_WIDTH``
changed in ``ack_pkg``). The figures are the synthesized netlist's, before
scan, placement and hold repair.

.. list-table::
   :header-rows: 1

   * - ``RETIRE_WIDTH``
     - Cells
     - Flip-flops
     - Cell area (um\ :sup:`2`)
     - Setup slack, func (ps)
   * - 2
     - 11,288
     - 2,632
     - 1,648.5
     - +14.7
   * - 3
     - 11,706
     - 2,780
     - 1,736.1
     - +46.5
   * - 4
     - 12,311
     - 2,928
     - 1,822.4
     - +37.3

The specification estimates the slice at 26,000 cells. Every accepted width
comes out far below it, so the width is set to 4, the nearest, which is also
the plan's width and the one that sustains one four-WQE ACK a cycle. The
slice is about 53% of its estimate. Of the plan's estimate, about 2,700 cells
were hold buffers, which come only after the clock tree; the rest of the gap
is in the estimate itself. No logic is added to close it. The top
synthesized at 17,359 cells against its estimate of 17,000.

Setup slack is with ideal clocks and no wire, so it only ranks the widths.
