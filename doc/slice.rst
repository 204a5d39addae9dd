Slice micro-architecture
========================

The slice ``ccu_slice`` is the home of every line whose address bits A[6:5]
match its instance. It holds the directory for those lines in four SRAM ways,
an eight-entry pending table, the lookup pipeline, the line buffers with the
writeback-before-forward sequencer and the register bus. The ports and
messages are those of the Poplar-CCU interface, section Slice ports. Every
output is driven by a flip-flop and every input is captured in one at the
slice edge. A ``ready`` input reaches only its own egress stage, and a
``valid`` input only its valid bits and the matching ``ready`` register.

=========================  ====================================================
module                     contents
=========================  ====================================================
``ccu_slice``              port list and instances
``ccu_pend_table``         header register, PutM data lane and buffer grant,
                           pending table, line chains, lookup selection,
                           recall and acknowledge senders, reply ingress
``ccu_lookup``             stages R to W, bypass, transition, reset sweep
``ccu_dir_sram``           one way: ``RM_IHPSG13_1P_256x32_c2_bm_bist`` with
                           its capture and write registers (``u_way0`` to
                           ``u_way3``)
``ccu_secded_enc``,        SEC-DED (32,26) encoder and decoder
``ccu_secded_dec``
``ccu_line_buffers``       buffer state, write and forward bursts
``ccu_line_store``         data of one buffer, four beats behind clock gates
``ccu_l2_port``            L2 request egress, response order queue, response
                           ingress
``ccu_rsp_path``           data response egress (fills and forwards)
``ccu_egress``             output register with a spare slot, one per
                           output channel
``ccu_slice_csr``          register decode, counters, ECC log, injection, alarm
=========================  ====================================================

Ports
-----

=================  =====  ====  ==============================================
group              width  dir   notes
=================  =====  ====  ==============================================
``req_``           35     in    header only: valid, ready (out), core[1:0],
                                op[1:0], id[3:0], addr[24:0]
``wdat_``          73     in    PutM data: valid, ready (out), core[1:0],
                                id[3:0], data[63:0], last
``rpl_``           74     in    valid, ready (out), core[1:0], kind[1:0],
                                tag[2:0], data[63:0], last (core and last
                                unused)
``rsp_``           74     out   valid, ready (in), core[1:0], modified,
                                id[3:0], data[63:0], last
``rsp_ack_``       10     out   valid, ready (in), core[1:0], kind[1:0],
                                id[3:0]
``rcl_``           34     out   valid, ready (in), core[1:0], kind[1:0],
                                addr[24:0], tag[2:0]
``l2_req_``        93     out   valid, ready (in), write, addr[24:0],
                                data[63:0], last
``l2_rsp_``        68     in    valid, ready (out), write, data[63:0], last
``csr_``           77     both  valid, write, addr[7:0], wdata[31:0] and
                                snapshot in, done, rdata[31:0] and alarm out
test               10     both  scan_en, test_mode and scan_in[3:0] in,
                                scan_out[3:0] out
clock and reset    2      in    clk_main, rst_main_n
=================  =====  ====  ==============================================

``req_ready`` and ``wdat_ready`` are flip-flops. No input reaches an output
through logic alone.

Directory entry
---------------

An entry is 26 bits, stored with six check bits as one 32-bit codeword.

=========  ======================================================
bits       field
=========  ======================================================
[16:0]     tag, A[31:15]
[18:17]    MSI state: 0 I, 1 S, 2 M, 3 poisoned
[22:19]    sharer vector, one bit per core (in M only the owner)
[25:23]    transient state: 0 none, 1 invalidating, 2 recalling,
           3 evicting
[30:26]    Hamming check bits
[31]       overall parity
=========  ======================================================

Data bit i sits at the i-th Hamming position that is not a power of two
(3, 5, 6, 7, 9 and so on up to 31). The Invalid entry is all zeros and so is
its codeword. The syndrome reported in ``ECC_LAST`` is {overall parity,
Hamming syndrome}.

Lookup pipeline
---------------

A lookup takes six stages of one cycle. The table below follows an
uncontended GetS that misses, with the request handshake at the end of
cycle 0.

=====  =====  ===============================================================
cycle  stage  work
=====  =====  ===============================================================
1      I      header in the header register, table match, entry allocated,
              set index driven through the write/read multiplexer to all
              four SRAMs (read at the end of the cycle)
2      R      SRAM access, data captured beside each macro
3      C      SEC-DED correction of four ways, bypass, tag compare, free,
              victim and hit way, per-way write-back decision
4      X      sharer counts, requester's sharer bit and victim tag from the
              stage C registers, transition, table and buffer updates,
              egress registers loaded (L2 read or acknowledge)
5      E      check bits of every written way, injection mask applied
6      W      write registers beside the SRAMs drive the macro
=====  =====  ===============================================================

The acknowledge or L2 read is valid in cycle 5 and has its handshake at the
end of it, 5 cycles after the request. Fill data pass the L2 response
ingress register and the response egress register, so a fill grant comes
2 cycles after the bank's first beat (7 cycles without the bank's time).

Only the stage-I choice and the write/read multiplexer sit in front of the
SRAM address. The read enable is raised whenever a candidate exists (a ready
entry or a header in the header register), so it does not wait for the line
match. A read whose lookup does not start (the request chains behind an
older entry, or it is a PutM without its buffer) is harmless.

Read slots
~~~~~~~~~~

Each way has one port, which a lookup reads in stage I and writes in stage
W. A lookup in stage I may start when all of these hold:

* no lookup is in R, because the lookup one cycle ahead reaches X while the
  new one is in C and its write cannot be bypassed in time;
* the W stage does not write (``w_write``, a register set in E when any way
  is loaded), so the read does not meet a write on the port;
* no lookup is in X while another request waits in the table
  (``cand_queued``).

The last rule keeps the parity of design review finding O1 under load. With
a queue, lookups start two cycles apart and every write falls on the parity
opposite the reads. Without a queue a lone header starts at once, three
cycles behind the lookup in X or beside a W stage that writes nothing, since
no other lookup can lose its slot to it. The uncontended figure is not
touched, because an uncontended request meets an empty pipeline.

Bypass
~~~~~~

The lookups 2, 3 and 4 cycles behind a lookup read its set before its write
lands. Every write of stage X (update, correction or poison mark) is kept,
for all four ways and unencoded, in the X-stage register. When the next
update arrives the old content moves to a second register. Each is live for
three cycles, which is exactly the window in which a read can miss its
write. Lookups are at least two cycles apart, so no more than two writes are
ever live for one stage C. Stage C takes a way from the newer live register when its set and way
match, else from the older, else from the decoder. A replaced way is neither
written back nor counted, because the newer write already carries the
corrected word.

Pending table
-------------

Each of the eight entries holds the request (core, op, 4-bit id, line
address) and its progress flags. An arriving header is compared with every
entry that is the youngest of its line (``tail``). On a match it is chained
behind that entry and stays blocked until the entry retires, so requests to
one line are looked up in arrival order. Stage I takes the oldest ready entry (an age
matrix gives the order) and otherwise the new request itself when it is not
chained.

An entry retires one cycle after its last duty is done: the transaction is
finished and no acknowledge, L2 read or writeback is still owed. The retire
set is a function of registers alone, so no stage-X result reaches the chain
logic or ``req_ready`` in the same cycle.

Header queue
~~~~~~~~~~~~

A header is captured in the header register and allocated to an entry in
the next cycle (stage I), whatever its op. ``req_ready`` is a register and is
raised only while the valid entries after this cycle's allocation and
retirements, plus a header accepted in this cycle, leave one entry free.
Every accepted header therefore finds an entry at once, and the header
register never holds a header for a second cycle.

We use the table itself as the header queue. A header now waits only for an
entry, never for data beats or for a line buffer, so a separate queue in
front of the table would only add a register stage and a second age order.
Inside the table a waiting header is an entry that wants a lookup, and the
age matrix gives the oldest one stage I. A PutM entry does not want a
lookup until its burst has a buffer, so the headers behind it pass it. With
no ready entry the header in the header register goes straight to stage I,
which keeps the uncontended 7 cycles.

PutM data lane
~~~~~~~~~~~~~~

The sender holds an offered beat until its handshake, so the slice
registers ``wdat_core`` and ``wdat_id`` of the beat at the head of the lane
without taking it. In the next cycle the burst is matched against the PutM
entries that have no buffer yet (``need_buf``) and against the header in the
header register. A core's id is unique among its PutMs without a buffer, so
at most one entry matches. When the match is found and the buffer rule of
the section Line buffers allows it, the burst is granted the lowest free
buffer, ``wdat_ready`` rises in the next cycle and stays high until the last
beat. Each beat is registered and written into the buffer one cycle after
its handshake.

Only the head burst can be granted, so bursts are taken in lane order, and
a burst never waits for data behind it. A burst whose header has not yet
been accepted waits on the lane. Between two bursts the lane loses two
cycles (the registered offer and the registered ready).

The slice relies on the lane offering bursts in the order in which it
accepted their headers, which the top does. The interface fixes that order
only per core. With another order across cores the lane can stop in two
ways: the head burst's header waits outside a table full of PutMs whose
bursts are behind it, or a chained PutM holds a buffer while the PutM ahead
of it waits for a burst behind the head burst, and the head burst, itself
chained, needs two free buffers.

For a PutM whose burst is offered with its header, on an idle slice:

=====  ====================================================================
cycle  event
=====  ====================================================================
0      header handshake, offer registered
1      header allocated, burst granted a buffer
2      first beat taken, PutM lookup in stage I
5      fourth beat taken, lookup in stage X (acknowledge owed)
9      put acknowledge handshake
11     last L2 write beat handshake, buffer freed
=====  ====================================================================

Sleeping entries
~~~~~~~~~~~~~~~~

A lookup that cannot proceed leaves its entry asleep without a directory
write. This happens when its line sits in a way of another transaction
(an eviction in progress), when every way of its set is transient, or when
it needs a line buffer for a recall and none is free. Any entry retiring or
any buffer being freed wakes all sleepers, and each is looked up again. A
wake that arrives while the lookup is in flight is remembered, so no wake is
lost. An entry that slept for a recall buffer keeps ``buf_hungry`` set until
its next stage X, which keeps the last buffer away from PutM bursts.

Transactions
------------

A transaction that needs one step writes the final directory state in
stage X and retires. One that waits for cores writes a transient state,
waits in the table and is finished by a completion lookup that writes the
final state. Completion lookups and wake retries count as lookups.

Fill (GetS or GetM, line I or absent, or GetS on S)
  X writes S or M with the requester's bit and sends the L2 read. The entry
  retires at once. The read is recorded in the L2 order queue with the
  requester's core, id and grant kind, and the returned beats go straight
  to the response port. A later request to the line may recall or
  invalidate the requester before its grant arrives. The core rules of the
  Poplar-CCU interface (section Core rules) make the core hold that message
  until the grant, so the final state written at X is safe.

Upgrade (GetM, requester listed in S)
  Without other sharers X writes M and sends grant M without data. With
  other sharers X marks the way invalidating and sends an invalidation to
  each. The table counts the acknowledges, and after the last one a
  completion lookup writes M and sends the grant. A GetM from a core that
  is not listed gets the same invalidations and then an L2 fill with
  grant M.

Handover M to M (GetM on M at another core)
  X reserves a line buffer, marks the way recalling and sends recall to I.
  The reply beats go into the buffer. The first beat makes the entry ready
  for its completion lookup, which writes M at the requester. The buffer is
  written to L2, and after the bank's write acknowledge has arrived it is
  forwarded as grant M with data. The entry retires at that acknowledge.

Downgrade M to S (GetS on M at another core)
  As the handover, with recall to S and grant S. The completion lookup
  writes S with the requester and, when the reply was kind 1, the old
  owner. A kind 2 reply (from the writeback buffer) leaves the old owner
  out, so it never receives grant M without data later.

PutM
  The header takes a table entry, and the burst takes a line buffer when
  it reaches the head of the lane. The lookup starts once the buffer is
  granted. A PutM from the owner writes I, enables the L2 write and is
  acknowledged. The buffer is freed once its last write beat is in the L2
  request egress. The entry retires when the bank's write acknowledge
  arrives, so no L2 read of the line can overtake the writeback. Until
  then a new request of the same core to the line chains behind the
  finished PutM, so one core can hold two entries for one line.

Stale PutM (any other state)
  Acknowledged, and the data are never written. The buffer and the entry
  are freed when the put acknowledge is loaded into its egress stage.

PutS
  Acknowledged. The requester's bit is cleared, and a line left without
  sharers becomes I.

Eviction (GetS or GetM miss, no free way)
  The round-robin pointer picks the first stable way at or after it, and
  the pointer moves past it. X marks the way evicting and sends
  invalidations to its sharers, or recall to I with a buffer to an M owner.
  The request that started the eviction waits in the table, and no wake
  of the sleeping entries reaches it. It is looked up again only after
  the last acknowledge, or after the bank has acknowledged the
  writeback, and then fills a free way of its set. Both of its
  lookups count in ``LOOKUPS``.
  Requests for the evicted line find the evicting way and sleep until then.

Error (double-bit error)
  See ECC path below.

Acknowledges and L2 reads leave from stage X directly when their egress
stage has room, which is always the case for an uncontended request. Otherwise the entry keeps
them owed and a sender issues them in a cycle without a stage-X result.
A PutM is acknowledged only once its fourth beat is in the slice.

Line buffers
------------

There are ``LINE_BUFFERS`` buffers (2 to 6, set to 2). Each holds four
64-bit beats, the line address, the owning table entry, a beat count and the
state of its write and forward bursts. Every value from 2 to 6 builds and
synthesizes, and the admission and release rules below hold for each.

Admission:

* A PutM burst at the head of the lane takes the lowest free buffer while
  two or more are free.
* It may take the last free buffer when its PutM heads its line's chain, no
  lookup is in stage X and no entry has ``buf_hungry`` set.
* Stage X takes the highest free buffer for a recall. The two never meet,
  because a burst takes the last buffer only in a cycle without stage X.

A recall therefore always finds a buffer unless PutMs that head their
chains hold all of them, and those go on to write or drop their data
without waiting for anything else in the slice. A chained PutM never takes
the last buffer, because the entry ahead of it may need one for a recall.

Writes and forwards:

* A buffer is written to L2 once all four beats are in and its lookup has
  enabled the write, as one burst.
* The forward to the new holder starts only after the L2 write acknowledge
  has arrived.
* The L2 order queue records the buffer, the owning entry and whether the
  buffer forwards. The write acknowledge clears the entry's ``wb_wait`` and,
  for a forwarding buffer only, lets the forward start. A buffer that
  forwards nothing may already serve another line when its acknowledge
  comes back.

The write acknowledge is the only evidence at the slice that the bank has
accepted the last write beat. The handshake on ``l2_req`` is not enough,
because the top's bank port stage can take that beat some cycles before the
bank does. The forward, the retirement of a PutM or handover entry and the
end of an eviction therefore all wait for the acknowledge. A buffer that
forwards nothing does not, because its data already sit in the in-order L2
path ahead of any later read, and its entry holds the line until the
acknowledge.

==================  ===============================  ===========================
case                buffer freed                     table entry retires
==================  ===============================  ===========================
handover            write acknowledge arrived and    after its completion
(GetM on M)         last forward beat loaded into    lookup, one cycle after the
                    the response egress              write acknowledge
downgrade           as the handover                  as the handover
(GetS on M)
directory eviction  cycle after the last write beat  eviction ends at the write
(M victim)          is loaded into the L2 request    acknowledge, the entry is
                    egress                           looked up again as a fill
valid PutM          cycle after the last write beat  one cycle after the write
                    is loaded into the L2 request    acknowledge and the put
                    egress                           acknowledge
stale PutM          cycle after the put              cycle after the put
                    acknowledge is loaded            acknowledge is loaded
==================  ===============================  ===========================

A freed buffer can be granted again from the following cycle, and its
release wakes the sleeping entries.

The beat registers are clocked through ``ccu_clock_gate`` with ``scan_en``
on the test enable, so only the written beat toggles.

L2 port and data responses
--------------------------

Reads and write bursts leave in one queue, and an order queue of eight
records tells each response beat where it belongs. A read record holds the
core, the 4-bit id and the grant kind of the fill. A write record holds the
forward bit, the buffer and the table entry. A new request is issued only while the
order queue has room. ``l2_rsp_ready`` comes from a two-deep skid buffer and
falls only when the response egress is busy. The response egress keeps
bursts whole and alternates between fills and forwards when both wait.

ECC path
--------

* Stage C decodes all four ways. A single-bit error is corrected, and a
  double-bit error marks the way poisoned (MSI code 3).
* Every corrected or newly poisoned way is written back in the lookup's own
  write slot beside any update of another way, and counted once in
  ``ECC_CORR`` or ``ECC_UNCORR``. ``ECC_LAST`` takes the lowest such way.
* A poisoned way is never hit and never a victim. A GetS, GetM or PutM that
  misses the good ways of a set with a poisoned way gets the error response,
  and a PutM's data are dropped. A PutS always gets the put acknowledge.
* The first double-bit error sets the alarm, which stays set until a write
  of 1 to ``ALARM`` bit 0. A new error in the same cycle wins.
* ``INJ_CTRL`` arms injection for one way. The next codeword written to
  that way by a lookup has the ``INJ_MASK`` bits flipped, and the armed bit
  clears. Sweep writes are not injected.

Reset sweep
-----------

The release of ``rst_main_n`` passes two flip-flops (``u_reset_sync``) before
it reaches the slice's registers, because the port drives about a thousand
reset pins and the tree needs a full cycle. In test mode the port passes
straight through. After every release the slice writes the all-zero Invalid
codeword to one set in all four ways per cycle, 256 cycles in all, through
the same write registers. ``req_ready`` stays low until the last sweep write
has left the write registers. ``rpl_ready`` and ``l2_rsp_ready`` rise one
cycle after release, since nothing can arrive on them before a request,
and ``rpl_ready`` then stays high.
``wdat_ready`` stays low until a burst is granted a buffer, which needs its
header in the table.
``A_MEN`` is held low while ``test_mode`` is high.

Cycle classes
-------------

An observer bound into the slice can class every cycle from the signals
below, all of which exist in the design (names under the slice instance).
A cycle takes the first class whose condition holds.

==================================  ==============================================
class                               condition
==================================  ==============================================
lookup started                      ``u_lookup.start``
cycle after a started lookup        ``u_lookup.r_valid``
blocked by the write parity         ``u_lookup.cand_ok`` (a candidate exists and
                                    the slot rule holds it back)
PutM burst waiting for a line       ``u_table.burst_head`` and
buffer                              ``u_table.burst_found`` but not
                                    ``u_table.burst_grant``
header waiting on a full table, or  ``req_valid`` without ``req_ready``, or
every entry waiting                 ``u_table.h_valid``, or an entry with its bit
                                    of ``u_table.valid`` set and its bits of
                                    ``u_table.done`` and ``u_table.inflight``
                                    clear
no request at the slice             ``u_lookup.sweep_done``
every other cycle                   the reset sweep
==================================  ==============================================

``req_ready`` is low with ``req_valid`` high only while the table is full
or during the sweep. An entry with ``done`` set has finished its lookups and
only owes an acknowledge, an L2 read or its writeback, so it does not count
as a waiting header. A lookup in flight with nothing waiting behind it
falls into the class with no request.

Decisions
---------

We had to settle these points, which the plan leaves open.

* Directory state is final at X wherever no reply can change it, and
  completion lookups are used only after invalidations, recalls and
  evictions. Fills hold no entry over the L2 round trip.
* Recalls and invalidations always go out from the table, one cycle after
  stage X, so stage X drives only the acknowledge and L2 read registers.
* Every output channel ends in a port register with one spare slot. A
  sender loads it while the spare is empty, so its decision rests on
  registers, and the ``ready`` input steers only the port register. Bursts
  still move one beat per cycle.
* Entries that must wait sleep instead of polling, and any retirement or
  buffer release wakes them.
* A PutM is acknowledged at X only when its fourth beat is already in,
  otherwise as soon as it is.
* A PutM looks up only after its burst has a buffer, so stage X never sees
  a PutM without one and the transition logic is unchanged. The cost is a
  few cycles on the put acknowledge, which has no figure of its own.
* A burst may take its buffer in the same cycle as its header is allocated,
  which saves a cycle on every PutM whose burst waits for its header.
* Buffer and entry releases are taken from registers (a one-cycle release
  flag per buffer), so no stage-X result reaches the wake logic in the same
  cycle.
* ``rpl_core`` and ``rpl_last`` are not used. The reply tag names the entry
  and the buffer counts the beats.

Size
----

The flow's synthesis (``make synth-ccu_slice``, with ``RTL_PARAMS`` for the
other buffer counts) gives the figures below. Cells exclude buffers and tie
cells and include the four SRAMs and the clock gates.

=================  ======  ==========
``LINE_BUFFERS``   cells   flip-flops
=================  ======  ==========
2                  17,547  3,257
3                  19,067  3,562
4                  20,928  3,871
5                  22,530  4,176
6                  24,288  4,483
=================  ======  ==========

At two buffers the slice is 393 cells and 44 flip-flops smaller than before
the data lane was split off. The two 97-bit request skid registers gave way
to a 33-bit header register and a 70-bit data lane register, and the
buffers lost their dropped state. The grant logic, the entry index in the
L2 order records and the per-buffer owner field add back part of that.
Each further buffer costs about 1,700 cells and 300 flip-flops.

These figures come before scan insertion and timing repair. The main items
above the plan's flip-flop estimate are the L2 response skid buffer, the
spare slots of the egress stages, the bypass registers for all four ways and
the ECC log registers.
