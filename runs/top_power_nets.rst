Top: four switched nets and the drop on each supply
===================================================

Cause
-----

The switched rail was one net, ``VDD_SW``, laid as four islands that the
top's grid keeps apart, one over each slice. The grid check of sign-off
wants every supply net in one piece, and a net in four pieces fails it
(PSM-0069). Each island must also be fed only from the bumps over its own
slice.

Fix
---

The rail is four nets, ``VDD_SW0`` to ``VDD_SW3``. Slice k's VDD pins and
the M8 and M9 straps over it are on ``VDD_SWk``, and the package joins the
four. The bump map generator names each bump over a slice after that
slice's net. The feed points for sign-off (``make top-bump-sources``) are
read from the committed bump map, from which the grid's bump pins are made.

The bump map was first written from a floorplan with an 88.0 x 72.09 um
stand-in abstract, and written again once the slice's own views had their
88.02 x 71.01 um outline. Each slice lies under two bumps of its own net and
two of VSS.

::

  [INFO FLW-0021] 36 bumps: VSS 18, VDD_SW0 2, VDD_SW1 2, VDD_SW2 2, VDD_SW3 2, VDD 10
  [INFO FLW-0030] u_slice0: 14 VSS straps bridged to the core grid
  [INFO PSM-0040] All shapes on net VDD_SW0 are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.

================== ================== ==============================
Net                Before             After
================== ================== ==============================
switched supply    ``VDD_SW``, 4      ``VDD_SW0`` .. ``VDD_SW3``, 1
                   pieces, 8 bumps    piece and 2 bumps each
grid check         fails (PSM-0069)   passes on all six nets
================== ================== ==============================

Drop on each supply
-------------------

``make top-ir`` solves each net of the routed top with the bump pads as
sources, at the typical corner (0.70 V), with each slice at the power of
its own sign-off run (45.9 mW), the SRAM estimates of the specification,
and 0.01 kohm/um on M8 and M9 as sign-off takes them. With the slice's own
views:

::

  slice 45.9 mW, supply 0.70 V, TT
  VDD      10 bumps, M8   15587 um2, M9   14584 um2, worst drop  6.16 mV (0.88%)
  VSS      18 bumps, M8   24317 um2, M9   23744 um2, worst drop 10.64 mV (1.52%)
  VDD_SW0   2 bumps, M8    2064 um2, M9    1904 um2, worst drop  9.71 mV (1.39%)

VSS carries the current of every cell and block. It has as much M8 and M9
as the five power nets together (48,061 against 46,043 um2) and half of the
bumps, and over each slice the same straps as that slice's switched net.
Both layers are full there: the straps are at the 2.0 um maximum width with
the 1.0 um spacing that long wide wires need, so more VSS metal over a
slice would come out of the switched net. Its worst point in this solution
is the current node of a slice, where the top's cells beside the slice add
their ground current to the slice's. With the stand-in abstract, whose M7
pins were fewer, VSS reached 12.28 mV (1.75%) and the switched nets 11.25 mV
at 45 mW.

Sign-off feeds each net at points on the straps rather than over whole pads,
and there the worst VSS point was the upper staging SRAM in the north-east
corner, farthest from the VSS bumps, which draws its 2.5 mW through thin M4
pins:

::

  fail drop/VSS: 1.7 % (at most 1.7), 11.9 mV at u_cqe_stage_hi.u_macro (419.224, 162.768)

The staging SRAMs got a grid of their own with M5 straps at half the pitch
(1.08 um a pair, against the map's 2.16):

=============================== =============== ===============
VSS at the upper staging SRAM   2.16 um pairs   1.08 um pairs
=============================== =============== ===============
slices drawing no power         11.65 mV        10.7 mV
=============================== =============== ===============

Not checked
-----------

The flow's solution and sign-off's differ in how the bumps feed the grid,
so the flow's figures are estimates. The final figures of sign-off are in
the record of the sign-off runs.
