Protocol models
===============

The coherence protocol and the slice's lookup pipeline are checked with two
Murphi models before their RTL is written. Both are run by rumur (Debian
package ``rumur``), whose generated C is compiled with ``-O2 -mcx16``.
``make model`` runs them outside CI in about eight minutes, most of it
spent compiling the eighteen generated checkers.

* ``model/ccu_message.m`` holds the messages between cores, one home slice
  and its L2 bank. A message that its receiver's state does not expect
  stops the check.
* ``model/ccu_pipeline.m`` is a cycle model of stages I to W of one slice,
  with the pending table, a line buffer, the bypass and the SRAM port.

Each fix that the design review and the second review asked for has a
constant in its model. With the constant false the model must find the
counterexample again, and ``make model`` fails if it does not.

Message model
-------------

The model has two cores, two lines and one directory set with one way, so
that every request for the second line evicts the first. Two line buffers
are kept, as at ``LINE_BUFFERS`` = 2. Each core keeps its cache state, one
outstanding request per line, its writeback buffer and one held recall.
The home keeps the directory way, one request chain per line in arrival
order, the line buffers and the L2 copy of each line.

Every channel of the interface is separate: request, response (data grants
and the narrow ``rsp_ack`` messages share one slot, since a request has
exactly one response), recall, reply and L2. Each channel holds one message
per core and line, so messages for different lines pass each other freely
and the response and recall lanes to one core are never ordered.

Data are kept as a current flag on every copy. A core write clears the
flag on every other copy, in caches, buffers, messages and L2.

The home follows the "Protocol" section of the interface specification,
with the rules below.

* A recall reserves its line buffer when it is sent. A PutM takes a buffer
  when it is accepted, and only while more than one is free (O3).
* A buffer is free once its write is accepted and its forward has left
  (O2).
* A reply from a writeback buffer (kind 2) leaves no copy at that core
  (O4).
* An owner's PutM is acknowledged at its lookup and keeps its chain until
  the bank accepts its write. Any handover keeps its line the same way
  (O5).
* A miss in a poisoned set gets the error response, except a PutS (E4).
  One double-bit error may hit any way that no transaction holds.
* A request to a line under eviction waits until the eviction ends, and
  the victim's way is reused only after its writeback is accepted.

The cores follow the "Core rules", including the hold of an invalidation
while a GetS is outstanding and the error response that ends a PutM.

Properties:

* single writer, multiple readers (invariant over the cores' states)
* every copy in S or M is current, and every grant carries current data
* L2 holds the line before a forward is sent
* no L2 read is issued while a line buffer holds an unwritten copy of the
  line
* every request completes: from every reachable state, a state with no
  request outstanding can be reached (rumur ``liveness``)
* no state without a successor, and no unexpected message

Pipeline model
--------------

One rule is one ``clk_main`` cycle. The model has two sets of two ways, and
each directory word stands for one bit of contents and one flag for a
single-bit upset. It keeps the stage registers R, C, X, E and W, the
X-stage and W-stage bypass registers, a pending table in arrival order and
one line buffer. Each cycle, the environment may bring a request, wake an
entry that waits for a reply or a buffer, free the buffer and place one
upset in the SRAM.

* Stage I picks the oldest ready entry and reads the SRAM when the read
  slot rule allows it (below).
* Stage C corrects each way, then replaces a way with the X-stage register
  if it holds that set and way, or else with the W-stage register.
* Stage X checks the result against the last update of the set, then
  changes one way or none. The entry retires, waits, or takes the buffer.
  An entry that finds no free buffer replays with no change.
* Stage W writes the changed way and the corrected word of every other
  corrected way that the bypass did not replace.

The read slot rule, as the model applies it: a read is allowed when no
lookup is in stage R, X or W. These are exactly the lookups whose writes
fall on the parity of the current cycle, because every lookup in flight
holds its write slot five cycles after its read, whether or not it writes.

Properties:

* every lookup sees its set's last update at stage X
* a read and a write never share the SRAM port in one cycle
* a ready entry that was refused a read gets one no later than two cycles
  after the previous read, so lookups run every second cycle (O1)
* an upset is counted once

Runs
----

All runs use four threads, except the variants, which search on one
thread so that each stops on its shortest counterexample.

.. table:: Runs of ``make model``

   ====================  ==========================================  =========  ========
   run                   configuration                               states     time (s)
   ====================  ==========================================  =========  ========
   message               2 cores, 2 lines, 1 way, 2 buffers, poison  1,158,228  40
   message-ways          2 cores, 2 lines, 2 ways, no poison         1,342,325  42
   message-cores         3 cores, 1 line, 1 way, poison              20,317     1
   pipeline              2 sets, 2 ways, 2 entries, 1 buffer         651,783    34
   ====================  ==========================================  =========  ========

Every variant stops on the error in the right column, and ``make model``
fails if it passes or stops on another error. The O3 variant runs on four
threads with two ways, because it needs two owned lines. The others use
the configuration of their model's first run.

.. table:: Variants with one rule removed

   ====================  =======================  =====================================  =========  ========
   run                   constant                 error found                            states     time (s)
   ====================  =======================  =====================================  =========  ========
   message-o2            FIX_O2_BUFFER_FREE       forwarded line not yet held by L2      39,743     1
   message-o3            FIX_O3_PUTM_BUFFER       every request completes (liveness)     2,335,487  72
   message-o4            FIX_O4_BUFFER_REPLY      unexpected invalidation                48,173     2
   message-o5            FIX_O5_WRITE_ORDER       L2 read overtakes a writeback          8,488      0
   message-e4            FIX_E4_POISON            single writer, multiple readers        5,483      0
   message-invalidate    FIX_HOLD_INVALIDATE      single writer, multiple readers        8,649      0
   message-put-error     FIX_PUT_ERROR            error response leaves the PutM open    5,467      0
   message-victim-wait   FIX_VICTIM_WAIT          second recall in flight                3,595      0
   message-victim-hold   FIX_VICTIM_HOLD          L2 read overtakes a writeback          16,976     1
   pipeline-o1           READ_RULE = 1            read slot lost                         62,626     7
   pipeline-port         READ_RULE = 2            read and write share the SRAM port     4,087      1
   pipeline-correction   FIX_CORRECTION_WRITE     lookup misses its set's last update    76,933     14
   pipeline-hold         BYPASS_HOLD, no upsets   lookup misses its set's last update    3,490      1
   pipeline-count        BYPASS_CORRECTIONS       one upset counted twice                1,166      0
   ====================  =======================  =====================================  =========  ========

The target also fails when rumur is missing, when a run is still
undecided after five minutes, when a passing run finds an error, and when
a setting names a constant that the model does not have. Each of these was
tried once.

Counterexamples
---------------

Each rule below was removed in turn, and the model found the failure
shown. Steps are in the model's order. Cycle numbers in the pipeline cases
count from the first request.

O1, read slot drift (``READ_RULE`` = 1, a read takes any cycle with no
write due)

1. Lookup A reads at cycle 1, and its write is due at 6.
2. Entry B becomes ready at 4 and reads at once, on the parity of A's
   write.
3. A waits for a buffer, is ready again at 6 and reads at 7, because 6
   holds A's own write.
4. B finds no free buffer and replays. It cannot read at 9, where its own
   write is due. Reads now come every third cycle ("read slot lost").

Read and write on one port (``READ_RULE`` = 2, reads ignore pending
writes): a request that arrives five cycles after the previous read reads
in the cycle of that lookup's write.

O2, buffer freed before the forward (``FIX_O2_BUFFER_FREE``)

1. Core 0 holds line 0 in M. Core 1 sends GetM for line 0, core 0 answers
   the recall into buffer 0, and the write is accepted and acknowledged.
2. The forward to core 1 has not left, but buffer 0 counts as free.
3. Core 1's GetS for line 1 evicts line 0, whose recall takes buffer 0.
4. The forward sends buffer 0's new contents, which L2 does not hold.

O3, PutM and buffer deadlock (``FIX_O3_PUTM_BUFFER``, two ways)

1. Core 1 owns line 0 and core 0 owns line 1.
2. Core 0's GetM for line 0 and core 1's GetS for line 1 head their chains.
3. Core 1's PutM for line 0 and core 0's PutM for line 1 arrive and take
   both buffers.
4. Neither chain head can get a buffer for its recall, and the PutMs wait
   behind them. No request completes again.

O4, false sharer after a stale PutM (``FIX_O4_BUFFER_REPLY``)

1. Core 1 owns line 0 and evicts it (PutM in flight).
2. Core 0's GetS recalls line 0 to S. Core 1 answers from its writeback
   buffer, and the home records sharers {0, 1}.
3. Core 1's GetS for line 1 evicts line 0 and invalidates both sharers.
   Core 1 has no copy ("unexpected invalidation").

O5, L2 read overtakes a writeback (``FIX_O5_WRITE_ORDER``)

1. Core 0 owns line 1 and sends PutM. Core 1's GetS for line 1 queues
   behind it.
2. The PutM's lookup frees the line while its write waits for the L2 port.
3. The GetS misses and its L2 read is issued first.

E4, double-bit error treated as a miss (``FIX_E4_POISON``)

1. Core 1 holds line 1 in S. Core 0's GetM for line 1 waits.
2. The way takes a double-bit error.
3. The GetM misses, reuses the way and is granted M with L2 data while
   core 1 still holds S.

Invalidation overtakes the grant (``FIX_HOLD_INVALIDATE``)

1. Core 1's GetS for line 1 is granted, and the grant waits in its
   response lane.
2. Core 0's GetM finds sharer 1 and sends an invalidation, which arrives
   first. Core 1 acknowledges at once.
3. Core 0 is granted M, and then core 1 takes its grant and holds S.

PutM error in a poisoned set (``FIX_PUT_ERROR``): core 1 owns line 1 and
sends PutM, the way takes a double-bit error, and the PutM gets the error
response. A core that waits for a put acknowledge never frees its
writeback buffer.

Request to a victim line (``FIX_VICTIM_WAIT``)

1. Core 0 holds line 0 in S.
2. Core 1's GetS for line 1 evicts line 0 and invalidates core 0.
3. Core 1's GetM for line 0 has no chain to wait in, is looked up, finds
   sharer 0 and sends core 0 a second invalidation.

Victim way reused early (``FIX_VICTIM_HOLD``)

1. Core 1 owns line 0. Core 1's GetS for line 1 evicts it, and the recall
   reply lands in a buffer.
2. The way is cleared at once. Core 0's GetS for line 0 misses and its L2
   read is issued while the writeback still waits for the port.

Correction write over a newer update (``FIX_CORRECTION_WRITE``)

1. Way 0 of set S holds an upset.
2. A reads S at 1 and changes way 0, with its write at 6.
3. B reads S at 3. Stage C corrects the old way 0, and the bypass replaces
   it with A's update. B changes way 1.
4. At 8, B writes way 1 and the corrected old way 0.
5. A lookup that reads S at 9 resolves against the old way 0.

Bypass registers cleared by idle cycles (``BYPASS_HOLD``)

1. A reads S at 1 and changes way 0, with its write at 6.
2. B reads S at 5, before that write.
3. At B's stage C (7), A has left stages E and W. Registers that are valid
   only while their lookup is in the stage hold nothing, and B resolves
   against the old way 0.

One upset counted twice (``BYPASS_CORRECTIONS``)

1. Way 0 of set S holds an upset.
2. A reads S at 1, corrects and counts way 0 and changes way 1.
3. B reads S at 3, before A's writes at 6. The bypass holds only way 1, so
   B corrects and counts way 0 again.

Decisions for the specification
-------------------------------

The models had to settle the points below, which the plan and the
interface specification do not state. The first four are faults of the
present text, and the others close gaps.

* A request whose line is a victim under eviction has no chain to wait in,
  because its line has no table entry. It waits and is looked up again
  when the eviction ends, and later requests for the line chain behind it.
* The victim's way keeps its tag in a transient state until the bank has
  accepted the last beat of its writeback (for an S victim, until the last
  invalidation acknowledge), and only then is it reused.
* The X-stage register holds the last lookup's update and the W-stage
  register the update before it, each with its set and way, until the next
  lookup replaces it. Idle cycles do not clear them.
* The bypass registers carry every way that a lookup writes, corrected
  ways included. Stage C counts and writes back a correction only for a
  way that the bypass did not replace, and the correction write uses the
  stage-C word.
* Every lookup in flight holds its write slot, five cycles after its read,
  whether or not it writes. The parity rule counts all of them.
* A recall's line buffer is reserved at the lookup that sends the recall.
  A PutM takes its buffer when it is accepted.
* An owner's PutM is acknowledged at its lookup and keeps its table entry
  until its last write beat is accepted. The core may send a new request
  for the line meanwhile, so one core can hold two entries for one line.
* A PutS or PutM for a line that is not in the directory never takes a
  way or evicts one.
* An invalidation never meets a line in a core's writeback buffer, since
  the home lists no copy there. The testbench's core flags it as an error,
  and likewise a grant M with data to a core that still holds the line in
  S.
* A poisoned way stays poisoned until the next reset sweep. Clearing the
  alarm does not return the way to use.

Bench tests
-----------

Each counterexample becomes a directed test. A test checks the outcome
named here and that every request completes.

* Upgrade race with the invalidation ahead of the grant: GetS from core 0
  with core 0's ``rsp_ready`` held low, then GetM from core 1 to the same
  line. Core 0 must not acknowledge before its grant, and its copy must be
  dropped after one access.
* Handover with a slow forward and an eviction behind it: core 0 owns L,
  core 1 sends GetM for L with its ``rsp_ready`` held low, and another
  core's miss in L's full set evicts L. Core 1's grant must carry L's data
  as written back to L2.
* PutM against GetM with every buffer busy (``LINE_BUFFERS`` = 2): two
  cores own two lines of one slice, each sends GetM for the other's line
  and then evicts its own. Every request must complete.
* PutM crossing a recall to S, then GetM from the same core: the recall is
  answered from the writeback buffer, the stale PutM gets its put
  acknowledge, and the later GetM gets grant M with data.
* PutM then GetS from another core with the L2 write path backed up (L2
  ``req_ready`` held low): the GetS must return the PutM's data.
* Double-bit error on a shared line's way, then GetM from a non-sharer:
  the GetM gets the error response, and the sharer keeps its copy.
* PutM into a set whose way for that line took a double-bit error: the
  PutM gets the error response and the core's writeback buffer is freed.
* Requests to a victim under eviction: core 0 holds L in S (and, as a
  second case, in M with a PutM crossing the recall). A miss in L's full
  set evicts L, and GetM and GetS for L arrive during the eviction. Each
  gets its grant after the eviction, with L's latest data.
* Miss to a victim line with the L2 write path backed up: core 0 owns L,
  a miss in L's set evicts it, and a GetS for L arrives while the
  writeback waits. The GetS must return the written-back data.
* Read slot after a replay: a lookup that finds no free buffer replays
  while other entries are ready. ``LOOKUPS`` must show one lookup every
  second cycle.
* Correction write behind a newer update: inject a single-bit error into
  way 0 of a set, then send back-to-back requests that change way 0 and
  then way 1. A third request to the set must see the first update.
* Lookups four cycles apart to one set: a request arrives while a write
  of the set is pending on the other parity. The second lookup must see
  the first one's update.
* One upset, back-to-back lookups: inject one error into way 0, then two
  back-to-back requests to the set that change way 1. ``ECC_CORR`` must
  read 1.

What the models leave out
-------------------------

Message model:

* Beats. A PutM, a grant or a recall reply moves as one message.
* The order within one lane. Lanes are FIFOs in the design, so leaving
  the order free only adds behaviour.
* Request identifiers, the eight-entry table limit and ``req_ready`` low
  when the table is full.
* The L2 write acknowledge as a separate event. It arrives with the
  acceptance of the write.
* The round-robin victim pointer. Any stable way may be chosen.
* Single-bit errors, which the pipeline model covers.
* More than two cores with two lines. Three cores with two lines did not
  finish within five minutes, so three cores run with one line only.
* A double-bit error on a way that a transaction holds.

Pipeline model:

* Six of the eight table entries and one of the line buffers. Two entries
  are enough for back-to-back lookups and for every counterexample above,
  but not for a sustained stream, so the lookup rate is only checked
  locally.
* The messages themselves. Replies, acknowledges and buffer releases are
  free events of the environment, and the transition picks any way.
* Chains by line address, which behave as entries that wait.
* Double-bit errors, ECC injection and the reset sweep.
* Liveness, which tripled the run time and adds nothing that the message
  model does not check.
