Top drop with the bump pads drawn
=================================

The top's static drop missed its 1.7% share at the workload window's power:
VSS by 0.12 points and each VDD_SW net by 0.07 in the last whole run. The
power was accounted first, then each net's drop was split by segment on
sign-off's own resistor network, and the fixes that the split justified went
into one layout.

Power
-----

From the power check over the workload window (225.18 mW), in mW:

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Sequential
     - Combinational
     - SRAM, Liberty
     - SRAM, estimate
     - Total
   * - top logic
     - 2.82
     - 5.70
     - 3.82
     -
     -
     - 12.34
   * - top SRAMs (map, two staging)
     -
     -
     -
     - 12.52
     - 9.00
     - 21.52
   * - one slice, logic
     - 1.37
     - 1.82
     - 1.05
     -
     -
     - 4.24
   * - one slice, six SRAMs
     -
     -
     -
     - 29.99
     - 13.60
     - 43.59
   * - engine
     - 8.29
     - 12.96
     - 8.03
     - 132.50
     - 63.40
     - 225.18

Leakage, 3.54 mW, is inside the columns, 3.48 mW of it in the SRAMs' Liberty.
The earlier record's "212.7 mW of it in the SRAMs" was the top's macro figure,
which counts the four slices as macros at 47.83 mW each, their 16.9 mW of
logic included. The 27 SRAMs take 195.9 mW: sign-off adds the
specification's estimates (63.4 mW) to what the macros' Liberty charges, and
that Liberty charges 1.345 pJ for each clock-pin edge, so about 128.5 mW is
clock-pin energy of SRAMs clocked every cycle. Over the window the ring banks
are written 0 to 12.5% of the cycles and read about half, and the two staging
SRAMs are not accessed at all yet draw 4.84 mW each. Gating each SRAM clock
by its enables would take a slice to about 26.5 mW. That is an RTL change
that the drop no longer needs, so it was weighed and not made.

Where the drop went
-------------------

Split by segment on sign-off's network, in mV, before and after:

.. list-table::
   :header-rows: 1

   * - Segment
     - VDD_SW0 before
     - VDD_SW0 after
     - VSS at ``u_slice3`` before
     - VSS at ``u_slice3`` after
   * - bump to strap, on M9 under the pad
     - 2.22
     - 0.26
     - 0.82
     - 0.37
   * - along M9
     - 3.78
     - 4.21
     - 4.13
     - 3.55
   * - V8
     - 0.50
     - 0.48
     - 0.57
     - 0.53
   * - along M8
     - 2.62
     - 2.15
     - 2.44
     - 1.79
   * - V7 to the slice pins
     - 0.47
     - 0.40
     - 0.40
     - 0.36
   * - slice M7 pins to the slice's node
     - 3.75
     - 3.09
     - 4.25
     - 4.05
   * - total
     - 13.33
     - 10.58
     - 12.69
     - 10.70

The worst VSS point was the north-east corner, at the upper staging SRAM's
clock buffer: 8.5 mV in M8 and M9 from a bump 50 um away, 2.2 mV in M5 and M6
above the SRAM, and 2.1 mV of the buffer's own rails. The last row is partly
sign-off's model of a hardened block, which draws its whole current at one
node tied to the middle of each M7 pin.

Fixes
-----

* Each bump lands on a pad of its net drawn on M9, 16 um high and 14.5 um
  wide, as five 2 um fingers joined by a bar at each end, because the deck
  allows no M9 wider than 2 um. Via arrays join every finger to each M8
  strap of its net under the pad, and the other nets' straps stop 1 um
  short. The bump-to-strap segment fell from 2.22 to 0.26 mV.
* Sign-off's feed points stand on the pad as drawn, at most 2 um apart, 1,584
  in all. The committed points had 12 off the VDD_SW straps, which made the
  drop check stop on those nets, and their generator stopped on the grid as
  it stood.
* M7 at the slice's pitch over the staging SRAMs, which took the north-east
  VSS from 11.8 to 10.8 mV and VDD from 10.1 to 7.7 mV. Doubled M6-to-M7
  vias that pdngen leaves where that grid cuts a core M7 strap broke V6
  spacing in four places, and are removed.

Weighed and left: more M8-to-M7 vias (every crossing of a slice pin with an
M8 strap of its net already has a full array, and V7 takes 0.4 mV), and
another bump assignment (the diagonal in use was the best for VDD_SW, and
swapping the north-east corner's bumps moved 0.6 mV from VSS to VDD).

Results
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - VSS
     - VDD_SW0 to 3
     - VDD
   * - before
     - 1.820%
     - 1.903% to 1.914%
     - 1.472%
   * - pads drawn
     - 1.679%
     - 1.510% to 1.516%
     - 1.447%
   * - pads and staging M7
     - 1.545% (10.81 mV)
     - 1.510% to 1.516% (10.6 mV)
     - 1.094% (7.66 mV)

Every net now keeps more than a tenth of a point under the 1.7% share. DRC
(171 of the die's 855 windows, 24 of the 36 pads inside them), LVS, grid and
routing passed on the final grid. The "before" row was measured with the 12
stale points left out. The slice's own drop stayed at 0.549% of its 0.7%.
