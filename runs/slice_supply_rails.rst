Slice detailed route: rails against the macros
==============================================

The first detailed route of the slice closed its signal nets (0 violations
after the fifth round), but the final check of the router then found 1,920
violations, all between the M1 and M2 supply rails and the obstructions of
the six SRAMs.

::

   [INFO DRT-0199]   Number of violations = 1920.
   [WARNING DRT-9910] 1920 violations are left after 6 rounds; this layout does not close.

.. list-table::
   :header-rows: 1

   * - Kind
     - Count
   * - Short (rail into the macro, M2)
     - 1,000
   * - Metal spacing (M1, M2)
     - 916
   * - End-of-line keep-out (M2)
     - 4

The rows ran right up to the macro sides (no horizontal halo), so that hold
buffers could stand at the SRAM pins. A row starts on the next whole site,
which left the rails 10 nm from the state macros, and where a macro edge
falls on a site the rail ended 1 nm inside the ring bank's obstruction:

::

   violation type: Metal Spacing
       srcs: net:VSS inst:u_state_hi.u_macro
       bbox = (8.3600, 0.0000) - (8.3700, 0.0090) on Layer M1
   violation type: Short
       srcs: net:VSS inst:u_ring2.u_macro
       bbox = (46.3850, 0.0000) - (46.3870, 0.0090) on Layer M2

The rows now stop two sites (108 nm) from every macro side
(``row_halo_x`` in the slice settings). The next run routed with no
violations. The rows lose 0.1 um at each macro side, which costs no
hold buffer room.

Figures of the failing run (first netlist, 12,267 cells synthesized):
global route setup slack +15.4 ps at SS, hold +20.0 ps at FF, one gcell
edge over its adjusted capacity, 17,739 cells.
