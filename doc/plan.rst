Poplar-CCU plan
===============

Poplar-CCU is the MSI coherence controller of the chassis-domain safety
MCU. It serves four RV32 cores, each with an 8 KB write-back L1 of
32-byte lines, and four L2 banks. Lines interleave over four home slices,
and each slice keeps the directory of its quarter of the lines. The block
runs at 133 MHz on IHP SG13G2. One directory slice, ``ccu_slice``, is
hardened once and placed four times in the top level, ``ccu_top``, whose
common fabric sits in a central spine between the slices.

This note is the specification of the block with its floorplan and
clocking. What is seen at the ports and registers is given in Poplar-CCU
interface. A figure that a run has measured names that run, and every
other area, pin slot and delay below is a plan estimate.

Names
-----

These names are fixed by the sign-off limits and are used by all
scripts and testbenches.

=======================  =================================================
item                     name
=======================  =================================================
levels                   ``ccu_slice``, ``ccu_top``
slice instances          ``u_slice0`` to ``u_slice3``, slice n is home for
                         A[6:5] = n
clocks                   ``clk_main`` (7.5 ns), ``clk_reg`` (30 ns, top
                         only)
modes                    ``func``, ``shift``
resets                   ``rst_main_n``, ``rst_reg_n``
test ports               ``scan_en``, ``test_mode``, ``scan_in``,
                         ``scan_out``
top port prefixes        ``core0_`` to ``core3_``, ``l2b0_`` to ``l2b3_``,
                         ``cfg_``
slice port prefixes      ``req_``, ``rpl_``, ``rsp_``, ``rsp_ack_``,
                         ``rcl_``, ``l2_req_``, ``l2_rsp_``, ``csr_``
sizing parameter         ``LINE_BUFFERS``, 2 to 6, set to 2
bench figures            ``slice_grant_cycles``, ``grant_cycles``,
                         ``contended_grant_cycles``,
                         ``lookups_per_kcycle``
=======================  =================================================

Units
-----

The slice contains:

* ingress registers on the input ports and a two-entry request skid
  buffer
* the pending table, eight entries with line-address match and in-order
  chains per line
* the lookup pipeline with its transition logic and bypass
* the SEC-DED encoder and decoder
* the SRAM wrapper around four ``RM_IHPSG13_1P_256x32_c2_bm_bist``
  macros, one per way
* the line buffers (``LINE_BUFFERS``) and the writeback-before-forward
  sequencer
* invalidation-ack collection in the table entries
* the L2 port with its response order queue
* the egress stages, each an output register with a spare slot
* the ECC log, the error injection register and the lookup counter
* the register-bus decode

The top contains:

* four core ports, each with a three-entry request queue, a reply stage
  and the response, acknowledge and recall stages at the pins
* the request crossbar (request and reply lanes, round-robin per slice,
  a PutM or a recall reply kept whole)
* the response crossbar (data response, acknowledge and recall lanes,
  round-robin per core, data bursts kept whole)
* four slice links, the register stages between the crossbars and each
  slice
* four L2 port register stages at the south pins
* the register port with its clock-domain crossing and ``cfg_alarm``
* the register file with the cycle counter and the snapshot logic
* the reset synchronizers

The request queue keeps a separate order for each slice. It offers the
crossbar the oldest request of one slice at a time and passes the offer
to the next slice when the request is not taken, so requests to one
slice keep their order and a busy slice delays only its own requests.

The data response, acknowledge and recall lanes run independently, so a
recall or invalidation can reach a core ahead of a grant that left the
slice earlier. The rules in Poplar-CCU interface, section Core rules, make
that order safe.

All slice ports are registered at the slice edge. SRAMs, clock gates and
synchronizers are instantiated only through their wrappers
(``ccu_clock_gate``, ``ccu_sync``, ``ccu_reset_sync`` and the SRAM
wrapper).

Addresses and directory entries
-------------------------------

A line address is A[31:5]. The home slice is A[6:5], the set is A[14:7]
and the tag is A[31:15], 17 bits. A slice has 256 sets of four ways, one
way per SRAM, so the four slices hold 4,096 entries against the 1,024
lines that the L1s can hold together.

Each entry fills one 32-bit SRAM word. Six SEC-DED check bits (a 5-bit
Hamming code and an overall parity bit) cover the 26 data bits.

=========  ==========  ===============================================
bits       field       contents
=========  ==========  ===============================================
[16:0]     tag         A[31:15]
[18:17]    state       MSI state, codes below
[22:19]    sharers     bit n set when core n holds the line
[25:23]    transient   0 none, 1 invalidating, 2 recalling, 3 evicting
[30:26]    check       Hamming check bits
[31]       parity      overall parity
=========  ==========  ===============================================

=====  ========  ======================================================
code   state     meaning
=====  ========  ======================================================
0      I         invalid, the way is free
1      S         held clean by the cores in the sharer vector
2      M         modified at the one core whose sharer bit is set
3      poisoned  a double-bit error was found, the way is out of use
=====  ========  ======================================================

The code is linear, so the Invalid entry (all data bits zero) encodes to
the all-zero word. The reset sweep writes that word. A way with a
non-zero transient code belongs to a transaction and is never chosen as
a victim.

An evicted line keeps its tag in its way in the evicting state until the
last invalidation acknowledge has arrived or the bank has acknowledged
its writeback. Only then is the way given to the new line. A request
that meets the line in that state waits and is looked up again after the
eviction ends, and later requests to the line chain behind it.

Lookup pipeline
---------------

A slice starts a lookup every second cycle. Each stage takes one cycle.

=====  ==============================================================
stage  work
=====  ==============================================================
I      pick the oldest ready table entry, or the arriving request when
       it is not chained, and drive its set through the read/write
       address multiplexer straight to all four SRAMs
R      SRAM access (5.2 ns clock-to-output at the slow corner), data
       captured in flip-flops beside each SRAM
C      SEC-DED correction of the four ways, bypass, tag compare, hit
       or victim way and the write-back decision for each way
X      transition, table and line buffer updates, output registers
       loaded
E      check-bit encoding of every written way
W      write of the changed way, and of the corrected word of any other
       way that stage C corrected, from registers beside the SRAMs
=====  ==============================================================

The single SRAM port takes a read or a write in a cycle, and every
lookup in flight holds the write slot five cycles after its read,
whether or not it writes. A lookup may therefore start only when no
lookup is in stage R, X or W. Lookups then sit at even distances and
their writes all fall on the other parity. With the pipeline empty a
lookup starts at once, so an idle slice starts a lookup in the cycle
after a request arrives.

The read address is not registered beside the SRAMs, because that
register would add a cycle to each lookup. The lookups 2 and 4 cycles
behind a lookup read its set before its write lands. Every write of
stage X (update, correction or poison mark) is kept for all four ways,
unencoded, in the X-stage register, and the previous content moves to a
second register when the next update arrives. Each is live for three
cycles, which is exactly the window in which a read can miss its write.
Stage C takes a way from the newer live register when its set and way
match, else from the older, else from the decoder. This bypass is the
only way a slice sees its last update.

A way that the bypass replaced is neither written back nor counted,
because the newer write already carries the corrected word. An upset is
therefore counted and logged once, and no correction write lands over a
newer update.

A double-bit error writes the way back as poisoned, counts once in
``ECC_UNCORR`` and sets the slice alarm. A poisoned way is never hit and
never a victim. A request whose line is not in a good way of a poisoned
set gets the error response, which also ends a PutM. A PutS gets the put
acknowledge (Poplar-CCU interface, Errors).

After each release of ``rst_main_n`` the slice writes the all-zero word
to the 1,024 entries, one set per cycle in all four ways, with
``req_ready`` low. It starts lookups when the sweep ends, 256 cycles
after the release. ``A_MEN`` is held low while ``test_mode`` is high, so
scan shift writes nothing. ``A_BM`` is tied high and ``A_DLY`` to 1.

Line buffers and handover
~~~~~~~~~~~~~~~~~~~~~~~~~

A line buffer holds one line with its address and beat state. A recall
reply with data (a handover from M, a downgrade to S or the eviction of
an M line) or an accepted PutM takes a buffer. The sequencer writes the
line to the L2 bank first and forwards it to the new holder only after
the bank's write acknowledge has arrived. The handshake on ``l2_req``
is not enough, because the top's bank port stage can take the last beat
some cycles before the bank does. The line stays pending until the
acknowledge, so no L2 read of the line can overtake its writeback. A
buffer is freed when the acknowledge has arrived and the last forward
beat has left, whichever is later.

A PutM header is always taken into the table. Its burst, which comes on
the slice's data lane, takes a buffer while more than one is free, and
the last free buffer only when the PutM heads its line's chain, no
lookup is in stage X and no recall waits for a buffer (rule A). The PutM
asks for its lookup once its burst has a buffer, so later headers pass
it. The request at the head of a line's chain can then always get a
buffer for its recall, which is reserved when the recall is sent. A
request that needs a buffer when none is free sleeps in the table and is
looked up again when a buffer is freed.

A buffer that forwards nothing is freed once the in-order L2 path has
accepted its last write beat, and its entry keeps the line pending until
the write acknowledge, which carries the entry index (rule B). A stale
PutM frees its buffer and entry when its put acknowledge is sent. The
release of a buffer and of an entry in each case is tabled in Poplar-CCU
slice, Line buffers.

``LINE_BUFFERS`` is 2, the smallest value at which PutM admission no
longer limits the ``workload`` run. With the separate data lane and
rules A and B, no slice cycle of that run waits for a buffer
(``slice_cycles_putm_buffer_pct`` 0.0 at two buffers, run W2), where
26 % of slice cycles did before the amendment (run W1). Each buffer
costs about 1,650 cells and 300 flip-flops.

The message model and the pipeline model (Protocol models) check
ownership, data, order and deadlock on these rules at the smallest size
at which requests collide. Their findings and what they leave out are
listed there.

Latency and throughput budget
-----------------------------

Latency is counted as in Poplar-CCU interface, Latency and throughput.
For a grant with L2 data the bank's time is left out. Both
uncontended limits are met with no spare cycle, so any register added to
the path below breaks them.

=============================================  =====  =====
step (cycles)                                  slice  top
=============================================  =====  =====
core port to slice port                               2
ingress register, table match and stage I      1
stages R, C and X                              3
egress register, grant or L2 read valid        1
slice to L2 port, L2 port to slice                    1 + 1
L2 data to grant at the slice port             2
slice port to core port                               2
total with L2 data (limits 7 and 13)           7      13
total without data                             5      9
=============================================  =====  =====

The slice bench's ``latency`` run measures ``slice_grant_cycles`` = 7,
and the top bench's ``latency`` run measures ``grant_cycles`` = 13.

Contended handover
~~~~~~~~~~~~~~~~~~

With four cores asking for M on one line, the line passes from core to
core in arrival order. The recall for the next handover is already
waiting at the owner when its grant arrives, and the owner answers it
after one access. The bank acknowledges a write four cycles after its
last beat, as the specification's 128-cycle limit assumes. One handover
then runs as follows, from the grant at one owner to the grant at the
next. The split is a plan estimate, and the total matches the top
bench's ``contended`` run, in which the grants of one line come 32
cycles apart.

===================================================  ======
step                                                 cycles
===================================================  ======
owner's access, then its reply to the held recall    3
reply beats through the top into a line buffer       6
write burst through the bank port stage to the bank  10
bank's write acknowledge                             4
acknowledge back to the slice through the top        3
forward through the top to the new owner             6
total per handover                                   32
===================================================  ======

Waiting for the write acknowledge adds the bank's time and the return
path to every handover. The longest wait is that of a core that asks
again as soon as it has answered a recall. Its request joins the chain
behind the other three cores, so its grant follows the rest of the
handover that its own reply started (about 29 cycles) and three whole
handovers, about 29 + 3 x 32 = 125 cycles from its reply (plan
estimate). The ``contended`` run measures 121 cycles from the request's
handshake, against the limit of 128. A cycle added to the handover path
adds about four to this wait, so at most one more cycle fits.

Throughput
~~~~~~~~~~

Four slices at one lookup every second cycle give two lookups per cycle,
and the target of 2,000 lookups per 1,000 cycles is that peak. No lookup
slot may be lost over the measured window. Each core's share is 0.5
lookups per cycle.

A fill takes four beats on the data response lane. The ``workload`` run
sends from each core the balanced mix of Poplar-CCU interface, Latency
and throughput, which holds two fills, one PutM, one upgrade and one PutS
in every five lookups. Two lines enter each L1 and two leave, so the mix
can run for any length of time. Put acknowledgements and dataless grants
travel on the narrow acknowledge lane (``rsp_ack``) and take no data
beats. For the arithmetic below each core works on private lines, so no
recall or invalidation is sent.

Per core, five lookups take ten cycles:

==========================  ===================  ===============
lane                        beats per 5 lookups  beats per cycle
==========================  ===================  ===============
request (core to CCU)       2 + 4 + 1 + 1 = 8    0.8
data response               2 x 4 = 8            0.8
acknowledge response        3                    0.3
recall and reply            0                    0
==========================  ===================  ===============

Each slice sees the same mix from all cores at 0.5 lookups per cycle.
Its bank then carries 0.6 request beats per cycle (two reads and four
write beats in ten cycles) and 0.9 response beats per cycle (eight read
beats and one write acknowledge). On a single response lane the three
dataless messages would raise the data lane to 1.1 beats per cycle,
which is why the acknowledge lane exists.

The window of open requests per core bounds the rate as well. By
Little's law 2,000 lookups per 1,000 cycles with 32 open requests needs a
mean open time of 16 cycles, while the mix is open 14.6 cycles per
request on an idle design, so eight per core capped the rate near 2,190
with no queueing at all. The id is therefore 4 bits wide and a core may
keep sixteen requests open, at most one per line. A completion lookup,
where the design uses one, counts as a lookup.

Lanes shared by busy senders lose throughput wherever one stalled message
holds others that could move, so every queue is split by destination:
a header queue and a PutM data queue per slice in each core port, a
header lane and a data lane into each slice, and a response queue per
core in each slice link (Top-level micro-architecture).

The top bench's ``workload`` run on the delivered RTL stays below the
limit of 2,000, which is the peak itself; the README (Status) gives its
figure and run. The target stays open.

Clocks
------

==========  =======  =========================  ==============================
clock       period   edge and pin               use
==========  =======  =========================  ==============================
clk_main    7.5 ns   north, spine centre line   slices, fabric, core and L2
                                                ports, register file
clk_reg     30 ns    west, at the channel       register port interface only,
                                                asynchronous to ``clk_main``
shift mode  40 ns    both clock pins            scan shift, both clocks
==========  =======  =========================  ==============================

The L2 banks refill from external SDR SDRAM clocked at 66.7 MHz.
``clk_main`` runs at twice that clock, and the two come from one source
with aligned edges, so refills reach the CCU without an asynchronous
crossing. The SDRAM clock stays outside the CCU, and no CCU port is
timed to it.

Setup uncertainty is 225 ps and hold uncertainty 50 ps in both modes.
Setup is met at the slow corner (1.08 V, 125 C) with 5 % derates for
OCV, and hold at both the slow and the fast corner.

Clock gates are ``sg13g2_slgcp_1`` cells behind ``ccu_clock_gate``, with
``scan_en`` on the test input. The RTL places them on wide register
groups with one enable, such as the beats of a line buffer and the data
registers of the top's register stages.

Resets
------

Both resets are active low, asserted asynchronously and released
synchronously by ``ccu_reset_sync`` in their domain. While
``test_mode`` is high the synchronizer passes the reset pin straight
through, so the tester holds the logic released during shift.

* ``rst_main_n`` resets all ``clk_main`` registers, and the cores and
  L2 banks are reset with it. Transactions in flight are dropped.
* ``rst_reg_n`` resets the register port interface alone.
* Each domain's in-reset state is synchronized into the other. While
  either domain is in reset ``cfg_ack`` stays low and the main side of
  the register port stays idle.
* No port accepts a transfer while the logic behind it is in reset.

What happens to a register access that a reset cuts is given in
Poplar-CCU interface, Resets. The top testbench resets each domain alone
in mid-traffic and makes an access in the first cycle after the release.

Scan
----

Full scan uses the kit's scan flip-flops. The chains of one block and
domain are of equal length, and no chain ends on the first stage of a
synchronizer.

==========  ==========  ============================  ================
chains      clock       contents                      length
==========  ==========  ============================  ================
0 to 15     clk_main    slice n on chains 4n to 4n+3  about 830 each
16 to 19    clk_main    top fabric                    about 1,650 each
20          clk_reg     register port interface       91
==========  ==========  ============================  ================

The lengths follow from the flip-flop counts of slice run P5 (3,326) and
of the top's synthesis (6,682, of which 91 are on ``clk_reg``).

A slice has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``. The
top brings each slice chain to a separate port pair and adds five
chains for the fabric, one domain per chain, so the top has 21
``scan_in`` and 21 ``scan_out`` ports. In mode ``shift`` both clocks
run at 40 ns, so the longest chain shifts in about 66 us.

Clock-domain crossings
----------------------

The ``cfg_*`` inputs are registered in ``clk_reg`` at the pins. The
handshake is a level in each direction, so both sides return to zero
after each transfer. Each crossing goes through ``ccu_sync``, except
buses that are held stable while a synchronized level qualifies them.

=========================  ===========  ===========  =========================
signal                     from         to           scheme
=========================  ===========  ===========  =========================
request level              clk_reg      clk_main     ``ccu_sync``
write, address, data       clk_reg      clk_main     held, qualified by the
                                                     synchronized request
done level                 clk_main     clk_reg      ``ccu_sync``
read data                  clk_main     clk_reg      held, qualified by the
                                                     synchronized done
main domain in reset       clk_main     clk_reg      ``ccu_sync``
register domain in reset   clk_reg      clk_main     ``ccu_sync``
alarm                      clk_main     clk_reg      ``ccu_sync``, drives
                                                     ``cfg_alarm``
=========================  ===========  ===========  =========================

The four slice alarms are combined into one ``clk_main`` flip-flop, which
is synchronized into ``clk_reg``. ``cfg_alarm`` is driven from that
``clk_reg`` side and is low while ``rst_reg_n`` is asserted. The held
buses are bounded by ``set_max_delay`` of 7.5 ns with latency ignored,
and their hold checks are removed, because the two synchronizer stages
on the qualifying level give them at least two cycles of the receiving
clock.

Pin counts
----------

The counts follow the port tables of Poplar-CCU interface.

=============================================  =====  ===================
group                                          pins   edge
=============================================  =====  ===================
core ports, 4 x (99 + 71 + 7 + 36 + 74)        1,148  north, over spine
L2 ports, 4 x (93 + 68)                        644    south, over spine
register port                                  84     west, at channel
clocks and resets                              4      north and west
scan and test                                  44     west, at channel
total                                          1,924
=============================================  =====  ===================

A slice has 539 pins, all on its east edge: 289 for the request, reply,
response, acknowledge and recall groups, 161 for the L2 group, 77 for
the register bus, 10 for test and 2 for clock and reset.

Cell estimates
--------------

The estimates of 16,000 cells for the slice and 12,000 for the top's own
logic are replaced by the synthesis of the amended RTL (Yosys with the
flow's script, counted without buffers and ties). The unit tables are
mapped without flattening, so their totals differ a little from the
flow's flat count.

=====================  ==========  ==========
slice unit             before      amended
=====================  ==========  ==========
``u_table``            6,802       6,796
``u_lookup``           5,210       5,277
``u_buffers``          3,470       3,395
``u_l2``               1,840       1,746
``u_csr``              969         969
``u_rsp``              817         828
``u_way0`` to 3        4 x 221     4 x 221
other                  12          10
unit total             20,004      19,905
flow, flat             17,940      17,547
=====================  ==========  ==========

The slice is 3,257 flip-flops and 8 clock gates after the amendment.

The top table is taken on the RTL of commit 6862a53, with lane credits.
The register port's later reset repairs change a few dozen cells of the
register port and file. The flow's flat count of the delivered RTL is in
the README (Status).

============================================  =========  ==========  ===========
top unit                                      instances  cells each  cells total
============================================  =========  ==========  ===========
``ccu_core_port``                             4          6,225       24,900
``ccu_request_xbar``                          1          8,220       8,220
``ccu_slice_link``                            4          7,941       31,764
``ccu_response_xbar``                         1          4,784       4,784
``ccu_bank_port``                             4          1,132       4,528
register port, register file, resets                                 817
unit total                                                           75,013
============================================  =========  ==========  ===========

Of each unit's cells, a core port's request queues take 5,289, and a
slice link's response queues and lane buffers take 6,570 and 1,361. The
units are mapped one by one, so optimization across their boundaries is
left out and their total lies 9.5 % above the flat count of the same
RTL (68,511).

The top has 26,430 flip-flops and 492 clock gates in the flow's flat
synthesis, against 19,295 cells before the amendment. Almost all of the
growth is the per-slice header and data queues of the core ports and
the per-core response queues of the slice links, which the throughput
needs. Their depths (five headers, six data beats, two bursts per core)
are a first choice and have not been reduced to the least that keeps
the rate. The lane buffers of the links (three beats per lane, so that
the crossbar's grant never waits on the far end of the spine) add 2,184
flip-flops, and the flat count rose from 61,325 to 68,511 with them.

Floorplan
---------

Slice
~~~~~

The slice core is a 3:2 tall rectangle at 54 % utilization, counting
standard cells and SRAMs over the core after scan insertion and before
timing repair. The estimate of 16,000 cells gave the area as follows
(plan estimate).

=============================  ======  ===============  ===========
item                           count   area each (um2)  area (um2)
=============================  ======  ===============  ===========
scan flip-flops                2,700   63.5             171,450
other cells                    13,300  10.5             139,650
SRAMs (416.64 x 118.78 um)     4       49,489           197,954
total                                                   509,054
=============================  ======  ===============  ===========

* At 54 % the core needs 509,054 / 0.54 = 942,700 um2.
* A 3:2 tall core of that area is sqrt(942,700 / 1.5) = 793 um wide and
  1,189 um tall.
* On the site grid (0.48 um) and the row height (3.78 um) this becomes
  1,646 sites by 315 rows, 790.08 x 1,190.70 um, at 54.1 %.

Slice run P5 had 18,003 logic cells and 3,326 flip-flops. The amended
slice (run F7) has 17,547 logic cells and 3,257 flip-flops, and its
core at the same rule is 826.08 x 1,239.84 um at 53.9 % (59 % after
placement repair), in a die of 846.24 x 1,262.52 um (1,068,395 um2).
That outline is the sign-off goal on ``die_area_um2``.

The floorplan follows the data flow from the SRAMs to the east edge:

* All slice ports are on the east edge, which faces the spine. The
  request, reply, response, acknowledge and recall groups take its upper
  half, the L2 group its lower half, and the register bus, test, clock
  and reset pins lie between them.
* The four SRAMs form a column against the west edge over the full core
  height. Their pins are in Metal2 on one long edge. Way 0 (R0) sits at
  the core's top edge over way 1 (MX), so that their pin edges face one
  channel. Ways 2 and 3 repeat the pair below, with way 2's back against
  way 1's back (10 um apart, the two halos) and way 3 at the core's
  bottom edge. The two channels share the rest of the height, 379 um
  each at the P5 core. No free area lies west of an SRAM's back, because
  logic placed there has to reach a pin channel across an SRAM, where
  Metal2 to Metal4 have no free track.
* The stage-R capture flip-flops and the stage-W write registers are
  placed in the channel beside the pin that they serve before global
  placement, in four rows along each SRAM's pin edge, and are held there
  until global placement ends. Registers shared by several SRAMs are
  left to the placer. The rest of each channel is ordinary placement
  area.
* Each SRAM's ``A_MEN`` has its own buffer in the fifth row beside the
  pin. With one driver for the four pins, the routed slew broke the
  SRAM's limit of 0.595 ns (run SO1).
* Correction, the bypass, the resolve logic and the pending table sit
  in the channels and in the 405 um strip east of the column. The line buffers and the
  ingress and egress registers run along the east edge.

Top
~~~

The top places the slices in a 2x2 array around a central spine.

=============  ==========  ===========
instance       position    orientation
=============  ==========  ===========
``u_slice0``   north-west  R0
``u_slice1``   north-east  MY
``u_slice2``   south-west  R0
``u_slice3``   south-east  MY
=============  ==========  ===========

Mirroring about the vertical axis turns the east slices' port edge
toward the spine and keeps the pin order from north to south, so all
four instances see the same pin sequence.

The spine width is set by vertical wiring and by the core pins, not by
cell area. A slice covers Metal1 to Metal5, and its TopMetal1 straps are
its supply pins, so top wires cannot cross a slice. All north-south
signals run in the spine on Metal2, Metal4 and TopMetal1.

* Across the middle of the die run the request-side groups of the two
  south slices (2 x 289 = 578), the L2 groups of the two north slices
  (2 x 161 = 322) and about 40 register-bus, reset and scan wires, about
  940 signals in all.
* Vertical tracks have a pitch of 0.48 um on Metal2 and Metal4 and 3.28
  um on TopMetal1, which is 4.47 tracks per um. After the global
  router's layer reductions and the top's Metal4 straps about 64 % are
  usable, 2.9 per um.
* A 400 um spine gives about 1,150 usable tracks, too few for 940
  signals and the local wiring of the crossbars. The first plan took
  550 um, about 1,570 tracks, but every global route of the top
  overflowed at that width (run records). The spine is 650.40 um, which
  gives about 1,860 tracks, so the crossing signals take about half.
* The north edge over the spine must take 1,150 pins (the core ports,
  ``clk_main`` and ``rst_main_n``). 650 um holds about 2,900 pin slots
  on Metal4 and TopMetal1, about 1,860 after the router's reductions,
  so the pins take about 62 %.
* The top's own logic synthesized to about 19,300 cells before the
  amendment. The amended top synthesizes to more than three times as
  many (the README, Status, gives the count), well above the spine's
  1.7 mm2 at 25 um2 a cell. The spine must therefore widen for the
  amended top. Run T19
  placed it on a 1,300 um spine at 67.7 %, too full, and about 1,950 um
  would give the first top's 45 %. The die below is the first top's.

The die follows from the slice outline:

* The routed slice is 850.56 x 1,270.08 um.
* The width is two slices, the 650.40 um spine between them and an
  edge strip of 10.08 um on each side, 2,371.68 um.
* The height is two slices, the 49.14 um channel between the rows and
  an edge strip of 11.34 um at each end, 2,611.98 um.

The die is 2,371.68 x 2,611.98 um in the top floorplan of run T16,
against about 2,190 x 2,500 um in the first estimate. The top's global
route has no overflow at this spine width (runs TG3 and TG4).

* Core ports are on the north edge over the spine and the L2 ports on
  the south edge over the spine. The register port, ``clk_reg``,
  ``rst_reg_n`` and the test ports are on the west edge at the channel.
  ``clk_main`` and ``rst_main_n`` enter on the north edge at the spine's
  centre line.
* The core ports, request queues and both crossbars sit at the spine's
  north end. The L2 port registers sit at the south end. A bank input
  reaches a flip-flop through one multiplexer, and a bank output leaves
  from a flip-flop with only wire in between.
  The register file sits in the middle of the spine.
* The plain channel between the north and south rows is at most 50 um
  wide and carries the register port and scan wires from the west edge.
  About 130 wires use its Metal3 and Metal5 tracks, about 240 in 50 um.
* The longest slice connection, a north slice's L2 group to the south
  end of the spine, is about 2.2 mm.

Power grid
----------

The specification allows 3 % static IR drop per rail. The slice's drop
and the top's drop add, because the slice's supply pins sit on the top's
grid. We split the limit as follows:

=============  ======  ==============================================
level          share   measured from
=============  ======  ==============================================
``ccu_slice``  2.0 %   its TopMetal1 supply pins to its cells and SRAMs
``ccu_top``    1.0 %   the feed points on the east and west die edges
                       to the top cells and the slices' supply pins
=============  ======  ==============================================

In the slice, the Metal1 rails under the cells join the vertical
TopMetal1 straps directly. Horizontal Metal5 straps form a macro grid
over the SRAMs only, where they cross the SRAMs' vertical Metal4 supply
pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``), and ``VDDARRAY!`` joins the
core supply. A Metal5 strap field over the whole core left the rails
without a via stack to TopMetal1. The TopMetal1 straps are the slice's
supply pins. Slice signals stay on Metal1 to Metal5.

The top runs horizontal TopMetal2 straps over the whole die and joins
them to the slices' TopMetal1 pins, which cross them at right angles.
The top cells get Metal1 rails and vertical Metal4 straps. Top signals
go up to TopMetal1. The TopMetal2 straps are fed at their east and west
ends, so the largest top drop is at the spine, where the crossbars draw
the most current. The static drop is checked with the activity of the
``workload`` run.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the port registers.
The table gives what is left inside the die or the slice after the
outside budget and the setup uncertainty, before derates.

====================  =========  =======  ============================
interface             clock      outside  inside
====================  =========  =======  ============================
core ports (top)      clk_main   3.4 ns   7.5 - 3.4 - 0.225 = 3.875 ns
L2 ports (top)        clk_main   4.9 ns   7.5 - 4.9 - 0.225 = 2.375 ns
``cfg_*`` (top)       clk_reg    15 ns    30 - 15 - 0.225 = 14.775 ns
slice ports, first    clk_main   4.5 ns   7.5 - 4.5 - 0.225 = 2.775 ns
====================  =========  =======  ============================

The top's budgets are locked. An L2 port has 2.375 ns inside the die,
or about 2.26 ns before the 5 % late derate. A scan flip-flop and an
output buffer take about 0.7 ns at the slow corner, which leaves about
1.5 ns for wire and no room for logic. The L2 port flip-flops therefore
sit at the south pins, and the trip to and from a slice takes a separate
cycle in each direction.

One slice constraint set serves all four instances, the mirrored ones
included, with no per-instance variant. Its first budget gives each
slice input and output 4.5 ns outside the slice. That covers a top
flip-flop, the crossbar and up to 2.2 mm of buffered wire in the worst
instance, and leaves the slice about 2.8 ns from pin to register. The
slice registers its ports at the edge, so it uses little of that. Hold
budgets start at zero outside delay.

Inside the slice the SRAM read stage keeps 1.17 ns of setup slack at
the slow corner in run P5, so the capture flip-flops need not sit at the
SRAM output pins.
SRAM input hold reaches 0.9 ns at the slow corner, so the write
registers beside the SRAMs get hold buffers. The read address comes
from stage I logic about 1 mm away with more than 3 ns of setup slack.
The kit's fast SRAM view is characterized at -55 C against the cells'
-40 C, so fast-corner hold at the SRAM pins is read from the nearest
view.

The slice budgets are set once more from flat timing:

#. Run flat timing over both levels with extracted parasitics, all four
   instances, both corners and both modes.
#. For each slice port and instance, record the delay outside the
   slice, the delay inside and the flat slack.
#. For each port take the worst instance and move the budget so that
   its flat slack splits evenly between the top and the slice. A
   negative slack then asks each side for half the repair.
#. Give ports of one group with near figures one common value, so the
   set stays short and still holds in all four instances.
#. Close both levels again on the new set and run flat timing once more.

The budget of each port and its flat slack in each instance, before and
after the rebudget, are tabulated in the run records.
