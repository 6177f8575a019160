Protocol models
===============

Two Murphi models check the go-back-N rules of the engine and the state
pipeline of a slice. The message model runs the requester rules of the
interface specification against a responder over lossy channels. The
pipeline model runs the state pipeline of one slice, as the slice RTL builds
it, cycle by cycle against a reference that applies each descriptor and each
connection init in one step. Both are checked with rumur, which generates a
C verifier that is then compiled and run.

Running the models
------------------

``make model`` runs both models and the variants listed under *Runs*. It
installs the Debian package rumur when the command is missing. Generated C,
verifiers and one log per run are written to ``build/model/``. Every run uses
2 threads and is stopped after five minutes, which counts as a failure. A
variant passes only when it fails on the check named for it, so each run of
the target also shows that the checks can fail. The target is not part of CI.

Message model
-------------

The message model (``model/message.m``) holds one connection and the parts
below.

================ =============================================================
Part             Behaviour
================ =============================================================
Engine           Connection state and descriptor processing as the interface
                 specification states them (sections *Connection state* and
                 *Descriptor processing*). No expected read-response PSN is
                 stored. Each rule that the specification has replaced can
                 be put back with a constant, see *Findings*.
Send scheduler   Posts WQEs in PSN order and sends request packets from a
                 send pointer, a READ as one request. A retransmit request
                 moves the pointer back to its restart PSN. A timer moves it
                 back to the oldest incomplete WQE, and fires only when both
                 channels are empty and every packet has been sent.
Responder        In-order go-back-N receiver. It executes the request at its
                 expected PSN and acknowledges it at once or later
                 (coalesced), and folds a pending acknowledgment into the
                 responses of a READ. It answers a gap with one
                 sequence-error NAK until the gap closes, acknowledges a
                 duplicate SEND again and answers a duplicate READ again
                 from its PSN. It can refuse the first packet of a SEND with
                 an RNR NAK and any request with a fatal NAK.
Channels         One ordered channel each way, which may lose the message at
                 its head.
================ =============================================================

After its fatal NAK the responder answers every request with the same NAK.
This stands in for the retry limit that ends a connection whose fatal NAK was
lost, which is outside the engine. The environment counts packets from the
init PSN without wrap, so only the engine compares PSNs modulo the PSN size.

============================ =================================================
Item                         Size
============================ =================================================
PSN                          modulo 8, init PSN 6, so the PSN wraps after two
                             packets
WQEs                         4 per run, SEND or READ, 1 or 2 packets each
Outstanding packets          at most 3, below half the PSN space
Channels                     2 messages each way
Retransmit requests queued   2
RNR and fatal NAKs           1 of each per run
============================ =================================================

WRITE and WRITE with immediate follow the rules of SEND and are left out.
The model also leaves out the signaled bit and the CQE fields (a completion
is checked where its WQE leaves the ring), ``msn``, malformed syndromes,
connection init after the start, other connections, the RNR timer value and
the retry limit.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Failure message
   * - Every WQE leaves the ring once, in order
     - ``WQE leaves out of order``
   * - Success only after the responder executed the WQE, and for a READ only after all its responses arrived
     - ``WQE succeeds before it was done``
   * - Fatal status only on the WQE that the responder rejected
     - ``fatal status on a WQE the responder did not reject``
   * - Flushed only after a fatal NAK, and never on the rejected WQE
     - ``WQE flushed without a fatal NAK``
   * - A restart PSN lies within the outstanding WQEs
     - ``restart PSN outside the outstanding WQEs``
   * - A restart skips nothing that is missing
     - ``restart skips a missing read response``, ``restart skips a request the responder lacks``
   * - At most one request for one restart PSN while retry is set
     - ``second request in one loss episode``
   * - A request that is left out is covered by the open episode (same restart PSN)
     - ``loss episode without a retransmit request``
   * - A read response whose walk stops at a READ is in order or blocks, so the last case of the read response rule (``una = p``) is reached only without a READ
     - ``read response at a READ neither in order nor blocking``
   * - Messages that no state expects
     - ``read response for a request that is not a READ``, ``read response whose walk stops outside every READ``, ``fatal NAK with an empty ring``
   * - No deadlock, so from every state all WQEs can still leave the ring
     - liveness ``every WQE can still complete``

Pipeline model
--------------

The pipeline model (``model/pipeline.m``) holds one slice with two
connections. One rule is one rising edge of ``clk_core`` with every choice of
inputs: a descriptor or a connection init, a post, and a full completion or
retransmit queue. A full queue holds S2 in any cycle but an init's, for any
number of cycles, which stands for a queue of any depth. The design is
modelled as the slice RTL builds it.

* S0 holds the operation, a descriptor or an init in a descriptor slot, and
  addresses both state macros. Their output register is loaded at every edge
  at which S0 is full, so it moves on while S1 is held.
* State word A (``una``, head pointer, ``retry``) is written only from the
  write-back register, one cycle after the S2 cycle that produced it. Every
  S2 cycle that is not held writes it, including the cycles inside a walk
  and a dropped descriptor's.
* State word B (``nxt``, tail pointer) is written only by the post path: by
  a post together with its ring entry, and by an init in the init's S2
  cycle, in which the post path writes no post.
* The slice accepts an init at the edge at which it enters S0, because the
  input registers in front of S0 are left out.
* The state macros and the ring banks return the old word for a read and a
  write of one address at one edge.
* S1 takes word A, newest first, from S2's result in this cycle, from the
  write-back register, from the word written at the last edge, and from its
  base. The base is the macro output in S1's first cycle and the hold
  register after that. The hold register takes S1's merged words at every
  edge at which S1 stays. Word B comes from the base, except that an init in
  S2 or in the write-back register gives its own word B. Posts are not
  forwarded.
* A descriptor's state is fixed at the edge at which it leaves S1, and S1
  issues the first ring reads at that edge. A descriptor outside the window
  is dropped in its first S2 cycle.
* S2 reads RETIRE_WIDTH entries per cycle and uses the terms of the retire
  walker: a READ at the stop blocks an ACK when its first PSN is at or before
  ``p``, a read response that stops at a READ and is not in order is an
  implied NAK, and a request is sent unless ``retry`` is set and ``una``
  stays. It retires entries and offers their completions in every cycle,
  and the retransmit record in its last. An ACK or NAK whose walk ends on
  a WQE boundary stops without reading the next entry.
* The post path keeps its own tail and occupancy. The occupancy follows the
  write-back register, one cycle behind S2, and an init sets it to 0 (1 when
  a post is written at that edge). A post waits while its ring is full and
  from an init's acceptance to the end of the init's S2 cycle.
* A post taken at the north port goes into the slice's post register, or,
  with ``NORTH_REGISTER`` set, into a north register in front of it that
  stands for the places above the slice. It moves down at every edge at
  which the post register is empty or empties.
* At the edge at which the slice accepts an init, the post register and the
  north register drop a post of the init's connection, and a post moving
  from one to the other at that edge is dropped too. A post written into the
  ring at that edge is kept, and the init empties it. A post taken at that
  edge is kept. Posts of the other connection are not touched.

The reference holds the state of each connection. It applies a descriptor in
one step at the edge at which the descriptor leaves S1, before the post
written at that edge, and an init at the edge at which it leaves S1, after
that post, because the init takes its head from the tail in its S2 cycle. A
post is applied at the edge it is written. A descriptor must see exactly the
reference's word A, and a word B that the post path wrote from the
descriptor's acceptance on, because the interface specification leaves free
whether a post written in between is seen. The reference walks the ring from
the table of posted WQEs with the rules of the specification, the pipeline
from the ring banks with the walker's terms.

The table lists the posts that the init rule of the interface specification
keeps, by ring position. At the edge at which the slice accepts an init, the
posts of that connection behind the last one written into the ring leave the
table, and the next post taken gets the position after that one. The table
does not depend on where the pipeline holds a post, so it checks the drops
rather than repeating them. The environment posts to either connection and
inits connection 0 at any edge, so an init can meet posts of its connection
in every place and in every move.

=========================== ===================================================
Constant                    Effect
=========================== ===================================================
``NORTH_REGISTER``          1 adds the north register in front of the post
                            register
``OPERATIONS``              descriptors and inits per run
``OTHER_POSTS``             posts of connection 1 per run
``HOLD_REGISTER``           0 takes S1's base from the macro output register in
                            every cycle
``POST_WAITS_INIT``         0 holds a post only while an init is in S2
``SUPERSEDED_INIT``         1 keeps the posts that an init's acceptance drops,
                            the rule of release 1.1
=========================== ===================================================

================ =============================================================
Item             Size
================ =============================================================
Connections      2 in one slice
Ring             depth 3, so the fourth post of connection 0 reuses a slot
RETIRE_WIDTH     2
Connection 0     4 posts in the ring (SEND or READ), ACKs, sequence-error NAKs
                 and read responses at ``una`` + 0 to 2, and an init with
                 PSN 0
Connection 1     0 to 2 SEND posts, and ACKs covering every WQE it has
Operations       2 or 3 descriptors or inits per run
Posts in flight  at most 2 (north register and post register), 1 without
                 the north register
PSN              one packet per WQE, no wrap, restarting at 0 after an init
================ =============================================================

Connection 1 has to put a different connection between two operations of
connection 0, and its walk of one S2 cycle can be held by a full queue. Its
posts share the post path with connection 0, so an init of connection 0
meets them there. The model leaves out the fatal NAK and the error state,
RNR NAKs (the path of a sequence-error NAK with another outcome for
``retry``), malformed syndromes and the ``valid`` bit (a descriptor is
dropped only outside the window), multi-packet WQEs, ``msn``, PSN wrap, the
contents of CQEs and requests, the ring's bank addressing (S2 reads ring
positions), the input registers in front of S0 (an operation enters only
when S0 is free at that edge), an init and a descriptor arriving together,
the second entry of the post buffer, the places above the slice beyond the
one north register (so a post dropped at an init's acceptance is dropped
from one of two places), the ``hresetn`` path that presents an init late,
power-down, the counters, the connection clear and the memory test, inits
of connection 1, and more than three operations per run.

The sizes of each run keep it well inside five minutes with 2 threads. At
two operations the north register takes the states from 420,675 to
1,182,432, so it runs at three operations only with connection 1 left
without posts. Before posts and inits were allowed to meet, the main run
with two posts on connection 1 gave 6.6 million states in 229 s with 2
threads, too close to the limit, so the main run now has one.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Failure message
   * - When a descriptor leaves S1, word A equals the reference and word B is one that the post path wrote from the descriptor's acceptance on (its tail lies between the tail at acceptance and the reference's, and ``nxt`` belongs to that tail)
     - ``descriptor sees a state other than the reference``
   * - A ring write is the next post in the table, so no post dropped by an init's acceptance reaches the ring, and the posts kept reach it in order
     - ``ring write other than the next kept post``
   * - When idle, every post in the table is in the ring
     - invariant ``kept post missing from the ring``
   * - No post is written between an init's acceptance and the edge at which it takes its head, so the init empties exactly the posts that were in the ring at its acceptance
     - ``init discards a post accepted after it``
   * - Word B has one write port
     - ``two writes of word B at one edge``
   * - Every ring entry read is the posted WQE for that slot
     - ``stale ring entry``, ``ring slot read before its entry was written``
   * - A post never overwrites a live entry
     - ``post overwrites a live ring entry``
   * - Completions of a connection in order, each once
     - ``completion lost or duplicated``
   * - The walk retires as many WQEs, leaves the same word A and sends the same retransmit record as the reference
     - ``walk retired a different count``, ``walk leaves a state other than the reference``, ``retransmit record lost or added``, ``retransmit record differs``
   * - Memories and occupancy equal the reference when idle
     - invariant ``idle memories equal the reference``
   * - No deadlock
     - ``pipeline makes no progress without input``

The two checks of the init rule were seen to fail on trial edits of the
model, which were not kept. Dropping a post of connection 1 at an init of
connection 0, or a post taken at the acceptance edge, failed the invariant.
Letting a post of connection 0 move down at that edge instead of dropping
it failed the ring-write check, with the north register at two operations.

The deadlock check is a ranking argument checked in every state. In a cycle
without input and without a full queue, a weighted count of the work in S0,
S1, S2, the write-back register, the post register and the north register
must fall. The exception is a slice that is empty apart from a post waiting
on a ring whose entries are all live, and a post behind it in the north
register, which wait for an ACK as specified. rumur's liveness check proved
about 3,500 states a second on an earlier version of this model, far too slow
for five minutes, so it is not used here.

Runs
----

Figures from ``make model`` on 2026-12-20, with 2 threads on the shared
15-core machine under a load average of about 7 from other work, which took
5 min 15 s in all, the compiles included. Times vary with the load. The
state count at which a variant fails varies from run to run, because two
threads search at once.

.. list-table::
   :header-rows: 1
   :widths: 30 34 16 12 8

   * - Run
     - Constants
     - Result
     - States
     - Time
   * - ``message``
     - current rules
     - pass
     - 1,845,716
     - 14 s
   * - ``message_superseded_fatal``
     - ``SUPERSEDED_FATAL`` 1
     - fails on fatal status
     - 5,296
     - <1 s
   * - ``message_superseded_erp``
     - ``SUPERSEDED_ERP`` 1
     - fails on restart PSN
     - 24,123
     - 1 s
   * - ``message_superseded_implied``
     - ``SUPERSEDED_IMPLIED`` 1
     - fails on loss episode
     - 69,117
     - <1 s
   * - ``pipeline``
     - as the RTL, 3 operations, 1 post of connection 1
     - pass
     - 3,714,874
     - 131 s
   * - ``pipeline_north``
     - ``NORTH_REGISTER`` 1, ``OPERATIONS`` 2, ``OTHER_POSTS`` 2
     - pass
     - 1,182,432
     - 34 s
   * - ``pipeline_north_single``
     - ``NORTH_REGISTER`` 1, ``OTHER_POSTS`` 0
     - pass
     - 2,566,512
     - 75 s
   * - ``pipeline_no_hold``
     - ``HOLD_REGISTER`` 0
     - fails on state
     - 660,664
     - 10 s
   * - ``pipeline_unheld``
     - ``POST_WAITS_INIT`` 0
     - fails on init
     - 28,505
     - <1 s
   * - ``pipeline_superseded_init``
     - ``SUPERSEDED_INIT`` 1, otherwise as ``pipeline_north``
     - fails on ring write
     - 159,222
     - 2 s

Findings
--------

The message model failed with three rules of the first interface
specification. Each failed alone, and the model passed with all three
changed. The specification and the slice RTL now follow the changed rules,
and each superseded rule is kept as a variant that must fail. Each
counterexample is written up in ``tests/cases/`` and run by a case of the
engine bench.

**Fatal NAK behind an incomplete READ** (``model_fatal_behind_read``). A
READ's response is lost, and the responder rejects the next request with a
fatal NAK. The walk stops at the READ, and under the superseded rule the
READ left with the NAK syndrome and the rejected WQE left flushed. The
specification now gives the syndrome to the entry that holds ``p`` and
flushes every other entry left in the ring. The retire walker marks the
holder by its first and last PSN, also in the cycles that flush behind the
stop. Bench cases: ``fatal_behind_read``, and ``fatal_after_writes`` for a
NAK at a WRITE with and without entries behind it.

**Stale erp** (``model_erp_stale``). Under the superseded rule ``erp`` was
stored and written only by an in-order read response. After half the PSN
space of traffic without one, ``erp`` was taken as later than the first PSN
of a new READ, ``missing(R)`` returned it, and the READ never completed. At
a distance of exactly 2\ :sup:`23` ``later()`` is undefined. The
specification now derives ``missing(R) = later(una, R.first_psn)`` and
stores no ``erp``. While a READ is partly answered, ``una`` is its next
expected response, and ``una`` never leaves the window. In the RTL ``erp``
has left state word B, each ring bank forms ``missing(R)`` from ``una`` and
its entry's first PSN, and the pipeline no longer writes word B. Bench
cases: ``read_after_half_space`` (the counterexample, behind a SEND and
straight after the WRITE), ``read_far_ahead`` (a READ up to 2\ :sup:`12`
packets past ``una``, in every ring bank) and ``implied_restart`` (an
implied NAK restarting at a READ's first PSN above ``una``).

**Implied NAK after una moved** (``model_implied_after_retry``). A sequence
error sets ``retry``, and during the resend a response of a later READ is
lost. Under the superseded rule the implied NAK sent no request because
``retry`` was still set, although ``una`` had moved past the first restart
PSN, and only the timer recovered. The specification now sends the request
unless ``retry`` was set and ``una`` did not move, as for a sequence error.
While ``retry`` is set, the walker sends it only when the READ's first PSN is
after ``una``. Bench cases:
``implied_after_retry`` (the counterexample, and one lost response in a
4-packet READ giving exactly one request) and ``r5_lost_response`` (one
request for one lost response of 64).

With the current rules the message model also shows that a read response
whose walk stops at a READ is either in order or blocks. The last case of the
read response rule (``una = p``) is therefore reached only when no READ stops
the walk, and the walker, which takes every other response that stops at a
READ as an implied NAK, agrees with the rule. Bench case:
``response_without_read`` (a response at a SEND's PSN).

The pipeline model passes with the design above. Its findings are below.

**S1 hold register** (``model_s1_hold``). Without the hold register a
descriptor held in S1 takes its state from the macro output register. The
shortest trace holds S2 with a full queue while S0 holds a descriptor of
another connection. The macros are read again for that descriptor, and the
one in S1 takes the other connection's words. In a longer trace an earlier
write to the same connection leaves the write-back register while the
descriptor waits. The RTL keeps the hold register. Bench cases:
``interleaved_acks`` (A and C on one connection, B over eight WQEs on
another), ``r3_back_to_back``, and ``r2_queues_full`` and ``r1_ready_toggle``
for full queues.

**Descriptor and post** (``model_post_meets_descriptor``). The first wording
of this meeting point said that a descriptor entering earlier than a post's
ring write never sees the post, which the pipeline did not keep. The
specification now says that a descriptor accepted after the post's ring
entry was written sees the post, and that for one accepted earlier it is
free. Posts are not forwarded into S1, so a descriptor sees a post when it
reads word B after the post's write. One accepted in the same cycle as the
post into an empty pipeline reads word B at the edge of the write and does
not see it. Bench cases:
``r7_post_meets_ack`` and ``response_meets_post``.

**Two writers of state word B** (``model_post_waits_b``). With ``erp`` in
word B, every in-order read response wrote B, and a post waited one cycle
for each such write. The specification no longer has this meeting point.
The post path is now the only writer of word B, and a post waits only on a
full ring and in an init's S2 cycle. Bench case: ``response_meets_post``.

**Post accepted behind an init** (``model_post_after_init``). With posts
allowed to follow an init into the slice at once, and the post path waiting
only in the init's S2 cycle, the model fails. The init takes its head from
the post path's tail in its S2 cycle, so a post written into the ring
between the init's acceptance and that cycle is discarded without a CQE. The
slice takes the init into its input register while S1 and S2 are held, and
the ``INIT_CMD`` access completes then, so with a full completion queue a
post that software made after the access had completed could be lost. The
post path now writes no post from the init's acceptance to the end of its
S2 cycle (``POST_WAITS_INIT``), and the variant ``pipeline_unheld``, which
waits only in the S2 cycle, must fail. Bench case: ``init_post_race``.

**Post taken before an init** (Design review, row F2). The hold above also
keeps a post that was already in the engine, outside the ring, when the
slice accepted the init, and writes it behind the init with its PSN from
before the init. The interface specification now lets the acceptance edge
divide the connection's posts (section *Connection state*). A post written
into the ring at or before that edge is emptied by the init, a post still
outside the ring is discarded where it stands, and a post taken at that edge
or later is kept. The model drops posts as described above, and the variant
``pipeline_superseded_init`` keeps them, as release 1.1 did, and must fail.
Its shortest trace is six edges long. A SEND of connection 0 is taken into
the north register, and at the next edge the slice accepts the init of
connection 0 while the SEND moves down into the post register. The post path
holds the SEND while the init is in S0, S1 and S2, and at the sixth edge
writes it at ring position 0, behind the head that the init set, with PSN 0
from before the init. The table has no post at that position, so the
ring-write check fails. With a READ in its place, a later sequence-error NAK
at ``una`` would restart at the READ's first PSN, and an ACK covering it
would complete the stale WQE. The search with 2 threads does not keep to the
shortest trace, so the trace in the run's log varies, but it ends at the
same check. The same configuration with the rule as specified is run as
``pipeline_north`` and passes. Bench cases of the ECO: ``f2_stale_read``
(the READ and NAK at the ports), ``init_edge_divide`` (posts at every edge
around the acceptance) and ``init_stale_places`` (a stale post in every
place and move above the ring).

The pipeline model also settled the points below.

* The retransmit record is written in the S2 cycle in which the walk stops,
  because the restart PSN of a NAK, and whether an ACK or read response
  implies a NAK, depends on that entry. This agrees with the latency of 11
  or 12 edges in the interface specification.
* An ACK or NAK that ends on a WQE boundary stops without reading the next
  entry, as the ceil(k/4) cycle count needs, because under the current
  ``missing(R)`` rule that entry cannot block. Under the superseded rule a
  stale ``erp`` could make it block.
* S2's result and the write-back register forward the whole of word A. Word
  B needs forwarding only for an init, because no descriptor writes it and
  posts are not forwarded.
* A post writes its ring entry and word B at one edge, so no descriptor sees
  one without the other. The init's word B goes through the post path, which
  takes no post in that cycle.
* The occupancy follows the write-back register, so a slot freed by a walk
  reaches the post path a cycle later. A post can only wait longer, and no
  post overwrites a live entry.
