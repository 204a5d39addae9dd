Verification
============

We check the design with two self-checking testbenches, one for the
slice ``ccu_slice`` and one for the top ``ccu_top``. Both are written
from Poplar-CCU interface alone, which decides what is right, and take
from the RTL only its port lists. Each bench is one Verilator build that runs once per test name
(``+test=NAME``), as the sign-off bench check runs it, and prints
``BENCH PASS`` as its last line only when no check failed.

Bench structure
---------------

Both benches are built from the same models.

* A core model (``ccu_core_model``) stands for one core. It keeps the
  state and data of every line it holds, its open requests, its
  writeback buffer and the recalls it holds, and it obeys the core rules
  of Poplar-CCU interface (section Core rules). It uses the whole window
  of sixteen open requests with 4-bit ids, at most one per line, and can
  be limited to fewer open requests per home slice. It answers an
  invalidation or a recall four cycles after accepting it, holds an
  invalidation while its GetS for that line is open and a recall while
  its GetM is open, and answers those after the grant and one access.
  Every time it gains a line in M it writes new data, a word stamped
  with the core number, a running count and the line address, so stale
  data never compare equal.
* An L2 bank model (``ccu_l2_model``) answers in request order: read
  data four cycles after the read request and a write acknowledge four
  cycles after the last write beat. A test can delay the write
  acknowledges further. Its memory starts as a hash of the line address.
* A register host (``ccu_reg_host``, top only) runs the four-phase
  handshake on ``clk_reg``.
* The reference model (``ccu_ref_model``) scores every message. It is
  described below.

The top bench connects four core models and four bank models straight
to the ports. ``clk_main`` takes its period from ``+period_ns`` and
``clk_reg`` runs at 30 ns, starting 4.3 ns late so that its edges never
meet those of ``clk_main``. Built with the define ``CCU_PROBES``, which
``make sim-top`` sets, it also watches the ``req_`` and ``wdat_`` ports of
``u_slice0`` to ``u_slice3`` through the hierarchy. The sign-off bench
check and its mutant check build the same files without that define, so
there the bench sees only the pins, the ``cfg_*`` port and the registers.

The slice bench plays the part of the top. Each core's request beats go
into a header queue and a data queue of their own. Headers are offered
on ``req_`` round robin over the cores, and bursts on ``wdat_`` in the
order in which their headers were picked, each burst as four beats in
consecutive cycles. A burst can therefore be on ``wdat_`` before its
header is offered or accepted, but never ahead of a burst whose header
came earlier. Tests can add random gaps before a header or a burst, hold
a PutM header back until its burst is on the lane, or withhold every
burst. Responses and recalls are routed by their ``core`` field. The
cores use only lines whose home bits A[6:5] are 0, and the bench drives
the register bus directly. A grant's latency is counted from its
header's handshake at the slice.

The models can run planned requests, random traffic on a pool of lines,
the balanced workload mix, or a contention mode in which a core asks for
M again as soon as it has lost the line. Planned requests go ahead of
the pool in every mode, and a core can be told to send a PutM for a line
that it does not own, which the home must treat as stale. The ``ready``
outputs of the models can be held low or made random, which some tests
use to back up a response lane or the L2 write path.

Reference model
---------------

The reference model keeps a golden value for every line, set when a
core writes the line in M. It checks the following.

* Every data grant, every recall reply and every L2 write carries the
  golden value of its line. A stale PutM's data must never reach L2 or
  a core.
* At every change of a core's state, at most one core holds a line in
  M, and no core holds it in S while another holds it in M.
* Every request gets exactly one response, with its own id, on its own
  core. A GetS gets grant S, a GetM gets grant M with data, or grant M
  without data only while the core still holds the line in S. A put
  gets the put acknowledge. An error is allowed only for a line in a set
  that the test has poisoned, and never for a PutS.
* A response to an id with no open request, an invalidation to a core
  that holds the line in neither S nor a GetS or PutS, and a recall to a
  core without the line in M, an open GetM or an open PutM all fail.
* Every request completes within 3,000 cycles.
* A core model never reuses an open id and never has two requests open
  for one line.

After a PutM is refused with an error, the golden value falls back to
what L2 holds, because the data may then be lost.

The models also check the channel rules in every cycle. A ``valid``
that is not accepted must stay high with an unchanged payload, a burst
has four beats with ``last`` only on the fourth, and a recall tag
carries the line's home slice. The reset rules are given in their own
section below. In the top bench ``cfg_ack`` and ``cfg_alarm`` may change
only on a ``clk_reg`` edge. In the slice bench ``csr_done`` must be high
in exactly the second cycle after each access that the slice is out of
reset to take, with ``csr_rdata`` zero for a write.

Two checks follow the slice ports of the amended interface.

* Issue order (top, ``CCU_PROBES`` builds only). Every request is noted at the core pins, per core
  and home slice. Each header that a slice accepts must be the oldest
  noted request of its core for that slice, with the same op, id and
  address. Each burst on a slice's ``wdat_`` must belong to the oldest
  PutM of its core for that slice, carry the core's data, and finish
  before another burst starts on that lane.
* Data after header (slice). A ``wdat_`` beat may be taken only after
  the handshake of its PutM header. The beats taken early are counted and
  the run fails at its end, so that it still reaches its other checks.

Gate-level runs start from random register and memory contents, so no
output is judged before reset has acted, and no request is sent before
the directory sweep ends except where a test waits on ``req_ready``.

Reset rules
~~~~~~~~~~~

Both benches judge a reset at the pins for as long as the logic behind
them is in reset, which lasts beyond the time that the reset pin is low.
The resets are asserted asynchronously, so the rules hold from the first
edge at which the pin is low. The first edge of power-on is not judged,
because the registers start random.

* Slice. The slice retimes the release of ``rst_main_n`` through two
  flip-flops of its own (Poplar-CCU interface, section Resets), so its
  logic is still in reset at the first two edges that sample the pin
  high. From the fall of the pin to the second edge after its release,
  ``req_ready``, ``wdat_ready``, ``rpl_ready``, ``l2_rsp_ready``, every
  valid output, ``csr_done`` and ``csr_alarm`` must be low. A register
  access made in that time is not expected to be done. ``req_ready``
  must then stay low for the 256 cycles of the sweep.
* Top, main domain. The release passes a synchronizer of two
  flip-flops (Poplar-CCU interface, section Resets), so every ready and
  valid output of the core and bank ports must be low from the fall of
  ``rst_main_n`` to the second ``clk_main`` edge that samples it high.
  ``cfg_ack`` must not rise at a ``clk_reg`` edge in that time, and must
  be low from the third ``clk_reg`` edge of the reset.
* Top, register domain. ``cfg_ack`` and ``cfg_alarm`` must be low from
  the fall of ``rst_reg_n`` to the second ``clk_reg`` edge that samples
  it high.
* Slices inside the top (``CCU_PROBES`` builds only). The ports of each
  slice follow the slice rule, counted from the slice's own
  ``rst_main_n`` input, which is the top's synchronized reset.
* While ``test_mode`` is high the synchronizers pass the reset pins
  straight through (Poplar-CCU plan, section Resets), so only the time
  that the pin is low is judged.

A register port whose synchronizer were bypassed would not be seen at
the pins, because ``cfg_ack`` answers an access about 14 ``clk_reg``
cycles after ``cfg_req`` and so never rises within the two edges. An
RTL copy with ``rst_reg_n`` taken straight to the register-domain logic
passed ``reset_reg`` and ``regs``.

Each reset is also followed by an access in the first cycle in which
the logic can take it.

* Slice ``sweep``. After a reset in random traffic, a write to
  ``INJ_MASK`` has ``csr_valid`` high at the first edge after the
  retiming (the bench checks that cycle), and the value is read back
  during the sweep. Two requests wait through the sweep and must be
  answered.
* Top ``reset_main``. Each of the three resets in busy pipelines is
  followed by a GetM and a GetS offered in the first ``clk_main`` cycle
  after release (the bench checks that the GetM is then on the pins)
  and a register access whose ``cfg_req`` rises after the first
  ``clk_reg`` edge: an ID read in two rounds and a SCRATCH write, read
  back, in the other. The idle reset before them does the same.
* Top ``reset_reg``. An ID read follows a register reset that cut a
  write in random traffic, and a write follows an idle register reset.

Each new check was seen to fail on one bad input and then passed on the
design. The changed benches and RTL copies were built in the build
folder. The bench of the previous commit passed on each bad RTL or
forced input unless noted, and did not have the checks whose expected
value was changed.

===============================  =========================================  ==========================================
check                            bad input                                  failure
===============================  =========================================  ==========================================
slice, ``wdat_ready`` in reset   ``wdat_ready`` forced high while the pin   ``sweep``, cycle 683: ready 0100 with the
                                 is low in the reset of ``sweep``           pin low
slice, retiming edges            RTL copy whose slice takes                 ``sweep`` and ``latency``, cycle 7:
                                 ``rst_main_n`` without retiming            ready 0011 (``rpl_ready``,
                                                                            ``l2_rsp_ready``) at edge 2 after
                                                                            release
slice, register write in the     RTL copy with a third retiming             ``sweep``, cycle 691: ``csr_done`` is 0,
first cycle                      flip-flop                                  expected 1
slice, cycle of that write       expected one cycle later                   ``sweep``: write sampled at cycle 688
top, first edge after release    core 0 ``req_ready`` forced high from a    ``reset_main``, cycle 2927. The previous
                                 release in traffic to the next edge        bench failed 303 cycles later on the
                                                                            issue order, as a side effect of the
                                                                            force
top, second edge after release   RTL copy whose main-domain logic takes     ``reset_main``, cycle 9: ``req_ready``
                                 ``rst_main_n`` without the synchronizer    1111 at edge 2 after release. The
                                                                            previous bench passed
top, slices' retiming edges      the RTL copy of the second row             ``reset_main``, cycle 10: slice 0 ready
                                                                            0011 at edge 2 after release
top, accesses after a reset in   ID expected as 0x43435532                  ``reset_main``, cycle 2495
traffic
top, request in the first cycle  no request expected                        ``reset_main``, cycle 2466
top, register port first edge    ``cfg_alarm`` forced high over the first   ``reset_reg``, cycle 458. The previous
                                 ``clk_reg`` edge after an idle release     bench failed there too, on the
                                                                            ``cfg_alarm`` value
top, ``cfg_ack`` before the      ``cfg_ack`` forced high over the           ``reset_reg``, cycle 326. The previous
first ``clk_main`` edge          ``clk_reg`` edge 0.3 ns after a main       bench failed 16 cycles later on the
                                 release, during an ID read                 register host's rule, as a side effect
                                                                            of the force
===============================  =========================================  ==========================================

The two ``reset_reg`` inputs were run with the rule on ``clk_reg`` edges
turned off, because a forced level always moves away from an edge.
Forcing ``cfg_ack`` alone over the first edge after a register reset is
caught first by the register host's rule that ``cfg_ack`` never rises
without ``cfg_req``, in both benches.

Figures
-------

Latency is taken from a request's handshake to the handshake of the
first beat of its response. For a fill the bank's own time, from its
read request to its first data beat, is subtracted.

=============================  ===============  =====  ==========================================
figure                         run              limit  measurement
=============================  ===============  =====  ==========================================
``slice_grant_cycles``         slice latency    7      fills S and M and upgrades on an idle
                                                       slice, after 12 to 19 idle cycles and
                                                       behind a PutM that waits for its write
                                                       acknowledge
``grant_cycles``               top latency      13     fills and upgrades from every core to
                                                       every slice, one request at a time
``contended_grant_cycles``     top contended    128    four cores asking for M on one line, in
                                                       turn on each slice, worst grant
``lookups_per_kcycle``         top workload     2000   lookup counters over a window of about
                                                       2,800 cycles, read through SNAPSHOT,
                                                       CYCLES and LOOKUPS
=============================  ===============  =====  ==========================================

A run fails when its figure is beyond the limit, except
``lookups_per_kcycle``. The ``workload`` run prints it and fails only on
functional errors, and the sign-off goal judges the rate.

The ``workload`` run also prints the figures below, all over the same
window as the rate. The slice cycle classes come from an observer that
is bound into each ``ccu_slice`` and reads the internal signals named in
Slice micro-architecture. The observer and the lane figures of the slices
are built only with ``CCU_PROBES``, so they are printed by ``make sim-top``
and read as zero in the sign-off build. Each cycle is given to the first class that
applies, in the order of the table.

====================================  ===============================================
figure                                measurement
====================================  ===============================================
``open_requests_per_core``            requests open at the reference model, mean per
                                      core and cycle
``mean_open_cycles``                  issue to last response beat, mean over the
                                      requests closed in the window
``lane_coreN_req``, ``_rsp``,         handshakes per cycle on core N's request,
``_ack``                              data response and acknowledge pins
``lane_sliceN_req``, ``_wdat``,       handshakes per cycle on slice N's header,
``_rsp``                              data and response ports
``slice_cycles_lookup_pct``           lookup started
``slice_cycles_after_lookup_pct``     cycle after a started lookup
``slice_cycles_write_parity_pct``     blocked by the write parity
``slice_cycles_putm_buffer_pct``      PutM burst waiting for a line buffer
``slice_cycles_table_full_pct``       header waiting on a full table
``slice_cycles_no_request_pct``       no request at the slice
``slice_cycles_sweep_pct``            every other cycle (the reset sweep)
====================================  ===============================================

Three runs print figures of their own: ``putm_stream_lookups_per_cycle``
(slice ``putm``), ``table_full_kept_rate_pct`` and
``rsp_hold_kept_rate_pct`` (top ``stalls``), and three ``putm_queue_``
figures (top ``putm_queue``, ``CCU_PROBES`` builds only). They are
described with their runs.

Slice runs
----------

=============  ============================================================  ============
run            contents                                                      cases
=============  ============================================================  ============
``latency``    slice_grant_cycles over eight arrival phases, then 20 fills   B1, B5, A5
               and 20 upgrades whose headers arrive from 15 cycles before
               to 4 cycles after the write acknowledge of a PutM that
               another core has just finished (the bank holds that
               acknowledge 12 cycles longer). At least 20 of the 40 must
               arrive before the acknowledge
``bypass``     four allocations in one set at once, three PutS on one line   O1
               then a GetM, interleaved sets, then a full table of PutS
               and chained requests released mid-stream, which must keep
               at least 0.46 lookups per cycle
``handover``   four cores passing one line, a forward held by the target's   O2, O5, S1
               ``rsp_ready`` while eight other handovers use the buffers,
               an invalidation racing a held grant, PutM then GetS with the
               bank's ``ready`` low
``buffers``    eight GetMs and eight PutMs on lines in M with every buffer   O3, O4
               busy, at six distances between the GetMs and the PutMs,
               PutM crossing a recall to S then GetM from that core
``evict``      evictions of S and M ways, a set whose four ways are all      E4 (victim
               in transactions while the bank is backed up                   choice)
``ecc``        single error in way 3 corrected by a lookup of another way,   E3, E4, S2,
               a correction that the bypass replaced, double errors on the   S4
               requested way, on a victim way and under a PutM, three
               single errors and one double error through each way's
               decoder, the log, the alarm and ``csr_alarm``, unmapped
               addresses while every register is nonzero
``sweep``      a request waiting for the first cycle after the sweep, after  E2
               power-on and after a reset in random traffic, and a
               register write in the first cycle after the retiming of
               that reset
``random``     random traffic of four cores on 14 lines in three sets,
               random ``ready`` on every lane, idle cycles between PutM
               beats at the cores, random gaps before headers and bursts,
               and three PutM headers in ten held until their burst is on
               ``wdat_``
``regs``       register decode, unmapped addresses, LOOKUPS against a known
               number of PutS, snapshot hold, acknowledges backed up by
               slow ``rsp_ack_ready``
``mix``        the balanced workload mix on one slice, for correctness
               under load (the rate is printed, not judged)
``table``      one core owns twelve lines in M and holds ``rcl_ready`` low,
               twelve GetS and GetM from the other cores wait on the
               recalls, and the slice must take at most eight of them and
               answer none until the recalls are released
``putm``       four PutMs from four cores with every burst withheld, and 16  A3
               GetS, PutS and upgrades behind them that must all be
               answered within 250 cycles. Then four PutMs whose bursts sit
               on ``wdat_`` for at least 100 cycles while the bank holds
               both buffers, and 12 PutS and upgrades behind them that must
               be answered within 200 cycles. Then a stream of 192
               requests, one PutM in eight, which must keep 0.46 lookups
               per cycle over 200 cycles with a header offered in at least
               nine cycles in ten, and 24 PutMs whose headers wait for   A4
               their bursts. The stale case follows: three cores send
               eight stale PutMs each, four on a line that core 0 owns and
               four on an uncached line, with bursts often ahead of their
               headers, and each core must get eight put acknowledges. A
               GetM must then recall core 0 and receive its data. Stale
               PutMs racing a GetS and a GetM on the owned line and eight
               handovers, each needing a buffer, end the run
=============  ============================================================  ============

``putm_stream_lookups_per_cycle`` is the stream's rate. The limit of 0.46
is one lookup in every second cycle less an allowance for the edges of a
200-cycle window read through the snapshot.

Top runs
--------

===============  ==========================================================  ============
run              contents                                                    cases
===============  ==========================================================  ============
``workload``     the balanced mix from every core on 64 lines spread over    B2, S3, O1,
                 the slices, lookups_per_kcycle and the figures above,       A1
                 mean latency of each request kind
``latency``      grant_cycles, then on every slice a fill sent 2 to 9        B1
                 cycles after a PutS of an uncached line, which writes no
                 way, so its W cycle must not cost the fill a cycle
``contended``    contended_grant_cycles                                      
``reset_main``   a request held through the sweep from power-on, a main      E1, E2
                 reset in random traffic that cuts a register read, a
                 request and an ID read in the first cycle after an idle
                 release, a write cut by the main reset, three more
                 resets in busy pipelines, each followed by a GetM, a
                 GetS and an ID read or SCRATCH write in the first cycle
                 after release, then eight main resets with ``test_mode``
                 high, each 0 to 7 ``clk_reg`` cycles into an ID read, and
                 a functional reset before the last requests
``reset_reg``    a register reset alone in random traffic cutting a write,   E1
                 an access in the first cycle after release
``ecc``          a single error in each way of every slice, the bypassed     E3, E4, S2,
                 correction on every slice, double errors on three slices,   S4, S5
                 through INJ_MASK and INJ_CTRL, ALARM bits
                 of several slices, ``cfg_alarm`` across a register
                 reset and its clearing, addresses that would alias a
                 register if a decode bit were lost. Then a single error
                 in each of the 32 codeword bits of each way on all four
                 slices, in a set that four cores fill in S, followed by
                 GetMs on all four lines, and ``ECC_CORR`` must have risen
                 by exactly 128 on every slice
``regs``         ID, SCRATCH, unmapped addresses, address bits [1:0],        E1
                 every slice's registers, CYCLES against the bench's count,
                 LOOKUPS per slice
``random``       same-set bursts on every slice, queued behind puts and      O1
                 fills so that they are looked up back to back, with a
                 slow bank, then random traffic on 12 lines of two slices
                 with random ``ready`` on every lane and idle cycles
                 between PutM beats
``review``       on every slice: a forward held by the target core's         O2, O4, S1
                 ``rsp_ready``, an invalidation overtaking a grant in the
                 core's response lane, PutM crossing a recall to S then
                 GetM. Then each core in turn holds ``rsp_ack_ready`` low
                 while it sends two PutS to every slice, and from the
                 fourth acknowledge on it must never take two from one
                 slice in a row while another slice has one waiting
``buffers``      on every slice: PutM against GetM with every buffer busy,   O3, O5
                 PutM then GetS with the L2 write path backed up, a set
                 with no stable way, three cores taking eight owned lines
                 at once, fills behind writebacks, eight handovers while
                 the bank takes about one write beat in four
``stream``       a full table on slice 0 released mid-stream, measured       O1
                 through the snapshot registers. Then, on each slice in
                 turn, every core sends 24 PutS of uncached lines, and each
                 core's put acknowledges must come back in its issue order
``stalls``       the ``table_full`` case, then the ``rsp_hold`` case         A2, A6
``putm_queue``   on slices 0 and 2 in turn, every core takes six lines in M  A2
                 and sends their PutMs back to back, with a GetS to the
                 next slice after every second one, while the bank takes
                 about one write beat in four. Other cores then read the
                 lines back
===============  ==========================================================  ============

The ``stalls`` run holds the two cases below.

=================  ========================================================
case               contents
=================  ========================================================
``table_full``     the workload mix, with two more lines per core in M on
                   slices 2 and 0. In each of two rounds every core sends
                   PutMs of those two lines to one slice, whose bank then
                   takes nothing for about 1,500 cycles. That slice must
                   hold ``req_ready`` low in at least half of an 800-cycle
                   window (``CCU_PROBES`` builds only), and every other
                   slice must keep 75 % of the lookup rate that it had in
                   an unheld 800-cycle window just before
``rsp_hold``       the workload mix. In each of two rounds one core (1,
                   then 3) holds ``rsp_ready`` low for about 900 cycles, a
                   grant must wait at its pins in at least half of an
                   800-cycle window, and every other core must keep 80 %
                   of the requests per cycle that it completed in an
                   unheld 800-cycle window just before
=================  ========================================================

The issue order check runs in every top run of ``make sim-top``.

The checks added for the mutant check rest on these rules.

* A fill behind a PutS of an uncached line. The PutS writes no way, so
  its W stage does not hold the port (Slice micro-architecture, section
  Read slots). A fill whose header reaches the slice two or more cycles
  after the PutS header meets no lookup in stage R and no write, and must
  be granted within the 13 cycles of ``grant_cycles``. One cycle after,
  it meets stage R and may take a cycle more, so that offset is left out.
* Put acknowledges in issue order. PutS of distinct uncached lines never
  chain and are ready as soon as they are allocated. Stage I takes the
  oldest ready entry (Slice micro-architecture, section Pending table),
  and one core's messages from one slice keep their order through the
  top, so each core sees its acknowledges in the order it sent the PutS.
* Acknowledge rotation. Every core's acknowledge lane is a round robin
  over the four links (Top micro-architecture, section Response
  crossbar). The first acknowledges can reach the core's output stage
  while others are still on their way, so the rule is judged from the
  fourth one on, when every remaining acknowledge is waiting.
* Reset in test mode. ``rst_main_n`` must hold ``cfg_ack`` low while it
  is asserted (Poplar-CCU interface, section Resets), and the existing
  check of that rule also runs while ``test_mode`` bypasses the
  synchronizers. A fall of ``cfg_ack`` at any time during a main reset is
  accepted, because the simulator can order the reset edge after the
  fall that it causes.
* Correction of every bit. With four lines in S, each held by one core,
  a data bit left wrong changes the tag, the state, a sharer or the
  transient state of one line, and the GetMs that follow then fail at the
  reference model or never complete.

The thresholds of ``table_full`` and ``rsp_hold`` come from the window
of sixteen open requests. Each core has four lines on each slice. In
``table_full`` a core keeps up to six requests at the held slice (four
workload lines and two PutMs), which leaves ten for the other slices
against about twelve in the reference window. Their rate may therefore
fall to 10/12 of the reference, less 10 % for the noise between windows
(two unheld windows of one run differ by up to about 6 %), so 75 %. In
``rsp_hold`` the held core's requests come from its own window, so the
other cores are allowed only the noise, and the limit is 80 %.
``table_full_kept_rate_pct`` and ``rsp_hold_kept_rate_pct`` are the
lowest kept share over both rounds. The rate of a slice is its LOOKUPS
over the snapshot window, and the rate of a core is its grants and put
acknowledges per cycle.

One-burst rule
~~~~~~~~~~~~~~

``putm_queue`` runs in ``make sim-top`` only, since its checks need the
probes and the sign-off's bench check allows at most twelve runs. It is
aimed at the rule that a core port takes a new request
only while every data queue holds at most one burst (Top
micro-architecture, section Pin ready). Probes inside each
``ccu_request_queue`` work out the port's next ``req_ready`` twice from
the probed levels, once with the rule and once with a free slot in its
place. The bench also numbers the PutMs in each data queue as the
queue's own count sees them. The run fails when no data queue held
beats of two PutMs, and it prints the figures below. Every other probed
run prints the same counts on a line of its own.

==============================  ==================================================
figure                          measurement
==============================  ==================================================
``putm_queue_rule_cycles``      cycles in which the rule alone decided a port's
                                next ``req_ready``
``putm_queue_rule_refusals``    of those, cycles followed by a new request that
                                waits at the pins with ``req_ready`` low
``putm_queue_most_putms``       most PutMs with beats in one data queue after any
                                edge
==============================  ==================================================

Since the request crossbar sends beats to the slice links on credits
(Top micro-architecture, section Register stages), the rule decides in
the top. A lane buffer takes the first three beats of a burst before
the slice grants a line buffer, and the fourth waits in its data queue,
so a queue that also holds the next burst has more than four beats when
a new request comes. ``make sim-top`` on that RTL printed these counts
(seed 1, all thirteen runs pass):

==============  ===========  =======  =====  ==========
run             rule cycles  refused  taken  most PutMs
==============  ===========  =======  =====  ==========
``putm_queue``  501          501      0      2
``workload``    112          112      0      2
``stalls``      1,647        1,641    0      2
``random``      939          630      0      2
``buffers``     516          140      0      2
``reset_main``  664          576      0      2
``reset_reg``   236          145      0      2
==============  ===========  =======  =====  ==========

The other runs gave 0 rule cycles. No run took a new request that the
rule refused, and no data queue held beats of more than two PutMs. The
copies in the table below were made on the RTL before the credits
(cc7549f), when the first beat of a burst waited in the send register
and the rule never decided. They have not been made again on the
current RTL.

We ran the bench on the design RTL and on three copies made in the
build folder: the rule replaced by a free slot (``&data_one`` for
``&data_burst`` in ``new_next`` and in the ready case of a new request),
a request crossbar whose data lanes offer a beat only in every other
cycle, and both changes together.

============================  ======  =======  =====  ==========  ===================================
RTL                           rule    refused  taken  most PutMs  other twelve top runs
                              cycles
============================  ======  =======  =====  ==========  ===================================
design RTL (cc7549f)          0       0        0      2           pass, rule cycles 0 in every run
rule removed                  0       0        0      2           pass, rule cycles 0 in every run
lanes pausing                 80      80       0      2           pass, rule cycles in seven runs
lanes pausing, rule removed   40      0        40     3           pass, three PutMs in one data queue
                                                                  in ``random``, ``buffers`` and
                                                                  ``stalls``
============================  ======  =======  =====  ==========  ===================================

The first four columns are those of ``putm_queue``, and ``taken`` counts
the new requests taken where the rule would have refused them. On the
design RTL, ``random``, ``reset_main`` and ``reset_reg`` also gave 0
rule cycles with seeds 2 to 9. With the lanes pausing and the rule
removed, ``putm_queue``, ``random``, ``buffers``, ``stalls`` and
``workload`` pass with seeds 2 to 9, and a probe added to that copy of
the bench found no order queue of the data lanes with more than eight
entries (eight in ``putm_queue``). A slice
accepts a PutM header only into a free table entry, and the entry lives
until after the burst's last beat has arrived, longer than the PutM's
place in the order queue. The order queue is therefore bounded by the
table's eight entries, whatever the data queues hold, and it does not
need the rule either. With the lanes pausing the rule costs rate, since
``table_full_kept_rate_pct`` rises from 0.0 to 25.3 without it.

Running
-------

A single line can be followed with ``+trace=LINE`` (the line address
A[31:5] in hex), which prints every request, response, recall, state
change, write and L2 write of that line, and at the top every header of
the line that a slice accepts and the start of every burst on a slice's
``wdat_``.

``make sim-slice`` and ``make sim-top`` build each bench once with
Verilator and run every test, with the logs in ``build/bench/NAME/``.
The bench's own clock-gate model stands in for the kit's cell, whose
Verilog needs timing checks to drive its delayed pins. The sign-off
bench check uses the same files and test names.

Results
-------

The runs below are ``make sim-top`` on the top RTL of commit bc1ac39
(run R4) and ``make sim-slice`` on the slice RTL, which is unchanged
since 0605c79, with ``LINE_BUFFERS`` = 2, each bench built once with
Verilator. The slice figures are those that the sign-off's bench check
recorded in SO13.

=============================  ==================================  =========================================
run                            result                              figures
=============================  ==================================  =========================================
slice, 13 runs                 pass                                ``slice_grant_cycles`` 7,
                                                                   ``putm_stream_lookups_per_cycle`` 0.498
top ``workload``               pass                                ``lookups_per_kcycle`` 1,876
top ``latency``                pass                                ``grant_cycles`` 13
top ``contended``              pass                                ``contended_grant_cycles`` 118
top ``stalls``                 pass                                ``rsp_hold_kept_rate_pct`` 103.2,
                                                                   ``table_full_kept_rate_pct`` 0.0
top ``putm_queue``             pass                                ``putm_queue_rule_cycles`` 501
eight other top runs           pass
=============================  ==================================  =========================================

The two rates of ``stalls`` are judged by sign-off goals, not by the
run, and the held-slice rate misses its 75 %. ``putm_queue`` runs only
in ``make sim-top``, since it needs the probes.

The ``workload`` window of R4 gave the figures below (mean over the four
cores, each within 0.02 of the mean).

==================================  ======
figure                              value
==================================  ======
``open_requests_per_core``          14.64
``mean_open_cycles``                31.3
``lane_coreN_req``                  0.72
``lane_coreN_rsp``                  0.77
``lane_coreN_ack``                  0.28
==================================  ======

Four cores with 14.64 open requests each over 31.3 cycles give the 1.87
requests per cycle that the counters show. The rate is below the specification's
2,000, which the sign-off goal judges. The slices' lanes and cycle
classes of R4 are in the run records (R4).

In the held-slice case of ``stalls`` the held slice keeps ``req_ready``
low for the whole window, with seven or eight PutMs and four to nine Gets
open on it, and the other three slices drop to no lookups at all. The
request pins of every core stall once one of its header queues holds
its requests for the held slice, so no core sends anything to the other
slices. This matches the rule in Top micro-architecture (section Request
queues) that the pins stop when one header queue is full or a second
PutM meets a full data queue. On a scratch copy of the amended RTL with
header queues of eight and data queues of nine beats the case kept
81.2 %, so the limit can be met. The figures of that paragraph come from
the amended RTL before commit 0605c79 and were not taken again on
32f5fae.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each new check was run on a copy of the RTL with one change, made in the
build folder, and failed as listed.

===========================  =================================================  ========================================
check                        change                                             failure
===========================  =================================================  ========================================
issue order (top)            the header queue's entries 1 and 2 swapped         ``stream``: slice 0 takes PutS id 2 of
                             (``ccu_fifo`` read select, width 31 only)          core 0 before its GetS id 1, also
                                                                                ``latency`` and ``random``
burst data (top)             the PutM data queue's entries 1 and 2 swapped      ``buffers``: data beat 1 of core 0 id 8
                             (``ccu_fifo`` read select, width 65 only)          at slice 0 differs from the core's
data after header (slice)    the slice RTL before the lane rework of 17:44,     4 to 61 early beats in ``sweep``,
                             whose two-beat skid took beats of any burst        ``random``, ``mix`` and ``stale``
headers behind data, A3      ``req_ready`` also low while a ``wdat_`` beat      ``putm``: 5 of 12 requests behind the
                             waits                                              PutMs open after 200 cycles
lookup slots, A3             no lookup starts while a PutM beat is written      ``putm``: 0.401 lookups per cycle
stale PutM, A4               a stale PutM never frees its buffer                ``stale``: traffic open after 3,000
                                                                                cycles
latency behind a PutM, A5    a new header starts a lookup only with an empty    ``latency``: fill behind a PutM granted
                             table                                              after 8 cycles (the eight idle phases
                                                                                still pass)
response lane, A6            Get credits raised from two to four                ``rsp_hold``: other cores fall to 0
                                                                                completions per cycle
response lane, A6            the top RTL of 18:05, before the Get credits       ``rsp_hold``: every core falls to 0
data queues reached (top)    bench copy whose ``putm_queue`` plans PutS in      ``putm_queue``, cycle 1503: no data
                             place of its PutMs, which the cores skip           queue held beats of two PutMs
data queue numbering (top)   bench copy that drops every push into data queue   ``putm_queue``, cycle 428: core 0 data
                             0 from its numbering                               queue 0 pops a beat it does not hold
===========================  =================================================  ========================================

The two data queue rows changed a copy of the bench, not of the RTL.

The checks added for the sign-off mutants were run on the sign-off build
(without ``CCU_PROBES``) of an RTL copy carrying the mutant, made by hand
in the build folder and limited to the named instance.

===========================  =================================================  ========================================
check                        mutant (top list)                                  failure
===========================  =================================================  ========================================
correction of every bit      7: ``u_slice1`` way 0 decoder leaves data bit 5    ``ecc``: core 1 invalidated on 0002681
                             uncorrected                                        in state 0 without a GetS or PutS open
                             7, data bit 24 (transient state) instead           ``ecc``: traffic still open after 3,000
                                                                                cycles
reset in test mode           23: ``u_main_reset_in_reg`` passes a constant 1    ``reset_main``: cfg_ack high while
                             in test mode                                       rst_main_n is asserted
fill behind a PutS           30: ``w_write`` of ``u_slice0`` set by every       ``latency``: fill 5 cycles behind a
                             lookup                                             PutS that writes nothing for core 1 on
                                                                                slice 0 granted after 14 cycles
fill behind a PutS           32: every lookup of ``u_slice1`` writes a          ``latency``: the same on slice 1. Also
                             correction to way 1                                ``ecc``: ECC_CORR of slice 1 reads 0x65
                                                                                for 0x85, because armed injections
                                                                                land on those writes
put acknowledges in order    the age test of ``u_slice2`` stuck at 1, so the    ``stream``: slice 2, put acknowledge 1
                             lowest ready entry goes first                      of core 0 is for 000f19e, expected
                                                                                000f196
put acknowledges in order    33 with entry 3 or 7: the oldest ready entry       ``stream``: acknowledge to core 1 with
                             never selected when it is that one                 no open request (``workload`` fails
                                                                                as well)
acknowledge rotation         94: core 2's acknowledge arbiter never moves       ``review``: core 2 takes two
                             its priority                                       acknowledges of slice 2 in a row while
                                                                                slice 3 has one waiting
===========================  =================================================  ========================================

``rsp_hold`` also passed on a scratch copy whose core port has an
80-beat response queue, at 106.8 %.

Mutant check
~~~~~~~~~~~~

We ran the sign-off bench and mutant checks (``signoff run ... --only
bench,mutants``) on the RTL of the bench results above with the checks of
the previous section in place. Both benches pass at both levels, the top
in 37 s and the slice in 16 s, and the longest top run (``ecc``) takes
358 us of simulated time, 4 to 5 s of wall time.

==========  =========  ===================  ===================  =====
level       draw       before               after                limit
==========  =========  ===================  ===================  =====
top         all        25 of 30, 83.3 %     29 of 30, 96.7 %     85 %
top         control    14 of 20, 70.0 %     15 of 20, 75.0 %     70 %
slice       all        28 of 30, 93.3 %     28 of 30, 93.3 %     85 %
slice       control    19 of 20, 95.0 %     19 of 20, 95.0 %     70 %
==========  =========  ===================  ===================  =====

The new checks catch top mutants 7 (``ecc``), 23 (``reset_main``), 30 and
32 (``latency``) and 94 (``review``). The slice bench is unchanged.

The draw changes with the code. On the top RTL of commit 8e4ff09 (run
R3) the top's check caught 29 of 30 mutants and 15 of 20 control
mutants against the limit of 70 % (``signoff run signoff/ccu_top.toml
--only mutants``, 746 s on four threads), once the ``reset_main`` run
cut a register read with the main reset at every cycle of the access.
The survivors are listed below with that draw's numbers.

What is not covered
-------------------

* These survivors of the sign-off mutant check cannot be caught from the
  pins with checks that the specification allows.

  ============  ===========================================================
  mutant        reason
  ============  ===========================================================
  top 29        The register reset's state in ``clk_main`` follows the
                pin at once instead of two edges later, which moves only
                the cycle in which the main side drops a cut access, and
                the interface leaves that open. It is a structural fault,
                a raw reset reaching logic past its synchronizer, which
                the sign-off's reset crossing entry forbids. No layout
                of this mutant was made to try it.
  top 90        The reply arbiter of slice 2 keeps no burst lock and no
                rotation, so the lowest core with a reply wins. The slice
                names a reply's entry by its tag and counts its beats
                there, so interleaved replies are taken correctly, and the
                bench checks no rotation on the reply lanes. Gaps between
                reply beats in ``random`` did not catch it.
  top 92        The flag is raised only in the sleeping lookup of a PutM
                whose line is in a transaction. We have found no effect at
                the pins and have no test for it.
  top 96        A start while busy reloads the held fields with the
                same frozen values and marks the access as kept. It
                differs only where a register reset withdraws a request
                and a new one arrives before the cut access ends, which
                the clock rates rule out (Top-level micro-architecture,
                Decisions).
  top 100       A recall for a core whose one-message queue is full and
                popped in the same cycle waits one cycle in the capture
                register. Nothing is lost, and the recall lane has no rate
                of its own in the specification.
  top 108       ``r_valid`` loads the stage-I start, which is low through
                the sweep, so the first edge of the reset clears it.
  slice 11      The inverted clock pin of one line buffer's beat-0 clock
                gate stores the same value, because the buffer's write
                data and enables come from registers and a beat is read
                only once the whole line has landed.
  slice 26      The read-mod flag of a GetM that recalls an owner is used
                only with an L2 read, which that case never sends.
  slice 108     ``prefer_fwd`` only decides whether a fill or a forward for
                another request leaves first, an order that the interface
                leaves free.
  ============  ===========================================================

* The bench cannot choose the way in which a line is placed. The ECC
  tests arm one way at a time and fill an empty set until the armed
  write lands. The bit sweep injects each bit once per way and slice,
  into an entry in S with one sharer, so a fault that shows only in
  other states goes unseen.
* The ECC syndrome is checked only for being nonzero, since the
  codeword layout is not part of the interface.
* A register access cut by ``rst_reg_n`` is checked to be done at most
  once only through a write whose second copy would be invisible, so a
  doubled write goes unseen.
* The oldest-first rule of the pending table is checked only with PutS
  of uncached lines, and the crossbar rotation only on the acknowledge
  lanes. The header, reply, response and recall lane arbiters are
  bounded only by the contended grant limit.
* The read-slot rule is checked at the top for a fill behind a PutS of
  an uncached line, at offsets 2 to 9. Other lookups that write nothing
  (a poisoned miss, a sleeping lookup) are not tried.
* The test-mode resets run without traffic, since the directory macros
  are disabled in test mode.
* Scan shift, four-state behaviour and gate-level timing are outside
  these benches.
* The slice bench uses only home slice 0, and the top bench's tags are
  checked against the home slice but the index is only echoed.
* Stale PutS from a core that never held the line are sent only in the
  throughput tests, the ``putm`` run and the top ``stream`` and
  ``review`` runs.
* The slice bench sends bursts only in the order of their headers, the
  order that the top uses. A sender that put one core's burst ahead of an
  earlier header of another core is allowed by the interface but is
  never tried, because the slice could then wait on a burst whose header
  it cannot accept.
* The slice cycle classes, the slice lane figures, the issue order check,
  the ``req_ready`` share of ``table_full`` and the ``putm_queue``
  figures and checks come from internal signals. They are built only with ``CCU_PROBES``, so the sign-off bench
  and its mutant check do not have them, a renamed signal stops
  ``make sim-top`` from building, and they cannot be bound into a slice
  netlist.
* ``table_full`` fills the held slice's table only with the two PutMs per
  core that it adds to the mix, and ``rsp_hold`` judges completions per
  core, not each lane. Neither case varies which slice or core is held
  beyond its two rounds.
* The rate of ``workload`` is printed but not judged by the bench.
* The one-burst rule of the core ports decides in seven runs since the
  lanes take beats on credits, but no run has been made on a copy
  without the rule at that RTL, so whether any run tells the two apart
  is not known (One-burst rule).

Scan shift and four-state checks
--------------------------------

Two short simulations of our own sit beside the benches. The scan shift
check runs on the gate-level netlist of each level, and the four-state
check on the RTL and on the netlists.

Scan shift
~~~~~~~~~~

``scripts/scan_shift.py`` first traces every chain in the netlist from
``scan_in[c]`` to ``scan_out[c]``, through buffers and inverters and, at
the top, through the slice instances, whose netlist is linked in for all
four. A chain that stops, branches, loops or reaches another scan output
fails without simulation. At the top, chain 4n + c must carry chain c of
slice n, and every slice chain must reach exactly one top port pair
(Poplar-CCU interface, section Top ports).

The bench ``tb/ccu_scan_tb.sv`` then shifts all chains at once under
Verilator in mode ``shift``: ``scan_en`` and ``test_mode`` high, both
resets released, every other input low and both clocks at 40 ns. Yosys
writes the cell models from the kit's Liberty. The clock gate is the
bench's own latch model and the SRAM is the kit's behavioural model.
Each chain of length L is first filled with 0011, so every flop holds
both values and makes every transition, and then gets zeros with a
single one. From shift L to shift 2L + 64, ``scan_out`` must equal the
bit shifted in L shifts earlier. The single one sits at a different
place in each chain, so a chain one flop longer or shorter than traced,
or two crossed chains, fail.

Four-state reset
~~~~~~~~~~~~~~~~

``tb/ccu_slice_reset_x_tb.sv`` and ``tb/ccu_top_reset_x_tb.sv`` run under
Icarus (``iverilog -g2012``) with the SRAM model and the bench's clock
gate. Each runs twice, with every ready input high and with every one
low.

* Every input except the clocks starts unknown, and the resets fall from
  unknown to low at 1 ns.
* Two ``clk_main`` cycles later every valid input and ``cfg_req`` go low,
  every ready input goes to the run's level, and ``scan_en`` and
  ``test_mode`` go low. Data, ids, addresses and ``scan_in`` stay
  unknown.
* ``rst_main_n`` is released eight cycles later. At the top ``rst_reg_n``
  follows four ``clk_reg`` cycles after it.
* The run ends 64 cycles after every slice has raised ``req_ready`` at
  the end of its directory sweep, and fails if the sweep takes more than
  400 cycles.

Every control output is sampled on both edges of each clock from the
first edge on, in reset as well as after it, and must be 0 or 1. The
bench prints a line for every output that was ever unknown, then its
verdict.

=========  ==================================================================
level      control outputs
=========  ==================================================================
slice      ``req_ready``, ``wdat_ready``, ``rpl_ready``, ``rsp_valid``,
           ``rsp_ack_valid``, ``rcl_valid``, ``l2_req_valid``,
           ``l2_rsp_ready``, ``csr_done``, ``csr_alarm``
top        ``coreN_req_ready``, ``coreN_rsp_valid``, ``coreN_rsp_ack_valid``,
           ``coreN_rcl_valid``, ``coreN_rpl_ready``, ``l2bB_req_valid``,
           ``l2bB_rsp_ready``, ``cfg_ack``, ``cfg_alarm``
=========  ==================================================================

The same benches also run on the netlists with the kit's cell models.
Icarus then needs ``-gspecify``, because the models drive their delayed
pins from their timing checks, and every flop and SRAM word starts
unknown.

Reset-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Each reset of the top can be asserted alone, and asynchronously, so a
register of one reset domain must not sample logic that the other
domain's reset clears in the middle of a cycle. Zero-delay simulation
cannot show such a crossing, and the sign-off's crossing check judges
clock crossings only. ``scripts/reset_crossings.py`` finds them in the
top RTL:

* Yosys elaborates ``ccu_top`` flat in functional mode (``test_mode``
  and ``scan_en`` tied low), with the slices and the kit's clock gate as
  black boxes. Every flop and latch, every clock gate and every slice
  output is a register. A slice output is cleared by whatever reaches
  its ``rst_main_n`` pin.
* The clear set of a register is the set of reset pins that reach its
  asynchronous reset through logic or through another register's
  asynchronous reset. A reset pin that reaches a D input does not count,
  since that register changes on its clock edge only.
* A register is controlled by its clear set. One without a reset is
  controlled by its clock's own reset (``rst_main_n`` for ``clk_main``,
  ``rst_reg_n`` for ``clk_reg``), unless the table
  ``scripts/reset_crossings_ccu_top.tsv`` lists it as kept through that
  reset (the register port's done level and synchronizers in
  ``clk_main``, and the read data).
* A register samples the logic cone of its D and enable inputs and of
  the enable of every clock gate on its clock. A source in that cone
  whose clear set is not inside the register's control is a crossing,
  unless the register is the first stage of a synchronizer.
* A crossing that the table qualifies, with its reason, is printed and
  passes. Any other crossing, a table entry that matches nothing, an
  unknown cell or a tool error fails the check.

On the RTL of the previous register port (commit 68d5b9a) the check
fails on 17 crossings: the register file's state and held fields
sampling the request synchronizer and done level that ``rst_reg_n``
cleared, and the done level sampling the register file's state and the
slices' ``csr_done``, which ``rst_main_n`` clears. On the present RTL it
finds 1,714 registers and 17 crossings, all of them into the register
file's read data. The table qualifies them: the read data's load enable
is high only with the ``stepping`` or ``issued`` flag set, both cleared
to 0 by the main reset, and a reset before the load keeps the finish
from the done level (Top-level micro-architecture, Resets).

The check does not judge whether an enable can rise while a reset is
asserted; that rests on the table's reasons and on the bench below.

Main reset with skew at assertion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An asynchronous reset reaches its flip-flops at different times, and
nothing bounds that skew at assertion. ``tb/ccu_reg_reset_skew_tb.sv``
(``make reset-skew``, Icarus) holds the register port and register file
with the top's four reset synchronizers and one register per slice. In
each trial the main reset reaches one chosen flip-flop of the register
file (``busy``, ``kept``, ``finished``, ``issued``, ``awaited``,
``stepping``, the upper half of ``SCRATCH``, or ``busy`` and that half
together) 100 ps after the others. A read of ``SCRATCH`` or of a slice
register holding 0xA5A55A5A is in flight, and ``rst_main_n`` is asserted
50 ps before the ``clk_main`` edge E+k, where E loads the read data and
k runs from 0 to 6, past the fall of ``busy``. Each trial checks:

* from an assertion after E to the release, the read data register
  keeps its value, so its load enable did not rise;
* a read whose finish was taken by the finish synchronizer before the
  assertion (k of 3 or more) returns 0xA5A55A5A;
* every read returns the value from before the reset or after it (0).

The present RTL passes all 126 trials. ``make reset-skew-bad`` builds a
copy of the register file whose local load enable is formed from
``busy`` and the inverted ``finished`` and ``issued`` again
(``tests/cases/reg_reset_skew_bad.sed``). The bench fails 16 trials on
it: with ``busy`` late, a ``SCRATCH`` read reloads 0x00000000 in the
reset at k from 1 to 5, and with ``busy`` and the upper half late it
reloads 0xA5A50000, a value ``SCRATCH`` never held; from k = 3 on, the
read returns that value. The bench models a late arrival at the listed
flip-flops only, in zero-delay simulation of the RTL, and a clock gate
whose latch closes on a moving enable only as the model's latch does.

Commands
~~~~~~~~

``SLICE_NETLIST`` and ``TOP_NETLIST`` default to the routed netlists
``build/ccu_slice/6_final.v`` and ``build/ccu_top/6_final.v``. Another
stage is named by its database with ``.netlist.v`` in place of ``.odb``
(for example ``build/ccu_slice/5_place.netlist.v``), and make writes that
netlist without fill cells. The logs are kept in
``build/checks/scan_shift/``, ``build/checks/reset_x/`` and
``build/checks/reset_skew/``.

================================  ===============================================
command                           what it does
================================  ===============================================
``make scan-shift-ccu_slice``     trace and shift every chain of the slice
``make scan-shift-ccu_top``       the same on the top with the slice linked in
``make scan-shift-bad``           a slice copy whose chain 1 loses one scan
                                  input and chain 2 one scan enable must fail
                                  on those two chains alone
``make scan-shift-bad-top``       a top copy in which chains 1 and 2 of
                                  ``u_slice1`` trade top port pairs and
                                  ``scan_in[0]`` of ``u_slice2`` is tied low must
                                  fail on top chains 5, 6 and 8 alone and name
                                  chain 0 of ``u_slice2``
``make reset-x-ccu_slice``        four-state check of the slice RTL
``make reset-x-ccu_top``          four-state check of the top RTL
``make reset-x-gate-ccu_slice``   four-state check of the slice netlist
``make reset-x-gate-ccu_top``     four-state check of the top netlist
``make reset-x-bad``              a slice RTL copy whose L2 request egress has no
                                  reset must fail at both levels and name
                                  ``l2_req_valid`` (``l2b0_req_valid`` to
                                  ``l2b3_req_valid`` at the top) alone
``make reset-crossings-ccu_top``  reset-domain crossing check of the top RTL
``make reset-crossings-bad``      a top RTL copy whose register reset state in
                                  ``clk_main`` is asserted asynchronously again
                                  must fail and name crossings from that state
``make reset-skew``               the register port and file under a main reset
                                  with skew at assertion
``make reset-skew-bad``           a register file copy with the former load
                                  enable must fail and name a change of the
                                  read data in the reset
================================  ===============================================

Check results
~~~~~~~~~~~~~

The first netlist runs used the placed slice of run P5 and the placed
top of run T9 (top RTL of db71d4f, slice views of P5), both without a
clock tree, and the RTL runs the RTL of commit 90363be. The checks were
run again on the final netlists of slice F5 and top TF4, with the
results in the run records (every chain and both four-state runs pass:
chains of 825 to 826 flops in the slice, 1,661 to 1,662 and 91 at the
top).

==========================  ========  ================================================  ==========
check                       input     result                                            time
==========================  ========  ================================================  ==========
scan shift, slice           P5        4 of 4 chains pass, 831, 832, 831 and 832 flops   30 to 36 s
scan shift, top             T9, P5    21 of 21 pass. Chains 0 to 15 carry the slice     2 to 3 min
                                      chains in order, chains 16 to 19 hold 1,648,
                                      1,648, 1,648 and 1,647 flops and chain 20 the
                                      91 ``clk_reg`` flops
``scan-shift-bad``          P5        chain 1 stops after flop 416, chain 2 has 578     34 s
                                      mismatches from shift 831, chains 0 and 3 pass
``scan-shift-bad-top``      T9, P5    chains 5 and 6 carry the wrong slice chain,       2 to 3 min
                                      chain 8 stops at its input, chain 0 of
                                      ``u_slice2`` is on no top chain, 18 pass
four-state, slice           RTL       pass at both ready levels, ``req_ready`` 260      under 1 s
                                      cycles after the release
four-state, top             RTL       pass at both ready levels, every slice ready      2 s
                                      260 cycles after the release
four-state, slice           P5        pass at both ready levels, 258 cycles             30 s
four-state, top             T9, P5    pass at both ready levels, 260 cycles             3 min
``reset-x-bad``             RTL       ``l2_req_valid`` unknown from the first edge,     4 s
                                      ``l2bB_req_valid`` from 105 ns, after the main
                                      domain leaves reset, nothing else
==========================  ========  ================================================  ==========

On the amended RTL of the bench results above, both four-state RTL runs
pass at both ready levels, with ``req_ready`` up 260 cycles after the
release in the slice and 262 at the top, and ``reset-x-bad`` still
names ``l2_req_valid`` and ``l2b0_req_valid`` to ``l2b3_req_valid``
alone. The scan shift check has not run on the amended design.

Most of the scan time is the Verilator build (28 to 33 s for the slice,
126 to 174 s for the top, on a shared machine). The shift itself takes
under a second. The netlist form of the four-state check was also seen
to fail once, on a copy of the P5 netlist whose ``l2_req_valid`` flop had
its reset pin tied high (``l2_req_valid`` unknown on five edges in
reset).

What these checks leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Shift only. No capture cycle and no test pattern is simulated, so the
  functional inputs of the scan flops are seen only where a flop lost
  its scan enable.
* The cell models have no delays. Setup and hold in shift are left to
  sign-off timing in mode ``shift``.
* Two flops that trade places within one chain still shift correctly,
  and the order is not compared with the flow's chain listing.
* Verilator is two-state, so the shift check cannot see an unknown on
  ``scan_out``. ``scan_en`` and ``test_mode`` are constants in that
  bench, so the logic that they switch off is not simulated at all.
* The rule that top chain 4n + c carries chain c of slice n finds the
  slices by their instance names ``u_slice0`` to ``u_slice3``.
* Only control outputs are judged. Data, ids and ``cfg_rdata`` may be
  unknown.
* Four-state RTL simulation is optimistic, because an unknown condition
  takes the ``else`` branch, so the netlist runs are the stronger check.
  A zero-delay netlist can race behind its clock gates, since the kit's
  flops have no clock-to-output delay there. The netlist runs judge only
  whether the outputs are known.
* No traffic is sent, and at the top the main domain always leaves reset
  first. Resets in traffic are the top bench's ``reset_main`` and
  ``reset_reg`` runs.
* The runs above predate the clock tree. Neither check has run on a
  routed netlist.
* The reset-domain crossing check reads the RTL, not the netlist, and
  treats the slices as registers at their outputs. It does not look
  inside a slice, whose single reset reaches every register. A qualified
  crossing rests on its written reason, which the check cannot prove.
  Wide arithmetic and compare cells are traced as whole words, so a
  cone can hold bits that do not reach the register.

Floorplan and clock checks
--------------------------

Two scripts hold the top and the clock trees to the targets that the
sign-off command does not measure. The slice's own floorplan and scan
targets are checked by ``make check-floorplan-ccu_slice``.

Top floorplan
~~~~~~~~~~~~~

``scripts/check_floorplan_top.tcl`` reads the top's settings and one top
database, and prints a PASS or FAIL line with its figure for every item.
It exits non-zero on any FAIL and on a settings file or database that
cannot be read.

=============  ==============================================================
group          items
=============  ==============================================================
settings       ``max_routing_layer`` is TopMetal1, ``channel_limit`` at most
               50 um
slices         ``u_slice0`` to ``u_slice3`` of ``ccu_slice`` and no other
               macro, each placed, fixed and inside the core, in a 2x2
               array with ``u_slice0`` north-west and ``u_slice2``
               south-west in R0, ``u_slice1`` north-east and ``u_slice3``
               south-east in MY
pin edges      every signal pin of a slice on its edge at the spine (east
               for R0, west for MY)
channels       the channel between the rows at most 50 um, measured west
               and east of the spine. The spine width is printed, not judged
ports          every signal port placed and in one group. ``core*`` on the
               north edge and ``l2b*`` on the south edge, both within the
               spine. ``cfg_*``, ``clk_reg``, ``rst_reg_n``, ``scan_en``,
               ``test_mode``, ``scan_in`` and ``scan_out`` on the west edge,
               with their centres within the channel. ``clk_main`` and
               ``rst_main_n`` on the north edge
layers         the database's routing layer limit is TopMetal1, no signal
               wire above TopMetal1, nothing but VDD and VSS on TopMetal2
power          VDD and VSS ports, and every TopMetal2 strap of each spans
               the die from the west to the east edge with a supply pin at
               both ends
scan           the top RTL binds slice n to top chains 4n to 4n+3, and
               each of those port pairs reaches its slice pins through
               buffers alone. Chains 16 to 20 are traced from ``scan_out``
               back to ``scan_in`` through Q and SCD, every flop's clock is
               traced through buffers and clock gates to its port
               (``clk_main`` for 16 to 19, ``clk_reg`` for 20), no chain
               ends on a flop named ``*stage1*``, and every top scan flop is
               on one of them
utilization    cell area with its centre in the spine over the spine's area
               (core height), printed, not judged
=============  ==============================================================

``make check-floorplan-ccu_top`` runs it on the latest stage in
``build/ccu_top/`` (``ODB=`` names another database).
``make check-floorplan-top-bad`` breaks a copy of that database with
``tests/cases/floorplan_top_bad.tcl``, gives the check a copy of the top
RTL edited by ``floorplan_top_bad.sed`` and the settings in
``floorplan_top_bad_settings.tcl``, and requires exactly 23 named misses.
The copy has ``u_slice1`` in R0, the south row 30.86 um lower (channels
of 80 um, slices outside the core), four ports moved and one unplaced,
a signal wire and a signal strap on TopMetal2, no VSS pin on the east
edge, two slice chains crossed, a ``clk_reg`` flop on chain 17, chain 18
cut and chain 20 ending on a flop named ``stage1``. A missing database
must fail as well.

On the placed top of run T9 every one of the 65 items passes:

* channels 49.14 um west and east of the spine, spine 550.08 um
* 1,148 core ports, 644 L2 ports and 130 west ports on their edges, and
  ``clk_main`` on the spine's centre line
* 43 TopMetal2 straps each of VDD and VSS, all fed at both ends
* chains 16 to 19 of 1,648, 1,648, 1,648 and 1,647 flops on
  ``clk_main``, chain 20 of 91 flops on ``clk_reg``
* spine utilization 50.8 % (725,613 um2 of cells in 1,428,481 um2)

The bad case gave its 23 misses and no other. Each run takes 5 to 6 s.
The check also passes on a trial clock tree of the same placement.

Clock report
~~~~~~~~~~~~

``scripts/clock_report.tcl`` loads one corner per session, slow or fast,
with the SDC of mode ``func`` and propagated clocks. It reads the routed
database ``build/DESIGN/6_final.odb`` with the SPEF of the corner beside
it (``ODB=`` and ``SPEF_DIR=`` name others). A database before routing is
accepted only with ``PRE_ROUTE=1``, and is then timed with placement
parasitics, which the report states. For every clock it prints:

* the insertion delay at every flip-flop's clock pin as minimum, mean,
  maximum and spread, with the number of buffers between pin and port
* the arrival at every macro clock pin (SRAM ``A_CLK`` in the slice,
  ``clk_main`` of each slice in the top)
* the skew on real paths, capture minus launch, over the worst setup
  path of every flip-flop endpoint whose launching flip-flop is on the
  same clock
* at the top, each slice's pin arrival plus the middle of the min and
  max clock tree path arcs of its timing view, against the mean of the
  top's own ``clk_main`` flip-flops
* at the top, under PORT REGISTERS, the registers on both sides of every
  slice pin, found through the timing graph and grouped by instance and
  lane (``req_``, ``wdat_``, ``rpl_``, ``rsp_`` and the rest), with their
  arrival and the skew of each side against the other

Delays are nominal, midway between the early and late arrival of the
rising edge, so the 5 % derates cancel. This is the mean arrival that the
port budgets count from. Clock gates are left out of the register set.
``report_clock_skew`` pairs a flip-flop with a clock gate's clock pin,
which sees the clock ahead of its gated branch, and so reads far too
high: on the slice below it gives 1.52 ns where the flip-flops spread by
0.21 ns.

The report fails on a missing file, a clock that reaches no flip-flop, a
flip-flop with no clock buffer between it and its port, a clock tree
driver that the SPEF does not annotate, and at the top a slice view
without clock tree arcs. ``make clock-report-ccu_slice`` and
``make clock-report-ccu_top`` run both corners and fail if either fails.
``make clock-report-bad`` requires a failure on the placed slice, which
has no tree, and on a copy of it that is taken as routed and has no SPEF.

The first figures below came from the slice's clock tree stage at
commit 424103d, before routing, so they rest on placement parasitics and
are estimates. Each corner takes about 15 s for the slice and 40 s for
the top. The figures of routed databases are given with their runs in
the run records, and the port register table of the top in the
integration notes.

==============================  ============================  ============================
slice, ``clk_main``             slow                          fast
==============================  ============================  ============================
flip-flops                      3,299, 10 to 13 buffers deep  3,299
insertion min / mean / max      1.706 / 1.848 / 1.913 ns      0.792 / 0.858 / 0.920 ns
spread                          0.207 ns                      0.128 ns
SRAM ``A_CLK``                  1.847 to 1.945 ns             0.845 to 0.871 ns
skew on 5,819 / 5,814 paths     -0.138 to +0.158 ns           -0.074 to +0.073 ns
==============================  ============================  ============================

Both bad cases fail as required, with ``clk_main has no clock tree at
3299 of 3299 registers`` and ``missing file .../ccu_slice_slow.spef``.
``make clock-report-top-bad`` requires the top report to fail with
exactly two lines on a broken copy of the top
(``tests/cases/clock_report_top_bad.tcl``), in which the nets behind
``u_slice2``'s ``rsp_`` outputs have no load and ``u_slice3`` is not a
slice instance.

What these checks leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The pin order along each edge, the pin layers and the spacing of the
  top's ports are not checked, only the edge and its stretch.
* The floorplan check does not judge the spine utilization or the edge
  strips, and it reads the channel from the slices' boxes, not from any
  blockage.
* The scan trace follows buffers, delay cells and inverters only, and
  the slice chains are checked at their ports, not inside the slices.
* The clock report judges no limit on skew or insertion delay. Skew on
  paths comes from the worst setup path of each endpoint alone, and
  paths to or from macros are left out of it.
* The port register section covers ``clk_main`` only, and counts no
  clock gate among the port registers.
* A slice view written by the top flow's view script from the same
  slice database gives clock tree path arcs of 1.291 ns (min) and
  1.563 ns (max) at the slow corner. OpenSTA's early and late arrivals at
  the slice's flip-flops under the view's own constraints are 1.598 and
  2.037 ns, 0.3 and 0.5 ns later. The cause is not known yet, and the
  top's balance against the slices is only as good as those arcs.
