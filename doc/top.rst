Top-level micro-architecture
============================

``ccu_top`` holds the fabric between the pins and the four directory
slices. The core ports, the two crossbars and the slice links sit at the
north end of the spine, beside the core pins. The L2 bank ports sit at the
south pins. Along the spine, between a slice link and a slice and between
a slice and its bank port, every lane runs from a flip-flop to a flip-flop
with only wire and repeaters in between. The register port runs on
``clk_reg`` and reaches the register file on ``clk_main`` through a
four-phase handshake.

Units
-----

=====================  ====================================  =========================================
module                 instances                             contents
=====================  ====================================  =========================================
``ccu_core_port``      ``u_core0`` .. ``u_core3``            request queues and reply queue written
                                                             from the pins, response, acknowledge and
                                                             recall stages driving the pins
``ccu_request_queue``  ``u_request`` in each core port       one header queue and one PutM data queue
                                                             per slice, pin ready
``ccu_request_xbar``   ``u_request_xbar``                    header, data and reply lane per slice,
                                                             Get credits, PutM burst order
``ccu_slice_link``     ``u_link0`` .. ``u_link3``            lane buffers toward the slice, capture
                                                             registers and per-core queues from it
``ccu_link_send``      ``u_header``, ``u_data`` and          send register driving slice pins and two
                       ``u_reply`` in each link              waiting slots, filled on credits
``ccu_spine_send``     ``u_response`` in each bank port      register driving slice pins, loaded on the
                                                             slice's ready or while empty
``ccu_spine_receive``  ``u_response``, ``u_acknowledge``,    capture register and one queue per
                       ``u_recall`` in each link             destination core
``ccu_response_xbar``  ``u_response_xbar``                   response, acknowledge and recall lane per
                                                             core, round robin over the slices
``ccu_slice``          ``u_slice0`` .. ``u_slice3``          directory slice n, home for A[6:5] = n
``ccu_bank_port``      ``u_bank_port0`` .. ``u_bank_port3``  request stage between slice and bank pins,
                                                             response queue and send register
``ccu_reg_port``       ``u_reg_port``                        ``cfg_*`` pin registers, handshake
                                                             state, its synchronizers, alarm output
``ccu_reg_file``       ``u_reg_file``                        access sequencer, local registers,
                                                             cycle counter, slice register buses
``ccu_fifo``           every queue above                     one-hot FIFO, optionally popped one cycle
                                                             after its offer
``ccu_pipe_stage``     core output stages, bank request      two-entry stage with registered ready
``ccu_lane_arbiter``   header and reply lanes                round robin with burst lock, committed at
                                                             the edge of its grant
``ccu_rr_arbiter``     response crossbar lanes               round robin with burst lock
=====================  ====================================  =========================================

Register stages
---------------

``ccu_pipe_stage`` has a head register, which drives the output directly,
and a spare register. Its ready toward the sender is a flip-flop that is
high while the spare is empty, so the stage runs at one beat per cycle
with no path from its output ready to its input ready. Ready and valid
flip-flops are reset. Data registers have no reset and are loaded through
``ccu_clock_gate`` with ``scan_en`` on the test enable. The core pin
stages are unchanged from the first pass.

Two further stages keep the spine free of logic.

* A lane buffer (``ccu_link_send``) drives a slice's request, data or
  reply pins from its send register and holds two waiting beats behind
  it. The send register loads through a clock gate whose enable is the
  slice's ready ORed with the register's own empty state, so a slice
  whose ready waits for ``valid`` is still served. The request crossbar
  holds three credits for each lane, sends a beat only with a credit, and
  gets the credit back from a flop (``free``) in the cycle after the
  slice took a beat. An arriving beat goes straight into a free send
  register when nothing waits, so the buffer adds no cycle. Three beats
  cover the round trip of a credit, so a lane still moves one beat per
  cycle. The queues feeding a lane pop at the edge of their grant, and
  no path runs from a slice's ready to the crossbar and back to the pins
  in one cycle. The waiting slots and the send register load from a
  clock gate whose enable comes from the buffer's own flops and the
  slice's ready, never from the far crossbar. A bank port's response
  lane keeps the older send register (``ccu_spine_send``), whose sender
  learns one cycle late (``loaded``) that its offer left.
* A capture register (``ccu_spine_receive``) takes the slice's valid,
  core and data straight into flip-flops. Its ready toward the slice is a
  flip-flop worked out from registers alone. A beat that may arrive at the
  next edge must find room in its destination queue in the cycle after,
  so the ready drops when the queue of the known core (inside a burst) or
  of any core (at a message start) is full. A captured beat for a core
  whose queue is empty is offered to the response crossbar directly.

Placement
~~~~~~~~~

The floorplan places the launch and the capture register of every spine
lane at the ends given below. ``N`` is the slice and bank number. The
other end of each lane is a register inside the slice.

================  ==================================================  ==================================
lane              top register (north end for slice lanes, south      slice side
                  end for bank lanes)
================  ==================================================  ==================================
``req_``          ``u_linkN.u_header.out_valid``, ``out_data``        pins of ``u_sliceN``
``req_ready``     ``u_linkN.u_header.u_gate``, ``out_valid``,         ready flop in the slice
                  ``waiting``, ``read_slot``, ``free``
``wdat_``         ``u_linkN.u_data.out_valid``, ``out_data``          pins of ``u_sliceN``
``wdat_ready``    ``u_linkN.u_data.u_gate``, ``out_valid``,           ready flop in the slice
                  ``waiting``, ``read_slot``, ``free``
``rpl_``          ``u_linkN.u_reply.out_valid``, ``out_data``         pins of ``u_sliceN``
``rpl_ready``     ``u_linkN.u_reply.u_gate``, ``out_valid``,          ready flop in the slice
                  ``waiting``, ``read_slot``, ``free``
``rsp_``          ``u_linkN.u_response.capture_core``,                egress register in the slice
                  ``capture_data``, ``arrived_valid``
``rsp_ready``     ``u_linkN.u_response.in_ready``                     slice egress logic
``rsp_ack_``      ``u_linkN.u_acknowledge.capture_core``,             acknowledge register in the slice
                  ``capture_data``, ``arrived_valid``; ready from
                  ``in_ready``
``rcl_``          ``u_linkN.u_recall.capture_core``,                  recall register in the slice
                  ``capture_data``, ``arrived_valid``; ready from
                  ``in_ready``
``l2_req_``       ``u_bank_portN.u_request.out_data``,                L2 egress register in the slice
                  ``spare_data``, ``out_valid``, ``spare_valid``;
                  ready from ``in_ready``
``l2_rsp_``       ``u_bank_portN.u_response.out_valid``,              pins of ``u_sliceN``
                  ``out_data``
``l2_rsp_ready``  ``u_bank_portN.u_response.u_gate``,                 ready flop in the slice
                  ``ready_seen``, ``out_valid``, ``empty``
================  ==================================================  ==================================

Two kinds of lane keep a little logic at their capture end, placed
beside the capture register:

* A slice ready reaches its lane buffer's clock gate through one OR and
  its valid, slot and credit flops through a few gates, each with the
  buffer's own flops as the other inputs. The interface lets a ready wait for ``valid``, and
  the slice's ``wdat_ready`` does, so the register must load while empty
  whatever the ready.
* The bank request stage both captures the slice's ``l2_req_`` beat and
  drives the bank pins, since the budget gives the L2 request one cycle.
  The slice data passes one multiplexer whose select is the local spare
  flag, and the slice valid reaches the two valid flags through two
  gates. Its data registers load whenever a slot is free
  (``EAGER``), so the slice valid never reaches a clock gate.

Cycle budget
------------

We count from the request's handshake at a pin to the first response beat
at a pin, as the interface specification does.

===============================================================  =====  ======
step                                                             unit   cycles
===============================================================  =====  ======
header queue, request crossbar, header send register             top    2
ingress register, table match and stage I                        slice  1
stages R, C and X                                                slice  3
egress register, L2 read valid                                   slice  1
bank request stage to the bank pins                              top    1
bank pins to the slice through the response send register        top    1
L2 data to grant at the slice port                               slice  2
capture register, response crossbar, core response stage         top    2
total                                                                   13
===============================================================  =====  ======

A grant without data leaves out the two L2 rows and the L2 data row and
takes 9 cycles. The bench measures 13 for ``grant_cycles`` and 118 for
``contended_grant_cycles`` (limit 128).

Request queues
--------------

Each core port splits its request pins into four header queues and four
PutM data queues, one of each per slice. Every request leaves its header
({op, id, A[31:7]}) in the queue of its home slice. The four beats of a
PutM go to that slice's data queue, so a header never waits behind data
beats. A header queue holds five headers and a data queue six beats.

Requests of one core to one slice keep their issue order, from the pins
to the slice's ``req_`` port. Requests to different slices are
independent, so a full slice holds only that core's requests for it.

Pin ready
~~~~~~~~~

``req_ready`` is a flip-flop whose next value depends on registers only.
When the pins were in its cone, the path ran from ``req_valid`` through
the push and the counters of all eight queues, which lie beside their
entries along the spine, and it missed setup by 1.1 ns after global
route (TG7). The port therefore decides one beat ahead. It keeps its own
copy of each queue's fill level, uses the crossbar's pop of this
cycle's grant and counts the beats of the open
PutM. A PutM ends on its fourth beat. ``req_last`` travels with the data
but does not steer the split.

While ``req_ready`` is high, a beat may be taken at the coming edge into
any queue that the pins can reach, so that queue must have room for this
beat and the next. Levels are counted in the current cycle, after this
cycle's pop and before this cycle's push.

=============  =====================  ==========================================
``req_ready``  beat due at the pins   the next ``req_ready`` needs
=============  =====================  ==========================================
low            a PutM beat            a free slot in the PutM's data queue
low            a new request          a free slot in every header queue and at
                                      most four beats in every data queue
high           a new request          two free slots in every header queue and
                                      at most four beats in every data queue
high           second or third beat   at most four beats in the PutM's data
                                      queue
high           fourth beat            at most three beats in the PutM's data
                                      queue, a free slot in every header queue
                                      and at most four beats in every other
                                      data queue
=============  =====================  ==========================================

A new request is taken only while every data queue holds at most one
burst, so its first beat always finds room. In this design the rule
never decides: a burst ahead of a fourth beat that the port took is
already past its first beat and drains one beat a cycle, because the
slice holds ``wdat_ready`` high from the line buffer grant to the last
beat (run ``putm_queue``, verification notes, "One-burst rule"). A
burst that waits for its header to be accepted leaves four beats in its
queue, so it does not stop the pins by itself.

A header queue with four headers, or a PutM's data queue with five
beats, lowers ``req_ready`` for one cycle only, because a cycle with
``req_ready`` low takes no beat. The pins stop when a header queue is
full, when a data queue holds more than one burst at a new request, or
when a PutM's data queue is full.

Deciding one beat ahead costs one slot in every queue, which is why each
queue is one entry deeper than before. We compared three variants with
``make sim-top`` (all twelve runs pass in each) and the top's synthesis.
The depths are given as headers and beats per queue.

==================================  ===========  ===========  ===========
figure                              ready from   ready from   ready from
                                    the pins,    registers,   registers,
                                    4 and 5      4 and 5      5 and 6
==================================  ===========  ===========  ===========
``lookups_per_kcycle``              1,864        1,827        1,854
``table_full_kept_rate_pct``        0.0          0.0          0.0
``rsp_hold_kept_rate_pct``          101.5        98.9         101.6
``grant_cycles``                    13           13           13
``contended_grant_cycles``          118          118          118
cells without buffers and ties      57,105       57,835       61,325
flip-flops                          23,398       23,498       25,098
==================================  ===========  ===========  ===========

The deeper queues cost 1,600 flip-flops and 32 clock gates over the four
core ports, and the level copies 96 flip-flops. In the synthesized
netlist no path from a ``core0_req_`` pin reaches the ``core0_req_ready``
flop (slow corner, no wires). The pin now ends at the push logic of each
queue: the counters and the tail pointer. Its entries load with
``FREE_WRITE``: the free entry under the tail loads the pins' data at
every edge, push or not, so the clock gate of an entry sees the queue's
own tail and count flops and no pin. When the push still reached the
entry gates, the pins missed setup there by 0.28 ns at global route
(run TG11), because a gate's enable must arrive before the clock reaches
the gate, which is earlier than the clock at the registers behind it.
The core port's reply queue loads the same way.

Crossbar arbitration
--------------------

Header lanes
~~~~~~~~~~~~

Each slice has a round-robin arbiter over the cores, and every core offers
the heads of all four of its header queues at once, one to each lane.
Because each queue has its own read port, a core can hand a header to
every slice in the same cycle, so a core never has to pick between
slices and no matching across lanes is needed. An iSLIP-like match would
only help if a core could send one request per cycle.

The arbiters commit at the edge of their grant. A lane grants only while
its credit count (``header_credit``, ``data_credit``, ``reply_credit``)
is above zero, and the granted requester's queue pops, its round-robin
mask and burst lock move and the credit count drops at that edge. The
count rises again in the cycle after the link's ``free`` flop reports
that the slice took a beat. Before this change the arbiters committed
one cycle late, on the send register's ``loaded`` flag, and that flag,
the queues' late pop, the arbitration and the multiplexer formed one
path from the slice end of the spine to the core ports and back (the
worst path of run ST8 in the run record).

Get credits
~~~~~~~~~~~

A GetS or GetM of core n leaves for slice s only while core n has fewer
than two Gets open at s. A Get is open from the edge that sends its header to the
last beat of its data grant, or to its acknowledge, leaving link s. The
link's response queue for core n holds two bursts, so every data grant
that a slice sends finds room, and a core that holds ``rsp_ready`` low
never stops a slice's response lane. Puts take no credit.

Data lanes
~~~~~~~~~~

A PutM burst is sent only after the slice has accepted its header. The
link flags an accepted PutM, with its core and id, in the cycle after
the slice took the header from the send register. The crossbar
writes {core, id} into an eight-entry order queue per slice and serves
bursts in that order, one whole burst at a time. Every burst on a data
lane therefore belongs to a header that is already in the slice, and it
can always be taken once a line buffer is free. The order queue never
fills, because a slice takes a PutM header only into a free entry of
its eight-entry pending table and keeps that entry past the last beat. A
burst reaches the slice pins three cycles after its header was accepted.

Reply lanes
~~~~~~~~~~~

Each core has one reply queue of three entries, sized when the lane
freed an entry one cycle after the send register took it; the lane now
pops at the edge of its grant, and the depth was kept. A reply goes to the slice in
``tag[4:3]`` and carries ``tag[2:0]``. Each slice's reply lane is a
round-robin arbiter over the cores with a burst lock, so the four beats
of a recall reply are never interleaved.

Response crossbar
~~~~~~~~~~~~~~~~~

Each core has a ``ccu_rr_arbiter`` for each of its three output lanes,
over the four links' queues for that core. A beat without ``last`` locks
the lane to its slice until the last beat passes. A recall leaves with
the home bits put back, as ``addr`` = {slice address, slice number} and
``tag`` = {slice number, table index}.

Response buffering
------------------

Each slice link keeps a queue per destination core behind each capture
register:

=================  ==============  ====================================
lane               depth per core  reason
=================  ==============  ====================================
``rsp_``           8 beats         two bursts, the Get credits
``rsp_ack_``       2 messages      one message and one in flight
``rcl_``           1 message       room for one recall per core
=================  ==============  ====================================

We chose queues at the links over a response crossbar with speedup into
per-core buffers. Both need the same storage for the same guarantee, but
a link queue has one writer and one reader, while a per-core buffer fed
by four links needs four write ports. The queues alone do not keep a
slice's lane free when a core with many fills stops taking them, so the
Get credits bound the bursts in flight per core and slice to what the
queue holds.

The acknowledge and recall queues give every core room for one message
beyond the one being captured. A core that holds its acknowledge or
recall ready low for longer can still stop that lane of a slice.

Throughput
----------

A core has at most sixteen requests open. Without contention the
``workload`` mix holds a request open for 14.4 cycles on average (a fill
21, an upgrade, PutS or PutM 10), so the window alone would allow
64 / 14.4 = 4.4 requests per cycle. The bound is now the slices' lookup
rate, one lookup every second cycle each, or 2,000 per 1,000 cycles. At
that rate the specification allows a mean open time of 32 cycles, which
leaves room for the queueing that a slice needs to stay busy.

The fabric adds no cycle to an uncontended request and moves a header,
a PutM beat and a reply per slice in every cycle. The Get credits limit a
core to eight Gets in flight, two per slice. At 2,000 lookups per 1,000
cycles a core has about five Gets open, so the credits can hold back a
core whose Gets bunch on one slice.

Register port crossing
----------------------

The reg side keeps a small state machine (idle, request, acknowledge).
A read of a local register runs as follows:

#. ``clk_reg`` edge 1 samples ``cfg_req`` high.
#. Edge 2 loads the address, data and direction registers for the last
   time and freezes them. Edge 3 raises the request level.
#. Two ``clk_main`` edges later the synchronized level starts the
   register file, which captures the frozen fields on the next edge and
   performs the access on the edge after. A slice register adds the
   slice bus round trip (``csr_valid``, then ``csr_done`` two cycles
   later).
#. The register file loads its read data as the access ends and raises
   ``access_finished`` one edge later. The finish passes two flip-flops
   of its own, and the done level rises on the next edge.
#. The done level returns through two ``clk_reg`` flip-flops. The reg side
   then loads ``cfg_rdata``, drops its request level and raises
   ``cfg_ack``, about eight ``clk_reg`` edges after the host raised
   ``cfg_req``.
#. The main side sees the request fall and clears its done level. The
   reg side holds ``cfg_ack`` until the host lowers ``cfg_req``, and
   starts the next access only once the returned done level is low.

Read data stays in the register file's result register until the next
access, which cannot begin before the reg side has loaded ``cfg_rdata``.
``cfg_alarm`` is the OR of the four slice alarms, registered on
``clk_main`` and passed through a two-flip-flop ``ccu_sync`` into
``clk_reg``. It is the second crossing, and the only other one.

Resets
------

Each domain has its own ``ccu_reset_sync``. Two more synchronizers give
each side the other domain's in-reset state. In ``clk_reg`` the main
reset's state is a ``ccu_reset_sync`` with an asynchronous assertion,
and it clears only ``cfg_ack``. In ``clk_main`` the register reset's
state is a ``ccu_reset_state_sync``, whose two flip-flops have no reset,
so the state rises and falls on ``clk_main`` edges and the main side of
the handshake reads it as data. ``test_mode`` bypasses all four, so the
tester controls every reset during shift.

Main reset alone:

* Every ``clk_main`` register of the fabric, the register file and the
  slices is reset, and every ready and valid output is low while
  ``rst_main_n`` is asserted. Core requests are accepted again one cycle
  after release and held until the slices finish their sweep.
* The main-side handshake flip-flops (the request and finish
  synchronizers and the done level) have no reset and keep their state.
  An access whose done level was set before the reset is not repeated,
  and its ``cfg_ack`` follows once the reg side sees the main domain out
  of reset. An access without a done level is performed once after
  release, because the request level is still up. This includes an
  access that the register file had finished when the reset came but
  whose finish had not yet reached the done level.
* The reset clears the register file's finish at any moment, so the
  finish reaches the done level only through its synchronizer, and only
  its rising edge counts. It rises one edge after the read data load,
  and a reset that disturbs the load clears it before the port sees it.
  The read data register has no reset, so a result whose done level is
  set stays until the reg side has loaded ``cfg_rdata``. Its load enable
  is high only while the register file's ``stepping`` flag (set at the
  start, cleared at the load) or its ``issued`` flag is set. Both are
  flip-flops that the main reset clears to 0, so the enable cannot rise
  while the reset is asserted, in whatever order the reset reaches the
  register file's flip-flops.
* ``cfg_ack`` is reset by the main domain's in-reset state as well, so it
  is low during a main reset even when the access was already
  acknowledged.

Register reset alone:

* The reg side is reset at once. The main side sees the register
  reset's state two ``clk_main`` edges after the pin falls and drops its
  request and done level on that edge. A register file access already
  started runs to its end, but it does not finish, because its request
  fell on the way. It is never acknowledged, and its result never
  completes a later request. An access the main side had not yet started
  is dropped.
* The pin address and data registers have no reset. They load only
  while the reg side's loading flag is set, which the reset clears, and
  the last load comes one ``clk_reg`` edge before the request level
  rises. A reset freezes them, so the main side never reads a field that
  is changing.
* ``cfg_alarm`` and ``cfg_ack`` are low while ``rst_reg_n`` is asserted.

Scan
----

Slice n's chains are ``scan_in[4n+3:4n]`` and ``scan_out[4n+3:4n]``.
Chains 16 to 19 (``clk_main``) and 20 (``clk_reg``) are the top's own.
The scan insertion step stitches them, so ``scan_out[20:16]`` is tied low
in the RTL. ``scan_en`` and ``test_mode`` go to every slice.

Decisions
---------

These points were open and are settled here:

* Header lanes arbitrate per slice over cores that offer all their heads
  at once. The per-slice queues give each core four read ports, which
  makes a cross-lane match unnecessary.
* PutM bursts go in the order in which the slice accepted their headers.
  A burst offered before its header was accepted could sit at the head
  of a data lane while the slice's table is full of PutMs whose bursts
  wait behind it.
* Response room is kept at the links, with Get credits, rather than in
  per-core buffers with speedup (see Response buffering).
* Every stage has a registered ready, and every ready toward a slice is a
  flip-flop.
* The main side of the handshake has no asynchronous reset. It follows
  the register reset's state on ``clk_main`` edges, so a main reset
  never repeats an access whose finish has reached the done level and a
  register reset never clears a signal in the middle of a ``clk_main``
  cycle. The reset-domain crossing check (Poplar-CCU verification
  notes) finds every register that samples logic which another reset
  clears asynchronously.
* ``CYCLES`` is captured one cycle after the ``csr_snapshot`` pulse,
  because every slice registers the pulse at its edge before it captures
  ``LOOKUPS``. Both counters are then taken on the same clock edge.
* After a register reset the reg side keeps its request level low for
  at least three ``clk_reg`` cycles, and the done level falls within three
  ``clk_main`` cycles of the request level. The port relies on three
  ``clk_main`` cycles being shorter than two ``clk_reg`` cycles, so the
  main side is idle before the reg side can sample a stale done level.

Size
----

Yosys (``synth``, then ``abc`` with the slow library) with the slice as a
black box gives the top the cell count that the README states (Status),
well above the first estimate of 12,000 that the sign-off's ``size``
check holds it to. Most of it is storage that the amendment needs: the
PutM data queues (20 beats per core port), the header queues (16 per
core port) and the response queues at the links (two bursts per core and
slice).
