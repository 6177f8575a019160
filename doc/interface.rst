Interface specification
=======================

The acknowledgment engine keeps, for each of 256 go-back-N connections, the
requests that are still unacknowledged, and retires them against ACKs, NAKs and
read responses from the RX parser. It reports completions to the completion
writer and asks the send scheduler for retransmissions. This document states
what is seen at the ports and registers of both levels, fully enough to verify
the engine from it. PSN arithmetic is modulo 2\ :sup:`24` throughout.

Conventions
-----------

Every streaming interface uses valid and ready. A transfer takes place at a
rising edge of ``clk_core`` at which both are high. Once valid is high it stays
high, with its data unchanged, until the transfer. Ready may rise and fall
freely. Fields not listed are reserved: an input's reserved bits are ignored,
and no output has reserved bits.

PSN order is the serial-number order of 24-bit values: ``a`` is before ``b``
when ``(b - a) mod 2^24`` lies in ``1 .. 2^23 - 1``. "At or before" adds
equality. ``later(a, b)`` is whichever of the two is not before the other.

Connections are named by an 8-bit handle, ``{slice[1:0], connection[5:0]}``.

Top-level ports (``ack_engine``)
--------------------------------

======================= ===== ====== ===========================================
Port                    Dir   Edge   Description
======================= ===== ====== ===========================================
``clk_core``            in    north  core clock, 1.111 ns
``rst_n``               in    north  core reset, asynchronous assert, active low
``hclk``                in    north  AHB clock, 2.0 ns, asynchronous to core
``hresetn``             in    north  AHB reset, active low, asserted at any time, released with ``hclk``
``rx_desc_valid``       in    west   descriptor valid
``rx_desc_data[127:0]`` in    west   descriptor, see below
``rx_desc_ready``       out   west   descriptor ready, registered
``wqe_post_valid``      in    north  post valid
``wqe_post_data[95:0]`` in    north  WQE post, see below
``wqe_post_ready``      out   north  post ready, registered
``rtx_req_valid``       out   north  retransmit request valid, registered
``rtx_req_data[63:0]``  out   north  retransmit request, registered
``rtx_req_ready``       in    north  retransmit request ready
``cqe_valid``           out   east   CQE valid, registered
``cqe_data[127:0]``     out   east   CQE, registered
``cqe_ready``           in    east   CQE ready
``ahb_hsel`` ...        in    north  AHB-Lite slave inputs: ``hsel``, ``haddr[31:0]``,
                                     ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
                                     ``hwdata[31:0]``, ``hready``
``ahb_hrdata[31:0]``    out   north  read data
``ahb_hreadyout``       out   north  transfer done
``ahb_hresp``           out   north  0 OKAY, 1 ERROR
``pwr_sw_req``          out   north  VDD_SW supply request to the regulator
``pwr_sw_good``         in    north  VDD_SW power good, asynchronous
``scan_en``             in    north  scan shift enable
``test_mode``           in    north  test mode, 1 during every scan mode
``scan_in[20:0]``       in    north  scan chain inputs
``scan_out[20:0]``      out   north  scan chain outputs
======================= ===== ====== ===========================================

The ready inputs ``cqe_ready`` and ``rtx_req_ready`` act in the cycle that
they are presented: an item is transferred exactly when valid and ready are
both high at an edge. ``rx_desc_ready`` and ``wqe_post_ready`` come straight
from flip-flops.

Scan chains 0 to 15 are the slices' chains (slice ``k`` owns chains
``4k .. 4k+3``), chains 16 to 19 are the top's ``clk_core`` chains and chain
20 is the top's ``hclk`` chain. Scan ports are held at 0 in functional use.
In the RTL every ``scan_out`` bit is 0; chains are stitched in the layout.

RX descriptor (``rx_desc_data``)
--------------------------------

========== ================ ==================================================
Bits       Field            Meaning
========== ================ ==================================================
[23:0]     ``psn``          PSN of the ACK, NAK or read response
[47:24]    ``qpn``          destination QP number
[55:48]    ``syndrome``     AETH syndrome (ACKs and NAKs; ignored for a read
                            response)
[56]       ``read_resp``    1 for a read response, 0 for an ACK or NAK
[127:57]   reserved
========== ================ ==================================================

The syndrome follows the InfiniBand AETH coding:

===================== =========================================================
Syndrome              Kind
===================== =========================================================
``000x_xxxx``         ACK
``001t_tttt``         RNR NAK; ``t`` is the RNR timer field
``0110_0000``         NAK, PSN sequence error
``0110_0001``         NAK, invalid request (fatal)
``0110_0010``         NAK, remote access error (fatal)
``0110_0011``         NAK, remote operational error (fatal)
``0110_0100``         NAK, invalid RD request (fatal)
other                 malformed: dropped and counted in ``CNT_DESC_DROPPED``
===================== =========================================================

WQE post (``wqe_post_data``)
----------------------------

========== ================ ==================================================
Bits       Field            Meaning
========== ================ ==================================================
[23:0]     ``first_psn``    PSN of the WQE's first packet
[47:24]    ``last_psn``     PSN of its last packet
[49:48]    ``opcode``       0 SEND, 1 WRITE, 2 READ, 3 WRITE with immediate
[50]       ``signaled``     1 asks for a CQE on success
[63:51]    ``tag``          the scheduler's WQE tag, returned in the CQE
[69:64]    ``connection``   connection within the slice
[71:70]    ``slice``        slice
[95:72]    reserved
========== ================ ==================================================

Bits [63:0] are the ring entry. The send scheduler owns connection slots and
PSN allocation, and keeps these rules:

* WQEs of one connection are posted in PSN order with contiguous ranges: each
  post's ``first_psn`` is the previous post's ``last_psn + 1``, and the first
  post after a connection init starts at the init PSN.
* The PSNs outstanding on one connection span less than 2\ :sup:`23`, so
  that PSN order is defined between any two of them.
* At most 8 WQEs of one connection are outstanding (posted and not yet
  completed). A WQE stops being outstanding once its CQE, or a later CQE of
  its connection, has been taken at ``cqe_data``, or once its connection is
  initialized again. A post that breaks the rule waits in its slice until a
  retirement frees a slot, and every later post for that slice waits behind
  it. The slice reports the wait, and the steering unit then stops taking
  posts: ``wqe_post_ready`` falls within a few cycles and stays low until
  the wait ends, so every later post waits. A post for another slice that
  was accepted before ``wqe_post_ready`` fell may be written into its ring
  before the wait ends or after it; the order between slices is free. Each
  cycle in which a slice holds a post on a full ring adds one to
  ``CNT_POST_BLOCKED`` (two slices blocked in one cycle add two).
* Posts go only to a connection that has been initialized and is not in its
  error state. A post to any other connection is written into the ring and
  stays there unseen until the next init of that connection.

Retransmit request (``rtx_req_data``)
-------------------------------------

========== ================ ==================================================
Bits       Field            Meaning
========== ================ ==================================================
[23:0]     ``restart_psn``  first PSN to send again
[47:24]    ``qpn``          QPN, taken from the descriptor
[50:48]    ``reason``       one-hot: [48] PSN sequence error, [49] RNR,
                            [50] implied NAK
[58:51]    ``handle``       connection handle
[63:59]    ``rnr_timer``    RNR timer field of an RNR NAK, else 0
========== ================ ==================================================

CQE (``cqe_data``)
------------------

========== ================ ==================================================
Bits       Field            Meaning
========== ================ ==================================================
[7:0]      ``status``       0x00 success, the NAK syndrome of a fatal NAK
                            (0x61 to 0x64), or 0xFF flushed
[9:8]      ``opcode``       from the ring entry
[10]       ``signaled``     from the ring entry
[23:11]    ``tag``          from the ring entry
[47:24]    ``qpn``          QPN of the descriptor that completed the WQE
[55:48]    ``handle``       connection handle
[79:56]    ``first_psn``    from the ring entry
[103:80]   ``last_psn``     from the ring entry
[127:104]  ``msn``          the connection's completion count after this WQE
========== ================ ==================================================

A WQE that leaves the ring with status success produces a CQE only when it is
signaled. A WQE that leaves with any other status always produces one.

Connection state
----------------

Each connection holds:

================= ============================================================
Item              Meaning
================= ============================================================
``valid``         set by a connection init, cleared by reset
``error``         set by a fatal NAK
``retry``         retry pending, see below
``una``           oldest unacknowledged PSN
``nxt``           next PSN: ``last_psn + 1`` of the newest post
``msn``           count of WQEs that left the ring, modulo 2\ :sup:`24`
ring              up to 8 WQE entries, oldest first (``E[0]`` is the head)
================= ============================================================

A connection init (register ``INIT_CMD``) with PSN ``P`` sets ``valid``,
clears ``error`` and ``retry``, sets ``una`` and ``nxt`` to ``P``,
``msn`` to 0, and empties the ring without completions.

The edge at which the slice accepts the init (``cfg_init_valid`` and
``cfg_init_ready`` high) divides the connection's posts:

* A post whose ring write took place at or before that edge is in the ring,
  and the init empties it, unless a descriptor accepted before the init has
  already retired it.
* A post of that connection that is still in the engine outside the ring at
  that edge is discarded where it stands. It causes no ring write, no write
  of the connection state, no change of tail or occupancy, no completion and
  no count. This covers every place a post can wait (the north pin register,
  the skid entries, the post register and its spare entry above the slice,
  and the slice's two-entry post buffer) and every move between them at that
  edge.
* A post taken at the north port at that edge or later is kept, behind the
  init.

A post taken before the ``INIT_CMD`` access starts is therefore never kept
behind the init, and one taken after the access ends with OKAY always is.
Posts of other connections, of other slices, and of the same connection
number in another slice are not affected. When ``hresetn`` ends the access
early, the init stays presented to the slice and is accepted later, so the
acceptance edge, not the AHB response, divides the posts.

For a READ entry ``R`` at the place where retirement stops, the first missing
response, which is also the expected read-response PSN, is
``missing(R) = later(una, R.first_psn)``.

Descriptor processing
---------------------

The steering unit looks the descriptor's QPN up in the QPN map (see
*QPN map*). A descriptor that finds no valid entry with a matching tag, or an
uncorrectable entry, is dropped and counted there. Otherwise it goes to the
slice and connection that the entry names, where it is processed in arrival
order with the connection's state as left by every earlier descriptor, post
and init that reached that slice.

A descriptor is dropped, counted in ``CNT_DESC_DROPPED``, and has no other
effect when its connection is not valid, is in its error state, its syndrome
is malformed, or its PSN ``p`` lies outside the window, that is when
``(p - una) mod 2^24`` is not below ``(nxt - una) mod 2^24``.

Otherwise the descriptor walks the ring from the head. The bound ``b`` is
``p`` for an ACK and ``p - 1`` for a NAK or read response. While the head
entry is not a READ and its ``last_psn`` is at or before ``b``, it leaves the
ring with status success. ``R`` below is the entry at which the walk stopped,
if any; "R blocks" means that ``R`` is a READ and ``missing(R)`` is at or
before ``p``, and also before ``p`` for a NAK.

================= ============================================================
Descriptor        Outcome after the walk
================= ============================================================
ACK               If R blocks: implied NAK at ``missing(R)``. Otherwise
                  ``una = p + 1`` and ``retry`` is cleared.
NAK, sequence     If R blocks: restart at ``missing(R)``, else at ``p``.
error             ``una`` becomes the restart PSN. A sequence-error request is
                  sent unless ``retry`` was set and ``una`` did not move.
                  ``retry`` is set.
NAK, RNR          Restart as for a sequence error. ``una`` becomes the
                  restart PSN. An RNR request with the timer field is
                  always sent. ``retry`` is unchanged.
NAK, fatal        The entry that holds ``p`` leaves the ring with the NAK
                  syndrome as status. Every other entry left in the ring
                  (an incomplete READ at which the walk stopped below ``p``,
                  and every entry behind) leaves with status 0xFF (flushed).
                  ``error`` is set. No request is sent.
Read response     If R is a READ that holds ``p`` and ``missing(R) = p``, the
                  response is in order: ``una = p + 1``, ``retry`` is
                  cleared, and R leaves the ring with status success when
                  ``p = R.last_psn``. Else if R blocks: implied NAK at
                  ``missing(R)``. Otherwise ``una = p``.
================= ============================================================

An implied NAK at PSN ``M`` sets ``una = M`` and sends an implied-NAK request
with restart PSN ``M``, unless ``retry`` was already set and ``una`` did not
move. Either way ``retry`` is set afterwards. Every WQE that leaves
the ring increments ``msn`` once, in ring order.

The first implied or sequence-error NAK therefore produces exactly one
request, and the past-expected read responses or repeated NAKs that follow it
produce none until an in-order response or an advancing ACK clears ``retry``.
A loss during the resend that moves ``una`` produces a new request.

Throughput and latency
----------------------

Each slice accepts one descriptor or connection init per cycle. A descriptor
that retires ``k`` WQEs ending on a WQE boundary occupies its slice for
``ceil(k/4)`` cycles (one cycle for ``k <= 4``); any other descriptor takes at
most ``ceil((k + 1)/4)`` cycles. The steering unit keeps a four-entry queue
for each slice, so a busy slice does not stop descriptors for the others. With
no back-pressure the engine takes one descriptor per cycle.

Latency is counted in edges, from the edge that transfers a descriptor at
``rx_desc_data`` to the first edge at which its retransmit request is seen
with ``rtx_req_valid`` high. The request is written in the cycle in which the
walk stops. With no contention and an empty path the latency is 11 when the
walk stops in its first cycle and 12 when it stops in its second, so never
more than 12.

Completion order: CQEs of one connection leave in ring order. CQEs of one
slice leave in the order the slice produced them. Between slices the order is
free (round-robin). Retransmit requests of one slice leave in order; between
slices the order is free (round-robin).

Register map
------------

The register block is an AHB-Lite slave on ``hclk``. Only 32-bit accesses
are supported; ``haddr[11:2]`` selects the register and ``haddr[31:12]`` is
not decoded. Registers marked *core* live in ``clk_core`` and are reached by a
request and acknowledge handshake: the data phase of such an access is
extended by wait states until ``clk_core`` answers. All other registers
answer with no wait state. An undefined address reads 0 and ignores writes.

====== ====================== ===== ====== =====================================
Offset Name                   Acc   Side   Fields
====== ====================== ===== ====== =====================================
0x000  ``ID``                 RO    hclk   0x41434B45
0x004  ``POWER_CMD``          WO    core   [0] sleep request, [1] wake request
0x008  ``POWER_STATUS``       RO    core   [2:0] sequencer state
0x00C  ``CORE_STATUS``        RO    hclk   [0] core in reset
0x010  ``MAP_INDEX``          RW    hclk   [10:0] map index
0x014  ``MAP_WDATA``          RW    hclk   [31:0] entry to write
0x018  ``MAP_CMD``            WO    core   [0] read, [1] write
0x01C  ``MAP_RDATA``          RO    hclk   [31:0] entry from the last read
0x020  ``MAP_RSTATUS``        RO    hclk   [1:0] 0 clean, 1 corrected,
                                           2 uncorrectable
0x024  ``MAP_FLIP``           RW    hclk   [31:0] data bits inverted after the
                                           check bits are computed (test)
0x028  ``INIT_PSN``           RW    hclk   [23:0] PSN for the next init
0x02C  ``INIT_CMD``           WO    core   [7:0] connection handle
0x030  ``BIST_CMD``           WO    core   [0] top, [4:1] slice 0 to 3
0x034  ``BIST_STATUS``        RO    core   [4:0] done, [12:8] failed
0x040  ``CNT_ECC_CORRECTED``  RO    core   single-bit errors corrected in
                                           lookups
0x044  ``CNT_ECC_FATAL``      RO    core   double-bit errors found by lookups,
                                           descriptor dropped
0x048  ``CNT_MAP_MISS``       RO    core   invalid entry or tag miss
0x04C  ``CNT_DESC_DROPPED``   RO    core   dropped in a slice
0x050  ``CNT_POST_DROPPED``   RO    core   posts dropped at power-down
0x054  ``CNT_POST_BLOCKED``   RO    core   cycles a post waited on a full ring
0x058  ``CNT_DESC``           RO    core   descriptors accepted at the west edge
====== ====================== ===== ====== =====================================

Counters are 32 bits, wrap, and are cleared only by ``rst_n``. A write to a
*core* register whose command is refused, and any *core* access while
``clk_core`` is in reset, ends with an ERROR response. A command is refused
when:

* ``INIT_CMD`` or a slice bit of ``BIST_CMD`` arrives while the sequencer is
  not in ON;
* ``POWER_CMD`` sleep arrives outside ON, or wake outside OFF;
* ``BIST_CMD[4:0]`` is 0.

Further rules of the register block:

* Registers in ``hclk`` reset to 0.
* An undefined address is answered with no wait state.
* ``hsize`` is not decoded; every access is taken as 32 bits.
* Bits outside a register's fields read 0 and are ignored on writes
  (``MAP_INDEX[31:11]`` or ``BIST_CMD[31:5]``, for example).
* A write to a read-only register is ignored and answered OKAY. A write-only
  register reads 0. While ``clk_core`` is in reset, an access to a *core*
  register of either kind ends with ERROR instead.
* ``MAP_CMD`` with both bits set writes the entry, then reads it back.
* A map command during a top BIST waits until the BIST ends.
* ``BIST_CMD`` bit 0 while a top BIST is pending or running is ignored and
  answered OKAY. So is a slice bit while that slice's run is pending or
  running.

A QPN map entry is 32 data bits with 7 SECDED check bits computed by the
engine: [31] valid, [30:18] tag (``QPN[23:11]``), [17:16] slice, [15:10]
connection, [9:0] kept for software. The map is indexed by ``QPN[10:0]``.
``MAP_CMD`` read returns the corrected entry in ``MAP_RDATA`` and the check
result in ``MAP_RSTATUS``. A single-bit error found by a lookup is corrected
for that lookup and counted; the stored entry is not rewritten. A
``MAP_CMD`` read reports its check result in ``MAP_RSTATUS`` only and adds to
no counter.

QPN map access against lookups
------------------------------

The map has one port. A map command waits for a cycle with no lookup; after
16 waiting cycles it takes the port, and ingress stalls for that cycle. A
lookup of an entry in the cycle it is written sees either the old or the new
entry, never a mix. Software changes an entry only while its QPN carries no
traffic.

Meeting points
--------------

================================== ============================================
Requests that meet                 Outcome
================================== ============================================
Lookup and map command             as above; the command waits at most 16
                                   cycles
Descriptor and post, one           a descriptor accepted by the slice after
connection                         the post's ring entry was written sees
                                   the post; for a descriptor accepted
                                   earlier, whether it sees the post is free
Ring slot read and written at      the read returns the old entry; a post is
one edge                           made visible only after its write, so no
                                   retirement reads a slot being written
Init and post, one connection      divided by the edge at which the slice
                                   accepts the init (see below)
Descriptors back to back on one    each sees the state left by the one before
connection                         it, however long either one stays in the
                                   pipeline
Init and descriptor, one           processed in the order they enter the
connection                         slice; init wins a cycle in which both
                                   arrive
CQEs of four slices                round-robin, one per cycle
Retransmit requests of four        round-robin, one per cycle
slices
Commands while the slices are off  ``INIT_CMD`` and slice BIST get ERROR at
                                   once
================================== ============================================

Power states
------------

The sequencer's state, as read in ``POWER_STATUS``:

===== ========== ============================================================
Code  State      What happens
===== ========== ============================================================
0     ON         slices powered and running
1     DRAIN      ``rx_desc_ready`` and ``wqe_post_ready`` low; waits until
                 the steering queues, slice pipelines and slice queues are
                 empty, apart from posts that wait on a full ring, and until
                 every slice BIST has ended and its slice has cleared its
                 connections
2     ISOLATE    clamps on; posts accepted at the north edge and not yet
                 written into a ring are dropped and counted in
                 ``CNT_POST_DROPPED``
3     RESET      slice clocks stopped, slice reset asserted
4     OFF        ``pwr_sw_req`` low; waits here after ``pwr_sw_good`` falls
5     POWER_UP   ``pwr_sw_req`` high; waits for ``pwr_sw_good``
6     SETTLE     64 cycles, then slice clocks run with reset held 16 cycles
7     RELEASE    slice reset released; clamps released one cycle later
===== ========== ============================================================

After RELEASE the sequencer returns to ON. Each slice then clears its 64
connections (64 cycles), and ``rx_desc_ready`` and ``wqe_post_ready`` stay
low until the clearing ends. Connection state is lost while off, so software
initializes connections again. The QPN map, the register block, the counters
and the CQE staging buffer keep their contents. CQEs and retransmit requests
already in the top leave as the host takes them, in every state. A top BIST
goes on through a power-down.

``pwr_sw_req`` is held high while ``test_mode`` is 1, so that scan shifting
never switches the slice supply. ``test_mode`` also opens the clamps, so it
is raised only while the slices are powered (sequencer in ON).

Supplies
--------

======================= ======= ===============================================
Supply                  Volts   Use
======================= ======= ===============================================
``VDD``                 0.7     the top, always on
``VDD_SW0`` to          0.7     slice 0 to slice 3, switched off together by the
``VDD_SW3``                     regulator through ``pwr_sw_req``; four on-die
                                nets, each fed only by the bumps over its
                                slice, joined in the package as the rail VDD_SW
``VSS``                 0       common ground
======================= ======= ===============================================

The power intent is in ``upf/ack_engine.upf`` and ``upf/ack_slice.upf``: one
always-on domain for the top and one switchable domain for each slice, with
isolation to 0 on every slice output by the existing clamps in the top and no
level shifters.

Resets
------

``rst_n`` resets everything in ``clk_core``, the sequencer included. The
QPN map keeps its words. From
the first ``clk_core`` edge at which it is low, and for as long as it stays
low, the slices are in reset, the clamps are on, ``rx_desc_ready``,
``wqe_post_ready``, ``cqe_valid`` and ``rtx_req_valid`` are low, and
``pwr_sw_req`` is high. These outputs come from flip-flops, so they change
only at that edge. After it ends the sequencer starts in POWER_UP, and
the engine accepts descriptors and posts once each slice has cleared its
connections. A *core* access during the reset, or a command open when it
began, ends with ERROR, and ``CORE_STATUS`` shows the reset. An access that
``clk_core`` answered before the first edge of the reset may still end with
that answer, OKAY and its read data included.

``hresetn`` resets the register block and its half of each handshake. As
the AHB protocol requires, it may be asserted at any time and is released
synchronously to ``hclk``. The register block takes it as a synchronous
reset, so it acts at the next ``hclk`` edge, and a transfer whose address
phase is in the first cycle after the release is served.
``clk_core`` keeps running traffic with the map and state it holds; a command
half received in ``clk_core`` is dropped. During the reset ``ahb_hreadyout``
is high and ``ahb_hresp`` is OKAY, and no transfer is accepted. The first
transfer after the reset ends is served normally.

BIST
----

``BIST_CMD`` starts a March C- run on the top's three SRAMs (bit 0) or on all
six SRAMs of a slice. The run writes and reads every word. ``BIST_STATUS``
holds a done and a failed bit for each unit. Both read 0 from the
``BIST_CMD`` that starts the unit until its run ends, which includes the time
a top run waits for the ingress and the staging buffer. A slice's bits keep
their value while the slice is off and after it powers up. A slice in BIST
takes no init, descriptor or post from the start of its run until it has
cleared its connections afterwards, so an ``INIT_CMD`` for it waits in wait
states until then and is in effect once the clearing is over.
A top BIST holds ``rx_desc_ready`` low from the command to the end of the
run, and starts once the ingress and the CQE staging buffer are empty (the
staging buffer empties only as ``cqe_ready`` allows). After a run that finds
no fault every QPN map entry is 0, which is invalid, so each lookup misses
until software writes the map again. After a run that finds a fault the
map's contents are undefined.

Slice ports (``ack_slice``)
---------------------------

Every slice port is on the north edge. Every output comes from a flip-flop
and every input goes to a flip-flop, apart from the clock, the reset and the
scan enable.

======================== ===== =================================================
Port                     Dir   Description
======================== ===== =================================================
``clk_core``             in    gated core clock from the top
``rst_n``                in    synchronous reset, active low, from the sequencer
``desc_valid``           in    descriptor valid
``desc_data[62:0]``      in    [23:0] psn, [47:24] qpn, [55:48] syndrome,
                               [56] read_resp, [62:57] connection
``desc_ready``           out   ready, registered
``post_valid``           in    post valid
``post_data[69:0]``      in    [63:0] ring entry, [69:64] connection
``post_ready``           out   ready, registered
``cpl_valid``            out   CQE valid
``cpl_data[125:0]``      out   CQE without its slice field: bits [53:0] are
                               CQE bits [53:0], bits [125:54] are CQE
                               bits [127:56]
``cpl_ready``            in    ready
``rtx_valid``            out   request valid
``rtx_data[61:0]``       out   request without its slice field: bits [56:0]
                               are request bits [56:0], bits [61:57] are
                               request bits [63:59]
``rtx_ready``            in    ready
``cfg_init_valid``       in    connection init valid
``cfg_init_data[29:0]``  in    [23:0] PSN, [29:24] connection
``cfg_init_ready``       out   ready, registered
``cfg_idle``             out   pipeline and queues empty, no init pending
``cfg_drop``             out   one cycle high for each dropped descriptor
``cfg_blocked``          out   high in each cycle that a post waits on a full
                               ring
``cfg_post_held[1:0]``   out   posts accepted by the slice and not yet written
``bist_start``           in    one-cycle pulse
``bist_done``            out   high from the end of a run to the next start
``bist_fail``            out   result of the last run, valid with done
``scan_en``              in    scan shift enable
``scan_in[3:0]``         in    scan chain inputs
``scan_out[3:0]``        out   scan chain outputs, 0 in the RTL
======================== ===== =================================================

While clamped, every slice output reads 0 at the top.

``post_valid`` is the one valid on these ports that may fall without a
transfer. It does so in the cycle after the slice accepts an init of the
presented post's connection, because the top discards that post. Every other
valid of either level keeps the rule of the conventions above.
