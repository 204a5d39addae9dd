Poplar-CCU integration notes
============================

Poplar-CCU is delivered as one hard block, ``ccu_top``. It contains four
placed copies of the hardened directory slice ``ccu_slice``
(``u_slice0`` to ``u_slice3``) in a 2x2 array, with the core ports,
crossbars, L2 port registers and register file in a central spine. With
the slice of run P5 the floorplan gives a die of 2,274.24 x 2,619.54 um,
which is still subject to the top's global route. All ports are
synchronous to ``clk_main`` except the ``cfg_*`` port, which runs on
``clk_reg``. The port behaviour is specified in Poplar-CCU interface.

The slices are built with ``LINE_BUFFERS`` = 2, the setting whose cell
count comes nearest the slice estimate. A slice then holds one PutM at a
time, and the top bench's ``workload`` run reaches 824 lookups per 1,000
cycles against the specification's 2,000. The uncontended and contended
latency limits are met (13 and 121 cycles against 13 and 128).

Hand-off views
--------------

The Makefile builds every view from a clean checkout with the installed
tools. ``make views-ccu_slice`` writes the slice views from the routed
slice:

* ``build/ccu_slice/ccu_slice.lef``, the abstract
* ``build/ccu_slice/ccu_slice_slow.lib``, ``ccu_slice_typ.lib`` and
  ``ccu_slice_fast.lib``, the timing models

None of the views has been built from a routed database yet. The top's
placement runs so far used slice views written from the placed slice
without its clock tree.

=========  ========================================================
view       contents
=========  ========================================================
GDS        ``ccu_top`` assembled with the four slices and their
           SRAMs, and ``ccu_slice`` alone
LEF        abstract of ``ccu_top`` with its signal and supply pins,
           and the ``ccu_slice`` abstract that the top was built on
Liberty    timing models of ``ccu_top`` and ``ccu_slice`` at
           ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
           ``fast_1p32V_m40C``, each written in a session with one
           corner loaded
netlist    Verilog of both levels after scan insertion and routing
SPEF       both levels at each corner (maximum RC at slow, minimum
           at fast, nominal at typical), the slice's read once per
           instance
SDC        both levels in modes ``func`` and ``shift``
=========  ========================================================

Placement and pins
------------------

The west slices are placed R0 and the east slices are mirrored about the
vertical axis (MY), so all four face the spine with their ports in the
same order. The north and south rows are separated by a plain channel at
most 50 um wide. The block uses every layer up to TopMetal2, so chip
wiring must route around it.

==================================  =============================
pins                                edge
==================================  =============================
``core0_`` to ``core3_`` (1,148)    north, over the spine
``clk_main``, ``rst_main_n``        north, on the spine centre line
``l2b0_`` to ``l2b3_`` (644)        south, over the spine
``cfg_*`` (84)                      west, at the channel
``clk_reg``, ``rst_reg_n``          west, at the channel
``scan_*``, ``test_mode`` (44)      west, at the channel
==================================  =============================

North and south pins are on Metal2, Metal4 and TopMetal1, and west pins
on Metal3 and Metal5. The east edge has no signal pins. The L2 port
registers sit at the south pins, so the L2 controllers should be placed
toward the south edge.

Constraints and budgets
-----------------------

The top SDC carries the clocks, the case analysis for each mode and the
locked port budgets below. Budgets count from the mean clock arrival at
the CCU's port registers, for inputs and outputs alike. The chip logic
on the far side of each port must fit in the budget.

================  =========  ======  ==================================
ports             clock      budget  chip side
================  =========  ======  ==================================
``coreN_*``       clk_main   3.4 ns  core and wire, in and out
``l2bB_*``        clk_main   4.9 ns  L2 controller and wire, in and out
``cfg_*``         clk_reg    15 ns   register host and wire
================  =========  ======  ==================================

The top is closed with a ``sg13g2_buf_2`` driving each input and 20 fF
on each output. Setup uncertainty is 225 ps and hold uncertainty 50 ps.
The slice SDC is a single set for all four instances. Its budgets are
internal to the block and will be set once more from the first flat run
(Poplar-CCU plan, section Timing budgets), so the slice views change
then while the top budgets stay as they are.

Clocks and resets
-----------------

``clk_main`` is 133 MHz (7.5 ns). The chip must derive it from the same
source as the 66.7 MHz SDRAM clock with aligned edges, because the L2
refills cross into the CCU without a synchronizer. The cores and the L2
controllers must be clocked from the same tree, balanced against the
clock insertion delay that the Liberty view gives for ``clk_main``.
``clk_reg`` is 33 MHz (30 ns) and asynchronous to ``clk_main``. Both
clocks run at 40 ns in mode ``shift``.

``rst_main_n`` and ``rst_reg_n`` are active low and may be asserted
asynchronously. Each is released through a synchronizer in its own
domain inside the block.

* The cores and L2 banks must be reset together with ``rst_main_n``,
  because the CCU drops every transaction in flight.
* After ``rst_main_n`` is released the slices clear their directories
  for 256 cycles. The core ports may accept requests during that time
  and hold them.
* ``rst_reg_n`` resets only the register port. What a reset of one
  domain does to a register access in progress is given in Poplar-CCU
  interface, section Resets.

Scan
----

The block has 21 chains on ``scan_in[20:0]`` and ``scan_out[20:0]``,
shifted at 40 ns with ``scan_en`` high. ``test_mode`` must be high for
the whole scan test. It passes the reset pins straight through the
synchronizers and disables the SRAMs, so shift writes no directory
entry. In functional use ``scan_en`` and ``test_mode`` are held low.

=========  ==========  =============================  ================
chains     clock       logic                          length
=========  ==========  =============================  ================
0 to 15    clk_main    slice n on chains 4n to 4n+3   about 830
16 to 19   clk_main    top fabric                     about 1,650
20         clk_reg     register port interface        91
=========  ==========  =============================  ================

The longest chain shifts in about 66 us.

Scan does not reach the SRAM arrays.

Power
-----

Each slice brings its supply and ground out as vertical TopMetal1
straps. The top runs horizontal TopMetal2 straps over the whole die and
joins them to those pins. The chip grid must feed the TopMetal2 straps
at their east and west ends, on both die edges. The block's static
drop budget of 3 % per rail counts from those feed points (2.0 % in the
slices and 1.0 % in the top), so the chip grid's drop up to the feed
points is outside it.

What the chip must provide
--------------------------

* Cores that follow Poplar-CCU interface, section Core rules. The
  coherence of the whole system depends on those rules, in particular
  the limits on outstanding requests, the holding of invalidations and
  recalls while a grant is due, and keeping an evicted line in the
  writeback buffer until the put acknowledge or an error arrives.
* A core side that takes two response lanes. Data grants arrive on
  ``coreN_rsp_*``, while put acknowledgements, grants without data and
  error responses arrive on the narrow ``coreN_rsp_ack_*`` lane. The two
  lanes are not ordered against each other or against the recalls.
* L2 banks as in Poplar-CCU interface, section Top ports. Bank B serves
  the lines with A[6:5] = B, answers in request order with four read
  beats or one write acknowledge, and holds a beat while ``ready`` is
  low.
* A register host that follows the four-phase handshake of Poplar-CCU
  interface, section Register port handshake, and watches
  ``cfg_alarm``, a ``clk_reg`` level that stays high until software
  clears the slice alarm.
* Clocks, resets, scan control and the power feed described above.

Open items
----------

* The top has not been taken through clock tree and routing. Trial
  global routes of the placed top overflow in every run so far, so the
  spine width, the die size and the pin positions may still change.
* No full sign-off run has been made on either level.
* The crossing entries of the top sign-off configuration have passed
  the crossing check on the placed top only, and are checked again on
  the routed top.
* The slice budgets are set once more after the first flat run, and the
  slice views change with them.
* The throughput limit is not met (824 of 2,000 lookups per 1,000
  cycles).
* The static drop has not been analysed. It uses the activity of the
  ``workload`` run.
* The kit's fast SRAM view is characterized at -55 C, not at the cells'
  -40 C.
* The directory SRAMs have no test access at the block boundary.
