Requester acknowledgment engine
===============================

The engine is the acknowledgment side of the go-back-N requester in a 400GbE
RDMA NIC. It holds, for 256 connections, the requests (WQEs) that have been
sent and not yet acknowledged, and retires them against ACKs, NAKs and read
responses from the RX parser. It reports completions to the completion writer
and asks the send scheduler to retransmit after a loss. The NIC carries two
engines, one per port.

The engine is built in ASAP7 at 900 MHz as two levels. Four identical hardened
slices (``ack_slice``, 64 connections each) sit on the switched rail VDD_SW,
which the board regulator turns off during host sleep. The always-on top
(``ack_engine``) on VDD holds ingress steering, completion merge, the
retransmit arbiter, the register block, the power-state sequencer and the
isolation clamps. The ports, registers and behaviour are specified in the
Interface specification. This document gives the structure, the pipeline,
the floorplan, the clocking and power plan, and the derivation of the main
sizes and margins. Figures marked "est." are planning estimates; measured
figures name the run that produced them in the run records.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - SRAMs
     - Cells (est.)
     - Planned cells
   * - ``ack_slice``
     - ``u_slice0`` to ``u_slice3``
     - 2 x 64x64 1R1W (state), 4 x 128x64 1R1W (ring)
     - 26,000
     - 12,000
   * - ``ack_engine``
     - top
     - 1 x 2048x39 (QPN map), 2 x 128x64 1R1W (CQE staging)
     - 17,000
     - 17,000

The specification estimates unique logic at about 43,000 cells and the whole
engine at about 121,000 cells with 27 SRAMs placed. The retirement width
``RETIRE_WIDTH`` (package ``ack_pkg``) sets the slice's size. It is planned
at 4 WQEs a cycle and may be set from 2 to 4 after the first synthesis; the
throughput figure and the number of ring banks follow from it. Four banks are
needed for four reads a cycle, so the ring keeps four banks at every width.

The trial synthesis put the slice at 11,288 to 12,311 cells over the accepted
widths (run record "Retirement width at the first synthesis"). Width 4, the
widest, comes nearest the estimate, so the slice's planned size is corrected
to 12,000 cells. The slice holds every unit and memory that the
specification asks for, so the gap lies in the estimate, and no logic is
added to close it. With the top's 17,000, the engine is planned at about
65,000 cells against the estimated 121,000. The cell figure in each level's
limits is a ceiling of twice its planned size, because synthesis settings
alone can move a count by half.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk_core``
     - 1.111 ns (900 MHz), 10 ns in shift
     - everything but the register block's bus side
   * - ``hclk``
     - 2.0 ns (500 MHz), 10 ns in shift
     - AHB-Lite register block

The two clocks are asynchronous. Timing is closed at the slow corner (SS,
0.63 V, 100 C) with 5% on-chip variation and 33 ps of setup uncertainty, and
hold at the slow and fast corners with 10 ps.

``rst_n`` is an asynchronous active-low input, synchronized in ``clk_core``
(asynchronous assertion, synchronous release). Every register outside that
synchronizer uses a synchronous reset, because the kit's scan flip-flop has
no asynchronous reset. ``hresetn`` is active low, may be asserted at any time
and is released in step with ``hclk``, as the AHB protocol requires. The
register block takes it from the pin as a synchronous reset, and only
``clk_core`` synchronizes it for its own use. The slices' ``rst_n`` ports are
driven by a register of the sequencer.

.. list-table::
   :header-rows: 1

   * - Mode
     - Top
     - Slice
   * - ``func``
     - both clocks at speed, ``scan_en`` and ``test_mode`` 0
     - ``clk_core`` at speed
   * - ``shift``
     - ``scan_en`` and ``test_mode`` 1, both clocks at 10 ns
     - ``clk_core`` at 10 ns, ``scan_en`` 1
   * - ``sleep``
     - slice clocks stopped and clamps on, by case analysis on the
       sequencer's registers; always-on logic at speed
     - power-up reset: ``clk_core`` at speed, ``rst_n`` low

Clock-domain crossings
^^^^^^^^^^^^^^^^^^^^^^

Only the register block crosses between ``hclk`` and ``clk_core``. A command
or a core-side read is a request and acknowledge handshake: the request bit
crosses through a two-flop synchronizer, the command's data is held stable on
the sending side until the acknowledge returns and is captured under the
synchronized request, and the acknowledge returns the same way with the read
data held. A synchronized copy of the core reset lets the ``hclk`` side end
with ERROR a command that ``clk_core`` will not answer, and a synchronized
copy of ``hresetn`` lets the ``clk_core`` side drop a half-received command.
``pwr_sw_good`` is asynchronous and enters through a two-flop synchronizer.
In timing, every crossing is bounded by a maximum delay of less than one
destination period, ignoring clock latency, with hold not checked.

SRAM clocks
^^^^^^^^^^^

Every SRAM is clocked through clock gates of its own wrapper
(``sram_clock_gate``, the kit's 8x ICG), enabled by the same enable that
the macro's pin receives after the BIST multiplexer: the read clock by the
read enable, the write clock by the write enable, and the map's one clock by
its chip enable. The macro's enable pins keep their drive, so a clock edge
and its enable never disagree, and a macro whose clock is stopped keeps its
read data, as it does with its read enable low. Release 1.0 clocked every
SRAM in every cycle, and the macros' Liberty charges 1.345 pJ for each edge
on each clock pin, about 128.5 mW of the engine's 225.4 mW over the
workload window. In that window the ring banks are written in at most
12.5% of cycles and read in about half, and the staging SRAMs are idle.

The two ports of a macro are gated apart, except where the design relies
on a read and a write of one address at the same edge returning the old
word. There one gate, enabled by read or write, clocks both pins, so that
the pins cannot drift apart. Each 1R1W macro model can return the
complement of the old word when a read meets a write of the same address at
the same edge (``+mem_collision=PATH``), and ``make collision-runs`` turns
this on for one macro at a time over the twelve testbench runs and six
directed cases:

.. list-table::
   :header-rows: 1

   * - Macro
     - Collisions in 18 runs
     - Failed runs
     - Old word relied on
   * - ``u_state_lo``
     - 2,585
     - 0
     - no
   * - ``u_state_hi``
     - 311
     - 3
     - yes, one gate
   * - ``u_ring0`` to ``u_ring3``
     - 41, 38, 38, 34
     - 0
     - no
   * - ``u_cqe_stage_lo``, ``u_cqe_stage_hi``
     - 0
     - 0
     - no

``u_state_hi`` is written by a post commit while S0 reads the same
connection, and S1 takes the old word B, because only an init's word B is
forwarded. A corrupted word B gave a false retransmit request in
``test=bist`` and ``test=random,seed=1`` and a CQE with error status in
``test=random,seed=2``. Word A takes the most collisions and never fails,
because S1 forwards the pending and written write-backs over the macro's
word. The ring banks' colliding reads are of slots that no retirement
counts yet, because a post is counted only from the cycle after its ring
write. The staging SRAMs never collide, because the staging FIFO reads
only a word that it holds and writes only when it is not full, so their
separate gates rest on that structure rather than on an observed run. The
QPN map is single-ported.

An SRAM clock pin loads 25 fF. The kit's 1x gate drives it with about
330 ps of slew at the slow corner, beyond the SRAM views' 227 ps table and
the kit's 320 ps limit, so the wrapper uses the 8x gate. The layout gives
the gates the clock buffers' LVT flavour, in which the shared gate of
``u_state_hi`` drives its two pins (50 fF) with about 40 ps of slew at the
typical corner, where sign-off allows 60 ps. The RVT gate would give about
61 ps there.

The clock tree is built with the gates' clock pins taken off. Each gate is
then placed at the macro pin that it drives and fed from the net that feeds
the register leaf nearest the macro, so that the macro pin, not the gate's
clock pin, is balanced with the registers. Both gates of a macro share that
feed. The gate's clock pin is early by the gate's own delay (45 to 65 ps at
the slow corner), and the enable path into it is timed by the gate's setup
check against that early edge. The enables are register outputs through the
BIST multiplexer, except the post path's commit enable, which passes the
occupancy select of the posted connection, and the shared gate's read or
write. A check after the tree fails when an SRAM clock pin is driven by
anything but its own wrapper's gate (``make test-check-sram-clocks`` sees it
reject a bypassed pin), and ``make sram-clocks`` records each SRAM clock
pin's driver, slew and arrival, the skew between a macro's two pins and the
worst SRAM paths on the final netlists.

The gates take ``scan_en`` on their test enable, like every other clock gate.
In shift the gates are open and the macros' enables come from scan
flip-flops, as in release 1.0, and BIST reaches the macros through the same
enables.

Top units
---------

Ingress steering
  Two-entry skid buffer next to the west pins, a transit register, the QPN
  map lookup, the SECDED check and tag compare, and a four-entry queue for
  each slice, so that one busy slice does not stop the others. A spine
  register above each slice drives its descriptor port.

QPN map
  2048 entries of 32 data bits and 7 SECDED check bits, indexed by
  ``QPN[10:0]``, single-ported. Register commands wait for a cycle without a
  lookup and take the port after 16 waiting cycles.

Post steering
  Skid buffer at the north edge and a register above each slice. A post names
  its slice and connection, so it never uses the map.

Completion merge
  Round-robin over the four slices, one CQE a cycle into a 128-deep,
  128-bit staging FIFO built from the two 128x64 macros side by side, read
  ahead into a two-entry output buffer at the east edge whose head is the
  output register. ``cqe_ready`` loads that register directly.

Retransmit arbiter
  Round-robin over the four slices into a registered output at the north
  edge, with the same raw-ready scheme as the CQE output.

Register block
  AHB-Lite slave on ``hclk``, zero wait states for its own registers, wait
  states for registers in ``clk_core``.

Power-state sequencer and clamps
  Always on, in ``clk_core``. The clamps are two-input AND gates of the kit,
  one on every slice output, placed in a row north of each slice. Their
  enable is the sequencer's isolation register gated off by ``test_mode``,
  so that scan shifts through open clamps. The slice clocks are stopped by an
  always-on clock gate for each slice.

BIST
  A March C- controller in the top for its three macros and one in each slice
  for its six, started and read back through ``BIST_CMD`` and
  ``BIST_STATUS``. The command unit keeps each slice's done and failed bits
  in the always-on top, because the slice's own bits read 0 through its
  clamps and are cleared by its reset at power-up. Every SRAM wrapper has the
  BIST multiplexer at its pins.

Slice pipeline
--------------

One operation a cycle enters the state pipeline: a descriptor, or a
connection init from the register block. Posts use a separate path.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0
     - input register drives the read address of both state macros
   * - S1
     - state words out; forwarding selects the newest copy (S2 result, then
       the write-back register, then the hold register while S1 is held);
       24-bit modulo PSN compares classify the descriptor; ring bank read
       addresses from the forwarded head
   * - S2
     - up to ``RETIRE_WIDTH`` ring entries out of the banks; modulo compare of
       each entry's last PSN with the bound; READ check; retire count; new
       head, ``una``, ``msn``, ``erp`` and ``retry``; state write-back;
       completion record and retransmit record

State word A (``u_state_lo``) holds what only the descriptor pipeline writes:
``una``, ``msn``, the head pointer and the flags. State word B
(``u_state_hi``) holds ``nxt`` and the tail pointer, written by the post path,
and ``erp``, written by the descriptor pipeline. Writes to B use the macro's
bit mask, so neither writer reads first. When both want B in one cycle the
descriptor pipeline wins and the post waits a cycle. The post path keeps its
own copy of each connection's tail and occupancy in flip-flops (64 x 7 bits).

The macros return the old word when one address is read and written at the
same edge. S1 therefore forwards from the S2 result and from a write-back
register holding the word written at the previous edge. While S1 is held its
state words are kept in a hold register into which every write to the same
connection is merged, so a descriptor held behind a long walk never loses an
update.

Two loops close in one cycle: S2's new state forwarded into S1's compare, and
S2's new head forwarded into S1's ring addresses. The ring bank of slot ``s``
is ``s mod 4`` at address ``{connection, s[2]}``, so any four consecutive
slots come from four different banks. A queue that cannot take S2's record
holds S2, and S1 and S0 behind it.

Latency
-------

Descriptor to retransmit request with no contention (limit 12):

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 1
     - RX input register, west channel
   * - 2
     - transit register at the map's pin edge
   * - 3
     - QPN map read
   * - 4
     - SECDED, tag compare, dispatch register
   * - 5
     - spine register above the slice
   * - 6
     - slice input register (S0)
   * - 7
     - S1
   * - 8
     - S2, retransmit record into the queue
   * - 9
     - slice output register
   * - 10
     - clamp and arbiter register
   * - 11
     - north output register, ``rtx_req_valid`` high

An implied NAK found in the second S2 cycle takes 12. A register-to-register
trip of 400 to 500 um fits in one cycle at the slow corner (est. 510 to 640
ps), so no second spine register is planned.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget (share of period)
     - Left inside
   * - RX descriptors
     - west
     - 65% in, 65% out
     - 389 ps
   * - WQE posts, retransmit requests
     - north
     - 40%
     - 666 ps
   * - CQEs
     - east
     - 50%
     - 555 ps
   * - AHB-Lite, ``hresetn`` included
     - north
     - 50% of ``hclk``
     - 1,000 ps

At 65% the RX side has 389 ps for pin, wire, setup and uncertainty, so the RX
input and ready registers sit in the west channel with no logic in front of
them.

Floorplan
---------

Slice
^^^^^

The slices stand in a row on a 100 um pitch, two bump pitches, so that each
slice lies under a block of two by two bumps: two VDD_SW and two VSS. Plain
channels are at most 12 um wide, so a slice is at least 88 um wide, and at
most 94 um so that the pitch holds. The slice is 88.0 um wide, which also
covers the 16 um pads of both bump columns over it. Its height follows from
the starting utilization of 54%:

.. math::

   h = \frac{A_\mathrm{cells} + A_\mathrm{macros}}{0.54 \times 88\ \mathrm{um}}

with :math:`A_\mathrm{macros} = 2 \times 8.36 \times 28.0 + 4 \times 8.36
\times 33.6 = 1{,}591.7\ \mathrm{um}^2`. The outline stays near-square, with
an aspect of at most 1.25 either way, and is rounded to whole sites and rows.
The outline is fixed at RTL freeze.

Every pin is on the north edge on M5, in groups by interface (descriptor,
post, configuration, BIST and scan inputs, then the completion and
retransmit outputs), so that the spine reaches each group from above. The
state macros stand on the west edge, mirrored so that their pins face the
S1 logic. The four ring banks stand on the east side as two mirrored pairs
whose pin edges face a shared column, where the retirement walker sits, so
that the four bank reads reach the retirement compare over the shortest
wire. Each macro is placed R0 or MY only, since a rotated SRAM would turn its
gates. A halo of 3.24 um on each macro's pin side keeps room for the hold
buffers that the 50 ps hold time of every SRAM input needs at every corner:
a bank has about 80 timed inputs and state word B 142, at five buffers an
input.

Top
^^^

The 2048x39 map is 20.33 x 166.6 um and stands upright. North of slices
about 80 um high it would need a die about 265 um high, and at the 3:1 of the
hand-off sheet about 800 um wide, twice the content. The map therefore
stands at the west end with its pins facing east, behind a west channel that
holds the RX input registers and skid buffer, and the die is as wide as its
content. These are the plan's two departures from the hand-off sheet:

* The top SRAMs are not all to the north. The map stands at the west end.
* The aspect is about 2.4:1, not 3:1. Widening to 3:1 would add an empty band
  of about 100 um.

The die height is the map's 166.6 um plus the margins, the channel above the
map, and room for the fourth bump row's pad inside the die, about 182 um. The
width is the margin, the west channel (10.8 um), the map (20.33 um), a channel
(10.8 um), three slice pitches and one slice, the east channel (10.8 um) and
the margin. The spine runs along the north strip: post steering,
retransmit arbiter and register block near the north edge, and the
completion merge with the two staging macros at the north-east corner,
toward the east edge. The isolation clamps of each slice stand in rows just
north of that slice's pin edge.

Pins are placed by edge: RX descriptors on the west edge, the CQE interface on
the east edge, everything else on the north edge.

Frozen outlines
^^^^^^^^^^^^^^^

The synthesized slice has 1,736.0 um\ :sup:`2` of cells and 1,591.7
um\ :sup:`2` of macros, so at 54% its core is 6,163 um\ :sup:`2`: 88.02 um
wide and 70.20 um high, with the die three rows (0.81 um) higher for the pins
on the north edge. The slice is 88.02 x 71.01 um, aspect 0.81. The slices'
M5 pins must land on the top's 48 nm M5 tracks, so the slice pitch is a
whole number of tracks, 2,083 of them (99.984 um), rounded down from two bump
pitches. Every channel between slices is then 11.964 um. Release 1.0 rounded
each slice origin to the nearest track instead, which left the channel
between ``u_slice1`` and ``u_slice2`` at 12.012 um (review row F4). The top's
die is 445.068 x 181.980 um with a 2.16 um margin to the core on every side,
an aspect of 2.45. Both outlines are fixed at RTL freeze.

Power grid and bumps
--------------------

Bumps are on a 50 um grid, with 16 um pads. Those over a slice alternate
VDD_SW and VSS, so that each slice lies under two of each, and the rest
alternate VDD and VSS. The bump map is a committed file, written by its
generator, that the grid script and sign-off both read. Each bump lands on a
pad of its net drawn on M9, 16 um high and 14.5 um wide across the five strap
places under it. The kit allows no M9 wider than 2 um, so the pad is five
2 um fingers on those places, joined by a bar along its top and bottom
edges, and straps of the other nets stop 1 um short of it. Via arrays join
every finger to each M8 strap of the pad's net that crosses it. Sign-off
feeds each net over its whole pads, at points at most 2 um apart on the
fingers and bars.

The switched rail is four on-die nets, ``VDD_SW0`` to ``VDD_SW3``, one for
each slice, which the package joins. Each slice's net is fed only by the
bumps over that slice, and stops at the slice's edge. VSS is common.

The slice's grid has M1 and M2 rails, M5 and M6 straps, and M7 straps that
are the slice's power pins. Signals route up to M6. The top's grid has M1
and M2 rails, M5 to M7 straps, and wide M8 and M9 straps that carry power
only. Over each slice the top's M8 and M9 straps carry that slice's VDD_SW
net and VSS, and connect down to the slice's M7 pins. Over the staging SRAMs
the top's grid has M7 straps at the slice's pitch, 2.7 um a pair, because the
core's M7 leaves one strap of each net over each SRAM.

The IR limit is 3% per rail at 1.25 times the workload power, which is 2.4% at
the workload power that sign-off uses. Because the drops of the two levels
add, the limit is shared: 0.7% (4.9 mV) to the slice, from its M7 pins to its
cells, and 1.7% (11.9 mV) to the top, from the bumps to the slice pins for
VDD_SW and from the bumps to the cells for VDD. The grid is sized for 45 mW a
slice, up to 5.6 W/mm\ :sup:`2`, with VDD_SW straps over at least a fifth of
M8 and of M9 above each slice.

Sign-off adds the specification's estimate for each macro (2.5 mW for a
128x64, 1.8 mW for a 64x64, 4.0 mW for the map) to the power that the
macros' Liberty gives. That Liberty charges 1.345 pJ for each edge on a clock
pin, and every SRAM clock runs each cycle, so the 27 SRAMs count 195.9 mW of
the 225 mW, of which 63.4 mW are the estimates. Sign-off draws a hardened
block's current at one node tied to the middle of each of its M7 pins, so the
top's share includes the run along the slice's pins from the nearest M8 strap
of each net, 3.1 mV on VDD_SW and 4.1 mV on VSS.

Late functional changes
-----------------------

A functional change to a signed-off release can be made as an engineering
change order (ECO) on that release's routed layouts, so that everything the
change does not reach keeps its placement, wiring and sign-off. Release 1.2
was made that way (the init discards the posts of its connection made before
it, Interface specification, Connection state), and release 1.3 folds it into
the sources: its RTL and testbench are release 1.2's patched files, and both
levels are laid out again from them with spare cells (see Spare cells).
Release 1.2 itself is rebuilt from its commit with ``make slice-eco top-eco``
after ``make eco-sources``, which ``make release-1-2`` does in a folder of its
own.

The ECO stage stays for the next change, with this release's layouts as its
base. The change is a patch in ``eco/`` (``rtl.patch`` for the RTL,
``tb.patch`` for the testbench, new testbench cases as files of their own),
which ``make`` applies to a copy of the sources. With no patch present, the
copy is the sources themselves. The stage of each level runs on its routed
base:

#. The patched RTL is synthesized with the unchanged synthesis script. For
   the top, the ECO slice's views stand for the slices.
#. Every endpoint whose function differs between the base's synthesized
   netlist and the new one is found: register inputs, macro input pins,
   clock-gate enables and output ports. Both netlists are cut at their
   state elements, which keep their names, and each endpoint's pair of
   cones is proved equal or found different. Every endpoint that is not
   proved equal counts as changed, so a change is never missed, though an
   unchanged cone may be copied.
#. The fan-in cone of each changed endpoint is copied from the new netlist
   into the routed database, back to the registers, ports and macro outputs
   that both share, and the endpoints are moved onto the new logic. Gates
   left without loads are removed. The stage stops with an error when the
   new netlist holds a register that the layout lacks, because such a
   register would have to join a scan chain and its clock gate's leaf.
#. New cells are placed in free sites near their logic with every start
   cell locked. Fill cells are moved aside where the new cells need room.
   Repair sizes and buffers only new cells and the nets that the patch
   touched.
#. The nets whose pins changed lose their wires and are routed again
   incrementally; every other wire stays. Fill, extraction, GDS and, for the
   slice, its views follow as in the base flow.

These steps change the base layers, so they serve an all-layer change. A
metal-only change instead rewires spare cells from the spare ledger and
keeps ``base_layers`` in its ``[frozen]`` table (see Spare cells).

A check after the stage compares the clock gate of every register with the
gate that clocks the same pins in the synthesized netlist, and is seen to
fail on a register moved to the leaf of another gate (``make
test-eco-clock-gates-slice``). Free spare cells drive nothing and are left
out of that comparison. The layout comparison (``scripts/compare_layouts.py``)
compares two routed DEFs pin by pin, cell by cell and net by net with every
wire segment, and is seen to fail on a moved cell, wire and connection.

Spare cells
-----------

Spare cells allow a late fix in the metal layers alone, once masks are
made. They serve a control fix up to the size of release 1.2's slice change,
which added 40 synthesized logic cells, 17 buffers and 2 hold buffers around
the post buffer. A change of the size of release 1.2's top change (175 new
cells, the select inputs of 281 cells of four 70-bit post registers rewired,
about 320 repair and hold buffers) is an all-layer change, and the spares
are not sized for it.

Each level has groups, placed so that every logic cell has one within
reach, and a cluster beside each SRAM. All spare cells are of the
flip-flops' threshold flavour (RVT), and of x2 drive where the kit offers
it:

.. list-table::
   :header-rows: 1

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

``flow/common/spares.tsv`` holds this table for the flow and the checks.
Names are ``spare_gNN_FUNCTIONk`` for groups and ``spare_cNN_FUNCTIONk`` for
clusters, with the tie cells ``spare_gNN_tiek`` and their nets
``spare_gNN_lok``.

Reach
^^^^^

A spare used in a fix adds a detour from the logic to the spare and back.
At x2 drive a detour of 40 um on the middle layers (about 7 fF) costs
roughly 25 ps at the slow corner, inside the 50 ps that the release keeps at
setup, and at x1 about twice that. So every logic cell of a level
(registers and gates, not buffers, inverters, hold-delay, clock-tree, tie,
tap or fill cells) lies within 20 um Manhattan, centre to centre, of every
cell of at least one group.

Measured on the final layouts (``make spare-detour-slice
spare-detour-top``), the 40 um detour costs about twice that estimate: a
median of 52 ps through the x2 buffer and 50 ps through the x2 inverter or
NAND2 at both levels, and 61 ps at x1. Half of it is the logic's own driver
charging the 20 um of wire to the spare, which the estimate left out, and
the spare's own leg back takes about 25 ps at x2 and 36 ps at x1. A fix
through a spare at the full reach therefore takes the whole 50 ps that the
release keeps at setup, before the delay of the spare gate itself, and x2
still gains over x1 by about 10 ps. The reach stays at 20 um. A fix on a
path with less slack uses a spare nearer than the reach, and a fix on the
S2 state loop or a port path needs its slack checked against these
figures.

A group spreads about 3.5 um from its centre over four rows, and the
legalizer moves logic cells by a micron or two after the stage, so the
stage chooses group points that reach every logic cell within 15 um of the
point. The points come from checkerboard lattices at that pitch, each point
moved to the nearest free spot, with greedy points for the cells left over.
Points that reach no cell that another does not are dropped, and the
smallest set of all the lattice offsets is kept. A placed group counts as
reaching 16.5 um from its centre when the stage looks for cells left out.
Setup repair moves a few cells further, or adds them, after the stage. In
the top it moved one cell 18 um and remapped others away from their
neighbours, which left 2 or 3 of about 12,900 cells out of reach in each
build at 15 um, so the top's points are chosen at 12 um and a placed group
counts as reaching 13 um.

The slice's 9,262 logic cells at the stage need 19 groups, and the top's
12,912 need 89 (run record of release 1.3). The first estimates, 16 and 40,
took the reach from a group's centre. Measured to each of its cells, as a
detour must be, the reach is about 4 um shorter, and the top's logic is
spread along the whole spine strip at its placement density of 0.55.

Clusters
^^^^^^^^

Every SRAM input needs 50 ps of hold at every corner, so a fix on a ring
write enable or a word B write needs hold cells as well as buffers beside
the macro. Each SRAM has a cluster of four hold-delay cells and two buffers
just outside the halo on its pin side: six in the slice and three in the
top.

Placement and connection
^^^^^^^^^^^^^^^^^^^^^^^^

The spare stage runs after global placement, scan stitching and tie repair,
and before detailed placement. It legalizes the logic cells first and
chooses the points for their legal places, because the first legalization
moves some cells of the global placement by up to about 20 um. The
stitching skips ``spare_*`` cells. Each
group is packed into four rows (a cluster into two) at the free sites
nearest its point, where no macro, halo, blockage, fixed cell or clamp row
stands, and never across a fence's edge. In the top, groups follow the logic
along the spine strip, at the completion merge and in the west channel,
where they join the ``rx_input`` fence. Slice spares are on VDD_SW with
their slice, top spares on VDD.

Every data, scan and enable input of a spare is tied low, through tie cells
of its own group, at most 12 inputs to a tie cell. Neither the kit's
Liberty nor the constraints set a fanout limit, and 12 keeps each tie net
short within its group. Spare clock gates have their clock pin tied low
too. No output is connected. Each spare flip-flop's clock pin is on the
ungated ``clk_core`` net when the tree is built, so it hangs on a leaf of
that tree, and one edge after power-up makes it known (D low). No spare is
then unknown in four-state simulation, and the isolation simulation and the
four-state reset check keep their rules without exclusions.

Spares are fixed from the stage on: detailed placement, the clock tree,
repair and fill never move them. Every spare but the flip-flops is also
kept from repair (don't-touch), as are the tie nets. The flip-flops stay
free of that mark, because the tree builder must move their clock pins to
its leaves, and their fixed placement holds them in place. Spares count in
no cell target: the synthesized counts exclude them, and the placed counts
give them apart.

Spare ledger and checks
^^^^^^^^^^^^^^^^^^^^^^^

The spare ledger of each level (group, instance, master, x, y, state, used
by) is written from its final layout by ``scripts/spares/ledger.py`` and goes
into the hand-off with a picture that marks the groups and clusters. A spare
is free or used, and in this release every spare is free. The project's
checks read the ledger and the layout. Every free spare is whole and in
place, with its inputs on its tie nets, its output open, in no chain, and its
clock on the ungated tree if it is a flip-flop. Every group and cluster of
the stage's plan exists, each cluster beside its SRAM's pin side. Every
logic cell is within reach. The scan check holds spares to their own rule
(in no chain, scan enable tied low, clock on the ungated tree) and every
other flip-flop and clock gate to the rule above (see Test). Each check is
seen to fail once on a bad layout: a group removed, a spare's input on a
signal net, a logic cell out of reach, and a spare stitched into a chain.

A later metal-only change marks the spares that it uses with its name, and
those are held to that change's netlist instead. Its configuration keeps
``base_layers`` in its ``[frozen]`` table, so that the ECO stage's all-layer
steps (new cells in free sites, cleared fill, swept gates, repair buffers)
cannot be used for it.

Fit
^^^

The spares near the post buffer must be able to take a change of the size
of release 1.2's slice change. That change added 40 synthesized logic cells
(three AND2, an AND3, an AND4, four AO221, six AO32, an AO331, an AO33, a
full adder, ten inverters, a NOR2, an OA21, two OR5, four XNOR2 and four
XOR2), 15 buffers and an inverter pair from setup repair, and 2 buffers from
hold repair, which a hold-delay cell takes.

``scripts/spare_fit.tsv`` maps each of those cell types onto spare
functions, with every decomposition that the spares allow. An AND2 is an
AO22 with its B pins left on their tie, or a NAND2 and an inverter. An AO32
is an AO22 fed by an AND2, or NAND2 gates throughout. An AO221, an AO331 or
an OR5 takes two to four gates, and the full adder an XOR2, an XNOR2 and an
AOI22 or three NAND2 for the carry. An inverter may also be a NAND2 or a
NOR2 with its inputs joined, or an XNOR2 with one input on its tie. The fit
check proves every line of the map against the cells' Liberty functions.

The fit check (``make check-spare-fit``) counts the free spares in reach of
the post path, those whose centre lies within 20 um of some cell of
``u_post``, and searches for an assignment of decompositions that fits
them. It fails when none exists, with the shortfall by function of the best
assignment. It is seen to fail with half of those groups removed. The
result on the final slice is in the run record of release 1.3.

Test
----

Full scan uses the kit's scan flip-flop, whose only output is QN, so the
chains invert. Every flip-flop but the reset synchronizers' is on a chain.
Each slice has four chains on ``clk_core``, brought to the top's
``scan_in[15:0]`` and ``scan_out[15:0]`` through open clamps. The top has four
``clk_core`` chains and one ``hclk`` chain. Flip-flops are swapped for scan
flip-flops after the floorplan and stitched by location after a first global
placement. Clock gates are the kit's ICG, whose test enable is tied to
``scan_en``. ``test_mode`` opens the clamps and holds ``pwr_sw_req`` high.
Every SRAM has a BIST multiplexer at its pins.

Verification
------------

The reference model (``tb/ack_ref_pkg.sv``) is written from the Interface
specification, and the self-checking testbench (``ack_engine_tb``) runs it
against the whole engine at its ports. The slice is tested where it stands in
the engine. The testbench has twelve runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``test=workload``
     - sustained workload: all 256 rings filled, then back-to-back cumulative
       ACKs retiring four WQEs each (one in four signaled) with posting at full
       rate; throughput and the power window over 512 cycles after the fill
   * - ``test=nak_latency``
     - descriptor to retransmit request with no contention, including a NAK
       over eight WQEs and an implied NAK found in the second walk cycle
   * - ``test=backpressure``
     - ready inputs toggling every cycle and at random, both held low for
       over 300 cycles during ACK and NAK bursts
   * - ``test=core_reset``, ``test=ahb_reset``
     - each reset alone in mid-traffic, with an access in the first cycle
       after it ends; ``hresetn`` swept over a waiting ``INIT_CMD`` and
       ``MAP_CMD``
   * - ``test=power``
     - power-down and power-up, sleep during full-rate traffic with full rings
       and ``cqe_ready`` low, commands while off
   * - ``test=psn_wrap``
     - PSNs crossing from 2\ :sup:`24` - 1 to 0
   * - ``test=errors``
     - ECC single, double and detected triple errors, map misses, every
       NAK kind, repeated past-expected read responses, dropped descriptors
   * - ``test=bist``
     - March C- on all 27 SRAMs, then again with stuck-at and coupling
       faults planted in the macro models, each unit reporting exactly its
       own faults
   * - ``test=review``
     - one directed case for each review finding (``tests/cases/``), the
       post register's spare entry, and an init meeting a descriptor or a
       later post inside its slice
   * - ``test=random``
     - constrained-random legal traffic on every interface, two seeds

Two protocol models come before the RTL of the state pipeline (see Protocol
models). The project's own gate-level benches are the four-state reset check
of each level, the isolation simulation of the top, and the scan shift
simulation through every chain of both levels.
