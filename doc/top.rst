Top-level micro-architecture
============================

``ccu_top`` holds the fabric between the pins and the four directory
slices. Every channel that enters or leaves the top passes through a
register stage at the pins (two entries, three for core requests), and
every channel between the
crossbars and a slice passes through another one beside the crossbars.
The crossbars are the only logic between those stages. The register port
runs on ``clk_reg`` and reaches the register file on ``clk_main`` through
a four-phase handshake.

Units
-----

=====================  ====================================  =========================================
module                 instances                             contents
=====================  ====================================  =========================================
``ccu_core_port``      ``u_core0`` .. ``u_core3``            request queue and reply stage written
                                                             from the pins, response, acknowledge
                                                             and recall stages driving the pins
``ccu_request_queue``  ``u_request`` in each core port       three request entries, offered to the
                                                             crossbar one slice at a time
``ccu_request_xbar``   ``u_request_xbar``                    request lane and reply lane per slice,
                                                             round-robin over the cores
``ccu_slice_link``     ``u_link0`` .. ``u_link3``            request and reply stages toward the
                                                             slice, response, acknowledge and recall
                                                             stages from it
``ccu_response_xbar``  ``u_response_xbar``                   response, acknowledge and recall lanes
                                                             per core, round-robin over the slices
``ccu_slice``          ``u_slice0`` .. ``u_slice3``          directory slice n, home for A[6:5] = n
``ccu_bank_port``      ``u_bank_port0`` .. ``u_bank_port3``  request stage driving the bank pins,
                                                             response stage written from them
``ccu_reg_port``       ``u_reg_port``                        ``cfg_*`` pin registers, handshake
                                                             state, both synchronizers, alarm output
``ccu_reg_file``       ``u_reg_file``                        access sequencer, local registers,
                                                             cycle counter, slice register buses
``ccu_pipe_stage``     one per channel and port              two-entry stage used everywhere above
``ccu_rr_arbiter``     one per lane                          round-robin arbiter with burst lock
=====================  ====================================  =========================================

Register stages
---------------

``ccu_pipe_stage`` has a head register, which drives the output directly,
and a spare register. A beat that arrives while the head is empty or
leaving goes straight into the head, so the stage adds one cycle. Its
ready toward the sender is a flip-flop that is high while the spare is
empty. The stage therefore runs at one beat per cycle with no path from
its output ready to its input ready. Ready and valid flip-flops are reset.
The data registers have no reset and are loaded through ``ccu_clock_gate``
with ``scan_en`` on the test enable, which replaces one multiplexer per
bit with one gate per register.

Placement follows the stages:

* The core port stages sit at the north pins, with the crossbars and the
  slice link stages beside them at the north end of the spine.
* The L2 port stages sit at the south pins. A bank input reaches a
  flip-flop through one multiplexer, and a bank output leaves from a
  flip-flop with only wire in between.
* Each path that crosses the die (a slice link stage to a south slice, a
  north slice to the L2 stages) runs from a flip-flop to a flip-flop.

Cycle budget
------------

We count from the request's handshake at a pin to the first response beat
at a pin, as the interface specification does.

===============================================================  =====  ======
step                                                             unit   cycles
===============================================================  =====  ======
core port stage, request crossbar, slice link stage              top    2
ingress register, table match and stage I                        slice  1
stages R, C and X                                                slice  3
egress register, L2 read valid                                   slice  1
L2 port stage to the bank pins                                   top    1
bank pins to the slice through the L2 port stage                 top    1
L2 data to grant at the slice port                               slice  2
slice link stage, response crossbar, core port stage             top    2
total                                                                   13
===============================================================  =====  ======

A grant without data leaves out the two L2 rows and the L2 data row and
takes 9 cycles.

Crossbar arbitration
--------------------

The request crossbar routes a core's request to the slice in its
``addr[1:0]`` (A[6:5]) and passes ``addr[26:2]`` and the core number. A
reply goes to the slice in ``tag[4:3]`` and carries ``tag[2:0]``. The
response crossbar routes on the ``core`` field of each slice output. The
slice link stores that field of a response one-hot, so the response lanes
select on a flip-flop rather than on a compare. A recall leaves with the
home bits put back, as ``addr`` = {slice address, slice number} and
``tag`` = {slice number, table index}.

Each lane has its own ``ccu_rr_arbiter``:

* The arbiter grants the first requester after the last winner. It keeps
  a mask of the requesters after the winner, picks the first masked
  request, and falls back to the first request when none is masked.
* The mask moves on every taken beat. Inside a locked message the grant
  is the same on every beat, so the mask ends as if it moved on the last
  beat alone, and ``last`` reaches only the lock.
* A beat without ``last`` locks the lane to its sender until the last beat
  passes, so a PutM, a recall reply and a data burst are never
  interleaved. A locked lane waits for its sender rather than serve
  another.
* The acknowledge and recall lanes carry single beats and never lock.

Request queue
-------------

Each core port holds up to three requests in ``ccu_request_queue`` and
offers one of them to the request crossbar per cycle. Only the oldest
request of each slice may be offered, so requests to one slice keep
their order, and an ``ahead`` bit per entry pair records that order. A
request that was not taken hands the offer to the oldest request of the
next slice in turn, so a busy lane delays only its own slice. The rest of
a PutM burst is always offered first, because its lane is locked to the
port. The offer and the entry valid bits are registers, so the crossbar
sees the same timing as from a two-entry stage, and ``req_ready`` stays a
flip-flop that is high while an entry will be free.

Two late inputs reach the offer registers through a short path:

* The crossbar's ready arrives after the arbitration of every lane. The
  next offer is computed for both values of ``taken`` and the ready
  selects between them at the end.
* ``req_valid`` and ``req_addr[1:0]`` arrive from the pins. Each of the
  two results is computed once without the arriving request and once
  with it as the head of its slice, and the pins select at the end. The
  arriving request is a head when no staying entry holds its slice, which
  is one lookup in a four-bit vector.

The round-robin pointer is one-hot. The offered entry's ``addr[1:0]`` and
``last`` are kept in registers of their own beside the offer, so the
crossbar routes and locks without going through the entry multiplexer.
The duplicated next-state logic costs about 190 cells per queue.

In the ``workload`` run the cores move through their line pools almost
in step and often want the same slice. With a plain two-entry stage the
request pins stalled about half of all cycles and the slices were
starved, at 1,048 lookups per 1,000 cycles. The queue raises this to
about 1,400.

Throughput
----------

A core has at most eight requests open, and a request stays open from
its issue to its last response beat. Without contention the mix holds a
request open for 21 cycles on a fill (one cycle to the handshake, 17 to
the first beat, three more beats) and 10 cycles on an upgrade, PutS or
PutM, 14.4 cycles on average. Little's law then gives at most
8 / 14.4 = 0.56 requests per cycle per core, or 2,222 lookups per 1,000
cycles, against 2,000 when all four slices start a lookup every second
cycle. Reaching 2,000 would need every slice busy in every cycle and at
the same time no more than 1.6 cycles of queueing per request, which
cannot both hold. At 2,000 the bank response channel of each slice
would carry 0.9 beats per cycle and each core's response pins 0.8, and
the queueing of four-beat fills on these channels is what bounds the
rate. In the ``workload`` run the cores hold 30 of 32 requests open and
a fill takes 28 to 29 cycles, which accounts for the measured rate.

Register port crossing
----------------------

The reg side keeps a small state machine (idle, request, acknowledge).
A read of a local register runs as follows:

#. ``clk_reg`` edge 1 samples ``cfg_req`` high.
#. Edge 2 raises the request level and freezes the address, data and
   direction registers, which load only while the port is idle.
#. Two ``clk_main`` edges later the synchronized level starts the
   register file, which captures the frozen fields on the next edge and
   finishes on the edge after. A slice register adds the slice bus round
   trip (``csr_valid``, then ``csr_done`` two cycles later).
#. The done level returns through two ``clk_reg`` flip-flops. The reg side
   then loads ``cfg_rdata``, drops its request level and raises
   ``cfg_ack``, about six ``clk_reg`` edges after the host raised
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

Each domain has its own ``ccu_reset_sync``. A second pair synchronizes
each reset pin into the other clock, which gives each side the other
domain's in-reset state with an asynchronous assertion. ``test_mode``
bypasses all four, so the tester controls every reset during shift.

Main reset alone:

* Every ``clk_main`` register of the fabric, the register file and the
  slices is reset, and every ready and valid output is low while
  ``rst_main_n`` is asserted. Core requests are accepted again one cycle
  after release and held until the slices finish their sweep.
* The main-side handshake flip-flops (the request synchronizer and the
  done level) belong to the register port and are reset by ``rst_reg_n``
  only. An access whose done level was set before the reset is not
  repeated, and its ``cfg_ack`` follows once the reg side sees the main
  domain out of reset. An access without a done level is performed once
  after release, because the request level is still up.
* ``cfg_ack`` is reset by the main domain's in-reset state as well, so it
  is low during a main reset even when the access was already
  acknowledged.

Register reset alone:

* The reg side and the main-side handshake flip-flops are reset. A
  register file access already started finishes, but its result is never
  acknowledged, because the done level is only set while the request is
  up. An access the main side had not yet started is dropped.
* The pin address and data registers have no reset and hold their value,
  so the main side never reads a half-reset field.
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

* The core port's request queue has three entries and offers one
  request per cycle. Offering the head of every slice at once to four
  lanes gains 1 % in the ``workload`` run and costs about 2,300 more
  cells.
* Every stage has a registered ready, including the core output stages.
  That costs a spare register per channel but keeps every ready pin and
  every slice ready on a short path.
* The main-side handshake state resets with ``rst_reg_n``, so that a
  main reset never repeats a performed access.
* ``CYCLES`` is captured one cycle after the ``csr_snapshot`` pulse,
  because every slice registers the pulse at its edge before it captures
  ``LOOKUPS``. Both counters are then taken on the same clock edge.
* A register reset that cuts an access in progress relies on the register
  file finishing (at most five ``clk_main`` cycles) before the port can
  raise a new request, which takes more than three ``clk_reg`` cycles.

Size
----

Yosys (``synth``, then ``abc`` with the slow library) with the slice as a
black box gives 17,089 cells for the top, of which 6,738 are flip-flops and
104 are clock gates. This is above the 12,000-cell estimate. The spare
registers of the two-entry stages account for most of the difference, and
the request queues for about 2,600 cells.
