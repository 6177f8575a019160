Protocol models
===============

Two Murphi models check the go-back-N rules of the engine ahead of the state
pipeline RTL. The message model runs the requester rules of the interface
specification against a responder over lossy channels. The pipeline model
runs the state pipeline of one slice cycle by cycle against a reference that
applies each descriptor to the connection state in one step. Both are
checked with rumur, which generates a C verifier that is then compiled and
run.

Running the models
------------------

``make model`` runs both models and the variants listed under *Runs*. It
installs the Debian package rumur when the command is missing. Generated C,
verifiers and one log per run are written to ``build/model/``. Every run uses
4 threads and is stopped after five minutes, which counts as a failure. A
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
                 *Descriptor processing*). Three recommended rule changes sit
                 behind constants, see *Findings*.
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
   * - Messages that no state expects
     - ``read response for a request that is not a READ``, ``read response whose walk stops outside every READ``, ``fatal NAK with an empty ring``
   * - No deadlock, so from every state all WQEs can still leave the ring
     - liveness ``every WQE can still complete``

Pipeline model
--------------

The pipeline model (``model/pipeline.m``) holds one slice with two
connections. One rule is one rising edge of ``clk_core`` with every choice of
inputs: a descriptor, a post, and a refusal of the completion or retransmit
record that S2 offers in that cycle. A queue can refuse for any number of
cycles, which stands for a full queue of any depth. The design is modelled as
follows.

* S0 holds the descriptor and addresses both state macros. They are read at
  the edge where the descriptor moves into S1, and their output holds while
  S1 is held.
* State word A (``una``, head pointer, ``retry``) is written by S2 alone.
  State word B holds ``erp``, written by S2, and the tail pointer with the
  next PSN, written by posts. B is written with a mask and by one writer per
  edge.
* The state macros and the ring banks return the old word for a read and a
  write of one address at one edge.
* S1 takes each field, newest first, from S2's write in this cycle, from the
  write-back register (the words written at the previous edge) and from its
  base. The base is the macro output in S1's first cycle and the hold
  register after that. The hold register takes S1's forwarded state at every
  edge at which S1 stays, so a write at that edge reaches it one cycle later
  through the write-back register.
* A descriptor's state is fixed at the edge at which it leaves S1, and S1
  issues the first ring reads at that edge.
* S2 reads RETIRE_WIDTH entries per cycle, retires them and releases their
  ring slots to the post path in the same cycle, and writes A and ``erp``
  once, in its last cycle. An ACK or NAK whose walk ends on a WQE boundary
  stops without reading the next entry, so it takes ceil(k/RETIRE_WIDTH)
  cycles. A read response always reads the entry that holds its PSN.
* S2 holds, with S1 and S0 behind it, while a queue refuses its record. The
  retransmit record is written in the last S2 cycle, because its restart PSN
  depends on the entry at which the walk stops.
* The post path keeps its own tail and occupancy. A post writes its ring
  entry and state word B at one edge. It waits while S2 writes B and while
  the ring is full, and it is never forwarded before it is written.

The reference holds the state of each connection and applies a descriptor in
one step when it leaves S1. A post is applied at the edge it is written,
after a descriptor leaving S1 at that edge. A descriptor must see exactly the
reference's state word A and ``erp``. Its tail must lie between the tail
visible when it entered S0 and the current one, because the interface
specification leaves free whether a post written in between is seen (see
*Findings*). The reference walks the ring from the table of posted WQEs, the
pipeline from the ring banks.

================ =============================================================
Item             Size
================ =============================================================
Connections      2 in one slice
Ring             depth 3, so the fourth post of connection 0 reuses a slot
RETIRE_WIDTH     2
Connection 0     4 posts (SEND or READ), and ACKs, sequence-error NAKs and
                 read responses at ``una`` + 0 to 2
Connection 1     3 SEND posts, and ACKs covering every WQE it has
Descriptors      3 per run
PSN              one packet per WQE, no wrap
================ =============================================================

Connection 1 only has to stall connection 0, with a walk of one or two S2
cycles, and to put a different connection between two descriptors of
connection 0. The model leaves out connection init, the fatal NAK and the
error state, RNR NAKs (the path of a sequence-error NAK with another reason),
multi-packet WQEs, ``msn``, PSN wrap, the contents of CQEs and requests, the
slice's port registers, and more than three descriptors per run. Two
descriptors give 480,691 states and three give 5.7 million. A run with four
had passed 13 million states, with 2.8 million still queued, when it was
stopped at five minutes.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Failure message
   * - State word A and ``erp`` equal the reference when a descriptor leaves S1
     - ``descriptor sees a state other than the reference``
   * - Tail not below the one visible when the descriptor entered
     - ``descriptor misses a post written before it entered``
   * - Tail not above the reference
     - ``descriptor sees a post not yet written``
   * - Every ring entry read is the posted WQE for that slot
     - ``stale ring entry``, ``ring slot read before its entry was written``
   * - A post never overwrites a live entry
     - ``post overwrites a live ring entry``
   * - Completions of a connection in order, each once
     - ``completion lost or duplicated``
   * - The walk retires as many WQEs and sends the same retransmit record as the reference
     - ``walk retired a different count``, ``retransmit record lost or added``, ``retransmit record differs``
   * - Memories equal the reference when idle
     - invariant ``idle memories equal the reference``
   * - No deadlock
     - ``pipeline makes no progress without input``

The deadlock check is a ranking argument checked in every state. In a cycle
without input and without refusal, a weighted count of the work in S0, S1,
S2 and the post register must fall. The exception is a slice that is empty
apart from a post waiting on a ring whose entries are all live, which waits
for an ACK as specified. rumur's liveness check proved about 3,500 states a
second on an earlier version of this model, far too slow for five minutes,
so it is not used here.

Runs
----

Figures from one run of ``make model`` with 4 threads on the shared 15-core
machine, which took 4 min 26 s in all. Times vary with the load. The state
count at which a variant fails varies from run to run, because four threads
search at once.

======================== ======================== =========== ========= =====
Run                      Constants                Result      States    Time
======================== ======================== =========== ========= =====
``message``              recommended rules        pass        1,845,716 16 s
``message_fatal_text``   ``FATAL_TO_HOLDER`` 0    fails on    679       <1 s
                                                  fatal
                                                  status
``message_erp_text``     ``MISSING_FROM_UNA`` 0   fails on    9,771     <1 s
                                                  restart PSN
``message_implied_text`` ``IMPLIED_WHEN_MOVED`` 0 fails on    69,355    <1 s
                                                  loss
                                                  episode
``pipeline``             ``HOLD_REGISTER`` 1      pass        5,704,441 162 s
``pipeline_no_hold``     ``HOLD_REGISTER`` 0      fails on    2,595,831 40 s
                                                  state
======================== ======================== =========== ========= =====

Findings
--------

The message model fails with the text of the interface specification. Each
of the three rules below fails alone, and the model passes with all three
changed. Each counterexample is a bench case in ``tests/cases/``.

**Fatal NAK behind an incomplete READ** (``model_fatal_behind_read``). A
READ's response is lost, and the responder rejects the next request with a
fatal NAK. The walk stops at the READ, so the READ leaves with the NAK
syndrome and the rejected WQE leaves flushed. Recommended rule: the entry
that holds ``p`` leaves with the NAK syndrome, and every entry before it that
is still in the ring, as well as every entry behind it, leaves flushed.

**Stale erp** (``model_erp_stale``). ``erp`` is written only by an in-order
read response. After half the PSN space of traffic without one, ``erp`` is
taken as later than the first PSN of a new READ, ``missing(R)`` returns it,
and the READ never completes. At a distance of exactly 2\ :sup:`23`
``later()`` is undefined. Recommended rule: ``missing(R) = later(una,
R.first_psn)``. While a READ is partly answered ``una`` equals ``erp``, and
``una`` never leaves the window. ``erp`` is then no longer read and can leave
the connection state, which also removes the pipeline's writes of state word
B.

**Implied NAK after una moved** (``model_implied_after_retry``). A sequence
error sets ``retry``, and during the resend a response of a later READ is
lost. The implied NAK sends no request, because ``retry`` is still set,
although ``una`` has moved past the first restart PSN. Only the timer
recovers. Recommended rule: an implied NAK sends its request unless ``retry``
was set and ``una`` did not move, as for a sequence error. One lost response
in a long READ still gives exactly one request.

The pipeline model passes with the design above, and fails without the S1
hold register (``model_s1_hold``). A and C are on one connection. C waits in
S1 behind a walk of two S2 cycles or a refused record, A's write leaves the
write-back register, and C takes the macro word that was read in the edge of
A's write. With RETIRE_WIDTH 4 the walk is an ACK over 8 WQEs on another
connection.

Two rows of the meeting-point table in the interface specification do not
hold for this design. Both were found with model variants that are not part
of the target.

**Descriptor and post** (``model_post_meets_descriptor``). The row says that
a descriptor entering earlier than the post's ring write does not see the
post. A descriptor accepted in the same cycle as a post is read in the edge
of the post's write, gets the post through the write-back register, and sees
it. A descriptor held in S1 sees every post written before it leaves.
Recommended wording: a post is seen by every descriptor accepted after its
ring entry is written, and whether an earlier descriptor sees it is free.

**Two writers of state word B** (``model_post_waits_b``). The post waits one
cycle for each cycle in which the pipeline writes B, so in-order read
responses on consecutive cycles hold it for as many cycles. If ``erp`` is
dropped with the recommended ``missing(R)`` rule, the pipeline no longer
writes B and the row can go.

The pipeline model also settled the points below.

* The retransmit record is written in the last S2 cycle, not the first,
  because the restart PSN of a NAK, and whether an ACK or read response
  implies a NAK, depends on where the walk stops. This agrees with the
  latency of 11 or 12 edges in the interface specification.
* An ACK or NAK that ends on a WQE boundary may stop without reading the next
  entry, as the ceil(k/4) cycle count needs, only because that entry cannot
  block. Under the text of ``missing(R)`` a stale ``erp`` can make it block,
  so the cycle count depends on the recommended rule.
* S2's result is forwarded field by field. The tail always comes from the
  post path, because a post can write it while S2 walks.
* The whole post waits when S2 writes B, so its ring entry and B word land at
  one edge and no descriptor sees one without the other.
* The hold register needs no separate merge of a post's write, because the
  write reaches it through the write-back register one cycle later.
