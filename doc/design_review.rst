Design review
=============

The plan was reviewed before design work by readers who had no part in it and
who received only the requirements and the plan. Each worked concrete cases
through it and reported only faults that could be shown with a failing case.
A second round, on the same terms, added rows S1 to S5, and the protocol
models added rows P1 to P4. Rows F1 to F4 come after the RTL freeze,
rows G1 to G3, g1 and g2 from the review of release 1.1's SRAM clock gating,
rows H1 to H5 and h1 to h3 from the review of release 1.2's ECO, and
rows I1 to I5 and i1 to i3 from the review of release 1.3's spare cells.
The table keeps each
fault, its severity, the fix that went into the plan, and the test or run that
covers it with its latest result. A result names the run that produced it:
``make sim`` (the twelve testbench runs), ``make model``, the project's
gate-level benches on the final netlists, or a layout run; the commit is the
one the README's figures come from.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 25 18 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - With ``cqe_ready`` or ``rtx_req_ready`` captured in a pin register, the
       output register acts on the previous cycle's ready, so an item is sent
       twice when ready rises and lost when it falls. A zero-wait AHB slave
       cannot answer from registered address-phase inputs.
     - serious
     - Raw ready drives the output register's load enable, with one spare
       entry behind it. The register block decodes the address phase from the
       pins. Only the receiving interfaces register valid and data at the pin.
     - bench run ``test=backpressure`` (readies toggling every cycle and at
       random, each item counted once); back-to-back AHB write then read
     - pass: ``test=backpressure`` in ``make sim``

   * - R2
     - A full completion or retransmit queue stalled only S0, so S1 and S2
       wrote two or three records into the full queue and lost them.
     - serious
     - A queue that cannot take S2's record holds S2, and S1 and S0 behind it.
     - pipeline model property "no record dropped"; ``test=backpressure`` with
       both readies low for over 300 cycles during NAK and ACK bursts
     - pass: pipeline model; ``test=backpressure``

   * - R3
     - The macros return the old word on a same-address read during write.
       With descriptors A1, X, A3 (A1 and A3 on one connection) A3 read the
       word from before A1's write-back, retired A1's WQEs again and wrapped the
       occupancy count.
     - serious
     - A write-back register holding the word written at the previous edge is
       forwarded into S1 after the S2 result. The project's macro models return
       the old word on a collision.
     - pipeline model with the A-X-A pattern; bench case alternating two
       connections of one slice
     - pass: pipeline model; ``test=review``

   * - R4
     - A read response carrying a coalesced ACK (SEND at 100, READ at 101,
       response 101 first) raised a false implied NAK in error-free traffic.
     - serious
     - The implied NAK is decided in S2 from the ring entries: WQEs below the
       response's PSN that are not READs retire, and only an incomplete READ
       below it is an implied NAK.
     - message model; bench case SEND then READ with the ACK folded into the
       response
     - pass: message model; ``test=review``

   * - R5
     - Every read response past the expected PSN produced another
       retransmit request, so one lost response in a 64-packet READ gave 63.
     - serious
     - Retry-pending flag in state word A, set by the first implied or
       sequence-error NAK and cleared by an in-order response or an advancing
       ACK.
     - message model; bench case with one lost response in a 64-packet READ
     - pass: message model; ``test=errors`` and ``test=review``

   * - R6
     - The post path could not learn the tail pointer or next PSN, because the
       only read port of state word B belongs to S0.
     - serious
     - The post path keeps tail and occupancy of each connection in
       flip-flops, the post carries its first and last PSN, and next PSN is
       written, never incremented.
     - bench case of eight back-to-back posts to one connection, then ACKs
     - pass: ``test=review``

   * - R7
     - A post counted in the cycle of S1's ring read let S2 retire a slot whose
       entry was not yet written.
     - serious
     - A post becomes visible to the descriptor pipeline only from the cycle
       after its ring write.
     - pipeline model with a post and an ACK on one connection; bench case
     - pass: pipeline model; ``test=review``

   * - R8
     - DRAIN waited for a post held behind a full ring, which needs an ACK that
       DRAIN blocks, and for top queues that depend on the host. Power-down
       hung.
     - serious
     - DRAIN waits only for the steering queues and the slices. Held posts are
       dropped and counted. Top queues keep their contents through sleep.
     - bench run ``test=power``: sleep during full-rate traffic with full rings
       and with ``cqe_ready`` low
     - pass: ``test=power``

   * - R9
     - Power-up waited for the init walkers through clamps that force slice
       outputs to 0, a circular wait.
     - serious
     - Clamps are released one cycle after slice reset ends. The sequencer
       never waits on a clamped output.
     - four-state isolation simulation of the final netlist; bench power cycle
     - pass: isolation simulation of the final top netlist; ``test=power``

   * - R10
     - A connection init or slice BIST start issued while the slices were off
       waited for ever and held the clock-crossing handshake, so the wake
       request never arrived.
     - serious
     - Slice-bound commands get an ERROR response at once unless the sequencer
       is in ON.
     - bench run ``test=power``: init and BIST start while off, then wake
     - pass: ``test=power``

   * - R11
     - Slice scan chains pass through clamps whose enable is a scan flip-flop,
       so in shift the clamp closes on pattern bits.
     - serious
     - The clamp enable is gated off by ``test_mode``, which is 1 in shift by
       case analysis.
     - scan shift simulation through every chain at both levels
     - pass: scan shift simulation of both final netlists, 4 slice and 21 top chains

   * - R12
     - One post to a full ring blocked every later post of all 256
       connections for a network round trip.
     - serious
     - Interface rule of at most 8 outstanding WQEs per connection. A breach
       blocks, is counted, and its consequence is documented.
     - bench: full-rate posting under the rule never sees ``wqe_post_ready``
       low; one case breaks the rule and reads ``CNT_POST_BLOCKED``
     - pass: ``test=review``, with the lone post on a full ring of row F1

   * - R13
     - With the 166.6 um map upright, "top SRAMs to the north" at 3:1 needs a
       die of about 265 x 800 um for 400 um of slices.
     - serious
     - Map at the west end with its pins facing east. The die is as wide as
       its content, about 2.5:1. Both departures are derived in the plan.
     - top floorplan run and the floorplan check
     - pass: top floorplan, die 445.1 x 182.0 um

   * - m1
     - The latency table left out the transit register, and a NAK over more
       than four WQEs could take a twelfth cycle.
     - minor
     - Table recounted at 11. The record is written in the first S2 cycle that
       knows the restart PSN.
     - goal ``bench_rtx_latency_cycles`` at most 12, with a NAK over 8 WQEs
     - pass: latency 12 (``bench_rtx_latency_cycles``)

   * - m2
     - The sustained workload cannot last, because rings empty about 680
       cycles after the fill.
     - minor
     - Throughput and power are taken over a 512-cycle window after the fill,
       whose bounds the run prints.
     - bench run ``test=workload``, goal ``bench_desc_per_kcycle``
     - pass: 1000 descriptors per 1000 cycles

   * - m3
     - "Holds its slice for ceil(k/4) cycles" read as extra cycles would miss
       throughput.
     - minor
     - ceil(k/W) cycles in S2 in all, S0 and S1 stall one fewer.
     - bench case with k = 5 to 8 and the cycle count
     - pass: ``test=review`` measures 1 cycle for k = 1 to 4 and 2 for k = 5 to 8

   * - m4
     - Power density at 45 mW a slice is 5.6 W/mm\ :sup:`2`, so each VDD_SW
       bump carries up to 40 mA at 1.25 times the workload.
     - minor
     - Grid sized for 45 mW a slice, VDD_SW straps over a fifth of M8 and M9.
     - IR analysis at both levels from the bump map
     - pass: slice 0.54% (sign-off); top 1.52% VSS, 1.39% VDD_SWk, 0.85% VDD (flow estimate)

   * - m5
     - Hold at the SRAM pins (50 ps at every corner) needs about 2,700 buffers
       a slice.
     - minor
     - Halo on each macro's pin side, counted in the cell estimate.
     - placed cell count at the first placement
     - 15,684 placed slice cells, about 2,300 of them hold buffers

   * - m6
     - A slice wider than about 94 um forces a 150 um pitch and wide channels.
     - minor
     - Slice width at most 94 um, extra area into height up to an aspect of
       1.25.
     - floorplan check
     - pass: slice 88.02 um wide, floorplan check

   * - S1
     - READ A (PSN 10 to 13) then WRITE B (14). A's responses are lost and ACK
       14 arrives. Comparing only each entry's last PSN retires both, so A is
       reported successful without its data. A sequence-error NAK at 15 does
       the same.
     - serious
     - Retirement stops at the first READ lacking responses for ACKs and NAKs
       too, and an implied NAK restarts from its first missing PSN.
     - message model; bench case
     - pass: message model; ``test=review``

   * - S2
     - ACKs A and C on connection X with B on Y between them, B covering eight
       WQEs. C is held in S1 while B takes a second S2 cycle, the write-back
       register then no longer holds X's word, and C retires A's WQEs again.
     - serious
     - While S1 is held, its state words sit in a register into which every
       matching write is merged.
     - pipeline model, with a variant lacking the register that must fail;
       bench case
     - pass: pipeline model and its variant without the register, which fails; ``test=review``

   * - S3
     - ``pwr_sw_req`` comes from a scan flip-flop, so during shift the pin
       follows scan data and can switch VDD_SW off while the slice chains
       shift.
     - serious
     - The pin is driven by the register ORed with ``test_mode``.
     - scan shift simulation checks the pin high throughout
     - pass: scan shift simulation holds ``pwr_sw_req`` high

   * - S4
     - WRITEs at 10, 11 and 12 outstanding, remote access error NAK at 12.
       Completing the head WQE with the error reports 10 as failed and 11 and
       12 as flushed.
     - serious
     - A fatal NAK first retires the WQEs below its PSN as an ACK would, with
       the READ check, then puts the error on the WQE where retirement stopped.
     - message model; bench case
     - pass: message model; ``test=review``

   * - S5
     - Expected read-response PSN 100 from an earlier READ, WRITEs 100 to 103,
       READs C (104) and D (105). C's response is lost and D's arrives. The
       implied NAK restarted from 100, resending completed WRITEs, and its
       record was written before C was visible.
     - serious
     - Restart at the later of the expected PSN and the READ's first PSN,
       with the record written in the S2 cycle that finds the READ.
     - message model; bench case; goal ``bench_rtx_latency_cycles``
     - pass: message model; ``test=review``; latency 12
   * - P1
     - Found by the message model. The stored expected read-response PSN
       moves only on in-order responses, so after 2\ :sup:`23` PSNs without
       one it lies behind ``una`` by half the PSN space and PSN order between
       them flips: a later READ never completes.
     - serious
     - The first missing response is the later of ``una`` and the READ's first
       PSN, computed in S2; nothing is stored. State word B then has one
       writer, the post path.
     - message model and its superseded variant, which fails; bench case
       with a READ far ahead of its connection's last response
     - pass: ``make model``; ``test=review``
   * - P2
     - Found by the message model. A fatal NAK whose walk stops at an
       incomplete READ below its PSN puts the error on the READ and flushes
       the WQE that the responder rejected.
     - serious
     - The syndrome goes on the WQE that holds the NAK's PSN; every other
       entry left is flushed.
     - message model and its superseded variant; bench case
     - pass: ``make model``; ``test=review``
   * - P3
     - Found by the message model. An implied NAK while retry is pending sent
       nothing even after ``una`` had moved, so a loss during the resend was
       left to the timer.
     - serious
     - An implied NAK is sent unless retry was pending and ``una`` did not
       move, the rule of the sequence-error NAK.
     - message model and its superseded variant; bench case
     - pass: ``make model``; ``test=review``
   * - P4
     - Found by the pipeline model. A post for a connection written into its
       ring after that connection's init was accepted by the slice, and
       before the init's S2 cycle, is discarded by the init. The
       ``INIT_CMD`` access completes when the slice accepts the init, so with
       the pipeline held by a full queue a post made after the access can be
       lost.
     - serious
     - RTL change after the freeze: the slice's post path writes no post
       from an init's acceptance to the end of its S2 cycle.
     - pipeline model ``pipeline_post_after_init`` (posts right behind an
       init) and its variant with the post held only in S2, which must fail;
       bench case ``init_post_race``, which failed on the frozen RTL with
       the post's CQE missing and ``CNT_DESC_DROPPED`` at 1
     - pass: ``make model``; ``test=review``

Faults found after the RTL freeze take the same form. Each led to an RTL
change whose reason is its failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 25 18 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - F1
     - Eight posts fill one connection's ring and a ninth waits in its
       slice with nothing behind it. ``wqe_post_ready`` stays high, because
       the steering unit stops only its own skid buffer, which is empty, so
       the north edge keeps accepting posts that the rule says must wait.
     - serious
     - The north skid buffer stops taking posts while any slice reports a
       blocked post, so ``wqe_post_ready`` falls one cycle after the report.
     - bench case ``post_stop`` (ready must fall within 16 cycles and stay
       low until the wait ends), which failed on the frozen RTL
     - pass: ``test=review``, ready falls 4 cycles after the post
   * - F2
     - A post accepted at the north edge before a connection's
       ``INIT_CMD`` completes can be held by the P4 fix and written behind
       the init, with PSNs from before it. If it is a READ, a
       sequence-error NAK at ``una`` restarts at the READ's first PSN instead
       of at ``una`` (walker alone: READ 005000 to 005001 at the head,
       ``una`` 000100, NAK at 000100 restarts at 005000). Found by reasoning
       while proving the walker's inputs.
     - minor
     - Release 1.1 left it to software. Release 1.2 fixes it in hardware as
       an ECO: the edge at which the slice accepts the init divides the
       connection's posts, and every post of that connection outside the
       ring at that edge is discarded where it stands (Interface
       specification, Connection state; rows H1 to H5 and h1 to h3 below).
     - ECO bench case ``f2_stale_read`` (the walker example at the ports);
       ``make model`` runs ``pipeline_superseded_init``, which must fail
       with the F2 trace, and ``pipeline_north``, which must pass
     - pass: ``test=review`` on the patched RTL; on release 1.1's RTL the
       case fails with the restart at 005000
   * - F3
     - An ``INIT_CMD`` waits behind an init still presented to its slice
       from an access that an ``hresetn`` abandoned. A second ``hresetn``
       clears the register block's command words at the next ``hclk`` edge,
       about two ``clk_core`` cycles before the command unit sees the
       request fall. If the slice takes the old init in that window, the
       command unit reads the cleared words and initializes connection 0 of
       that slice at PSN 0, so its outstanding WQEs are lost. Found while
       listing the endpoints of the crossing constraints.
     - serious
     - RTL change after the freeze: the register block copies every word
       that ``clk_core`` reads as the request rises, and ``hresetn`` does not
       clear the copies.
     - bench case ``ahb_reset_mid_command`` (sweeps ``hresetn`` over the
       window, then ACKs connection 0), which failed on the frozen RTL with
       hresetn 6.75 ns after the slice was let go
     - pass: ``test=ahb_reset``
   * - F4
     - The slices' origins were rounded to the nearest 48 nm M5 track, so
       the pitch alternated between 99.984 and 100.032 um and the channel
       between ``u_slice1`` and ``u_slice2`` was 12.012 um, over the 12 um
       channel rule. Release 1.0's README gave the nominal 11.98 um. Found
       by the top's floorplan check, written for release 1.1.
     - minor
     - The slice pitch is a whole number of tracks rounded down from 100 um
       (99.984 um), so every channel between slices is 11.964 um. The top
       floorplan checks its derived outline against the frozen one.
     - ``make check-floorplan-top`` (a required step of ``make signoff``) and
       ``make test-check-floorplan-top`` (eighteen faulty copies rejected)
     - pass: every channel 11.964 um or less

Release 1.1 clocks each SRAM through clock gates of its own (plan, SRAM
clocks). One reader, given the requirements and the whole plan with the
change, looked for faults across operation, mode changes and budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 25 18 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - G1
     - A 1x ICG driving an SRAM clock pin (25 fF) gives about 357 ps of slew
       at SS and 220 ps at TT, against the kit's 320 ps limit and the SRAM
       views' 227 ps table edge, so the electrical check fails on every SRAM
       clock pin and the macros' timing is extrapolated. Release 1.0 had
       26 to 31 ps there from its SRAM clock buffers.
     - serious
     - The wrapper uses the kit's 8x gate, which layout gives the clock
       buffers' LVT flavour.
     - sign-off electrical and clocks checks at both levels; SRAM clock-pin
       slew at SS, TT and FF (``make sram-clocks``)
     - pass: 33 to 36 ps at SS and 22 to 24 ps at TT, 61 and 40 ps on the shared gate; electrical and clocks pass at both levels
   * - G2
     - With the gate's clock pin as the tree's sink, every macro pin is
       clocked a gate delay (181 to 213 ps at SS) after the registers: the
       one-cycle state loop through the ring reads and the map read lose
       that much setup, SRAM input hold needs 77 to 91 ps more at about 700
       pins, and the slice views' clock paths grow to 350 to 420 ps.
     - serious
     - The gates' clock pins come off before the tree is built. Each gate
       is placed at its macro pin and fed from the net that feeds the
       nearest register leaf, so the macro pin is balanced. The enable is
       timed against the gate's early clock. A check after the tree fails
       when an SRAM clock pin is not driven by its own gate.
     - slice and top timing at SS and FF with the worst SRAM-launched and
       SRAM-captured paths and the gates' enable checks
       (``make sram-clocks``); the slice views' clock paths and the top's
       balance; ``make test-check-sram-clocks``
     - pass: macro pins 13 to 42 ps (slice) and 20 to 59 ps (top) after the registers' mean at SS; worst SRAM-launched setup +69.0 and +120.3 ps, enable setup +195.4 ps or more; the slice views' clock paths about 174 ps
   * - G3
     - Separate read and write gates let ``rclk`` and ``wclk`` of one macro
       drift apart by tens of picoseconds. A post commit on connection X
       writes ``u_state_hi`` while S0 reads X's word B at the same edge, and
       relies on the old word: a collision window that no timing check or
       zero-delay simulation sees then gives S2 a wrong tail or window.
     - serious
     - Both gates of a macro are of one size, side by side on one feed. One
       gate enabled by read or write clocks both ports of ``u_state_hi``,
       the only macro whose same-edge read and write is relied on.
     - ``make collision-runs`` (only ``u_state_hi`` fails under corrupted
       collisions); skew between each macro's two clock pins at SS, TT and
       FF (``make sram-clocks``)
     - pass: pair skew 0.7 ps or less at every corner; only ``u_state_hi`` fails under collisions
   * - g1
     - Sign-off's power check counts each slice at its workload power and
       adds the per-macro estimates in every mode, so it cannot give sleep,
       idle or shift power.
     - minor
     - Power by mode is the project's own computation from simulation
       activity, with the estimates' share stated apart.
     - ``make power-modes``; Integration notes, Power by mode
     - pass: workload 133.8, idle 84.4, sleep 17.1 and shift 88.9 mW, of which the fixed estimates are 63.4 mW (9.0 mW asleep)
   * - g2
     - Power falls from about 225 to about 131 mW, so sign-off's record
       check fails until the figures are recorded again.
     - minor
     - The figures are recorded again from the closing run.
     - the record check in the clean ``make signoff``
     - pass: recorded again, and the closing run's record check passes

Release 1.2 fixes row F2 in hardware, as a functional ECO on the routed
layouts of release 1.1 (plan, Late functional changes). One reader, given the
requirements and the whole plan with the change, looked for faults in the
rule, in the mechanism at both levels and in the ECO stage.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 25 18 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - H1
     - Dropping the post steering's entries where they stand misses posts
       that move at the acceptance edge. ``P_Y`` waits on Y's full ring in
       slice 0, ``P_X2`` is in the post register and ``P_X3`` in the spare.
       At the edge the slice accepts init X while ``P_X2`` transfers, and
       the same edge loads ``P_X3`` from the spare into the register.
       ``P_X3`` enters the slice afterwards, waits out the P4 hold and is
       written behind the init with old PSNs. A post in the north pin
       register that bypasses to the post register does the same.
     - serious
     - Every place and every move at the acceptance edge is covered: the
       pin register, the skid entries, the spare and the post register, and
       each load between them is suppressed for a post of that slice and
       connection.
     - bench cases with a stale post in each place and each move at the
       acceptance edge, each failing on release 1.1's RTL
     - pass: ``init_stale_places`` (eight parts, ``test=review``); each part fails on release 1.1's RTL
   * - H2
     - An ECO that copies only the changed registers' fan-in cones leaves
       the ring write enables, ``u_state_hi``'s write enable and the SRAM
       clock-gate enables on the old ``commit``. A discarded post at the
       head then still writes a ring bank and word B while occupancy stays
       0, and an ACK later retires the stale WQE with a CQE.
     - serious
     - The ECO stage copies the cone of every changed endpoint: registers,
       macro input pins and clock-gate enable pins.
     - sign-off ``equiv`` and ``rtl`` on the ECO configurations; eqcheck of
       the ECO netlists against the patched RTL; the gate-level benches on
       the ECO netlists
     - pass: 8 changed endpoints in the slice, five of them clock-gate enables, and 293 in the top; a patch without the five enables was proved different by eqcheck; ``equiv``, ``rtl`` and eqcheck pass on both ECO layouts
   * - H3
     - New discard-mark flip-flops placed beside the post buffer and hung
       on the nearest clock leaf land on the leaf of the 70-bit entries'
       inferred gate, which is enabled only on a push. At the acceptance
       edge with no push the mark stays 0 and the stale post commits.
     - serious
     - Each new flip-flop is clocked through the same gate as in the
       resynthesized netlist, and a check after the ECO compares them.
     - that check, seen to fail on a mark hung on a gated leaf; ``equiv``;
       the bench on the ECO netlists
     - pass: the patch adds no flip-flop; every clock pin of both ECO layouts is on its own gate (2,958 and 4,890 pins); ``make test-eco-clock-gates-slice`` rejects a changed register moved to the entry gate's leaf
   * - H4
     - A discarded entry behind a blocked head still counts in ``held`` and
       ``cfg_post_held``. A sleep request then finds the slice drained and
       adds 2 to ``CNT_POST_DROPPED`` where one real post is held. The
       entry also keeps ``post_ready`` low.
     - serious
     - A discarded entry leaves the slice's post buffer at the acceptance
       edge, wherever it stands, so ``held``, ``post_ready``, ``blocked``
       and ``cfg_post_held`` never count it.
     - bench case: a stale post behind a post on a full ring, then sleep,
       reading ``CNT_POST_DROPPED``
     - pass: ``discard_counts`` (sleep counts the 2 real posts); on release 1.1's RTL it counted 5
   * - H5
     - The rule that every post accepted before the access is discarded is
       false for a WQE retired by an ACK before the init, and the dividing
       edge was undefined. Blocking a ring write in the acceptance cycle
       itself would put ``cfg_init_*``, arriving at 40% of the period, onto
       ``commit``, the ring write enables and the SRAM gate enables.
     - serious
     - The acceptance edge divides the posts: a ring write at or before it
       is in the ring, a post outside the ring at it is discarded, a post
       after it is kept. The acceptance reaches only registers, never that
       cycle's ``commit``.
     - bench cases one cycle either side of the acceptance edge; the
       slice's timing of the ``cfg_init_*`` inputs and the gating checks
       after the ECO
     - pass: ``init_edge_divide``; the slice's ``cfg_init_*`` inputs reach only registers and the head entry's gate enables (352 ps setup slack at SS), the ring write gates' enables keep 217 ps and ``u_state_hi``'s 196 ps
   * - h1
     - When ``hresetn`` ends the access early, the init stays presented and
       is accepted later, so "a post after the access ends is kept" fails
       for posts between the two.
     - minor
     - The acceptance edge, not the AHB response, divides the posts, and
       the Interface specification says so.
     - bench case: ``hresetn`` during an ``INIT_CMD`` access with posts of
       that connection
     - pass: ``init_hreset`` (``test=ahb_reset``); fails on release 1.1's RTL
   * - h2
     - The slice's Liberty gains arcs from ``cfg_init_data`` and
       ``post_data``, so the slice's abstract does not stay as it was.
     - minor
     - Only the LEF, pins and pin order stay those of release 1.1.
     - ``[frozen]`` pins and pin order; the top's ECO timed on the ECO
       slice's views
     - pass: ``[frozen]`` outline, pins, pin order and ports at both levels; the slice's LEF equals release 1.1's; the top's ECO is timed on the ECO slice's views
   * - h3
     - A marked head on a full ring kept ``blocked`` one more cycle, so
       ``CNT_POST_BLOCKED`` counted a cycle for a discarded post.
     - minor
     - Removed with H4.
     - the H4 case reads ``CNT_POST_BLOCKED`` too
     - pass: ``discard_counts`` counts no blocked cycle after the discard; on release 1.1's RTL it counted 214

The reference model of the testbench changed in that rule alone. An init
now takes the edge at which its slice accepts it. Every post of that
connection taken at the north port before that edge either leaves with the
ring or is dropped from the posts that the model holds behind a full ring,
and counts nowhere. Posts taken at that edge or later stay behind the init,
and a discarded post that waited on a full ring releases the posts held
behind it. An init given without an edge, as the bench's ordinary init is,
takes every post made so far, held ones included.

Release 1.3 folds release 1.2's change into the sources and lays both
levels out again with spare cells for metal-only changes (plan, Spare
cells). The review of that design looked for faults in the spares' size
and reach, in the flow's order and checks, and in the hand-off.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 25 18 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - I1
     - The spares were sized from a count that left out repair and hold
       buffers, and had no delay cells. Of 12 slice groups about 5 lie
       within 20 um of the post buffer, giving about 60 gates of fixed
       types, 5 buffers and 10 inverters, where release 1.2's slice change
       needed 40 synthesized cells (an AO332 takes three spare gates), 17
       buffers and 2 hold buffers. A metal-only fix on a ring write enable
       or word B write cannot close the 50 ps SRAM hold with no hold cells.
     - serious
     - The spares serve control fixes up to the size of release 1.2's
       slice change, mapped onto spare functions; groups gain buffers and
       hold-delay cells, and each SRAM pin side gets a cluster of hold-delay
       cells and buffers. The top's 1.2-sized datapath change is stated as
       an all-layer change.
     - the fit check on the final slice layout, seen to fail once
     - pass: ``make check-spare-fit`` finds release 1.2's 59 cells in 109 of the free spares within reach of ``u_post`` (10 groups and 2 clusters), all 10 AO22 used; with half those groups removed it fails, short of 14 AO22
   * - I2
     - A 40 um reach in the top means a detour of 80 um, about 14 fF, which
       costs 90 to 115 ps at SS through an x1 spare, against the 50 ps the
       release keeps.
     - serious
     - The reach follows from the margin: x2 spares, every logic cell within
       20 um of a whole group at both levels; the top's group count rises.
     - the reach check, seen to fail once; the detour's delay measured at
       SS on the final layout
     - pass, with a limit: the reach check passes at both levels (19 and 89 groups, worst 18.50 and 18.76 um) and fails on a cell moved out of reach; the 40 um detour measures 52 ps (slice) and 50 ps (top) at x2 and 61 ps at x1, twice the estimate, so it takes the whole setup margin (listed in the release notes)
   * - I3
     - The floorplan check counts every scan flip-flop as one that must be
       on a chain and every clock gate as one that ``scan_en`` must reach,
       so tied spares fail it; stitching picks flops by cell name and would
       chain spares inserted before it; tie repair would split each group's
       tie cell into one per input.
     - serious
     - The spare stage runs after stitching and tie repair, both of which
       skip spare cells; the scan check holds spares to their own rule and
       everything else to its rule.
     - the scan check's fault case with a spare stitched into a chain;
       ``make check-floorplan-*`` on the final layouts
     - pass: both floorplan checks hold 38 and 178 spare flip-flops and 19 and 89 spare clock gates off the chains with every other flip-flop chained, and fail on a spare stitched into a chain; the scan shift simulation finds the 330 spare flip-flops of the engine in no chain
   * - I4
     - Permanent rules (inputs tied, outputs open, in no chain) would fail
       at the next job's first use of a spare, and the kept ECO stage's
       all-layer steps (new cells in free sites, cleared fill, repair
       buffers) would pass a ``[frozen]`` table that does not keep the base
       layers.
     - serious
     - A spare ledger with a state and a "used by" column; free spares held
       to the tie rule, used ones to their change's netlist; a metal-only
       change keeps ``base_layers``.
     - the ledger checks, seen to fail once; the next change's ``[frozen]``
       table
     - pass for this release: the ledger checks fail on a removed group, a spare input on a signal net, a gated spare clock, a used output and a spare in a chain, and a spare that the ledger marks used passes the tie and open rules while it must still stand whole in place; the ``base_layers`` table waits for the next change
   * - I5
     - Spare flip-flops that are never clocked stay unknown for the whole
       isolation simulation, whose rule is that no top flip-flop goes
       unknown; leaving them out would change that acceptance item.
     - serious
     - Each spare flip-flop's clock pin is on the ungated ``clk_core`` tree
       with its data low, so one edge makes it known; no exclusion in the
       isolation simulation or the four-state check.
     - the isolation simulation and the four-state check on the final
       netlists
     - pass: the isolation simulation of the final netlists finds every top flip-flop known with the slices off, the 178 spare ones included, with no exclusion; the four-state reset check passes at both levels
   * - i1
     - The west channel is the ``rx_input`` fence; spare groups there must
       join it, or placement and its checks treat them as intruders.
     - minor
     - West-channel groups join the ``rx_input`` group.
     - the reach check and the placement checks of the top
     - pass: 3 west-channel groups are members of ``rx_input``; the top's placement and floorplan checks pass
   * - i2
     - The full adder rule covered only the top's input ports, but the same
       model writer writes the slice's views.
     - minor
     - Both levels keep the arc off every port's worst path, in and out,
       and both models are read back.
     - the hand-off read-back of both levels
     - pass: both flows split adders on the ports' worst setup paths (one in the slice, none in the top); on sign-off's parasitics the slice's model reads within 0.5 ps of its own timing and the top's within 0.6 ps of flat timing, the scan inputs' hold at +3.8 to +4.2 ps aside, all inside 5 ps
   * - i3
     - The lock still held release 1.1's RTL and the ECO configurations'
       limits.
     - minor
     - The lock holds release 1.2's RTL and testbench with its patches
       applied, and the levels' limits only.
     - ``signoff lock`` in CI
     - pass: ``signoff lock`` passes in CI and in both sign-off runs

Release 1.4 mends three faults found in release 1.3's RTL and one constraint
that was weaker than the requirements. The patched sources are laid out
again at both levels. Each fault's bench case fails on release 1.3's RTL
(``make sim-cases-base``).

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 25 18 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - J1
     - An ``INIT_CMD`` issued during a slice BIST waits until the run ends
       and is answered OKAY, but has no effect: a WQE posted to that
       connection afterwards is never completed and ``CNT_DESC_DROPPED``
       grows. The slice's acceptance is high for one cycle between the end
       of the run and the start of the connection clear, so the waiting init
       is written and then cleared. An init that ``hresetn`` cuts short is
       lost in the same way, and a descriptor or post can be taken in that
       cycle too.
     - serious
     - The slice's BIST stays busy in the cycle in which it reports the end
       of its run, so acceptance and the slice's idle flag stay low until
       the clear has begun.
     - bench case ``init_during_bist`` (inits 10, 900 and 1,900 cycles into
       the run, plain and cut short by ``hresetn``)
     - pass: fails on release 1.3 (no CQE, ``CNT_DESC_DROPPED`` 1) and passes after the fix; ``test=bist``
   * - J2
     - ``BIST_STATUS`` reads 0 for a slice's result once the slice is
       powered down, and after it powers up again, so software that polls
       for done after a wake waits for ever. The slice's bits reach the top
       through its clamps, and its reset at power-up clears them.
     - serious
     - The command unit keeps each slice's done and failed bits in the
       always-on top. They follow the slice's bits from the first start sent
       while the clamps are open, and hold from the clamps' closing until
       the next start.
     - bench case ``bist_status_power_cycle`` (a result over a power cycle,
       a sleep that waits in DRAIN for the run, a new start clearing it);
       ``test=bist``'s power-cycle check
     - pass: fails on release 1.3 (``BIST_STATUS`` 0 with the slices off) and passes after the fix
   * - J3
     - A core reset asserted after ``clk_core`` has answered a core
       register access, but before the ``hclk`` side has taken the answer,
       ends the access with OKAY and cleared words: a read of 0, a
       ``MAP_CMD`` read that leaves the old entry, a refused command
       answered OKAY.
     - serious
     - The four response words are kept out of the core reset, so the
       ``hclk`` side takes what ``clk_core`` answered, as the crossing's
       declaration (held stable until the request falls) already assumed.
     - bench case ``core_reset_answer`` (``rst_n`` every 0.5 ns across a
       ``CNT_DESC`` read, a ``MAP_CMD`` read and a refused wake)
     - pass: fails on release 1.3 (OKAY with 0 for the count) and passes after the fix; ``test=core_reset``
   * - J4
     - ``hresetn`` is released in step with ``hclk`` and taken by the
       register block as a synchronous reset, but was timed as an
       asynchronous input: one ``hclk`` period inside with the latency
       ignored and no hold check, against no outside budget.
     - serious
     - ``hresetn`` is an ``hclk`` input with the AHB-Lite budget (input
       delay 0 to 50%, hold checked) in func and sleep, out of synthesis's
       asynchronous inputs. Its crossing into ``clk_core`` keeps its bound.
       Its one gate to ``ahb_hreadyout`` and to ``ahb_hresp`` has no setup
       check, since the release changes neither port; the bench checks both
       at every release.
     - sign-off timing of the top with the locked budget; the project's
       exception coverage
     - pass: sign-off times ``hresetn`` into the register block at +631.5 ps of setup (SS) and +23.5 ps of hold (FF); the exception coverage counts 2 endpoints under the setup-only exception in each mode
