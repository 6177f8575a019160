Slice IR drop at the SRAMs
==========================

The slice's configuration cannot run its workload yet (the engine
testbench needs a model of the QPN map, see the sign-off record), so power
and IR were judged with a scratch copy of the configuration that adds that
model, on layouts built in scratch folders. The workload gives 46.1 mW, of
which 43.1 mW is in the six SRAMs (about 6.7 mW for each state macro and
7.4 mW for each ring bank, from their Liberty views and the specification's
per-macro figures). The limit is 0.7% of 0.7 V, 4.9 mV on each net.

The first grid (M5 every 2.7 um, M6 and M7 every 5.4 um, M4-M5 vias alone
at the macros) failed:

::

   FAIL  ir           0 of 2 items passed, 336 s
       fail drop/VDD: 1.3263 % (at most 0.7), 9.28 mV at u_state_hi.u_macro (4.18, 13.92)
       fail drop/VSS: 0.77743 % (at most 0.7), 5.44 mV at u_state_hi.u_macro (4.18, 13.92)

Over each state macro VDD had one M7 strap and 5 M6-M7 vias, 15 M5-M6 vias
and 36 M4-M5 vias, all carrying the macro's 9.6 mA. The ring banks reached
4.74 mV (VDD) and 4.86 mV (VSS), just inside the limit.

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst VDD drop
     - Worst VSS drop
     - Route
   * - first grid
     - 1.33% (state)
     - 0.78% (state)
     - clean
   * - M6 every 2.7 um over every SRAM
     - 0.99% (state)
     - 0.55% (ring)
     - clean
   * - also M5 every 1.35 um over every SRAM
     - not run
     - not run
     - 625 violations at the R0 ring pins
   * - M5 and M6 every 1.35 um over the state macros, M6 every 2.7 um over the
       ring banks
     - not run
     - not run
     - global route overflowed over the west ring banks
   * - M5 and M6 every 1.35 um over the state macros, core M7 every 2.7 um
     - 0.49% (ring)
     - 0.58% (ring)
     - clean

M6 is the only layer on which wires cross a ring bank, so the banks keep the
core straps and gain from the denser M7 alone, which carries no signals. The
state macros stand at the west edge, where nothing needs to cross them on
M6. The last grid is the flow's grid. The top sees twice as many M7 supply
pins on the slice.

::

   PASS  ir           2 of 2 items passed, 218 s
       note: static, with ideal supplies: VDD over its 28 pin shapes on M7; VSS over its 28 pin shapes on M7
   figures: power_mw=46.072 ir_drop_pct=0.576 ir_drop_mv=4.032

The first whole sign-off run on that grid then failed DRC in two rules that
stock blocks never break:

::

   fail rule/M7.W.2: 2 of 'Max. horizontal width of M7 : 640nm' at (77.17, 39.83) in ack_slice, (78.58, 39.83) in ack_slice
   fail rule/V6.S.1-2-3: 16 of 'Min. spacing between V6 : 45nm' at (8.52, 53.73) in ack_slice, (8.59, 53.73) in ack_slice, ...

Snapped to the M7 tracks, the last strap of each net came out 0.99 um wide,
and one VDD strap lay across the state macros' east edge (8.36 um), where
the M6-M7 vias of the macro grid and of the core grid met on it. The M7
straps are now placed off the tracks (M7 carries no signals) with an offset
of 0.95 um, which leaves 0.39 um between the nearest strap and that edge.
DRC then passed on two draws of windows (the default and ``--seed 7``), and
IR passed at 0.584% (4.09 mV), with 29 VDD and 30 VSS pin shapes on M7.

The same grid moved the global route's congestion, and two edges at the
mouth between two ring banks stayed over capacity. The share of tracks held
back below M6 went from 0.25 to 0.20, and the route then ended with none.
The SRAM power is what their views state, so these drops are estimates.

On the netlist that went to the last whole run (die 88.02 x 71.01 um, 32
VDD and 33 VSS pin shapes on M7) IR passed at 0.54% (3.79 mV), with 45.9 mW.
