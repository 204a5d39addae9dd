Poplar-CCU design review
========================

The plan was reviewed against the requirements before design work. The
first review worked in three parts, covering ordinary operation (O),
limits, errors and mode changes (E) and budgets (B). The PutM deadlock
turned up in two parts and is kept once, as O3. A second review of the
plan added five cases, S1 to S5. Three more cases were found during
design, D1 by the message model, D2 by the top bench and D3 by the
slice's global route. The throughput amendment after the first full
pass was reviewed in turn, which gave A1 to A6. Each case held
for the design as then written, and each fix is now in Poplar-CCU plan
or Poplar-CCU interface.

The last two columns name the checks that cover each case and their
state. Bench runs are named by bench and ``+test`` name (Verification,
Slice runs and Top runs). Model runs are the variants of the message and
pipeline models with the fix removed, each of which must stop on the
error given (Protocol models, Runs). Every model run behaves as
expected. Every bench run on the RTL passes. Two rates are judged by
sign-off goals and miss them: ``workload`` stays below 2,000 lookups per
1,000 cycles, and the held-slice case of ``stalls`` keeps none of the
other slices' rate against 75 % (A2); the README (Status) gives both
figures and their runs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 28 24 10

   * - id
     - failing case
     - fix
     - covered by
     - state
   * - O1
     - With reads allowed in any cycle without a due write, an entry that
       becomes ready on the write parity reads there and moves its
       write to the other parity. A full table then reads every third
       cycle, 1.33 lookups per cycle for the die.
     - A lookup starts only when no lookup is in stage R, X or W. With
       the pipeline empty it starts at once.
     - ``pipeline-o1`` (read slot lost), ``pipeline-port`` (read and
       write share the SRAM port), slice ``bypass``, top ``random`` and
       ``stream``
     - passing
   * - O2
     - The L2 write acknowledge arrives while the response port is held
       by another burst. A new recall reply takes the buffer, and the
       forward sends a line made of two lines.
     - A buffer is freed only after both the L2 acknowledge and the last
       forward beat.
     - ``message-o2`` (forwarded line not yet held by L2), slice
       ``handover``, top ``review``
     - passing
   * - O3
     - With two buffers, two GetMs wait for buffers, two PutMs for their
       lines take the freed buffers behind them, and no writeback can
       start again.
     - A PutM burst takes a buffer only while more than one is free. The
       amendment adds the exception of rule A (A4 row, Poplar-CCU
       interface, Flow control).
     - ``message-o3`` (liveness), slice ``buffers``, top ``buffers``
     - passing
   * - O4
     - Core 0 answers a recall to S from its writeback buffer. The
       directory records S at cores 0 and 1, drops the stale PutM, and
       later grants core 0 M without data for a line it no longer holds.
     - A reply from the writeback buffer is marked, and the home records
       no copy for it. A dataless grant goes only to a listed holder.
     - ``message-o4`` (unexpected invalidation), slice ``buffers``, top
       ``review``
     - passing
   * - O5
     - A PutM's entry is freed at stage X while its write beats queue.
       A GetS to the line misses, and its L2 read reaches the in-order
       bank first and returns old data.
     - The line stays pending until the bank has taken the last write
       beat.
     - ``message-o5`` (L2 read overtakes a writeback), slice
       ``handover``, top ``buffers``
     - passing
   * - E1
     - A completion toggle reset on one side of the register crossing
       gives a false ``cfg_ack`` or a lag of one access, and a cut write
       is done twice.
     - Inputs registered in ``clk_reg``, a level handshake in both
       directions, each domain's reset state crossed, ``cfg_ack`` low
       while either is in reset. The outcome of a cut access is
       specified.
     - top ``reset_main``, ``reset_reg``, ``regs``
     - passing, but a write doubled by ``rst_reg_n`` would go unseen
   * - E2
     - After power-up random SRAM words decode as double errors in
       about 93 % of sets, transient states survive a reset in
       mid-traffic, and scan shift writes random words.
     - A sweep writes the Invalid word to all 1,024 entries with
       ``req_ready`` low. ``A_MEN`` is off in test mode. Cores and L2
       banks are reset with the main domain.
     - slice ``sweep``, top ``reset_main``
     - passing on RTL, gate-level runs not yet made
   * - E3
     - Only one way was written per slot, so a single-bit error in a way
       that the lookup does not change could not be repaired, and
       injection could not show a data-bit repair.
     - Every corrected way is written back in the same slot, each upset
       is counted once, and injection can flip any of the 32 bits.
     - ``pipeline-count`` (one upset counted twice), slice ``ecc``, top
       ``ecc``
     - passing
   * - E4
     - Treating a double-bit error as a miss grants M while the real
       owner still holds M. Holding the request instead fills the
       table.
     - The way is marked poisoned with the unused state code and is
       never a victim. A request that misses the good ways of that set
       gets the error response. ``cfg_alarm`` is raised.
     - ``message-e4`` (single writer, multiple readers), slice ``ecc``
       and ``evict``, top ``ecc``
     - passing
   * - B1
     - A read-address register beside the SRAMs adds a cycle, so a fill
       grant takes 8 cycles at the slice and 14 at the top.
     - The read address goes straight from stage I through the
       read/write multiplexer. Only write data, write address and
       ``A_WEN`` are registered beside the SRAMs.
     - slice ``latency`` (``slice_grant_cycles`` 7), top ``latency``
       (``grant_cycles`` 13)
     - passing
   * - B2
     - With one lookup per request, fills and victims, each core's
       response channel needs 1.25 beats per cycle, which caps the die
       at 1.6 lookups per cycle.
     - A workload mix with beat and outstanding-request budgets, later
       replaced by the balanced mix of S3.
     - top ``workload`` (``lookups_per_kcycle``)
     - failing, 824 against 2,000, open
   * - B3
     - The spine budget undercounted pins. 1,196 core pins and about 936
       signals across the middle meet about 1,150 usable tracks in a
       400 um spine.
     - Spine about 550 um, pins recounted, and the reply carries a table
       index instead of an address.
     - global route of the top after its clock tree
     - global route of the top with no overflow at a 650.40 um spine
       (runs TG2, TG3), on the views of a placed slice, so an estimate. The route on
       the routed slice's views has not run.
   * - B4
     - The 60 um SRAM pin channels hold 46 % cells and about 150 wires.
       40 um channels have failed global route in this kit.
     - 80 um channels with partial placement blockages. ``A_BM`` is
       tied high.
     - global route of the slice, with no overflow in the channels
     - replaced by D3, see there
   * - B5
     - A lone request behind an earlier lookup waits for the read slot
       and takes 8 cycles.
     - An uncontended request is defined as one whose slice has no
       lookup in flight and no write pending.
     - slice ``latency`` over eight arrival phases
     - passing
   * - S1
     - Core 0's GetS grant waits in its response lane. Core 1's GetM
       sends an invalidation on the idle recall lane, which arrives
       first. Core 0 acknowledges, then installs the late grant and
       keeps stale data in S.
     - Core rule. A core holds an invalidation while its GetS for the
       line is open, and a recall while its GetM is open, until the
       grant. A core waiting for an upgrade acknowledges at once.
     - ``message-invalidate`` (single writer, multiple readers), slice
       ``handover``, top ``review``
     - passing
   * - S2
     - Lookup B reads a set before lookup A's write lands. Stage C
       corrects an old upset in way 0, the bypass then supplies A's
       update, and B writes the old corrected word back over it.
     - In stage C, no correction write or count for a way that the
       bypass replaced.
     - ``pipeline-correction`` (lookup misses its set's last update),
       slice ``ecc``, top ``ecc``
     - passing
   * - S3
     - The four-lookup mix adds one line to the L1 and removes two, and a
       balanced mix on one response channel needs 1.1 beats per cycle.
     - The balanced five-lookup mix, with put acknowledgements and
       dataless grants on the narrow ``rsp_ack`` lane. The mix then
       needs 0.8 beats per cycle each way.
     - top ``workload`` (``lookups_per_kcycle`` and the beat use of each
       lane)
     - lanes covered, rate failing at 824 against 2,000, open
   * - S4
     - A PutM into a poisoned set gets the error response, and the core
       waits for a put acknowledge that never comes.
     - The error response ends the PutM. The core frees its writeback
       buffer and reports possible data loss. A PutS always gets the put
       acknowledge.
     - ``message-put-error`` (error response leaves the PutM open),
       slice ``ecc``, top ``ecc``
     - passing
   * - S5
     - ``cfg_alarm`` is set in ``clk_main`` and leaves on the ``clk_reg``
       port with no synchronizer.
     - The slice alarms are combined in one ``clk_main`` flip-flop and
       synchronized into ``clk_reg`` by ``ccu_sync``, which drives
       ``cfg_alarm``. The path is listed as a crossing.
     - top ``ecc`` (``cfg_alarm`` across a register reset), sign-off
       crossing check of the placed top (run T8)
     - passing, routed top not yet checked
   * - D1
     - A request for a line under eviction has no chain to wait in. It
       is looked up at once and sends a second recall or invalidation,
       or the way is cleared early and the request's L2 read overtakes
       the writeback.
     - The evicted line keeps its tag in the evicting state until the
       eviction ends, and requests that meet it wait and are looked up
       again.
     - ``message-victim-wait`` (second recall in flight),
       ``message-victim-hold`` (L2 read overtakes a writeback), slice
       ``evict``
     - passing
   * - D2
     - The forward of a handover started once the top's bank port stage
       had taken the last write beat. The new owner received the line
       and wrote it before the bank held the old data.
     - The forward waits for the bank's write acknowledge.
     - top ``buffers`` (eight handovers while the bank takes about one
       write beat in four)
     - passing
   * - D3
     - With the column of the plan (80 um channels, a 60 um gap, about
       250 um free above and below), the placer puts logic in the free
       strips north and south of the column and in the gap. Their nets
       reach the pin channels across the SRAMs, where Metal2 to Metal4
       have no free track: 3,943 overflows after three routing rounds,
       460 after sixty (run G2).
     - The column spans the core height with ways 1 and 2 back to back,
       so that the two pin channels (379 um each) are the only area west
       of the SRAMs' east edge. The capture and write registers are
       placed beside their pins before global placement.
     - global route of the slice (run G3), floorplan check of the SRAM
       column and of the registers at the pins
     - passing
   * - A1
     - Response beats counted on one lane: two fills and three single
       beats per five lookups need 1.1 beats per cycle on a one-beat
       response channel, which caps the rate at 1,818.
     - Put acknowledges, dataless grants and errors travel on the
       acknowledge lane, so the data lane carries 0.8 beats per cycle.
     - top ``workload`` beat use per lane (``lane_coreN_rsp`` 0.75 to
       0.78, ``lane_coreN_ack`` 0.27 to 0.28)
     - passing
   * - A2
     - With one shared queue in a core port, a head for a full slice
       holds the core's requests for the other three, so a 4x4
       input-queued switch saturates near two thirds of capacity.
     - One header queue and one PutM data queue per slice in each core
       port, round-robin on both sides of the request crossbar.
     - top ``stalls`` (one slice's bank held for 800 cycles, the other
       slices' rate against an unheld window), goal
       ``bench_table_full_kept_rate_pct`` at least 75
     - fails: 0 %. Once a core has four headers queued for the held
       slice its request pins stop, and every core reaches that within
       the window.
   * - A3
     - Headers starve behind PutM beats, and a PutM without a buffer
       holds ``req_ready`` low and blocks every header behind it.
     - Separate header and data lanes into the slice. A PutM asks for a
       lookup only once its burst has a buffer, so later headers pass
       it. ``LINE_BUFFERS`` stays 2, since no slice cycle waits for a
       buffer in ``workload`` (``slice_cycles_putm_buffer_pct`` 0.0).
     - slice ``putm`` (PutMs from several cores with headers behind
       them, 0.498 lookups per cycle), ``message`` (bursts on their own
       lane)
     - passing
   * - A4
     - A stale PutM that took the last buffer never frees it or its
       table entry, and the slice stops. The message model shows that
       one such case is enough, since the lane order blocks the burst
       that could take the last buffer.
     - A stale PutM frees its buffer and entry when its put acknowledge
       is sent. Rule A lets only a PutM at the head of its chain take
       the last buffer, and only with no lookup in stage X. The release
       of each buffer and entry per case is in Poplar-CCU slice, Line
       buffers.
     - ``message-stale-release`` (deadlock), ``message-last-buffer-head``
       (deadlock), ``message-last-buffer-stage-x`` (recall finds no
       buffer), slice ``putm`` (stale case repeated more times than
       there are buffers, then a recall)
     - passing. The condition that no recall waits for a buffer has no
       model run that needs it.
   * - A5
     - A registered header queue makes the uncontended figures 8 and 14,
       and holding the parity while the table is not empty makes a
       GetS wait behind an entry that waits only for a write
       acknowledge.
     - An empty queue passes the header straight to stage I, and the
       write parity is kept only while a write is pending or a header
       waits.
     - slice ``latency`` over every arrival phase, including one while a
       PutM entry waits for its acknowledge (7 cycles), top ``latency``
       (13), ``pipeline-queue-bypass`` (uncontended lookup delayed)
     - passing. The pipeline model finds that the slice's slot rule can
       still lose a read slot when a request follows a lone start
       (``pipeline-slot-stage-x``), a cost in rate, not in function.
   * - A6
     - Head-of-line blocking on the response side: a fill for an idle
       core waits behind a burst to a busy one.
     - Each slice link keeps a response queue per core, two bursts deep,
       and a core may have at most two Gets open per slice (Get credits).
     - top ``stalls`` (one core's ``rsp_ready`` held low, the other
       cores' completion rate against an unheld window), goal
       ``bench_rsp_hold_kept_rate_pct`` at least 80
     - passing (101.5 %)
