Protocol models
===============

The coherence protocol and the slice's lookup pipeline are checked with two
Murphi models before their RTL is written. Both are run by rumur (Debian
package ``rumur``), whose generated C is compiled with ``-O2 -mcx16``.
``make model`` runs them outside CI in about thirteen minutes, most of it
in the four passing runs and the three long variants. Every run must
finish within five minutes, and the target fails on one that does not.

* ``model/ccu_message.m`` holds the messages between cores, one home slice
  and its L2 bank. A message that its receiver's state does not expect
  stops the check.
* ``model/ccu_pipeline.m`` is a cycle model of stages I to W of one slice,
  with the header queue, the pending table, a line buffer, the bypass and
  the SRAM port.

Each fix that the design review and the second review asked for, and each
condition of the line buffer rules, has a constant in its model. With the
constant false the model must find the counterexample again, and
``make model`` fails if it does not. The newer cases take the rule out
with a sed script from ``tests/cases``.

Message model
-------------

The model has two cores, two lines and one directory set with one way, so
that every request for the second line evicts the first. Two line buffers
are kept, as at ``LINE_BUFFERS`` = 2. This is the smallest size at which
two requests meet on one line, a PutM meets a recall, and the two buffers
can be taken by two different transactions. Each core keeps its cache
state, one outstanding request per line, its writeback buffer and one held
recall. A core can have a request open on both lines at once, so the
second line also stands for the other open requests of the sixteen. The
home keeps the directory way, one request chain per line in arrival order,
the line buffers and the L2 copy of each line.

Every channel of the interface is separate: request headers, PutM data,
response (data grants and the narrow ``rsp_ack`` messages share one slot,
since a request has exactly one response), recall, reply and L2. The
header, response, recall and reply channels hold one message per core and
line, so messages for different lines pass each other freely. The PutM
data lane (``wdat_``) is a queue per core in the order of the core's PutMs.
A core that evicts a Modified line puts the header in its request slot and
the burst at the tail of its lane in the same step, so the burst may wait
at the head of the lane before its header has been accepted.

Data are kept as a current flag on every copy. A core write clears the
flag on every other copy, in caches, buffers, bursts, messages and L2.

The home follows the "Protocol" and "Flow control" sections of the
interface specification, with the rules below.

* A header is always accepted. Neither line buffers nor data beats hold it
  back.
* Only the head burst of a lane can take a buffer, and only once its
  header is in a chain. It takes one while more than one is free (O3).
  It may take the last free buffer when its PutM heads its line's chain,
  no lookup is in stage X and no recall waits for a buffer (rule A).
* A PutM is looked up only once its burst is in a buffer.
* A lookup that sends a recall sees a free buffer and then takes it in a
  second step, which stands for stage X. No other lookup runs in between,
  but bursts, replies and L2 messages do. A lookup that finds no free
  buffer marks its entry as waiting for one.
* A reply from a writeback buffer (kind 2) leaves no copy at that core
  (O4).
* An L2 write has two events: the in-order L2 path accepts the last beat,
  and later the bank's write acknowledge names the table entry. L2 is taken
  to hold the line from the first, because every later read queues behind
  the write.
* A miss in a poisoned set gets the error response, except a PutS (E4).
  One double-bit error may hit any way that no transaction holds.
* A request to a line under eviction waits until the eviction ends.

A buffer and a table entry are released as below. A buffer that forwards
nothing is freed when its write is accepted (rule B), and the entry keeps
the line pending until the write acknowledge (O5).

.. table:: Release of buffers and entries

   ==================  ====================================  =====================================
   case                buffer freed                          entry retired, or way freed
   ==================  ====================================  =====================================
   handover (GetM)     write acknowledged and forward sent   write acknowledge
   downgrade (GetS)    write acknowledged and forward sent   write acknowledge
   directory eviction  write accepted                        way freed at the write acknowledge
   valid PutM          write accepted                        write acknowledge
   stale PutM          put acknowledge                       put acknowledge
   ==================  ====================================  =====================================

The cores follow the "Core rules", including the hold of an invalidation
while a GetS is outstanding and the error response that ends a PutM.

Properties:

* single writer, multiple readers (invariant over the cores' states)
* every copy in S or M is current, and every grant carries current data
* L2 holds the line before a forward is sent
* no L2 read is issued while a line buffer holds an unwritten copy of the
  line
* a recall that has seen a free buffer finds one in stage X
* every request completes: from every reachable state, a state with no
  request outstanding can be reached (rumur ``liveness``)
* no state without a successor, and no unexpected message

Pipeline model
--------------

One rule is one ``clk_main`` cycle. The model has two sets of two ways, and
each directory word stands for one bit of contents and one flag for a
single-bit upset. It keeps a header queue of one place, the stage registers
R, C, X, E and W, the X-stage and W-stage bypass registers, a pending table
of two entries in arrival order and one line buffer. Each cycle, the
environment may bring a request, wake an entry that waits for a reply or a
buffer, free the buffer and place one upset in the SRAM. A request is
taken while the table and the queue together have room.

* A header that finds the queue empty and the table not full enters the
  table in its arrival cycle, so it can be looked up in the next cycle.
  Otherwise it waits in the queue, and the queue head moves into the table
  when an entry leaves.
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
lookup is in stage R or X and the lookup in stage W writes nothing. This
keeps every read on the parity opposite the pending writes. The lookup in
X counts as a pending write whether or not it writes, because its decision
is made in the same cycle as stage I. The lookups in C and E are already
on the read parity. With X counted, a waiting header adds no condition,
and the rule gains over the old one only when the lookup in W writes
nothing. An idle slice starts a lookup at once.

Properties:

* every lookup sees its set's last update at stage X, so no lookup uses a
  set that an earlier write has not reached, either in the SRAM or through
  the bypass
* a read and a write never share the SRAM port in one cycle
* a ready entry that was refused a read gets one no later than two cycles
  after the previous read, so lookups run every second cycle (O1)
* a request that arrives at an idle slice (no lookup in flight, no other
  request) is looked up in the next cycle, which keeps the uncontended
  grant at 7 cycles
* an upset is counted once

Runs
----

All runs use four threads, except the variants, which search on one
thread so that each stops on its shortest counterexample. The times below
are from one ``make model`` on the 15-core build machine, with one run at
a time.

.. table:: Runs of ``make model``

   ====================  ==============================================  =========  ========
   run                   configuration                                   states     time (s)
   ====================  ==============================================  =========  ========
   message               2 cores, 2 lines, 1 way, 2 buffers, poison      4,470,263  138
   message-ways          2 cores, 2 lines, 2 ways, no poison             4,317,345  115
   message-cores         3 cores, 1 line, 1 way, poison                  34,037     1
   pipeline              2 sets, 2 ways, 2 entries, 1 queue place,       2,042,055  109
                         1 buffer
   ====================  ==============================================  =========  ========

Before the data lane, rules A and B and the stage X step, the message run
had 1,158,228 states and the pipeline run without the header queue
651,783. A pipeline run with two queue places passed once with 4,528,487
states in 245 s, too close to the five-minute limit to be part of
``make model``. With ``READ_RULE`` = 4, the read slot rule before the
amendment, the pipeline run also passes (2,057,735 states, 112 s).

Every variant stops on the error in the right column, and ``make model``
fails if it passes or stops on another error. The O3 variant runs on four
threads with two ways, because it needs two owned lines, so its count
changes from run to run. The others use the configuration of their
model's first run. Six of them take their rule out with the sed script
named, from ``tests/cases``.

.. table:: Variants with one rule removed

   ===========================  ==================================  =====================================  =========  ========
   run                          rule removed                        error found                            states     time (s)
   ===========================  ==================================  =====================================  =========  ========
   message-o2                   FIX_O2_BUFFER_FREE                  forwarded line not yet held by L2      93,074     2
   message-o3                   FIX_O3_PUTM_BUFFER                  deadlock                               3,656,636  25
   message-o4                   FIX_O4_BUFFER_REPLY                 unexpected invalidation                83,849     2
   message-o5                   FIX_O5_WRITE_ORDER                  L2 read overtakes a writeback          13,254     0
   message-e4                   FIX_E4_POISON                       single writer, multiple readers        5,475      0
   message-invalidate           FIX_HOLD_INVALIDATE                 single writer, multiple readers        8,553      1
   message-put-error            FIX_PUT_ERROR                       error response leaves the PutM open    9,052      0
   message-victim-wait          FIX_VICTIM_WAIT                     second recall in flight                3,591      0
   message-victim-hold          FIX_VICTIM_HOLD                     L2 read overtakes a writeback          24,135     1
   message-stale-release        ``model_stale_release.sed``         deadlock                               3,537,192  100
   message-last-buffer-head     ``model_last_buffer_head.sed``      deadlock                               4,024,010  118
   message-last-buffer-stage-x  ``model_last_buffer_stage_x.sed``   recall finds no free line buffer       158,855    3
   message-last-buffer-any      ``model_last_buffer_any.sed``       recall finds no free line buffer       159,904    4
   pipeline-o1                  READ_RULE = 1                       read slot lost                         10,947     0
   pipeline-port                READ_RULE = 2                       read and write share the SRAM port     9,570      1
   pipeline-correction          FIX_CORRECTION_WRITE                lookup misses its set's last update    90,734     7
   pipeline-hold                BYPASS_HOLD, no upsets              lookup misses its set's last update    8,152      1
   pipeline-count               BYPASS_CORRECTIONS                  one upset counted twice                2,446      0
   pipeline-slot-stage-x        ``model_slot_stage_x.sed``          read slot lost                         10,947     0
   pipeline-queue-bypass        ``model_queue_bypass.sed``          uncontended lookup delayed             15         0
   ===========================  ==================================  =====================================  =========  ========

The sed scripts set ``FIX_STALE_RELEASE``, ``FIX_A_HEAD``,
``FIX_A_STAGE_X``, all three ``FIX_A_`` constants, ``READ_RULE`` = 3 and
``QUEUE_BYPASS`` false, in that order. The condition ``FIX_A_RECALL_WAIT``
alone gives no counterexample (see "What the models leave out"), so it has
no case.

The target also fails when rumur is missing, when a run is still
undecided after five minutes, when a passing run finds an error, when a
variant passes, when a setting names a constant that the model does not
have, and when a case file is missing or changes nothing in the model.
Each of these was tried once.

Counterexamples
---------------

Each rule below was removed in turn, and the model found the failure
shown. Steps are in the model's order. Cycle numbers in the pipeline cases
count from the first request.

O1, read slot drift (``READ_RULE`` = 1, a read takes any cycle with no
write due)

1. Lookup A reads at cycle 1 and changes a way, with its write due at 6.
2. Request B arrives at 3 and reads at 4, on the parity of A's write,
   because no write is due at 4.
3. Request C arrives at 4. It is refused at 5 (B in stage R) and at 6
   (A's write), three cycles after B's read ("read slot lost").

Lookup in stage X counted only while another request waits
(``READ_RULE`` = 3, case ``model_slot_stage_x.sed``): the same trace. At
cycle 4 lookup A is in stage X and B is the only request, so B starts at
once on the parity of A's write, and C, which arrives a cycle later, loses
its slot. This is the rule of the slice micro-architecture note (section
Read slots). With the O1 property taken out, the same run keeps the port
and bypass properties (2,394,975 states, 121 s), so the rule is safe and
costs a read slot when a request follows a lone start.

Queue without the bypass (``QUEUE_BYPASS`` false, case
``model_queue_bypass.sed``): a request to an idle slice spends its first
cycle in the header queue and is looked up two cycles after its handshake
("uncontended lookup delayed"), which makes the uncontended grant 8
cycles.

Read and write on one port (``READ_RULE`` = 2, reads ignore pending
writes): a request that arrives five cycles after the previous read reads
in the cycle of that lookup's write.

O2, buffer freed before the forward (``FIX_O2_BUFFER_FREE``)

1. Core 0 holds line 0 in M. Core 1 sends GetM for line 0, core 0 answers
   the recall into buffer 0, and the write is accepted and acknowledged.
2. The forward to core 1 has not left, but buffer 0 counts as free.
3. Core 1's GetS for line 1 evicts line 0, whose recall takes buffer 0.
4. The forward sends buffer 0's new contents, which L2 does not hold.

O3, PutM and buffer deadlock (``FIX_O3_PUTM_BUFFER``, two ways). Before
the data lane the model found two GetMs at the heads of their chains with
no buffer for their recalls and two PutMs behind them holding both buffers
(liveness). With bursts on their own lane it now stops earlier, on the
deadlock of the next case.

Last buffer to a PutM that is not at the head of its chain (``FIX_A_HEAD``,
case ``model_last_buffer_head.sed``)

1. Core 1 owns line 0 and evicts it. Its PutM header is chained, and its
   burst waits at the head of core 1's lane.
2. Core 0's GetM for line 0 is answered from core 1's writeback buffer.
   The same happens on line 1, and core 1's second burst queues behind the
   first.
3. Core 0 evicts both lines. Its PutMs are chained behind core 1's stale
   PutMs. Its first burst takes a buffer while both are free, and its
   second takes the last one.
4. Core 1's PutMs head both chains but have no buffer, and core 0's PutMs
   cannot be looked up behind them. No rule can fire ("deadlock").

Last buffer taken while a lookup is in stage X (``FIX_A_STAGE_X``, case
``model_last_buffer_stage_x.sed``, and the same trace with all three
conditions of rule A removed, case ``model_last_buffer_any.sed``)

1. Core 0 owns line 0 and evicts it, and core 1's GetM for line 0 is
   answered from the writeback buffer into buffer 0. The write is
   acknowledged and the forward waits, so one buffer is free.
2. Core 1's GetS for line 1 needs line 0's way. Its lookup sees the free
   buffer and goes on to stage X to recall line 0 from core 1.
3. Core 0's stale PutM for line 0 heads its chain, and its burst takes the
   last buffer.
4. Stage X finds no buffer for the recall ("recall finds no free line
   buffer"). In the RTL both would take the same buffer.

Stale PutM kept like a valid one (``FIX_STALE_RELEASE``, case
``model_stale_release.sed``)

1. Core 1 owns line 0 and evicts it, and its burst takes buffer 0.
2. Core 0's GetM for line 1 evicts line 0, and the recall is answered from
   core 1's writeback buffer.
3. Core 0 gets line 0 and then line 1 in M and evicts both. Its bursts
   wait on its lane, line 0 first.
4. Core 1's PutM for line 0 reaches the head of its chain, is found stale
   and acknowledged. It waits for a write acknowledge that never comes and
   keeps buffer 0.
5. Core 0's line 0 burst is at the head of its lane, but its PutM is
   second in its chain, so it needs two free buffers and only one is
   left. Core 0's line 1 PutM heads its chain, but its burst is behind.
   No rule can fire ("deadlock").

One stale PutM is enough to stop the slice here, because the lane order
holds the burst that could take the last buffer behind one that cannot.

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
* The victim's way keeps its tag in a transient state until the bank's
  write acknowledge for its writeback (for an S victim, until the last
  invalidation acknowledge), and only then is it reused. The buffer is
  free earlier, once the L2 path has accepted the write.
* The X-stage register holds the last lookup's update and the W-stage
  register the update before it, each with its set and way. Each is live
  for three cycles, which is exactly the window in which a read can miss
  its write. The model keeps the registers until the next lookup replaces
  them, which covers those three cycles.
* The bypass registers carry every way that a lookup writes, corrected
  ways included. Stage C counts and writes back a correction only for a
  way that the bypass did not replace, and the correction write uses the
  stage-C word.
* The read slot rule counts a lookup in stage X as a pending write,
  whether or not it writes and whether or not a header waits, because its
  decision is made in the same cycle as stage I. Without it a lone lookup
  can start on the wrong parity, and the next request loses a read slot.
  A lookup in W holds its slot only when it writes.
* A recall's line buffer is reserved at the lookup that sends the recall.
  A PutM's buffer is taken by its burst, and a PutM is looked up only once
  its burst is in.
* An owner's PutM is acknowledged at its lookup and keeps its table entry
  until the bank's write acknowledge. The core may send a new request for
  the line meanwhile, so one core can hold two entries for one line.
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
* Stale PutM with lane order (``LINE_BUFFERS`` = 2): core 1 owns L0 and
  evicts it with its ``wdat`` burst held back. Core 0's GetM for L0 is
  answered from the writeback buffer. Core 0 then evicts L0 and a second
  line L1 of the same slice, and core 1's burst is released. The stale
  PutM must get its put acknowledge, and both of core 0's PutMs must
  complete. The test is repeated with two stale PutMs in flight at once.
* PutMs behind stale PutMs: core 1 evicts L0 and L1 with its bursts held
  back, core 0 takes both lines by GetM and evicts them, and core 0's
  bursts are offered first. Every request must complete.
* Last buffer against stage X: one buffer busy with a forward (core 1's
  ``rsp_ready`` held low), a miss that evicts an M line, and in the same
  cycle as its stage X a burst whose PutM heads its chain. The burst must
  wait, the recall must get the buffer, and every request must complete.
* PutM burst ahead of its header: a core offers the four ``wdat`` beats
  while ``req`` is held back by the bench. Headers of other requests from
  the same core must still be accepted, and the burst taken only after
  its header.
* Lone request behind a lookup that writes nothing: a PutS to a line that
  is not cached, then five cycles after its handshake a GetS to another
  set. The GetS must start its lookup in the cycle after its handshake.
* Requests behind a lookup in stage X: a GetS miss, a GetS to another set
  three cycles after it, and a third GetS one cycle after the second. The
  third lookup must start no later than two cycles after the second.

What the models leave out
-------------------------

Message model:

* Beats. A PutM, a grant or a recall reply moves as one message.
* The order within one lane, except the ``wdat_`` lane. Lanes are FIFOs
  in the design, so leaving the order free only adds behaviour.
* Request identifiers, the eight-entry table limit, the header queue and
  ``req_ready`` low when both are full.
* The order of L2 write acknowledges. The model takes them in any order.
* Stage X as a separate step for lookups that take no buffer. They take
  nothing that a burst could take in the same cycle.
* Starvation. Liveness here means that completion stays reachable, so a
  recall that loses the last buffer to a new burst every time is not an
  error. With the condition of rule A on waiting recalls removed the model
  finds nothing (4,472,744 states, 230 s on one thread), so that
  condition is kept on the argument alone.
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
* A header queue deeper than one place, except in the single run noted
  under Runs.
* The messages themselves. Replies, acknowledges and buffer releases are
  free events of the environment, and the transition picks any way.
* Chains by line address, which behave as entries that wait.
* Double-bit errors, ECC injection and the reset sweep.
* Liveness, which tripled the run time and adds nothing that the message
  model does not check.
