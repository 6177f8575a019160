SRAM clock gating: first layouts of both levels
===============================================

Cause
-----

Release 1.0 clocked all 27 SRAMs in every cycle. The macros' Liberty charges
1.345 pJ for each edge on each clock pin, about 128.5 mW of the engine's
225.4 mW over the workload window, while the ring banks are written in at
most 12.5% of cycles and the staging SRAMs are idle. Each SRAM wrapper now
gates its macro's clocks by the enables at its pins (plan, SRAM clocks).

Change
------

The RTL adds ``sram_clock_gate`` (the kit's 8x ICG) to each wrapper: 11
gates in a slice, one shared by both ports of ``u_state_hi``, and 5 in the
top. The layout takes the gates' clock pins off before the tree is built and
feeds each gate afterwards from the net that feeds the register leaf nearest
its macro, at the macro pin, in the LVT flavour. The slice synthesized to
11,487 cells (11,495 in release 1.0). The tree stage's check found every
SRAM clock pin on its own gate::

   clock: 11 SRAM clock gates taken off the tree
   clock: u_state_hi.shared.u_gate.u_icg beside u_state_hi.u_macro, fed from clknet_2_2__f_clk_core as the leaf clkbuf_leaf_26_clk_core, 8.3 um away
   check: 12 SRAM clock pins looked at
   check: clock tree passed

Sign-off runs ``so_slice_full1`` and ``so_top_full1`` (whole runs on these
layouts, before the figures were recorded again) passed every check but
``record``, whose figures had moved, and, at the top, ``levels``, which had
no passing slice run to read. The SRAM figures come from ``make sram-clocks``
and ``make sram-toggles`` on those runs, release 1.0's from the same targets
on its closing sign-off runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice 1.0
     - slice 1.1
     - top 1.0
     - top 1.1
   * - power over the workload window (mW)
     - 47.8
     - 27.6
     - 225.4
     - 134.4
   * - setup, SS (ps)
     - +85.8
     - +65.5
     - +101.8
     - +88.6
   * - hold, FF (ps)
     - +17.8
     - +18.4
     - +6.5
     - +10.2
   * - SRAM clock-pin slew, SS (ps)
     - 38.7 to 40.2
     - 33.1 to 35.7, 61.2 shared
     - 26.7 to 49.9
     - 33.3 to 34.7
   * - SRAM clock-pin slew, TT (ps)
     - 27.9 to 29.2
     - 21.7 to 24.4, 40.4 shared
     - 19.3 to 36.0
     - 22.3 to 23.3
   * - SRAM clock-pin slew, FF (ps)
     - 22.3 to 23.6
     - 15.9 to 18.9, 29.4 shared
     - 15.5 to 29.1
     - 16.5 to 17.7
   * - SRAM pin after the registers' mean, SS (ps)
     - 14.7 to 29.9
     - 13.1 to 41.7
     - 12.9 to 54.8
     - 19.8 to 59.0
   * - skew between a macro's two pins, worst (ps)
     - 0.7
     - 0.7
     - 0.6
     - 0.5
   * - worst SRAM-launched setup, SS (ps)
     - +85.8
     - +69.0
     - +171.8
     - +120.3
   * - worst SRAM-captured hold, FF (ps)
     - +26.4
     - +27.7
     - +14.5
     - +11.2
   * - worst gate enable setup, SS / hold, FF (ps)
     -
     - +195.4 / +124.3
     -
     - +311.1 / +127.8
   * - static drop, worst net
     - 0.548% of 0.7%
     - 0.290% of 0.7%
     - 1.549% of 1.7%
     - 0.900% of 1.7%
   * - placed cells
     - 15,756
     - 15,925
     - 23,525
     - 22,683

The shared gate of ``u_state_hi`` drives both pins (50 fF), hence its 61 ps
at SS and 40 ps at TT, within sign-off's 60 ps clock-pin limit at TT. The
worst gate-enable setup is the post path's commit enable into that gate,
through the occupancy select of the posted connection, at +195.4 ps.

Each SRAM clock pin toggled in the workload window at the duty of its
enable, within 0.002 of the clock's rate: the ring banks' read clocks at
0.494, their write clocks at 0.125, 0.105 and 0 (no post reached banks 2
and 3 in the window), ``u_state_lo`` at 0.248 and 0.246, the shared gate of
``u_state_hi`` at 0.479 against its enables' 0.248 and 0.232, the map at
0.996 and the staging SRAMs at 0. In release 1.0 every one of them toggled
at the full rate.

What took the setup margin
--------------------------

In the slice the worst path is now the S2 state loop itself
(``u_pipeline.s2_a[26]`` to ``s2_a[45]``, +65.5 ps), which touches no SRAM.
Repair aims at +40 ps and stops there, so this path's slack follows the new
placement, not the gates. The SRAM-launched paths lost 10 to 17 ps: each
ring bank's pins now come 32 to 42 ps after the registers' mean at SS,
against 21 to 30 ps in release 1.0, so each gate with its feed stands about
10 ps later than the buffer that it replaces. At the top the worst path is
still an RX input into its capture register in the west channel (+88.6 ps
against +101.8 ps). The top's tree came out one level deeper (11 against
10), and both the reference register, from whose clock the port budgets
count, and the capture register are clocked about 18 ps later than in
release 1.0, so their difference (53 ps) is unchanged. The hold buffers
that every RX input needs in both releases came out 10 ps slower (three
BUFx4 and a BUFx2, against five BUFx2), which accounts for most of the
13 ps::

   release 1.0  rx_desc_data[54]  reference 359.7 ps, capture 307.4 ps, input to D 180.2 ps, slack +101.8 ps
   release 1.1  rx_desc_data[34]  reference 378.8 ps, capture 325.3 ps, input to D 190.3 ps, slack +88.6 ps

The map-launched paths lost 51 ps (+120.3 against +171.8 ps), of which
7 ps is the map pin's later clock against the registers' mean.

The top was laid out again from the slice's new views, whose clock tree
paths are about 174 ps at SS (release 1.0: about 165 ps). Its tree stage
reports the slices' flops against the top's registers::

   slow: top registers 375.5, u_slice0 185.9 + 174.5 = -15.1, u_slice1 181.6 + 172.1 = -21.8, u_slice2 188.2 + 171.0 = -16.3, u_slice3 192.8 + 174.5 = -8.2
   fast: top registers 228.1, u_slice0 109.8 + 105.5 = -12.8, u_slice1 106.2 + 104.3 = -17.5, u_slice2 113.7 + 103.7 = -10.6, u_slice3 117.6 + 105.5 = -4.9

Release 1.0 had the slices 5 to 22 ps ahead at SS and 8 to 24 ps at FF,
so the balance held.

Floorplan
---------

The top's new floorplan check found the channel between ``u_slice1`` and
``u_slice2`` at 12.012 um in release 1.0's placement, over the 12 um rule,
because each slice origin was rounded to the nearest M5 track. The pitch is
now 99.984 um, a whole number of tracks, and every channel between slices is
11.964 um (review row F4). The outline is unchanged.

Not run here
------------

Mutants at the top left two survivors (28 of 30, 20 of 20, both within the
bars): the completion queue's empty flag of ``u_slice3`` held at 1, and the
read gate of ``u_state_lo`` in ``u_slice1`` held open, which changes only
power. The slice keeps release 1.0's three survivors.
