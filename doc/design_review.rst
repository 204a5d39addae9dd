Poplar-CCU design review
========================

The plan was reviewed before any design work by reviewers who had only
the requirements and the plan. The first review worked in three parts,
covering ordinary operation (O), limits, errors and mode changes (E) and
budgets (B). The PutM deadlock turned up in two parts and is kept once, as O3. A
second review of the plan added five cases, listed as S1 to S5. Each
case below held for the plan as written, and each fix is now in
Poplar-CCU plan or Poplar-CCU interface.

The last column names the testbench runs, protocol models and flow runs
that cover each case. The testbenches and models are being written, and
the slice and top global routes have not run yet, so no row is closed by
a result so far.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - With reads allowed in any cycle without a due write, an entry that
       becomes ready on the write parity reads there and moves its
       write to the other parity. A full table then reads every third
       cycle, 1.33 lookups per cycle for the die.
     - serious
     - While a write is pending, reads start only on the parity opposite
       to the pending writes. With none pending, a read starts at once.
     - pipeline model, slice ``+test=bypass``, top ``+test=workload``
       (``lookups_per_kcycle``)
   * - O2
     - The L2 write acknowledge arrives while the response port is held
       by another burst. A new recall reply takes the buffer, and the
       forward sends a line made of two lines.
     - serious
     - A buffer is freed only after both the L2 acknowledge and the last
       forward beat.
     - message model, slice ``+test=handover`` with the new holder's
       ``rsp_ready`` held low
   * - O3
     - With two buffers, two GetMs wait for buffers, two PutMs for their
       lines take the freed buffers behind them, and no writeback can
       start again.
     - serious
     - An arriving PutM takes a buffer only while more than one is free,
       otherwise ``req_ready`` is held low.
     - pipeline model at ``LINE_BUFFERS`` = 2, slice ``+test=buffers``
   * - O4
     - Core 0 answers a recall to S from its writeback buffer. The
       directory records S at cores 0 and 1, drops the stale PutM, and
       later grants core 0 M without data for a line it no longer holds.
     - serious
     - A reply from the writeback buffer is marked, and the home records
       no copy for it. A dataless grant goes only to a listed holder.
     - message model, top ``+test=review``
   * - O5
     - A PutM's entry is freed at stage X while its write beats queue.
       A GetS to the line misses, and its L2 read reaches the in-order
       bank first and returns old data.
     - serious
     - The line stays pending until the L2 path accepts the last write
       beat.
     - message model, slice ``+test=handover`` with the L2 write path
       backed up
   * - E1
     - A completion toggle reset on one side of the register crossing
       gives a false ``cfg_ack`` or a lag of one access, and a cut write
       is done twice.
     - serious
     - Inputs registered in ``clk_reg``, a level handshake in both
       directions, each domain's reset state crossed, ``cfg_ack`` low
       while either is in reset. The outcome of a cut access is
       specified.
     - top ``+test=reset_main``, ``+test=reset_reg``, ``+test=regs``
   * - E2
     - After power-up random SRAM words decode as double errors in
       about 93 % of sets, transient states survive a reset in
       mid-traffic, and scan shift writes random words.
     - serious
     - A sweep writes the Invalid word to all 1,024 entries with
       ``req_ready`` low. ``A_MEN`` is off in test mode. Cores and L2
       banks are reset with the main domain.
     - slice ``+test=sweep``, top ``+test=reset_main``, gate-level runs
       from random memory contents
   * - E3
     - Only one way was written per slot, so a single-bit error in a way
       that the lookup does not change could not be repaired, and
       injection could not show a data-bit repair.
     - moderate
     - Every corrected way is written back in the same slot, each upset
       is counted once, and injection can flip any of the 32 bits.
     - slice ``+test=ecc`` (inject into way 3, change way 0, check both
       ways and the log)
   * - E4
     - Treating a double-bit error as a miss grants M while the real
       owner still holds M. Holding the request instead fills the
       table.
     - serious
     - The way is marked poisoned with the unused state code and is
       never a victim. A request that misses the good ways of that set
       gets the error response. ``cfg_alarm`` is raised.
     - message model, slice ``+test=ecc``, top ``+test=ecc``
   * - B1
     - A read-address register beside the SRAMs adds a cycle, so a fill
       grant takes 8 cycles at the slice and 14 at the top.
     - serious
     - The read address goes straight from stage I through the
       read/write multiplexer. Only write data, write address and
       ``A_WEN`` are registered beside the SRAMs.
     - slice ``+test=latency`` (``slice_grant_cycles``), top
       ``+test=latency`` (``grant_cycles``), slice placed timing
   * - B2
     - With one lookup per request, fills and victims, each core's
       response channel needs 1.25 beats per cycle, which caps the die
       at 1.6 lookups per cycle.
     - serious
     - A workload mix with beat and outstanding-request budgets. The
       four-lookup mix chosen here was later replaced, see S3.
     - top ``+test=workload``
   * - B3
     - The spine budget undercounted pins. 1,196 core pins and about 936
       signals across the middle meet about 1,150 usable tracks in a
       400 um spine.
     - moderate
     - Spine about 550 um, pins recounted, and the reply carries a table
       index instead of an address.
     - top global route (overflow and pin placement), not yet run
   * - B4
     - The 60 um SRAM pin channels hold 46 % cells and about 150 wires.
       40 um channels have failed global route in this kit.
     - moderate
     - 80 um channels, kept for the SRAM-side registers by placement
       blockages. ``A_BM`` is tied high.
     - slice global route with no overflow in the channels, not yet run
   * - B5
     - A lone request behind an earlier lookup waits for the read slot
       and takes 8 cycles.
     - moderate
     - An uncontended request is defined as one whose slice has no
       lookup in flight and no write pending.
     - slice ``+test=latency`` over every arrival phase after an idle
       slice
   * - S1
     - Core 0's GetS grant waits in its response lane behind other
       bursts. Core 1's GetM sends an invalidation on the idle recall
       lane, which arrives first. Core 0 acknowledges, then installs the
       late grant and keeps stale data in S.
     - serious
     - A core holds an invalidation while it has a GetS outstanding for
       that line, and a recall while it has a GetM outstanding, until
       the grant arrives. A core waiting for an upgrade acknowledges an
       invalidation at once and drops its copy.
     - message model, top ``+test=review``
   * - S2
     - Lookup B reads a set before lookup A's write lands. Stage C
       corrects an old upset in way 0, the bypass then supplies A's
       update, and B writes the old corrected word back over it. The
       owner recorded by A is lost.
     - serious
     - No correction write or log count for a way that the bypass
       replaced. The newer write already repairs the word.
     - pipeline model, slice ``+test=ecc`` with back-to-back lookups to
       one set
   * - S3
     - The four-lookup mix adds one line to the L1 and removes two, so a
       full L1 is empty after about 2,048 cycles. A balanced mix on one
       response channel needs 1.1 beats per cycle.
     - serious
     - Put acknowledgements and dataless grants move to a narrow
       acknowledge lane. The balanced five-lookup mix then needs 0.8
       beats per cycle each way.
     - top ``+test=workload`` (``lookups_per_kcycle`` and the beat use
       of each lane)
   * - S4
     - A PutM to a line whose way was poisoned gets the error response.
       The core waits for a put acknowledge that never comes and keeps
       its writeback buffer busy.
     - serious
     - An error response ends a PutM, and the core frees its buffer and
       reports possible data loss. A PutS always gets the put
       acknowledge.
     - message model, slice ``+test=ecc``, top ``+test=ecc``
   * - S5
     - ``cfg_alarm`` is set in ``clk_main`` and leaves on the ``clk_reg``
       port with no synchronizer, so it can change at the receiver's
       sampling edge.
     - serious
     - The slice alarms are combined in one ``clk_main`` flip-flop,
       synchronized into ``clk_reg`` by ``ccu_sync``, and drive
       ``cfg_alarm`` from there. The path is listed as a crossing.
     - sign-off crossing check of the top, top ``+test=ecc`` reading
       ``cfg_alarm``
