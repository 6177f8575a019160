Chip integration
================

The acknowledgment engine ``ack_engine`` is a hard macro of 445.068 x 181.980
um in ASAP7, clocked at 900 MHz. It holds four hardened slices
(``ack_slice``) on switched supplies and an always-on top with the QPN map,
the steering, the completion merge, the register block and the power-state
sequencer. The NIC carries two engines, one for each port. They are
independent macros with no signal in common, and each has its own clocks,
resets, register window, scan chains and switched supply.

Ports, registers and behaviour are specified in the Interface specification,
and the floorplan, clocking and power grid are derived in the plan
(Requester acknowledgment engine). Each measured figure below names the run
that produced it. Release 1.4 is signed off on the configurations
``ack_slice`` and ``ack_engine`` by ``make signoff SIGNOFF_FLAGS=--release``,
held to the release bars (the release 1.4 run, run record Release 1.4).

Release 1.2 changed how an init meets the posts of its connection
(Interface specification, Connection state) by an ECO on release 1.1's
layouts, and added, removed or moved no port or pin of either level (run
record Release 1.2 ECO). Release 1.3 takes that change into its sources and
lays both levels out again from them, with spare cells for later metal-only
fixes (see Spare cells). Its function is exactly release 1.2's. Both levels
keep release 1.2's outlines, pins, pin order and ports, which sign-off holds
against release 1.2's final layouts, and the top's pins are placed from a
table of release 1.2's final top. Their cells, clock trees and wires are
new, so the netlists, SPEF files, timing models and GDS files of both levels
change, while the pins of both abstracts and the bump map stay.

Release 1.4 mends three faults of release 1.3 (an init issued during a slice
BIST, a slice's BIST result over a power cycle, and an access answered just
before a core reset) and times ``hresetn`` as an ``hclk`` input with the
bus's budget (see Ports and budgets). Both levels are laid out again from
the mended sources and keep release 1.3's outlines, pins, pin order and
ports, which sign-off holds against release 1.3's final layouts. Every
netlist, extraction, timing model and GDS file is new, and the pins, the
abstracts' pins and the bump map stay.

What each engine needs from the chip
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Requirement
   * - ``clk_core``
     - 1.111 ns (900 MHz) in function, 10 ns in shift. Both engines may take
       the same clock.
   * - ``hclk``
     - 2.0 ns (500 MHz) in function, 10 ns in shift, asynchronous to
       ``clk_core``.
   * - ``rst_n``, ``hresetn``
     - Active low, asserted asynchronously. ``hresetn`` must be released in
       step with ``hclk``, as the AHB protocol requires.
   * - Register window
     - A separate AHB-Lite slave select (``ahb_hsel``) for each engine.
       The engine decodes ``haddr[11:2]`` only, so each takes a 4 KB window
       and both answer ``ID`` with 0x41434B45.
   * - Supplies
     - VDD at 0.7 V, always on. VSS. One switched rail VDD_SW at 0.7 V for
       each engine, reaching the die as the four nets VDD_SW0 to VDD_SW3,
       which the package joins.
   * - Regulator
     - One switched regulator output for each engine, turned on and off by
       that engine's ``pwr_sw_req`` and reported on its ``pwr_sw_good``.
   * - Test access
     - ``scan_en``, ``test_mode`` and the 21 scan chains of each engine.

The switched rails of the two engines must not be joined. An engine that has
gone to sleep waits in OFF until its ``pwr_sw_good`` falls, so a rail held up
by the other engine would keep it from ever waking. VDD and VSS may be
common to both.

Outline and pins
----------------

=============================== ===================================== ==================
Item                            Value                                 Source
=============================== ===================================== ==================
Die                             445.068 x 181.980 um, origin at 0 0   RTL freeze record
Core                            2.160 2.160 to 442.908 179.820 um     RTL freeze record
Slice                           88.02 x 71.01 um, four along the      floorplan check
                                south edge on a 99.984 um pitch
Signal pins                     580                                   top abstract
Supply pins                     36, one for each bump, on M9          top abstract
=============================== ===================================== ==================

The QPN map stands at the west end, the CQE staging SRAMs at the north-east
corner and the spine along the north strip. The abstract
(``ack_engine.lef``) blocks M1 to M9 over the whole outline, so no wire of
the chip crosses the engine.

=========== ========= ====================================================
Edge        Layer     Pins
=========== ========= ====================================================
west        M4        ``rx_desc_*``
east        M4        ``cqe_*``
north       M5        every other signal, clocks and resets included
top face    M9        supply pins ``bump_r0_c0`` to ``bump_r3_c8``
=========== ========= ====================================================

Every port whose net reaches logic has a ``BUFx2_ASAP7_75t_R`` beside
the pin (208 ports, record Top: sign-off of timing, grid and drop).

Ports and budgets
-----------------

Each synchronous port has a share of its clock's period outside the engine.
The constraints count that share from the mean arrival of the clock at the
top's registers, not from the clock pin, and the hand-off constraints name
one register clock pin as the reference (``-reference_pin``). The logic at
the other end of a port must therefore be timed against the clock as it
arrives at the top's registers, which is the insertion delay of the top's
tree (see Clocks and resets).

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 14 20 20

   * - Ports
     - Dir
     - Edge
     - Clock
     - Outside, share
     - Outside, ps
   * - ``rx_desc_valid``, ``rx_desc_data[127:0]``, ``rx_desc_ready``
     - in, out
     - west
     - ``clk_core``
     - 65% in and out
     - 722
   * - ``wqe_post_valid``, ``wqe_post_data[95:0]``, ``wqe_post_ready``
     - in, out
     - north
     - ``clk_core``
     - 40%
     - 444
   * - ``rtx_req_valid``, ``rtx_req_data[63:0]``, ``rtx_req_ready``
     - out, in
     - north
     - ``clk_core``
     - 40%
     - 444
   * - ``cqe_valid``, ``cqe_data[127:0]``, ``cqe_ready``
     - out, in
     - east
     - ``clk_core``
     - 50%
     - 556
   * - ``ahb_*`` (``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hwdata``, ``hready``, ``hrdata``, ``hreadyout``, ``hresp``)
     - in, out
     - north
     - ``hclk``
     - 50%
     - 1,000
   * - ``pwr_sw_req``
     - out
     - north
     - ``clk_core``
     - 40%
     - 444
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - north
     - ``clk_core``
     - 40%
     - 444 (4,000 in shift)
   * - ``scan_in[20]``, ``scan_out[20]``
     - in, out
     - north
     - ``hclk``
     - 40%
     - 800 (4,000 in shift)
   * - ``rst_n``, ``pwr_sw_good``
     - in
     - north
     - none
     - bounded to 1.111 ns inside, no hold check
     -
   * - ``hresetn``
     - in
     - north
     - ``hclk``
     - 50%, hold checked
     - 1,000
   * - ``scan_en``, ``test_mode``
     - in
     - north
     - none
     - held constant in each mode
     -
   * - ``clk_core``, ``hclk``
     - in
     - north
     - 
     - 
     -

In shift each port has 40% of the 10 ns period outside. The budgets of the
four data interfaces and the register bus are the plan's (Port budgets).
Those of ``pwr_sw_req`` and the scan ports, and those of shift, are set in
the top's sign-off configuration.

The constraints assume the following of the surroundings.

* Each input is driven by a ``BUFx2_ASAP7_75t_R``, and each output drives
  4 fF.
* The minimum delay outside is 0 on all ports, so an input may change from
  the clock edge at the top's registers on, and an output changes no
  earlier than that edge.
* ``cqe_ready`` and ``rtx_req_ready`` act in the cycle in which they are
  presented, because each drives the load enable of its output register.

The valid, ready and data outputs of the four streaming interfaces come
from flip-flops. ``pwr_sw_req`` is a register ORed with ``test_mode``, so it
follows ``test_mode`` without a clock. Hold at the registers on the far
side of each port is closed in the chip.

Supplies and bumps
------------------

==================== ======= ==============================================
Supply               Volts   Use
==================== ======= ==============================================
VDD                  0.7     the top, always on
VDD_SW0 to VDD_SW3   0.7     slice 0 to slice 3, switched together and
                             joined in the package as the rail VDD_SW
VSS                  0       common ground
==================== ======= ==============================================

Each VDD_SW net is fed only by the two bumps over its own slice and stops
at the slice's edge, so the die holds four separate islands of the switched
rail. The package must join the four into one VDD_SW for the engine. VSS is
one net over the whole die. Both rails run at 0.7 V, so no level shifter is
needed, and the engine holds no power switch.

The bumps stand on a 50 um grid with 16 um pads, 36 in all: 18 VSS, 10 VDD
and two for each VDD_SW net. The committed bump map (``bumps.csv``) gives
each bump's name, net, centre and pad. The rows run from south to north and
the columns from west to east:

===== ========= ======= ======= ======= ======= ======= ======= ======= ======= =======
Row   y (um)    c0      c1      c2      c3      c4      c5      c6      c7      c8
===== ========= ======= ======= ======= ======= ======= ======= ======= ======= =======
r3    162.665   VDD     VSS     VDD     VSS     VDD     VSS     VDD     VSS     VDD
r2    112.665   VSS     VDD     VSS     VDD     VSS     VDD     VSS     VDD     VSS
r1    62.665    VDD     VSS     VDD_SW0 VSS     VDD_SW1 VSS     VDD_SW2 VSS     VDD_SW3
r0    12.665    VSS     VDD_SW0 VSS     VDD_SW1 VSS     VDD_SW2 VSS     VDD_SW3 VSS
===== ========= ======= ======= ======= ======= ======= ======= ======= ======= =======

Column ``c``\ *n* is centred at x = 13.074 + 50\ *n* um. The abstract names
each supply pin after its bump (``bump_r1_c2``), marks it ``USE POWER`` or
``USE GROUND`` and gives no net, so the bump map is the only view that
names the net of each bump. Each supply pin is the bump's pad, drawn on M9
as five 2 um fingers joined by a bar at each end (16 um high and 14.5 um
wide), with via arrays down to every M8 strap of its net under it.

The top's share of the static drop is 1.7% of each rail, and the slice's
0.7%. The drop of each rail at the workload window's power is that of the
release 1.4 run (run record Release 1.4). Before the spare cells,
the top measured VSS at 0.900%, each VDD_SW net at 0.848% and VDD at
0.571%, and the slice 0.290% (``make signoff`` at 8fbcf39). At 1.25 times
the workload a VDD_SW bump carries up to 40 mA (Design review, m4).

Regulator handshake
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Signal
     - Dir
     - Behaviour
   * - ``pwr_sw_req``
     - out
     - High asks for VDD_SW on, low lets it go off. It is high from the
       first ``clk_core`` edge of a reset on, after the reset, and whenever
       ``test_mode`` is 1.
   * - ``pwr_sw_good``
     - in
     - Asynchronous level, taken through a two-flop synchronizer in
       ``clk_core`` (``u_sequencer.u_good_sync``).

The regulator must keep these rules:

* It raises ``pwr_sw_good`` once VDD_SW is up after ``pwr_sw_req`` rose,
  and keeps it high for as long as ``pwr_sw_req`` stays high.
* After ``pwr_sw_req`` falls it lowers ``pwr_sw_good``. The engine stays in
  OFF until it has seen ``pwr_sw_good`` low, and a wake request that arrives
  earlier waits for it.
* A low pulse of ``pwr_sw_req`` that ends before ``pwr_sw_good`` has fallen
  leaves VDD_SW up and ``pwr_sw_good`` high. Such a pulse occurs when
  ``rst_n`` is asserted just after the engine enters OFF. ``pwr_sw_req``
  rises again at the first edge of the reset, and POWER_UP then takes the
  high ``pwr_sw_good`` as it stands.
* ``pwr_sw_good`` is free of glitches. A level that lasts less than one
  ``clk_core`` period may be missed.

The sequencer has no time limit in POWER_UP or OFF, so the ramp times are
set by the regulator. The testbench models 97.3 ns from the request to power
good and 41.7 ns from the request's fall to the fall of power good, and the
gate-level benches 300 ns and 100 ns.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - State
     - What the chip sees
   * - DRAIN
     - ``rx_desc_ready`` and ``wqe_post_ready`` are low until the steering
       queues and the slices are empty, apart from posts that wait on a full
       ring.
   * - ISOLATE
     - One cycle. The clamps close on the slice outputs.
   * - RESET
     - One cycle. The slice clocks stop and the slice reset is asserted.
   * - OFF
     - ``pwr_sw_req`` falls on entry.
   * - POWER_UP
     - ``pwr_sw_req`` rises on entry, and the sequencer waits for
       ``pwr_sw_good``.
   * - SETTLE
     - 64 cycles, then 16 cycles with the slice clocks running and their
       reset held.
   * - RELEASE
     - One cycle. The slice reset is released.
   * - ON
     - The clamps open on entry. Each slice clears its 64 connections in 64
       cycles, and traffic then flows.

``pwr_sw_req`` falls two cycles after the clamps close. From the
synchronized rise of ``pwr_sw_good`` to traffic takes about 145 ``clk_core``
cycles (161 ns).

Power
-----

The figures of this section come from the release 1.4 run (run record
Release 1.4): sign-off's power check for the workload and ``make
power-modes`` for the other modes. They include the leakage of the spare
cells and the clock power of the spare flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 14 30 34 22

   * - Mode
     - Power
     - Basis
     - Run
   * - func
     - 135.2 mW in all, of which 27.7 mW in each slice. VDD_SW carries
       110.6 mW and VDD the other 24.6 mW. The 27 SRAMs take about 105 mW
       of the total, 63.4 mW of it the specification's estimates.
     - The 512-cycle window of ``test=workload`` (11,589 to 12,158 ns)
       after all 256 rings are filled, with back-to-back ACKs retiring four
       WQEs each and posts at full rate. SRAM power comes from the kit's
       views and the specification's per-macro estimates.
     - ``make signoff``
   * - idle
     - 85.0 mW, of which 16.9 mW in each slice.
     - Gate-level activity, see Power by mode.
     - ``make power-modes``
   * - sleep
     - 17.4 mW, all of it in the top on VDD. VDD_SW is off.
     - Gate-level activity, see Power by mode.
     - ``make power-modes``
   * - shift
     - 89.1 mW with all rails on, both clocks at 10 ns.
     - Gate-level activity, see Power by mode.
     - ``make power-modes``
   * - supply design
     - 45 mW a slice, with a drop limit of 3% per rail at 1.25 times the
       workload power.
     - plan (Power grid and bumps)
     -

At 0.7 V the workload draws about 158 mA from VDD_SW (39 mA a slice) and
35 mA from VDD. Each SRAM clock is gated by the enables at its pins (plan,
SRAM clocks), so an SRAM draws clock power only in the cycles that read or
write it. The SRAMs still take about 78% of the power, most of it the
specification's fixed estimates, so the power figures, and the drop figures
built on them, are estimates until the memory compiler's views replace the
kit's.

Power by mode
-------------

The power of each mode is computed from a gate-level simulation of the
final netlists: the top's netlist with the slice's netlist in each of the
four slice places, loaded by the extracted parasitics of both levels. The
simulator records the activity of every cell pin over a window of the run,
and OpenSTA reads it with the mode's constraints and gives the power of each
instance from the kit's Liberty views at the sign-off power corner (TT,
0.7 V, 25 C). ``make power-modes`` runs the four simulations and the power
of each, writes the tables into ``build/power/power_modes.txt``, and fails
when a simulation, a report or the annotation is missing or short, or when a
gated SRAM clock is charged at the full rate outside shift.

The figures below come from ``make power-modes`` on the sign-off runs of
both levels of the release 1.3 closing run (run record Release 1.3). Each
slice is listed once, as the four differ by less than 0.1 mW.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 14 16 14 18

   * - Mode
     - Level
     - Cells (mW)
     - SRAMs, Liberty (mW)
     - SRAMs, estimates (mW)
     - Total (mW)
     - Supply
   * - workload
     - top
     - 12.64
     - 2.80
     - 9.00
     - 24.44
     - VDD
   * -
     - each slice
     - 4.23 to 4.26
     - 9.65 to 9.68
     - 13.60
     - 27.48 to 27.54
     - VDD_SW
   * -
     - engine
     - 29.63
     - 41.45
     - 63.40
     - 134.48
     -
   * - idle
     - top
     - 8.04
     - 0.39
     - 9.00
     - 17.43
     - VDD
   * -
     - each slice
     - 2.51
     - 0.77
     - 13.60
     - 16.88
     - VDD_SW
   * -
     - engine
     - 18.08
     - 3.48
     - 63.40
     - 84.96
     -
   * - sleep
     - top
     - 8.00
     - 0.39
     - 9.00
     - 17.39
     - VDD
   * -
     - each slice
     - 0
     - 0
     - 0
     - 0
     - VDD_SW off
   * -
     - engine
     - 8.00
     - 0.39
     - 9.00
     - 17.39
     -
   * - shift
     - top
     - 2.45
     - 1.73
     - 9.00
     - 13.18
     - VDD
   * -
     - each slice
     - 1.36 to 1.37
     - 4.00 to 4.01
     - 13.60
     - 18.96 to 18.98
     - VDD_SW
   * -
     - engine
     - 7.91
     - 17.75
     - 63.40
     - 89.06
     -

The cell and SRAM columns are what the Liberty views give for the recorded
activity, leakage included (0.40 mW in the top and 0.78 mW in each slice
while powered). The SRAM column holds the views' clock-pin energy, 1.345 pJ
for each edge, and the SRAMs' leakage. The estimates are the specification's
figure for each powered SRAM (2.5 mW for a 128x64, 1.8 mW for a 64x64 and
4.0 mW for the 2048x39), added as sign-off adds them. They do not depend on
activity, so they are stated apart: 9.0 mW in the top and 13.6 mW in each
slice. Without them the engine draws 71.1 mW in the workload, 21.6 mW idle,
8.4 mW asleep and 25.7 mW in shift. In shift ``scan_en`` holds every SRAM
clock gate's test enable high, so the SRAM clocks run at the full rate
there, as in release 1.0. Release 1.3's layouts gave 134.35, 85.14, 17.46
and 88.97 mW.

The workload figures match sign-off's power check (135.2 mW in all and
27.7 mW a slice) to within 0.8 mW. Sign-off counts each slice at its own run
of the same window, where this computation simulates the four slices in
the engine. On release 1.0's netlists the same computation gave 224.7 mW in
the workload, 213.4 mW idle, 29.2 mW asleep and 88.9 mW in shift.

Basis
^^^^^

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Mode
     - Simulation
     - Window
   * - workload
     - The testbench's ``test=workload`` run, stopped at the end of the
       window. The bench's own window must round to the same nanoseconds.
     - 11,589 to 12,158 ns, the window of sign-off's power check, 512
       cycles of back-to-back ACKs and posts after all 256 rings are full
   * - idle
     - Reset, the sequencer in ON and the slices ready, then no descriptor,
       post or bus transfer. Both clocks run.
     - 1,024 ``clk_core`` cycles from 3,000 ns
   * - sleep
     - ``POWER_CMD`` sleep taken, the sequencer in OFF with ``pwr_sw_req``
       and ``pwr_sw_good`` low, clamps closed and slice clocks stopped. The
       top's clocks run. The slices draw nothing, leakage included.
     - 1,024 ``clk_core`` cycles from 3,000 ns
   * - shift
     - ``scan_en`` and ``test_mode`` high, both clocks at 10 ns, random bits
       into all 21 chains and random words in the SRAMs.
     - 1,000 cycles from 12,000 ns, once the longest chain (1,122 flip-flops)
       is full

Flip-flops start from random values, as they would in silicon, and the benches
check that each state holds through its window. Every figure rests on
these checks of each mode's activity, all of which passed:

* The activity spans exactly the window, and ``clk_core`` toggles at the
  constraints' period within 1%.
* The activity annotates at least 95% of the cell pins, and apart from
  them 95% of the clock pins. All 346,053 cell pins and 16,718 clock pins
  were annotated in every mode.
* Every pin is charged at the rate that the activity gives. The power
  calculation charges the pins of an ungated clock network at the clock's
  own rate, so a gated SRAM clock charged at the full rate would show here.

SRAM clock pins
^^^^^^^^^^^^^^^

Each SRAM clock pin's toggle rate in the workload, as a share of
``clk_core``'s edges, beside the share of time its port's enable is high
in the same simulation. The rate is the one that the power calculation
charged.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 10 14 22 14

   * - Level
     - SRAM
     - Pin
     - Pins
     - Rate
     - Enable high
     - Verdict
   * - top
     - fakeregfile_128x64
     - ``rclk``
     - 2
     - 0%
     - 0% (``ren_in``)
     - pass
   * - top
     - fakeregfile_128x64
     - ``wclk``
     - 2
     - 0%
     - 0% (``wen_in``)
     - pass
   * - top
     - fakeram7_2048x39
     - ``clk``
     - 1
     - 99.6%
     - 99.7% (``ce_in``)
     - pass
   * - slice
     - fakeregfile_128x64
     - ``rclk``
     - 16
     - 49.2 to 49.4%
     - 49.2 to 49.6% (``ren_in``)
     - pass
   * - slice
     - fakeregfile_128x64
     - ``wclk``
     - 16
     - 0 to 12.5%
     - 0 to 12.5% (``wen_in``)
     - pass
   * - slice
     - fakeregfile_64x64
     - ``rclk``
     - 8
     - 24.6 to 48.0%
     - 24.6 to 24.8% (``ren_in``)
     - pass
   * - slice
     - fakeregfile_64x64
     - ``wclk``
     - 8
     - 24.4 to 48.0%
     - 23.0 to 24.6% (``wen_in``)
     - pass

The 48% rows are ``u_state_hi``, whose one gate opens on read or write.
A pin fails when it is charged at the full clock rate while its enable is
high for less of the time. In release 1.0 every SRAM clock pin ran at the
full rate in every mode.

Left out
^^^^^^^^

* Glitches. The simulation has no delays, so each net toggles at most once
  for each clock edge.
* The slices' inputs to the clamps while VDD_SW is off. The simulation
  keeps the slices' netlists in reset with their clocks stopped, so the
  clamp inputs stay steady.
* Scan capture, which is not among the delivered modes.
* The regulator, the package and the bumps, and any SRAM power that the
  kit's views and the estimates do not hold.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Clock
     - Period
     - Reaches
   * - ``clk_core``
     - 1.111 ns, 10 ns in shift
     - everything but the bus side of the register block, and each slice
       through an always-on clock gate
   * - ``hclk``
     - 2.0 ns, 10 ns in shift
     - the AHB-Lite register block and scan chain 20

The two clocks are asynchronous. Timing is closed at the slow corner (SS,
0.63 V, 100 C) with 5% on-chip variation, 10% on the SRAM cells whose views
are typical only, 33 ps of setup uncertainty and 10 ps of hold uncertainty.
Hold is closed at the fast corner too. Release 1.4 builds the top's tree
again, and its insertion delay and skews at the slow corner are those of
the release 1.4 run (run record Release 1.4). The chip's tree
should count that insertion delay as the engine's. Release 1.2's tree put
the registers' clock 353 ps after the ``clk_core`` pin at the slow corner,
with 44 ps of skew and 35 ps of skew among the port registers (``make
signoff`` at 347d3e4).

``rst_n`` resets everything in ``clk_core`` but the contents of the QPN
map and the register crossing's response words, which keep what
``clk_core`` last answered. It is asserted at once through a reset synchronizer (``u_core_reset``)
and released after two ``clk_core`` edges. While it is low the slices are
in reset with their clamps on, ``rx_desc_ready``, ``wqe_post_ready``,
``cqe_valid`` and ``rtx_req_valid`` are low, and ``pwr_sw_req`` is high.
After it the sequencer starts in POWER_UP, so the engine reaches ON only
once the regulator has answered with ``pwr_sw_good``. ``hresetn`` resets
the register block, which takes it as a synchronous reset, and ``clk_core``
keeps running traffic through it.

The crossings at the boundary are:

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - Input
     - Taken by
     - Scheme
   * - ``pwr_sw_good``
     - ``u_sequencer.u_good_sync``
     - two-flop synchronizer
   * - ``rst_n``
     - ``u_core_reset``, asserted asynchronously and released through two
       flip-flops
     - reset synchronizer
   * - ``rst_n``
     - ``u_register_block.u_core_sync``, the core reset shown in ``hclk``
     - two-flop synchronizer
   * - ``hresetn``
     - ``u_command.u_bus_sync``, the bus reset seen in ``clk_core``
     - two-flop synchronizer

Inside, only the register block crosses between ``hclk`` and ``clk_core``,
through a request and acknowledge handshake with its data held stable. The
crossing check passes all 13 items (``ack_engine_cross``). The chip adds no
crossing of its own as long as each port is driven and taken in the clock
that the table of ports gives it.

Registers for bring-up
----------------------

The registers and their fields are specified in the Interface specification
(Register map).
The registers below are those that the power, BIST and bring-up sequences
use. Registers on the *core* side answer through the handshake with wait
states, and end with ERROR while ``clk_core`` is in reset or when their
command is refused.

.. list-table::
   :header-rows: 1
   :widths: 30 14 10 46

   * - Register
     - Offset
     - Side
     - Use
   * - ``ID``
     - 0x000
     - hclk
     - reads 0x41434B45, the first access of bring-up
   * - ``POWER_CMD``
     - 0x004
     - core
     - [0] sleep, taken only in ON, and [1] wake, taken only in OFF
   * - ``POWER_STATUS``
     - 0x008
     - core
     - [2:0] sequencer state, polled during power-down and power-up
   * - ``CORE_STATUS``
     - 0x00C
     - hclk
     - [0] ``clk_core`` in reset
   * - ``MAP_INDEX``, ``MAP_WDATA``, ``MAP_CMD``
     - 0x010, 0x014, 0x018
     - core
     - QPN map entries, written again after a top BIST
   * - ``INIT_PSN``, ``INIT_CMD``
     - 0x028, 0x02C
     - core
     - connection init, taken only in ON
   * - ``BIST_CMD``
     - 0x030
     - core
     - [0] top and [4:1] slices, the slice bits only in ON
   * - ``BIST_STATUS``
     - 0x034
     - core
     - [4:0] done and [12:8] failed
   * - ``CNT_POST_DROPPED``
     - 0x050
     - core
     - posts dropped at power-down

Modes and test
--------------

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 24 18 26

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
     - Sequencer
     - Constraints
   * - func
     - 0
     - 0
     - 1.111 ns and 2.0 ns
     - any state
     - ``ack_engine_func.sdc``
   * - shift
     - 1
     - 1
     - 10 ns both
     - ON
     - ``ack_engine_shift.sdc``
   * - sleep
     - 0
     - 0
     - 1.111 ns and 2.0 ns, slice clocks stopped
     - RESET to POWER_UP
     - ``ack_engine_sleep.sdc``

``test_mode`` opens the clamps and holds ``pwr_sw_req`` high, so that scan
shifting never switches VDD_SW. It may be raised only while the sequencer is
in ON, with the slices powered. Capture, with ``test_mode`` at 1 and
``scan_en`` at 0, is not among the delivered modes and has no constraints of
its own.

Scan uses the kit's scan flip-flop, whose only output is QN, so every chain
inverts. Every flip-flop but those of the reset synchronizers and the
spares is on a chain, and the test enable of each clock gate but the spares'
is tied to ``scan_en``. The spare flip-flops and clock gates have their scan
inputs tied low (see Spare cells). The slices' chains pass through their
open clamps to the top's ports.

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 40

   * - Chains
     - Owner
     - Clock
     - Flip-flops a chain
   * - 0 to 15
     - slice *k* owns 4\ *k* to 4\ *k* + 3
     - ``clk_core``
     - 700, and 701 in one chain of each slice
   * - 16 to 19
     - top
     - ``clk_core``
     - 1,124, 1,125, 1,125 and 1,125
   * - 20
     - top
     - ``hclk``
     - 303

The lengths are those of release 1.4's layouts. The chains are stitched by
location after the first global placement, each level's scan flip-flops cut
into strips of equal count, with every spare flip-flop left out. The scan shift simulation
shifts through each chain of both levels with ``pwr_sw_req`` held high
(``make scan-sim-slice scan-sim-top``).

The 27 SRAMs are tested by March C- through the registers. A run writes and
reads every word, and ``BIST_STATUS`` keeps its result until the next start
of that unit.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Unit
     - Start
     - Afterwards
   * - Top (QPN map and CQE staging)
     - ``BIST_CMD`` bit 0. The run starts once the ingress and the staging
       buffer are empty, and the buffer empties only as ``cqe_ready``
       allows. ``rx_desc_ready`` is low from the command to the end of the
       run.
     - After a run that finds no fault every entry of the QPN map is 0,
       which is invalid, so each lookup misses until software writes the
       map again. After a run that finds a fault the contents are undefined.
   * - Slice *k* (state and ring SRAMs)
     - ``BIST_CMD`` bit *k* + 1, in ON only. The slice holds ``desc_ready``
       and ``post_ready`` low.
     - The slice clears its connections, so software initializes them again.

Software polls ``BIST_STATUS`` until each unit started shows done, then
reads the failed bits.

Power-down and power-up
-----------------------

Power-down:

1. Software writes ``POWER_CMD`` with bit 0 while ``POWER_STATUS`` reads 0
   (ON).
2. The engine stops taking descriptors and posts and drains. Posts accepted
   at the north edge and not yet written into a ring when the clamps close
   are dropped and counted in ``CNT_POST_DROPPED``.
3. The engine lowers ``pwr_sw_req``, and the regulator turns VDD_SW off.
   Software polls ``POWER_STATUS`` until it reads 4 (OFF).

CQEs and retransmit requests already in the top leave as the host takes
them, in every state. While the slices are off, ``INIT_CMD`` and slice BIST
end with ERROR at once and a sleep request is refused.

Power-up:

1. Software writes ``POWER_CMD`` with bit 1 while ``POWER_STATUS`` reads 4.
2. The engine raises ``pwr_sw_req`` and waits for ``pwr_sw_good``, then
   settles, releases the slices and opens the clamps.
3. Software polls ``POWER_STATUS`` until it reads 0. The slices then clear
   their connections, and ``rx_desc_ready`` and ``wqe_post_ready`` stay low
   until they have.

After wake the QPN map, the register block, the counters and the CQE
staging buffer hold what they held before. Connection state was lost, so
software writes ``INIT_PSN`` and ``INIT_CMD`` for every connection in use
before posting to it again. A descriptor for a connection that has not been
initialized again is dropped and counted in ``CNT_DESC_DROPPED``.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/``,
and the Hand-off views document lists the files. The engine is delivered
as its top with the slice's views beside it, and with a timing model of the
whole engine (``ack_engine_CORNER.lib``) for the chip's block-level timing.
The netlists and SPEF files of both levels are those of the sign-off run
that judged each layout, and the constraints and the timing models of both
levels are written from those parasitics, so the chip times the engine on
the extraction that signed it off.

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - Integration step
     - Views
     - Estimate
   * - Floorplan of the chip and routing to the pins
     - ``ack_engine.lef``
     - exact
   * - Package, supply network and the chip's drop analysis
     - ``bumps.csv``, ``ack_engine.upf``
     - The power behind any drop figure is an estimate (see Power).
   * - Timing of the engine in the chip
     - ``ack_engine.v`` and ``ack_engine_CORNER.spef`` with
       ``ack_slice_CORNER.lib`` for each slice, or for flat timing with
       ``ack_slice.v`` and ``ack_slice_CORNER.spef`` read under each slice
       instance, and ``ack_engine_MODE.sdc``
     - SRAM timing rests on the kit's typical-only views at every corner.
       Sign-off extracts the kit's one RC corner, so the three SPEF files
       of a level hold the same parasitics.
   * - Block-level timing of the chip, with the engine as one cell
     - ``ack_engine_CORNER.lib`` at the slow, typical and fast corners
     - Holds only the arcs at the engine's ports, with the slices' insides
       as their own views. Read back against flat timing of the ports on
       sign-off's parasitics, for each edge, within 5 ps where setup and
       hold sign the design off. The layout tool's model writer leaves out
       the full adder's arcs from ``CON`` to ``SN``, so the flows of both
       levels split each full adder on a port's worst setup path (Hand-off
       views, Full adders in the model). The model counts its checks from
       its clock pin, so the asynchronous inputs' bounds must be set at the
       chip from the clock at the engine's registers.
   * - Functional and power-aware simulation
     - ``ack_engine.v``, ``ack_slice.v`` and the two UPF files
     - exact
   * - LVS of the chip
     - ``ack_engine_power.v``, ``ack_slice_power.v``
     - The SRAMs are checked as their LEF pins.
   * - Tape-out
     - ``ack_engine.gds`` with ``ack_slice.gds``
     - The SRAMs are empty cells until the memory compiler's layouts are
       merged.
   * - A later metal-only change
     - ``spare_ledger.tsv``, ``ack_slice_spares.png`` and
       ``ack_engine_spares.png``
     - exact for release 1.4's layouts (see Spare cells)

The slice's timing models hold only the arcs at its pins, so timing the top
with them leaves out the paths inside the slices. They are read back against
the slice's own timing on sign-off's parasitics with the same tolerances and
corners as the top's model. ``make handoff-readback`` reads the views back
as they stand and fails on any view that does not read or any finding that
fails (Hand-off views, Read-back). Its result on release 1.4's views is that
of the release 1.4 run (run record Release 1.4).

Spare cells
-----------

Both levels carry spare cells, so that a late fix can be made in the metal
layers alone once the masks are made (plan, Spare cells). Each level has
groups of spares spread over its logic and a cluster beside each SRAM, just
outside the SRAM's halo on its pin side. Every spare is an RVT cell
(``_ASAP7_75t_R``), of x2 drive where the kit offers it:

.. list-table::
   :header-rows: 1
   :widths: 30 34 18 18

   * - Function
     - Cell
     - In a group
     - In a cluster
   * - scan flip-flop (the chains' type)
     - ``SDFHx2``
     - 2
     -
   * - clock gate
     - ``ICGx2``
     - 1
     -
   * - NAND2, NOR2
     - ``NAND2x2``, ``NOR2x2``
     - 3 each
     -
   * - inverter
     - ``INVx2``
     - 2
     -
   * - AOI22, OAI22 (no x2 in the kit)
     - ``AOI22x1``, ``OAI22x1``
     - 1 each
     -
   * - AO22, XOR2, XNOR2
     - ``AO22x2``, ``XOR2x2``, ``XNOR2x2``
     - 1 each
     -
   * - buffer
     - ``BUFx2``
     - 3
     - 2
   * - hold-delay cell
     - ``HB2xp67``, ``HB4xp67``
     - 1 each
     - 2 each
   * - tie-low, at most 12 inputs each
     - ``TIELOx1``
     - 4
     - 1

A group holds 21 spares and a cluster 6. The slice has 18 groups and 6
clusters, 492 spare and tie cells in all, and the top 82 groups and 3
clusters, 2,071 (the release 1.4 run, run record Release 1.4). The
groups stand so that every logic cell of a level (registers and gates, not
buffers, inverters, hold-delay, clock-tree, tie, tap or fill cells) lies
within 20 um Manhattan, centre to centre, of every cell of at least one
group. Instances are named ``spare_gNN_FUNCTIONk`` in groups and
``spare_cNN_FUNCTIONk`` in clusters (``spare_g03_nand21``), with the tie
cells ``spare_gNN_tiek`` and their nets ``spare_gNN_lok``. Slice spares are
on VDD_SW with their slice, and top spares on VDD.

.. image:: img/ack_slice_spares.png
   :width: 60%

.. image:: img/ack_engine_spares.png
   :width: 100%

The slice and the top as laid out, each group boxed in red (``gNN``) and
each cluster in blue (``cNN``). In the top the groups follow the logic
along the spine strip, at the completion merge and in the west channel,
where they belong to the ``rx_input`` fence.

Every data, scan and enable input of a spare is tied low through a tie
cell of its own group, and the clock pin of a spare clock gate is tied low
too. No output is connected, and no spare is on a scan chain. The clock pin
of each spare flip-flop is on a leaf of the ungated ``clk_core`` tree, so
one edge after power-up makes it known (D low), and no spare is unknown in
four-state simulation. Every spare is placed ``FIXED``, and none is moved or
resized after the spare stage of the flow.

Each level's ``spare_ledger.tsv`` lists every spare and tie cell with its
group, instance, master, placement (``x``, ``y``, ``orient``), state and
the change that uses it (``used_by``). It is written from the final DEF, and
every spare of release 1.4 is free.

A metal-only change takes spares as follows:

* It marks each spare that it uses in the ledger, with ``state`` ``used``
  and its own name in ``used_by``.
* It rewires the metal layers only. Its ``[frozen]`` table keeps
  ``base_layers``, so no cell is added, moved or removed and the fill stays
  in place. The ECO stage's steps, which add cells in free sites, clear fill
  and add repair buffers, serve only an all-layer change.
* The checks then hold the used spares to that change's netlist, and every
  free spare to the tie rule above.
* The tie cells stay. An input taken off its tie net leaves the tie cell
  with the group's other spares, and an input that the fix does not need
  stays on its tie (an ``AO22x2`` used as an AND2 keeps its B pins tied).
* A spare flip-flop is already clocked from a leaf of the ungated
  ``clk_core`` tree, so a fix that uses one as a register needs no clock
  wiring.
* Every SRAM input needs 50 ps of hold at every corner, so a fix on a ring
  write enable or a word B write takes hold-delay cells and buffers from the
  cluster beside the macro.

A spare used in a fix adds a detour from the logic to the spare and back.
At the slow corner a detour of 40 um, 20 um each way at the full reach,
costs about 50 ps through an x2 spare (a median of 52 ps through the buffer,
50 ps through the inverter or NAND2) and 61 ps through an x1 one, against
the 50 ps of setup slack that the release keeps (plan, Spare cells, Reach,
from ``make spare-detour-slice spare-detour-top``). A fix on a path with less
slack therefore uses a spare nearer than the reach, and a fix on the slice's
S2 state loop or on a port path must have its slack checked against these
figures.

The spares serve a control fix up to the size of release 1.2's slice change
(40 logic cells, 17 buffers and 2 hold buffers around the post buffer),
which the fit check maps onto the free spares in reach of the post path
(``make check-spare-fit``). A fix that needs more than the spares in reach is
an all-layer change, made by the ECO stage on the routed layouts (plan, Late
functional changes). Release 1.2's top change, with 175 new cells, the
select inputs of 281 cells rewired and about 320 repair and hold buffers,
would be one.

Figures
-------

The figures of release 1.4 come from the release 1.4 run (run record
Release 1.4), which holds their values.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Figure
     - Run
   * - Setup slack, SS, every mode, slice, top and flat
     - ``ack_slice``, ``ack_engine``, ``make flat-timing``
   * - Hold slack, FF, every mode, slice, top and flat
     - same
   * - Clock insertion of the top, SS, with its skews
     - ``ack_engine``
   * - Power over the workload window (est.)
     - ``ack_engine``, ``ack_slice``
   * - Static drop of each rail, slice and top (est.)
     - ``ack_slice``, ``ack_engine``
   * - DRC and LVS, the SRAMs as their LEF pins
     - ``ack_slice``, ``ack_engine``
   * - Crossings
     - ``ack_engine``
   * - Cells placed, with spares and their tie cells apart
     - ``ack_slice``, ``ack_engine``, ``make level-summary``
   * - Spare groups, clusters and cells
     - ``make check-spares-slice check-spares-top``

The three mends leave the data path as it was, so the bench figures stand:
1000 descriptors a kcycle (``test=workload``) and at most 12 cycles from a
descriptor to its retransmit request (``test=nak_latency``).

Open items
----------

No sign-off item is open. The limits that reach the chip are these:

* SRAM timing rests on the kit's typical-only views and SRAM power on those
  views and the specification's estimates, so the power and drop figures are
  estimates, and the SRAMs are empty cells in the GDS.
* ``BIST_STATUS`` names the failing unit, not the failing SRAM.
* Both levels' timing models are judged at the corners where setup and hold
  sign the design off, the top's against flat timing and the slice's against
  its own timing, both on sign-off's parasitics. The layout tool's model
  writer leaves out a full adder's arc from ``CON`` to ``SN``, so the flows
  of both levels split every full adder on a port's worst setup path
  (Hand-off views, Full adders in the model).
