Top: clock tree with the slices behind their clock gates
========================================================

Cause
-----

Each slice's clock pin hangs on an always-on clock gate
(``u_slice_clock_gate0`` to ``3``), and the slice's own tree clocks its
flops 135 to 215 ps (slow corner) after that pin, as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of its timing
views state. A top tree that ignores this clocks the slices' flops late
against the top's, which costs hold buffers at every slice input. The tree
builder also puts every block on a macro tree of its own, balanced apart
from the registers, so the three SRAMs would be clocked early.

Fix
---

The SRAMs' clock pins are taken off before the tree is built and hung on a
buffer beside the nearest leaf of the register tree afterwards. The slices
stay on their gates, and the tree builder reads their insertion delay from
the views. The stage reports the balance for each slice: the arrival at the
output of the cell that drives the slice's pin, plus the middle of the
view's two clock tree paths, against the mean arrival at the top's
registers.

The first views of the slice, written from its database after the clock
tree, gave clock tree paths of 140 to 352 ps, the longest through its
SRAMs. The top tree then waited for the slowest path and the top's
registers came 477 ps after the port. The views of the routed slice, whose
SRAMs hang on its register tree, give 135 to 215 ps:

::

  == slice clock balance, ps, mean of early and late
  slow: top registers 374.5, u_slice0 191.0 + 168.6 = -14.9, u_slice1 192.6 + 165.2 = -16.6, u_slice2 189.4 + 163.3 = -21.8, u_slice3 190.7 + 168.6 = -15.1
  fast: top registers 222.1, u_slice0 108.4 + 98.0 = -15.6, u_slice1 110.2 + 96.3 = -15.6, u_slice2 115.1 + 95.2 = -11.8, u_slice3 115.6 + 98.0 = -8.4

======================================= =============== ===============
Slice views                             first (CTS)     routed slice
======================================= =============== ===============
clock tree paths of the view, slow, ps  140 to 352      135 to 215
top registers, mean arrival, slow, ps   477             374
slice flops against the top, slow, ps   -44 to -51      -15 to -22
cells after the stage                   24,999          21,981
setup / hold after repair, ps           +1.7 / +15.0    +21.4 / +15.0
======================================= =============== ===============

Both runs placed the slices with the 88.0 um stand-in outline. With the
slice's own views at its 88.02 um outline, whose clock tree paths run 125
to 212 ps, the tree left the slices' flops 23 to 31 ps ahead at the slow
corner and 17 to 22 ps ahead at the fast one::

  slow: top registers 379.7, u_slice0 198.8 + 157.6 = -23.4, u_slice1 196.7 + 158.6 = -24.3, u_slice2 190.8 + 157.7 = -31.2, u_slice3 194.6 + 161.9 = -23.2

Flops of the slices a little ahead of the top's mean help hold into the
slices, and the stage ends with the fast corner's hold at the 15 ps margin.
The clock gates' enables see the whole top tree as skew: 305 ps of setup
skew from ``u_sequencer.slice_clock_enable`` to the gate, which the
enable's path has to leave room for.

Remaining
---------

The upper staging SRAM's nearest leaf stood 46 um away, and its clock came
80 ps after the registers' mean through a BUFx6f on that long wire::

  109.02  452.19 ^ u_cqe_stage_hi_u_macro_clock_buffer/Y (BUFx6f_ASAP7_75t_L)

With a BUFx12f in its place the stage takes 75 ps, and sign-off's timing
passes with the SRAM so clocked.
