Poplar-CCU interface
====================

Poplar-CCU connects four RV32 cores, each with an 8 KB write-back L1 of
32-byte lines, to four L2 banks and keeps their caches coherent with the
MSI protocol. This note specifies what is seen at the ports and registers
of the top, ``ccu_top``, and of the directory slice, ``ccu_slice``. A
testbench written from this note alone must be able to check the design.

Conventions
-----------

* Every port is synchronous to ``clk_main`` (rising edge) except the
  ``cfg_*`` port, which is synchronous to ``clk_reg``.
* A channel transfers one beat in every cycle in which ``valid`` and
  ``ready`` are both high at the rising edge (the handshake). A sender
  never lowers ``valid`` or changes the payload of a beat before its
  handshake. ``ready`` may depend on ``valid``.
* A line address is A[31:5], 27 bits. The home slice of a line is
  A[6:5], the directory set is A[14:7] and the tag is A[31:15].
* A burst is four 64-bit beats, lowest address first, with ``last`` high
  on the fourth. Idle cycles may come between the beats of a burst, but
  no beat of another message. A message without data is one beat with
  ``last`` high.
* Latency is counted in ``clk_main`` cycles between handshakes.

Top ports
---------

``N`` is the core number, 0 to 3, and ``B`` the L2 bank number, 0 to 3.

Core request, ``coreN_req_*`` (core to CCU)

==================  =====  =========================================
port                width  meaning
==================  =====  =========================================
``valid``           1      beat valid
``ready``           1      beat accepted (output)
``op``              2      0 GetS, 1 GetM, 2 PutS, 3 PutM
``id``              4      request identifier, echoed in the response
``addr``            27     line address A[31:5]
``data``            64     write-back data (PutM), else ignored
``last``            1      last beat (PutM: fourth beat; others: 1)
==================  =====  =========================================

A PutM is four beats with the same ``op``, ``id`` and ``addr``. The other
requests are one beat.

Core data response, ``coreN_rsp_*`` (CCU to core)

==================  =====  =========================================
port                width  meaning
==================  =====  =========================================
``valid``           1      beat valid
``ready``           1      beat accepted (input)
``modified``        1      0 grant S with data, 1 grant M with data
``id``              4      identifier of the request
``data``            64     line data
``last``            1      fourth beat
==================  =====  =========================================

Core acknowledge response, ``coreN_rsp_ack_*`` (CCU to core)

==================  =====  =========================================
port                width  meaning
==================  =====  =========================================
``valid``           1      message valid
``ready``           1      accepted (input)
``kind``            2      0 grant M without data, 1 put acknowledge,
                           2 error
``id``              4      identifier of the request
==================  =====  =========================================

Every request receives exactly one response: a data grant on
``coreN_rsp_*`` or one message on ``coreN_rsp_ack_*``. Dataless messages
have their own lane so that put acknowledgements and upgrades never wait
behind, or take beats from, line fills.

Core recall, ``coreN_rcl_*`` (CCU to core)

==================  =====  =========================================
port                width  meaning
==================  =====  =========================================
``valid``           1      message valid
``ready``           1      accepted (input)
``kind``            2      0 invalidate, 1 recall to S, 2 recall to I
``addr``            27     line address A[31:5]
``tag``             5      home slice [4:3] and pending-table index
                           [2:0], returned in the reply
==================  =====  =========================================

Core reply, ``coreN_rpl_*`` (core to CCU)

==================  =====  =========================================
port                width  meaning
==================  =====  =========================================
``valid``           1      beat valid
``ready``           1      beat accepted (output)
``kind``            2      0 invalidation acknowledge, 1 recall reply
                           with data from the cache, 2 recall reply
                           with data from the writeback buffer
``tag``             5      ``tag`` of the recall answered
``data``            64     line data (kinds 1 and 2)
``last``            1      fourth beat; 1 for an acknowledge
==================  =====  =========================================

L2 bank request, ``l2bB_req_*`` (CCU to bank B, which serves slice B)

==================  =====  =========================================
port                width  meaning
==================  =====  =========================================
``valid``           1      beat valid
``ready``           1      beat accepted (input)
``write``           1      0 read a line, 1 write a line (four beats)
``addr``            25     line address A[31:7] within the bank
``data``            64     write data
``last``            1      last beat (read: 1)
==================  =====  =========================================

L2 bank response, ``l2bB_rsp_*`` (bank to CCU)

==================  =====  =========================================
port                width  meaning
==================  =====  =========================================
``valid``           1      beat valid
``ready``           1      beat accepted (output)
``write``           1      0 read data, 1 write acknowledge
``data``            64     read data
``last``            1      fourth read beat; 1 for a write acknowledge
==================  =====  =========================================

A bank answers in request order: four read beats for a read, one write
acknowledge for a write. The CCU may hold ``ready`` low, and the bank
then holds its beat.

Register port, clocks, resets and test

==================  =====  ====  ====================================
port                width  dir   meaning
==================  =====  ====  ====================================
``clk_main``        1      in    main clock, 133 MHz
``rst_main_n``      1      in    main reset, active low
``clk_reg``         1      in    register port clock, 33 MHz
``rst_reg_n``       1      in    register port reset, active low
``cfg_req``         1      in    access request (level)
``cfg_ack``         1      out   access done (level)
``cfg_write``       1      in    1 write, 0 read
``cfg_addr``        16     in    byte address, bits [1:0] ignored
``cfg_wdata``       32     in    write data
``cfg_rdata``       32     out   read data, valid while ``cfg_ack``
``cfg_alarm``       1      out   uncorrectable directory error seen
``scan_en``         1      in    scan shift enable
``test_mode``       1      in    1 during scan test
``scan_in``         21     in    scan chain inputs
``scan_out``        21     out   scan chain outputs
==================  =====  ====  ====================================

Scan chains 0 to 15 are the slice chains (top chain 4n + c is chain c
of slice n), chains 16 to 19 are the top's ``clk_main`` chains and chain
20 is the top's ``clk_reg`` chain. In functional use ``scan_en`` and
``test_mode`` are held low. During scan shift ``scan_en`` and
``test_mode`` are high, ``rst_main_n`` and ``rst_reg_n`` are held high,
and ``clk_main`` and ``clk_reg`` both run at 40 ns.

Slice ports
-----------

The slice ports carry the same messages as the top ports, with the
source or destination core in a ``core`` field and without the home bits
A[6:5]. Addresses are A[31:7] (25 bits), and the recall tag is the
three-bit table index.

=================  =====  ====  =====================================
group              width  dir   fields
=================  =====  ====  =====================================
``req_``           35     in    valid, ready (out), core[1:0], op[1:0],
                                id[3:0], addr[24:0]
``wdat_``          73     in    valid, ready (out), core[1:0], id[3:0],
                                data[63:0], last
``rpl_``           74     in    valid, ready (out), core[1:0],
                                kind[1:0], tag[2:0], data[63:0], last
``rsp_``           74     out   valid, ready (in), core[1:0], modified,
                                id[3:0], data[63:0], last
``rsp_ack_``       10     out   valid, ready (in), core[1:0],
                                kind[1:0], id[3:0]
``rcl_``           34     out   valid, ready (in), core[1:0],
                                kind[1:0], addr[24:0], tag[2:0]
``l2_req_``        93     out   valid, ready (in), write, addr[24:0],
                                data[63:0], last
``l2_rsp_``        68     in    valid, ready (out), write, data[63:0],
                                last
``csr_``           77     both  valid, write, addr[7:0], wdata[31:0]
                                (in); done, rdata[31:0] (out);
                                snapshot (in); alarm (out)
test               10     in/   scan_en, test_mode, scan_in[3:0],
                          out   scan_out[3:0]
clock and reset    2      in    clk_main, rst_main_n (the top's
                                synchronized main reset)
=================  =====  ====  =====================================

Every request reaches the slice as one header on ``req_``. The four data
beats of a PutM come on their own lane, ``wdat_``, with the core and id
of their header. A burst may be offered from the cycle of its header's
handshake on, and the bursts come in the order in which the slice
accepted their headers.
The slice raises ``wdat_ready`` for a burst once a line buffer has been
given to it. ``req_ready`` never depends on ``wdat_``, so a header never
waits behind data beats.

The slice does not read ``rpl_core`` or ``rpl_last``: the tag names the
waiting entry, which knows the core and counts the beats.

The slice register bus is synchronous to ``clk_main``. ``csr_valid`` is
high for one cycle with ``csr_write``, ``csr_addr`` and ``csr_wdata``;
``csr_done`` is high for exactly one cycle, the second cycle after the
one in which ``csr_valid`` is high, with ``csr_rdata`` (zero for a
write). A new access is issued only after
``csr_done``. ``csr_snapshot`` is a one-cycle pulse, and the slice
captures the lookup counter as it stands in the cycle after the pulse.
``csr_alarm`` is high while the slice's alarm is set.

Protocol
--------

Directory states
~~~~~~~~~~~~~~~~

Each slice keeps one directory entry per cached line: the tag, the
stable state (I, S or M), the sharer vector (one bit per core; in M only
the owner's bit is set) and a transient state while a transaction on the
line is in progress. A line that no entry describes is uncached, and L2
holds its data.

Requests
~~~~~~~~

=========  ===============  ===========================================
request    directory state  outcome
=========  ===============  ===========================================
GetS       I or absent      L2 read, grant S with data, sharer added
GetS       S                L2 read, grant S with data, sharer added
GetS       M at core k      recall to S at k, k's data written to L2,
                            then forwarded as grant S; k and the
                            requester become sharers
GetM       I or absent      L2 read, grant M with data
GetM       S, requester     invalidate every other sharer, collect
           listed           their acknowledges, grant M without data
GetM       S, requester     invalidate every sharer, collect the
           not listed       acknowledges, L2 read, grant M with data
GetM       M at core k      recall to I at k, k's data written to L2,
                            then forwarded as grant M
PutS       any              put acknowledge; the requester's sharer bit
                            is cleared if set
PutM       M at requester   data written to L2, put acknowledge, line
                            becomes I
PutM       any other        stale put: data dropped, put acknowledge
=========  ===============  ===========================================

A fill from L2 is granted after the L2 read data arrive. A handover from
an owner is written to L2 first, and forwarded to the new holder only
after the bank has accepted the last write beat, so L2 always holds the
data before any core sees it.

A new line in a set whose four ways are all valid evicts one stable way,
chosen by a round-robin pointer per slice: its sharers are invalidated,
or its owner is recalled to I and the line written back, before the way
is reused. A way is stable once its completion lookup has written its
final state, even while its forward waits for the write acknowledge. A
request whose set has no stable way waits and is looked up again.

A PutS or PutM for a line that no way holds never takes or evicts a
way.

The evicted line keeps its tag in its way, in a transient state, until
the last invalidation acknowledge has arrived or the bank has accepted
the last beat of its writeback. Only then is the way given to the new
line. A request to the evicted line that meets it in that transient
state (a PutM or PutS crossing the recall included) waits and is looked
up again after the eviction ends, and later requests to that line queue
behind it. A PutM that crossed the eviction's recall is then
acknowledged as stale, because the recall was answered from the
writeback buffer.

Ordering on one line
~~~~~~~~~~~~~~~~~~~~

* Requests to one line are served one at a time, in the order in which
  they reach the home slice. The order between requests of different
  cores that are in flight together is free; the testbench checks that
  every request is served and that every grant carries the line's
  latest data.
* A core has at most one request outstanding per line, so the requests
  of one core to one line are served in its issue order.
* While a line is in a transaction, later requests to it wait in the
  home slice in arrival order. Nothing is refused or retried.
* An L2 read of a line never overtakes a writeback of that line: the
  line stays busy until the bank has accepted the writeback's last beat,
  and the bank serves its port in order.

Core rules
~~~~~~~~~~

The cores (and the testbench's core models) obey these rules. The design
relies on them.

* At most sixteen requests outstanding, at most one per line. No two
  open requests of a core share an id.
* A core always accepts responses, acknowledges and recalls; it may
  delay ``ready`` but never makes it depend on its own requests.
* An invalidation is acknowledged four cycles after it is accepted. If
  the core has a GetS outstanding for that line, it holds the
  invalidation until the grant arrives, completes one access to the
  line, and then drops the line and acknowledges. A core that holds the
  line in S and waits for an upgrade (GetM) does not hold the
  invalidation: it drops its copy and acknowledges four cycles after
  accepting it.
* A recall is answered four cycles after it is accepted, with the line's
  four beats (recall to S keeps the line in S, recall to I drops it). If
  the core has a GetM outstanding for that line, it holds the recall
  until the grant arrives, completes one access, and then answers.
* A core that evicts a Modified line sends PutM and keeps the line in its
  writeback buffer until the put acknowledge (or an error) arrives. A
  recall that meets the line there is answered from the buffer with
  reply kind 2. The home then records no copy at that core, and the
  later PutM is acknowledged as stale.
* A core that evicts a Shared line sends PutS and answers an
  invalidation that meets it with an acknowledge.
* An invalidation never meets a line in the writeback buffer, because
  the home lists no copy at a core that answered from it. A core model
  treats such a message as an error, and so is a grant M with data to a
  core that still holds the line in S.
* An error response ends the request. For a PutM it means that the data
  may be lost: the core frees its writeback buffer and reports it.
* A grant M without data goes only to a core that the directory lists as
  a holder, so the core still has the line in S.

Errors
~~~~~~

A single-bit error in a directory entry is corrected in the lookup and
written back in that lookup's write slot. An upset is counted and logged
once: a later lookup that reads the set before the repair lands takes the
repaired entry through the bypass and neither counts nor writes it
again. The same holds for a double-bit error. A double-bit
error marks the way poisoned. A poisoned way is never evicted and stays out of use until the next
reset. A GetS or
GetM whose line is not in a good way of a poisoned set gets the error
response; so does a PutM, whose data are dropped. A PutS always gets the
put acknowledge. Each slice raises its alarm at the first double-bit
error; ``cfg_alarm`` is high while any slice alarm is set.

Flow control
~~~~~~~~~~~~

* Each slice has an eight-entry pending table. Every request takes an
  entry; while the table and the header queue ahead of it are full the
  slice holds ``req_ready`` low. Line buffers never hold a header back.
* A PutM burst is taken into a line buffer while more than one buffer is
  free. A PutM that heads its line's chain may take the last free
  buffer when no lookup is in stage X and no recall waits for a buffer.
* A buffer that forwards nothing is freed once the in-order L2 path has
  accepted its last write beat. Its table entry keeps the line pending
  until the bank's write acknowledge, so one core can hold two entries
  for one line (the finished PutM and a new request behind it). A stale
  PutM frees its buffer and its entry when its put acknowledge is sent.
* A recall reserves its line buffer when it is sent, so its reply is
  always taken.
* Replies, L2 responses and register accesses never wait for the table.

Latency and throughput
----------------------

Latency is counted from the request's handshake at a port to the
handshake of the first beat of its response at the corresponding port.
For a grant that carries L2 data, the bank's own time, from the
handshake of its read request to the handshake of its first read beat,
is subtracted. A request is uncontended when its slice has no lookup in
flight and no directory write pending, and no other request is in the
CCU.

===============================================  =======  =========
measurement                                      limit    figure
===============================================  =======  =========
slice input to grant, uncontended (slice)        7        ``slice_grant_cycles``
core request to grant, uncontended (top)         13       ``grant_cycles``
core request to grant, four cores on one M line  128      ``contended_grant_cycles``
lookups per 1,000 cycles, run ``workload``       >= 2000  ``lookups_per_kcycle``
===============================================  =======  =========

With sixteen requests open per core, 2,000 lookups per 1,000 cycles
needs a mean time from request to last response beat of at most 32
cycles. An idle fill takes 17 cycles from request to first beat, so the
rate needs every slice to start a lookup in every second cycle with
little queueing on the lanes.
The way that a new line takes in a set with free ways is not specified.

The contended figure holds with recall replies four cycles after the
recall, a held recall answered in the cycle after its grant's last beat
or four cycles after its handshake if that is later, and L2 write
acknowledges four cycles after the last write beat.

The ``workload`` run gives each core a list of 16 lines of its own.
Line i of core c has set 16c + i and tag 100 + c, and lines 2k and
2k + 1 have home slice k mod 4, so the list runs through the slices
0, 0, 1, 1, 2, 2, 3, 3 twice. The even lines of the list cycle through a
fill (GetS), an upgrade (GetM) and a PutM, and the odd lines through a
fill (GetS) and a PutS, which gives two fills, one upgrade, one PutM and
one PutS in every five lookups. A core issues whenever fewer than
sixteen of its requests are open. Starting after the last line used, it
takes the first line of the list that has no request open and is not in
its writeback buffer, looking first for an even line while the even
lines have made at most 1.5 times as many requests as the odd lines, and
for an odd line otherwise. The rate is read through the snapshot
registers.

Registers
---------

All registers are 32 bits wide. Reads of unmapped addresses and of
undefined bits return 0. Writes to unmapped addresses and to read-only
registers are ignored.

=========================  ======  ======================================
address                    access  contents
=========================  ======  ======================================
0x0000 ``ID``              R       0x43435531
0x0004 ``SCRATCH``         RW      free for software, reset 0
0x0008 ``SNAPSHOT``        W       any write captures ``CYCLES`` and
                                   every slice's ``LOOKUPS`` on the same
                                   ``clk_main`` edge
0x000C ``CYCLES``          R       ``clk_main`` cycles since reset, at
                                   the last snapshot (low 32 bits)
0x0010 ``ALARM``           R       [3:0] alarm of slice 3 to 0
0x1000 + 0x100 n + offset          slice n registers, below
=========================  ======  ======================================

===================  ======  ==============================================
offset               access  contents
===================  ======  ==============================================
0x00 ``LOOKUPS``     R       lookups started since reset, at the last
                             snapshot; completion lookups and repeated
                             lookups of waiting requests count, each
                             from the second cycle after it starts
0x04 ``ECC_CORR``    R       single-bit errors corrected since reset
0x08 ``ECC_UNCORR``  R       double-bit errors found since reset
0x0C ``ECC_LAST``    R       last error: [7:0] set, [9:8] way,
                             [15:10] syndrome {overall parity, Hamming
                             syndrome}, [16] double, [31] valid; with
                             several bad ways in one lookup the lowest
                             way is logged
0x10 ``INJ_MASK``    RW      bits to flip in an injected codeword
0x14 ``INJ_CTRL``    RW      [0] armed, [2:1] way. While armed, the next
                             codeword that a lookup writes to that way has
                             the mask's bits flipped, and [0] then clears.
                             Sweep writes are never injected.
0x18 ``ALARM``       RW      [0] alarm; writing 1 to [0] clears it
===================  ======  ==============================================

``SNAPSHOT`` reads 0. ``CYCLES`` and ``LOOKUPS`` read 0 until the first
snapshot after reset.

Directory codeword
~~~~~~~~~~~~~~~~~~

``INJ_MASK`` and ``ECC_LAST`` refer to the 32-bit codeword of a
directory entry.

=========  ===============================================================
bits       field
=========  ===============================================================
[16:0]     tag, A[31:15]
[18:17]    MSI state: 0 I, 1 S, 2 M, 3 poisoned
[22:19]    sharer vector, bit n for core n
[25:23]    transient state, 0 when stable
[30:26]    Hamming check bits
[31]       overall parity
=========  ===============================================================

The Invalid entry written by the reset sweep is the all-zero word.

Register port handshake
~~~~~~~~~~~~~~~~~~~~~~~

The host raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` and holds them until ``cfg_ack`` rises. ``cfg_rdata`` is
valid while ``cfg_ack`` is high and undefined while it is low. The host then lowers ``cfg_req``, and
``cfg_ack`` falls before the next access may start. An access takes
about 14 ``clk_reg`` cycles end to end.

Resets
------

Both resets are asserted asynchronously and released synchronously to
their own clocks inside the CCU. Each passes a synchronizer of two
flip-flops, so the rules for an asserted reset hold at the pins up to and
including the second edge of its clock that samples the pin high. In
test mode the synchronizers pass the reset pins straight through.

* ``rst_main_n`` resets every ``clk_main`` register (the slices, core
  ports, crossbars, L2 ports, register file and counters) except the
  ``clk_main`` side of the register-port handshake (its synchronizers
  and done level), which belongs to the register port and is cleared
  only through ``rst_reg_n``. Transactions in
  flight are dropped. The cores and the L2 banks are reset with it.
  While it is asserted every ``ready`` output is low, every ``valid``
  output is low and ``cfg_ack`` stays low. Each slice retimes the
  release through two flip-flops of its own, then writes the Invalid
  entry into all 1,024 directory entries (256 cycles) with its
  ``req_ready`` low, and then starts. The top may accept core
  requests during that sweep and holds them until the slices start.
* ``rst_reg_n`` resets the register port interface. ``cfg_ack`` is low
  while it is asserted. ``clk_reg`` may stop, or stay idle from
  power-up, while ``rst_reg_n`` is held asserted, and the main domain
  runs on.
* When ``rst_main_n`` is asserted during an access, ``cfg_ack`` falls
  within three ``clk_reg`` cycles and does not rise before the main
  domain has left reset.
* A register access whose ``clk_main`` side has not yet been performed
  when ``rst_main_n`` is asserted is performed once after the main domain
  leaves reset. An access whose ``clk_main`` side was performed keeps its
  result, except that one performed in the last few ``clk_main`` cycles
  before ``rst_main_n`` is asserted may be performed once more after the
  main domain leaves reset; either way its ``cfg_ack`` is withheld while
  the main domain is in reset and given after. An access cut by
  ``rst_reg_n`` is performed at most once and is never acknowledged.
* ``cfg_alarm`` is driven from ``clk_reg`` registers and is low while
  ``rst_reg_n`` is asserted.
