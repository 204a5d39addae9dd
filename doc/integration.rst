Poplar-CCU integration notes
============================

Poplar-CCU is delivered as one hard block, ``ccu_top``. It contains four
placed copies of the hardened directory slice ``ccu_slice``
(``u_slice0`` to ``u_slice3``) in a 2x2 array around a central spine,
which holds the core ports, the crossbars, the L2 bank ports and the
register file. Every port is synchronous to ``clk_main`` except the
``cfg_*`` port, which runs on ``clk_reg``. The port behaviour is given in
Poplar-CCU interface.

These notes describe the delivered design. The slice RTL is unchanged
since 0605c79, and the top RTL is that of commit bc1ac39, which differs
from 8e4ff09, the RTL of TF12 and of the earlier top layouts below, in
the load enable of the register file's read data only. The slice of
record is run F9, the routed slice F8 with one buffer on a stage-X net
sized up, rebuilt from the committed files as F10 with the same layout,
and signed off in SO14 (SIGNOFF PASS, setup +0.186 ns, hold +0.040 ns,
the figures of SO13 on F9). Its abstract and pins are F8's, and its
timing views differ from F8's by at most 0.3 ps in any arc, so every pin
figure of F8 below holds for F10. The top of record is run TF16, the
final layout of bc1ac39 on the slice's timing views written without a
port driver (Clocks), after three ECO rounds, with the flow of commit
ec999fe. It routes with no violation, and the views handed off are
those of F10 and TF16. Its sign-off result is given in the README's
Status.

Every figure below names the layout or run that it comes from. TF11 and
TF10 are the final layouts of 6862a53, whose register port differs from
8e4ff09's inside only. Where a section gives a figure of TF12, TF11 or
an earlier top layout, TF6 (commit 0605c79) or TF7 (commit 32f5fae),
that figure has not been taken again on TF16. The ports, pin rules, resets
and scan rules are the same on all of these layouts.

Slice
-----

The slice is a block of 846.24 x 1,262.52 um (1,068,395 um2, F8 and F9,
SO13). Its four directory SRAMs form a column against the west edge, and
every signal pin is on the east edge, which faces the spine. The pins
are 0.8 x 0.2 um on Metal3, in three bands whose heights are given from
the south edge. ``VDD`` and ``VSS`` are TopMetal1 straps (see Power).

=============  =====  ================================================================
band (um)      count  pins
=============  =====  ================================================================
721 to 1,241   300    ``req_``, ``wdat_``, ``rpl_``, ``rsp_``, ``rsp_ack_``, ``rcl_``
543 to 719     89     ``csr_``, ``clk_main``, ``rst_main_n`` and the test pins
21 to 540      161    ``l2_req_``, ``l2_rsp_``
=============  =====  ================================================================

The positions are those of the slice's abstract written from F8. The
slice routes its signals on Metal1 to Metal5 and uses TopMetal1 only for
its supply straps.

Top
---

The slices are placed as follows. The east column is mirrored about the
vertical axis, so every slice turns its pin edge to the spine and all
four see the same pin order from north to south.

=============  ==========  ===========
instance       position    orientation
=============  ==========  ===========
``u_slice0``   north-west  R0
``u_slice1``   north-east  MY
``u_slice2``   south-west  R0
``u_slice3``   south-east  MY
=============  ==========  ===========

The die is 3,662.88 x 2,596.86 um (runs T20 to TF16). The spine between
the slice columns is 1,950.24 um wide and 53.0 % full after placement
(T24). The channel between the slice rows is 49.14 um, and the edge
strips are 10.08 um at the sides and 11.34 um at the top and bottom.

The top has 1,936 signal pins (synthesis of 0605c79 and of 32f5fae). The flow places
them by group as below, and their positions in TF16 are those of
``build/ccu_top/6_final.def`` and the top's abstract.

=====================================  =====  =====================================  ======================
pins                                   count  edge                                   layers
=====================================  =====  =====================================  ======================
``core0_`` to ``core3_``               1,160  north, over the spine, core n in the   Metal4, TopMetal1
                                              n-th quarter from the west
``clk_main``, ``rst_main_n``           2      north, on the spine's centre line      Metal4
``l2b0_`` to ``l2b3_``                 644    south, over the spine                  Metal4, TopMetal1
``cfg_*``                              84     west, at the channel                   Metal3, Metal5
``clk_reg``, ``rst_reg_n``             2      west, at the channel                   Metal3, Metal5
``scan_*``, ``test_mode``              44     west, at the channel                   Metal3, Metal5
``VDD``, ``VSS``                       2      west and east, every TopMetal2 strap   TopMetal2
=====================================  =====  =====================================  ======================

On the south edge the south slices' banks take the outer quarters of the
spine and the north slices' banks the inner ones. The L2 port registers
sit at the south pins, so the L2 controllers should be placed toward the
south edge. The east edge has no signal pins.

Power
-----

The specification allows 3 % static drop per rail, and we split it
between the levels because the slice's supply pins sit on the top's
grid.

=============  =====  ===========================================  =====================================
level          share  measured from                                result
=============  =====  ===========================================  =====================================
``ccu_slice``  2.0 %  its TopMetal1 supply pins to its cells and   0.078 % with bench activity (SO9)
                      SRAMs
``ccu_top``    1.0 %  the feed points on the east and west die     0.507 % with ``workload`` activity,
                      edges to the top cells and the slice pins    292.8 mW, both estimates (ST24)
=============  =====  ===========================================  =====================================

The slice brings ``VDD`` out on 17 and ``VSS`` on 18 vertical TopMetal1
straps, 3.2 um wide at a pitch of 50.4 um, over its full height. The top
runs horizontal TopMetal2 straps, 10 um wide at a pitch of 60 um, over
the whole die and joins them to the slice straps where they cross. The
top's supply pins are the two ends of every TopMetal2 strap on the west
and east die edges. The
chip grid must feed them at both edges, and its own drop up to those
points is outside the 3 %.

Clocks
------

==========  =======  ====================================================
clock       period   use
==========  =======  ====================================================
clk_main    7.5 ns   slices, fabric, core and L2 ports, register file
clk_reg     30 ns    register port interface only, asynchronous to
                     ``clk_main``
shift       40 ns    both clocks during scan shift
==========  =======  ====================================================

The chip must derive ``clk_main`` from the same source as the 66.7 MHz
SDRAM clock with aligned edges, because L2 refills cross into the CCU
without a synchronizer. The cores and the L2 controllers must be clocked
from the same tree as ``clk_main`` and balanced against the insertion
delay in the top's Liberty view (``make views-ccu_top``). Inside the
top, the clock report of TF16 with its extracted parasitics gives 26,346
``clk_main`` registers at a depth of 22 to 26, a mean arrival of 3.365 ns
at the slow corner (spread 0.818 ns) and 1.471 ns at the fast corner
(spread 0.315 ns), and real-path skew of -0.614 to +0.675 ns (slow).

Inside the top, the root buffer at the ``clk_main`` pin drives three
branch buffers, one for the slice arms, one for the taps of the clock
gates and one for the taps of the ungated flip-flops, so that no clock
cell drives more than the kit's fanout limit of 8. Each slice's
``clk_main`` pin is driven by its own tap, a ``sg13g2_buf_16`` placed
15 um from the pin at the end of one of four arms of equal length. The
top's registers that drive slice pins (the send registers, 716 in all)
capture late data from the lane arbiters across the spine, so the 24
clock gates and registers that clock them get two coarse delay cells
ahead of their clock pins, about 0.4 ns at the slow corner. The top's
ECO also puts one delay cell, a clock pad, in front of the clock pin of
a register whose input misses setup while its output paths keep 0.80 ns
and its inputs have the pad's hold need. The two sizing rounds pad a
register that misses on their estimates after sizing, and the last
round, which sizes nothing, one under 0.03 ns of routed setup slack.
TF16 has 29:
``l2b1_rsp_ready``, ``u_bank_port1.u_response_queue.tail[1]``,
``core0_req_ready``, ``core1_req_ready``,
``u_request_xbar.g_slice[3].g_credit[3].open_count[1]`` and 24 credit
registers of slice 2's request lane (run records). The top balances its own
register branches against the arrival at the slice registers, which is
the pin arrival plus the slice's insertion delay below. The slice's
views give that delay as the clock tree path of ``clk_main`` (rising
edge), read with F10's own parasitics of each corner and with no driver
on the pin, since the top's tap drives it.

=================  =========  =============  =============  =============
corner             pin load   insertion min  insertion max  register mean
=================  =========  =============  =============  =============
slow_1p08V_125C    0.111 pF   1.170 ns       1.397 ns       1.691 ns
typ_1p20V_25C      0.105 pF   0.968 ns       1.137 ns       not run
fast_1p32V_m40C    0.100 pF   0.536 ns       0.654 ns       0.723 ns
=================  =========  =============  =============  =============

The slow view also gives every data input a ``max_transition`` of
0.30 ns, the slew at which its setup constraints are taken; its setup
constraints hold only for inputs driven within that slew. The fast view
takes the inputs sharp, which is the worse case for hold.

The register mean comes from the clock report of F8's database
(``make clock-report-ccu_slice``), the slice alone with the ``sg13g2_buf_2``
driver of its SDC on the clock port, which adds about 0.3 ns at the slow
corner. The same report gives 3,257 registers at a
depth of 8 to 11 buffers, a spread of 0.196 ns at the slow corner and
real-path skew of -0.146 to +0.132 ns. In TF6 the slice registers sit
-0.033, -0.172, -0.178 and -0.155 ns against the top's mean at the slow
corner (``u_slice0`` to ``u_slice3``), because ``u_slice0``'s pin is
reached 0.14 ns later than the other three after routing.

The clock report also gives the skew at the registers on each side of
every slice pin, grouped by the lane prefix of the pin. The registers are
found through the timing graph in mode ``func``, so ``scan_en`` and
``test_mode`` reach none. In the slice's own report they are the
registers that capture from an input port or launch to an output port,
against the mean of all slice registers. At the top they are the top
registers that launch into an input pin or capture from an output pin of
each instance, against that instance's slice registers. The top sees the
slice registers only as the pin arrival plus the middle of the view's
insertion delay, so that single figure stands in for every port register
of the slice. In F8 the port registers sit within -0.131 and +0.048 ns
of the slice's mean at the slow corner and within -0.055 and +0.026 ns
at the fast corner, widest at the ``csr_`` outputs. The middle of the
insertion in the views that TF6 reads is 1.659 ns (slow) and 0.717 ns
(fast), 0.032 and 0.006 ns below F8's mean. The scan pins of every slice
are wired to the top's own scan ports and have no top register. Any
other lane whose pins reach no register fails the report.

The table gives the top register's arrival less the slice registers'
in TF6, as the least and greatest over the four instances. A positive
figure means that the top register sees the clock later. The ``in``
columns are the registers that launch into the slice, and the ``out``
columns those that capture from it. ``others`` is ``rst_main_n``,
launched by the top's reset synchronizer.

============  ================  ================  ================  ================
lane          in, slow (ns)     out, slow (ns)    in, fast (ns)     out, fast (ns)
============  ================  ================  ================  ================
``req_``      -0.057 to +0.279  +0.074 to +0.340  -0.112 to +0.051  -0.052 to +0.063
``wdat_``     +0.057 to +0.268  +0.040 to +0.389  -0.060 to +0.043  -0.076 to +0.106
``rpl_``      +0.082 to +0.278  +0.053 to +0.278  -0.051 to +0.052  -0.060 to +0.052
``rsp_``      +0.029 to +0.334  -0.028 to +0.339  -0.053 to +0.059  -0.066 to +0.101
``rsp_ack_``  +0.178 to +0.392  -0.038 to +0.246  -0.024 to +0.095  -0.063 to +0.040
``rcl_``      +0.189 to +0.351  -0.051 to +0.375  -0.020 to +0.063  -0.063 to +0.089
``l2_req_``   -0.219 to -0.026  -0.261 to -0.019  -0.171 to -0.069  -0.171 to -0.050
``l2_rsp_``   -0.219 to -0.017  -0.219 to -0.051  -0.168 to -0.049  -0.168 to -0.080
``csr_``      -0.061 to +0.443  -0.089 to +0.439  -0.102 to +0.145  -0.117 to +0.115
``scan_``     top ports         top ports         top ports         top ports
``others``    +0.293 to +0.439  no pin            +0.035 to +0.115  no pin
============  ================  ================  ================  ================

At the slow corner most lanes launch and capture later than the slice
registers, by up to 0.44 ns at ``csr_`` and the reset, while the L2
lanes run up to 0.26 ns earlier. The fast corner keeps every lane within
0.18 ns. ``make clock-report-bad`` requires the report to fail on a copy
of the placed slice whose ``csr_`` inputs are left open and whose scan
outputs are renamed. ``make clock-report-top-bad`` does the same on a
copy of the routed top with ``u_slice2``'s ``rsp_`` outputs left open
and ``u_slice3`` renamed.

Resets
------

``rst_main_n`` and ``rst_reg_n`` are active low. Each is asserted
asynchronously and released through a ``ccu_reset_sync`` of its own
domain, two flip-flops, and each domain's in-reset state is synchronized
into the other.

* ``rst_main_n`` resets every ``clk_main`` register, the slices
  included. The cores and the L2 banks must be reset with it, because
  transactions in flight are dropped.
* After release each slice retimes the reset through two flip-flops of
  its own and then writes all 1,024 directory entries (256 cycles) with
  ``req_ready`` low. The top may accept core requests during that sweep
  and holds them.
* ``rst_reg_n`` resets only the register port interface. What a reset of
  one domain does to a register access in progress is given in
  Poplar-CCU interface, section Resets.
* No port accepts a transfer while the logic behind it is in reset.
  While ``rst_main_n`` is asserted every ``ready`` and ``valid`` output
  is low, and ``cfg_ack`` stays low while either reset is asserted.

The slice has no ``rst_reg_n``. Its ``rst_main_n`` pin takes the top's
synchronized main reset, and its register bus runs on ``clk_main``.

While ``test_mode`` is high, every synchronizer passes its reset pin
straight through, so the tester holds the logic released during shift
with both reset pins high. ``test_mode`` also disables the SRAMs, so
shift writes no directory entry. In functional use ``test_mode`` and
``scan_en`` are held low.

The bench runs below test each reset alone. A run name refers to
``+test=NAME`` of ``tb/ccu_slice_tb.sv`` (``make sim-slice``) or
``tb/ccu_top_tb.sv`` (``make sim-top``).

===========================  ======================================  ========================================
case                         slice                                   top
===========================  ======================================  ========================================
main reset in traffic        ``sweep``, a reset after 400 cycles of  ``reset_main``, a reset in random
                             random traffic from four cores          traffic that cuts a register read, and
                                                                     three resets in busy pipelines
access after main reset      ``sweep``, an ``INJ_MASK`` write at     ``reset_main``, after each of the three
                             the first edge after the retiming,      resets in busy pipelines and after the
                             read back, and a GetM and a GetS held   idle one, a GetM and a GetS in the first
                             at ``req_`` through the sweep           cycle after release and a register
                                                                     access
register reset in traffic    no such reset in the slice              ``reset_reg``, a register reset in
                                                                     random core traffic that cuts a write
access after register reset  no such reset in the slice              ``reset_reg``, an ID read in the first
                                                                     ``clk_reg`` cycle after release
no transfer in reset         every run, from the fall of the pin to  every run, from the fall of the pin to
                             the second edge after release, for      the second edge of its clock after
                             every ready and valid output,           release, for every ready and valid
                             ``csr_done`` and ``csr_alarm``, and     output of the core and bank ports, and
                             for ``req_ready`` until 256 cycles      for ``cfg_ack`` and ``cfg_alarm``
                             after release
===========================  ======================================  ========================================

Each of these checks was seen to fail on a bad input (Poplar-CCU
verification notes, section Reset rules). A register port whose
synchronizer were bypassed cannot be seen at the pins, because
``cfg_ack`` answers an access about 14 ``clk_reg`` cycles after
``cfg_req``.

Scan
----

Scan shift runs at 40 ns with ``scan_en`` high, and ``test_mode`` must
stay high for the whole scan test. Every chain holds the flip-flops of
one clock, so no chain needs a lockup latch, and no chain ends on the
first stage of a synchronizer.
Scan does not reach the SRAM arrays, and the SRAMs have no test access at
the block boundary.

Each slice has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``.
The flow splits the scan flip-flops into four horizontal bands of equal
count, chain 0 the northernmost, and walks each band as a serpentine of
20 um rows, the first from east to west. In F8 the chains hold 814, 814,
814 and 815 flip-flops.

The top brings each slice chain to a port pair of its own and adds five
chains of its own flip-flops. Its scan step orders the ``clk_main``
flip-flops as a serpentine over 50 um bands of the die from north to
south and cuts that order into chains 16 to 19. The stage folder's
``scan_chains.txt`` lists every chain in order.

==========  ==========  ===============================  =============================
chains      clock       contents                         flip-flops
==========  ==========  ===============================  =============================
0 to 15     clk_main    chain c of slice n on 4n + c      814 to 815 each (F8)
16 to 19    clk_main    top fabric                       6,584 to 6,585 each
20          clk_reg     register port interface          91
==========  ==========  ===============================  =============================

At 40 ns the longest chain shifts in 263 us. The lengths of chains 16
to 20 follow from the synthesis of 6862a53 (26,430 flip-flops, counted
on TG12's database) and change only with it.

Constraints
-----------

Each level has one SDC per mode. The mode file sets the clocks and the
case analysis and sources the level's common file.

==============  ======  =================================================
level           mode    files
==============  ======  =================================================
``ccu_slice``   func    ``constraints/ccu_slice_func.sdc``,
                        ``constraints/ccu_slice.sdc``
``ccu_slice``   shift   ``constraints/ccu_slice_shift.sdc``,
                        ``constraints/ccu_slice.sdc``
``ccu_top``     func    ``constraints/ccu_top_func.sdc``,
                        ``constraints/ccu_top_common.sdc``
``ccu_top``     shift   ``constraints/ccu_top_shift.sdc``,
                        ``constraints/ccu_top_common.sdc``
==============  ======  =================================================

Setup uncertainty is 225 ps and hold uncertainty 50 ps, with derates of
0.95 and 1.05 on cells and nets. Each input is driven by a
``sg13g2_buf_2`` and each output loaded with 20 fF. Port budgets count
from the mean clock arrival at the block's registers, which
``at_mean_arrival`` of the sign-off's ``sdc.tcl`` turns into a reference
register in the session that reads the SDC. The top's budgets are
locked, and the chip logic on the far side of each port must fit in
them.

================  =========  ===========  ===============================
top ports         clock      outside      chip side
================  =========  ===========  ===============================
``coreN_*``       clk_main   3.4 ns       core and wire, in and out
``l2bB_*``        clk_main   4.9 ns       L2 controller and wire
``cfg_*``         clk_reg    15 ns        register host and wire
================  =========  ===========  ===============================

The slice's budgets are internal to the block. They were moved once by
the rule in "Flat timing and port budgets" below, and F8 was laid out on
them.

=====================================  ==========  ==========  ==========  ==========
slice ports                            input max   input min   output max  output min
=====================================  ==========  ==========  ==========  ==========
``req_``, ``wdat_``, ``rpl_``          4.60 ns     0.10 ns     4.85 ns     -0.15 ns
``rsp_``, ``rsp_ack_``, ``rcl_``       3.40 ns     0.15 ns     4.20 ns     -0.25 ns
``l2_req_``, ``l2_rsp_``               3.45 ns     0.15 ns     4.70 ns     -0.25 ns
``csr_``                               4.00 ns     0.10 ns     5.75 ns     -0.20 ns
``rst_main_n``                         5.15 ns     0.30 ns
test ports                             5.90 ns     0.05 ns     6.05 ns     0.10 ns
=====================================  ==========  ==========  ==========  ==========

Every exception carries its reason in the SDC. They are the following:

==============  =====  ======================================================================
exception       level  constraint and reason
==============  =====  ======================================================================
test mode       both   ``scan_en`` and ``test_mode`` held at 0 in ``func`` and at 1 in
                       ``shift``. Functional mode keeps the scan multiplexers out of the
                       paths, and shift opens every clock gate and keeps the SRAMs disabled.
crossing bound  top    ``set_max_delay 7.5`` between ``clk_reg`` and ``clk_main`` both ways,
                       latency ignored. One ``clk_main`` period bounds each register port
                       crossing, less than the two edges of the synchronizer that qualifies
                       it.
crossing hold   top    hold cut between ``clk_reg`` and ``clk_main``. Hold across the
                       asynchronous pair has no meaning, and clock groups would drop the
                       setup bound as well.
reset bound     top    ``set_max_delay`` from ``rst_main_n`` and ``rst_reg_n`` of 7.5 ns in
                       ``func`` and 20 ns in ``shift``, hold cut. The release must reach the
                       synchronizers within one ``clk_main`` period, or half the shift period
                       while the tester drives the pins, and hold against an asynchronous
                       edge has no meaning.
scan ports      top    half a period of their clock in ``func``, since they are idle but
                       still checked
tester timing   top    every port at half the shift period in ``shift``, since the tester
                       drives and strobes at mid-cycle
reset as data   slice  ``rst_main_n`` under an input budget. It comes from the top's
                       synchronizer on ``clk_main``, so its release is checked as recovery
                       and removal.
==============  =====  ======================================================================

Keep-outs and blockages
-----------------------

* The slice's final layout has no placement blockage. Rows are cut 5 um
  around each SRAM, and ways 1 and 2 stand back to back 10 um apart.
* The slice's abstract obstructs Metal1 to Metal5 over its whole
  outline. It leaves TopMetal1 free but for the supply straps, since the
  flow finds no other TopMetal1 shape in the slice before dropping that
  obstruction.
* The top cuts its rows 4 um around each slice and keeps an edge strip of
  10.08 um at the sides and 11.34 um at the north and south between the
  slices and the die edge, where the pins and the strap ends sit.
* The top's global placement keeps out of the two channels between the
  slice rows through soft blockages, which are removed after it; port
  buffers, repair and legalization may still use the channels.
* The top's global route obstructs TopMetal1 over each slice, and the
  obstruction stays while the detailed router runs, so no top wire
  crosses a slice's supply straps. Detailed route removes it before it
  writes its database; each ECO round sets its own and removes it in the
  same way, so the final layout carries none.
* The top routes signals up to TopMetal1 and covers the whole die with
  its TopMetal2 straps, so chip wiring must route around the block.

Hand-off views
--------------

``make handoff`` collects the views of both levels into
``build/handoff/ccu_slice/`` and ``build/handoff/ccu_top/``, and
``make handoff-ccu_slice`` and ``make handoff-ccu_top`` do one level
each. Every view is copied from the rule that makes it, so make stops
when a rule fails or writes nothing. The collection then checks that
every view is there, not empty and of its design (GDS header, LEF macro,
Liberty library and cell, netlist module, SPEF design, SDC clock with no
``source`` of another constraint file left), and writes
``SHA256SUMS``. ``make handoff-check-bad`` spoils four slice views in a
copy and requires the check to fail on exactly those four.

========  ================================================  ==============================================
view      made by                                           checked with
========  ================================================  ==============================================
GDS       ``make gds-ccu_slice``, a KLayout merge of the    Slice: DRC and LVS clean in SO14. Top: DRC
          final DEF with the kit's cells and SRAMs. ``make  and LVS clean in ST24 (TF16).
          gds-ccu_top`` puts the slice's GDS in place of
          each slice abstract.
LEF       ``make final-views-ccu_slice`` in the slow        Slice: read by the top's flow T20 to TF16,
          corner's session, with the ports renamed to bus   never compared with its GDS. Top: not read
          bits. ``make views-ccu_top`` for the top.         back by any tool.
Liberty   ``make final-views-ccu_slice`` at the slow,       Slice: read by ST7 to ST24, not compared with a
          typical and fast corners, one session per corner  flat timing of F10. Top: not compared with
          with the final database, that corner's SPEF and   flat timing.
          the built tree. ``make views-ccu_top`` the same
          way on the slice's views.
netlist   the final stage of each level                     Slice: LVS, equivalence and gate-level runs in
                                                            SO14. Top: the same in ST24 (TF16).
SPEF      the final stage of each level, from the kit's     Used by the flow and the flat timing (FL14)
          nominal rules with every capacitance scaled by    only, since sign-off extracts its own.
          1.12 (slow), 1.0 (typical) and 0.88 (fast)
SDC       each mode file (``func``, ``shift``) with its     the sign-off's SDC and exception checks on the
          common file written in place                      source files (SO14, ST24)
========  ================================================  ==============================================

The top is placed, clocked and routed on the views of the slice's
detailed route before the slice's ECO (``make abstract-ccu_slice``), and
its ECO, final stage and sign-off read the views of the finished slice,
which are the ones handed over. In F9 the two sets have the same
abstract and differ by at most 0.3 ps in any arc.

The slice's Liberty views at the fast corner read the kit's SRAM view
at -55 C, the nearest to the cells' -40 C, so fast-corner hold at the
SRAM pins is an estimate. The top's Liberty views time every path
through a slice by the slice's own timing view, so they are estimates
for those paths. The top's SPEF holds only the top's nets, and the
slice's SPEF is read once for each instance. The views that
``make views-ccu_slice`` writes keep the netlist's scalar port names,
which the top cannot bind, so they are not handed over.

``make handoff`` (commit ec999fe) wrote the views below from F10 and
TF16, and the check passed for both levels.

===================================  ===========
file                                 bytes
===================================  ===========
``ccu_top.gds``                      206,715,564
``ccu_top.lef``                          349,298
``ccu_top.v``                         23,037,741
``ccu_top_slow_1p08V_125C.lib``        1,534,222
``ccu_top_typ_1p20V_25C.lib``          1,534,245
``ccu_top_fast_1p32V_m40C.lib``        1,534,260
``ccu_top_slow.spef``                164,490,851
``ccu_top_typ.spef``                 164,490,850
``ccu_top_fast.spef``                164,490,851
``ccu_top_func.sdc``                       4,252
``ccu_top_shift.sdc``                      3,401
===================================  ===========

===================================  ==========
file                                 bytes
===================================  ==========
``ccu_slice.gds``                    31,994,472
``ccu_slice.lef``                        90,509
``ccu_slice.v``                       3,113,825
``ccu_slice_slow_1p08V_125C.lib``       440,603
``ccu_slice_typ_1p20V_25C.lib``         431,842
``ccu_slice_fast_1p32V_m40C.lib``       431,847
``ccu_slice_slow.spef``              28,550,597
``ccu_slice_typ.spef``               28,550,596
``ccu_slice_fast.spef``              28,550,597
``ccu_slice_func.sdc``                    3,448
``ccu_slice_shift.sdc``                   3,449
===================================  ==========

Known limitations and open items
--------------------------------

Every miss stands in ``signoff/pending`` with its figure.

* The top's own logic synthesizes to 68,012 cells without buffers and
  ties (26,439 flip-flops, commit bc1ac39) against the first estimate of
  12,000, past the sign-off's size bar (``size`` open).
* The ``workload`` run gives 1,876 lookups per 1,000 cycles against
  2,000 (run R4).
* With one slice's bank held, the other slices keep 0 % of their rate
  against 75 % (run R4).
* The directory SRAMs have no test access at the block boundary.

Flat timing and port budgets
----------------------------

The budget table after the rebudget is written from FL14, the flat
timing of the delivered layouts at the end of this section. FL1 to FL3
read earlier layouts of the frozen RTL of commit cd69ccd, and the flat
runs of the layouts in between are in the run records.

We time the assembled block flat in OpenSTA with
``scripts/flat_timing.tcl``. A session reads the top's netlist, in which
``u_slice0`` to ``u_slice3`` are instances of ``ccu_slice``, the slice
netlist, the top's SPEF and the slice's SPEF once for each instance
(``read_spef -path``). It holds one corner and one mode. The top's SDC
is read as sign-off reads it, with the clock tree built, propagated
clocks, on-chip variation and recovery, removal and clock-gating checks.

==========================  ===============================================
command                     what it runs
==========================  ===============================================
``make flat-timing``        flat sessions at slow and fast, in ``func`` and
                            ``shift``
``make budget-table``       the flat sessions, the slice alone at both
                            corners in ``func``, and the budget table
``make flat-timing-bad``    the small top in ``tests/cases/flat`` as it
                            stands, then seven broken copies
==========================  ===============================================

The inputs default to ``6_final.v`` and the corner SPEFs of the slice
flow (``build/ccu_slice``) and of the top flow (``TOP_FLAT_DIR``, by
default ``build/ccu_top``). Each file can be named on the command line
(``FLAT_SLICE_NETLIST``, ``FLAT_TOP_SPEF_slow`` and so on), for example
to time sign-off's own ``layout/final.v`` and ``parasitics`` files.
``TOP_SPEF=none`` leaves the top's own nets without parasitics for work
before the top is routed. Such a run prints an ``ESTIMATE`` line, writes
to ``build/flat-estimate`` and gives estimates only.

Parasitics across the slice pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

OpenSTA keeps the parasitics of a net at the net's highest level. A
slice SPEF read with ``-path`` annotates only the inner half of each net
that crosses a slice pin, and the delay calculator never uses that half.
Read that way, 2,133 drivers were left partly annotated. The script
therefore writes every crossing net once more as one network, with the
top's half joined to each slice's half at the pin, and reads that file
(``boundary.spef`` in the session folder) last. Units and name maps of
both SPEFs are converted. A trial with the top's placement estimate as
its SPEF joined 2,136 nets and left no driver unannotated.

Stops
~~~~~

A session exits with an error when:

* a netlist, SPEF, Liberty file or SDC is missing or empty
* reading any of them gives a warning
* a slice instance is not linked to the slice netlist, or one of its
  port bits is unconnected in the top (the reader makes no pin for an
  empty connection, so pins are counted against the module's port bits)
* a cell has no Liberty view
* a driver with a load does not see its whole net. With
  ``TOP_SPEF=none`` only the slice's own nets are held to this.

``make flat-timing-bad`` stopped each broken copy for its own reason:

=======================================  ======================================
input changed                            stop
=======================================  ======================================
top SPEF that does not exist             ``missing or empty input``
slice SPEF given as the top's            ``Warning 1650 ... net req_valid not
                                         found``
one top net left out of the SPEF         ``parasitics do not cover every net``
one slice net left out, no top SPEF      ``the slice SPEF leaves 4 drivers
                                         inside the slices unannotated``
slice module renamed                     ``Warning 199 ... module ccu_slice
                                         not found``
``u_slice3/req_ready`` left open         ``1 of the 4 port bits of u_slice3
                                         are not connected``
SDC delay on a port that does not exist  ``Warning 366 ... port
                                         'core1_req_valid' not found``
=======================================  ======================================

Reports
~~~~~~~

Each session folder holds ``summary.txt``, ``paths.rpt`` and
``ports.tsv``. The summary gives setup and hold WNS and TNS and the
worst setup and hold slack of each path group. Each instance has three
groups: paths that stay inside it, paths that enter through its input
pins and paths that leave through its output pins. The group ``top``
holds the paths that start and end outside the slices. Every slice port
is registered at the slice edge, so the groups do not overlap.
``paths.rpt`` holds the worst path of each group and the 20 worst
endpoints. ``ports.tsv`` gives the worst setup and hold slack through
every slice pin of every instance. A slice pin is a hierarchical pin
without a timing vertex, so its slack is the worst over the cells that
it feeds inside the slice (an input) or outside it (an output).

The top's SDC counts its budgets from the mean clock arrival. In a flat
session that mean covers every register, the slices' too, while the
top's sign-off sees the slices as macros and takes the mean over the
top's own registers. The summary names the pin chosen and gives both
means, so the difference can be read off.

Port budgets and the rebudget rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice SDC gives every port 4.5 ns outside the slice as its maximum
and 0 ns as its minimum, counted from the mean clock arrival at the
slice's registers. ``make budget-table`` writes the table to
``runs/budget_table_before.rst`` (``BUDGET_TABLE``). For every port
group and every port it gives the budget, the slack of the slice alone
against it, the flat slack through the pin in each instance, the top's
margin and the proposed budget. Setup is taken at the slow corner and
hold at the fast corner, both in ``func``.

The slice session and the flat session time the same inside of the
slice, so for a pin in one instance the flat slack less the slice's own
slack is the part of the budget that the top leaves unused there. We
call it the top's margin. It takes in the top's logic and wire, the
arrival of the slice clock in that placed context and the real driver
and load in place of the SDC's. Moving a budget by d takes d from one
side and gives it to the other. Following Poplar-CCU plan, section
Timing budgets, the flat slack is split evenly, with one value for each
group so that the set holds in all four instances:

* setup: new maximum = old maximum + (S - M) / 2
* hold: new minimum = old minimum + (M - S) / 2

S is the group's least slice slack and M its least top margin over all
bits and instances, each at the corner above. New budgets are rounded
to 0.05 ns. Each side then keeps (S + M) / 2 in its worst pin, and a
negative sum asks each side for half the repair. Since every slice port
is registered at the edge, a long top wire mostly moves time from the
slice to the top. Groups without a timed path keep their budget. Where
the ports of a group differ widely in the per-port rows, the group is
split before the rule is applied. The rule is applied once, to the
table of the first flat run with extracted parasitics at both levels on
the pair then of record (FL2, which repeats FL1 with the signed-off
slice). Both levels then close again on the new set, and the table is
written once more to ``runs/budget_table_after.rst``. Its proposed
column is not applied again.

First flat runs and the rebudget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first flat run with extracted parasitics at both levels (FL1) read
the routed top of run TF3 with the routed slice F1 whose views it was
built on. FL2 repeats it on the pair then of record, the top TF4
and the signed-off slice F5 (``make budget-table``, 14 minutes on four
threads). Each read the SPEF that each level's own final stage
extracted. Every driver was annotated, and 2,136 nets were joined
across the slice pins. In FL2 the mean arrival of ``clk_main`` at the
slow corner was 3.576 ns over all 19,867 registers and 3.952 ns over
the top's own 6,647.

=====================  ========  =========  ========  =========
FL2 session            setup ns  setup TNS  hold ns   hold TNS
=====================  ========  =========  ========  =========
flat, slow, func       -0.651    -26.8      -0.387    -8.7
flat, fast, func       1.536     0          -0.175    -13.1
flat, slow, shift      6.096     0          -0.387    -8.7
slice alone, slow      0.087     0          0.225     0
slice alone, fast      1.816     0          0.056     0
=====================  ========  =========  ========  =========

Worst slack per group in ``func``, setup at the slow corner and hold at
the fast corner (FL2):

========  ============  ========  =========  ===========  =======  ========
instance  setup inside  setup in  setup out  hold inside  hold in  hold out
========  ============  ========  =========  ===========  =======  ========
u_slice0  0.087         0.406     0.771      0.053        0.269    0.081
u_slice1  0.087         0.185     0.552      0.068        0.398    -0.050
u_slice2  0.087         -0.313    0.516      0.069        0.384    -0.107
u_slice3  0.087         -0.339    0.421      0.067        0.394    -0.156
top       -0.651                             -0.175
========  ============  ========  =========  ===========  =======  ========

The slice's inside slack is the same in all four instances and equals
the slice alone, so its tree arrives in every placed context as its
views promised. FL1 gave the same top figures and -0.422 ns inside the
slice, which was F1's own miss. The flow's extraction reads the slice
0.2 ns more pessimistic than sign-off (+0.087 against +0.283 ns).

* The top's own paths set the setup figure (the reply lane into
  ``slice2_rpl_data``, run records).
* The input misses of the south slices are their scan inputs in
  ``func`` (-0.34 ns), over the long wire from the west edge.
* The hold misses at the slice outputs are mostly L2 request and recall
  bits that reach their top register over a short wire, and the top's
  own hold misses are core inputs with a minimum delay of 0 ns.

The table is in ``runs/budget_table_before.rst`` (FL2). Its proposed
column applies the rule above. The largest moves are the test pins (4.5
ns to 5.90 and 6.05 ns outside, since the top's scan wire takes 1.7 ns
more than the slice leaves it), the register bus outputs (5.75 ns), and
the minimum budgets of the L2 and recall outputs (-0.25 ns, which asks
the slice for a later launch or the top for hold buffers).

The proposed column was applied as it stands, with the groups of the
table unsplit, and ``constraints/ccu_slice.sdc`` holds the new set. The
slice was laid out again on it from the same netlist (F6) and signed
off (SO6, SIGNOFF PASS, setup +0.021 ns at ``csr_rdata``, hold +0.026
ns). The top was not laid out again: a top pass with a tighter slew
target and leaf buffers beside spread registers (T17) ended global
route with 8,574 overflow and was stopped (run records). The top of TF4
was therefore finished once more on the views and GDS of F6 (TF5) and
signed off on them (ST5).

FL3 times F6 with the top of TF4 flat (``make budget-table``, 14
minutes). Its table was ``runs/budget_table_after.rst`` until FL4
replaced it.

=====================  ========  =========  ========  =========
FL3 session            setup ns  setup TNS  hold ns   hold TNS
=====================  ========  =========  ========  =========
flat, slow, func       -0.651    -26.2      -0.377    -3.8
flat, fast, func       1.527     0          -0.168    -6.6
flat, slow, shift      6.096     0          -0.377    -3.8
slice alone, slow      -0.076    -0.1       0.179     0
slice alone, fast      0.852     0          0.001     0
=====================  ========  =========  ========  =========

========  ============  ========  =========  ===========  =======  ========
instance  setup inside  setup in  setup out  hold inside  hold in  hold out
========  ============  ========  =========  ===========  =======  ========
u_slice0  -0.076        1.106     0.413      0.001        0.235    0.187
u_slice1  -0.076        0.635     0.216      0.001        0.363    0.122
u_slice2  -0.076        0.402     0.999      0.001        0.337    0.001
u_slice3  -0.076        -0.171    0.724      0.001        0.362    -0.060
top       -0.651                             -0.168
========  ============  ========  =========  ===========  =======  ========

* Every port group now closes flat in all four instances but two: the
  scan inputs of ``u_slice3`` in ``func`` (-0.17 ns, against -0.34 ns
  before) and the recall address outputs of ``u_slice3`` at the fast
  corner (-0.06 ns hold, against -0.16 ns at the L2 outputs before).
  Both are on the top's side of the boundary, which was not laid out
  again.
* The inside of the slice reads -0.076 ns with the flow's extraction
  and +0.115 ns in sign-off, the same 0.2 ns spread as before.
* The top's own paths are unchanged (-0.651 ns, the reply lane).
* F6's own clock tree is 0.17 ns longer than F5's in the slow view
  (1.979 against 1.810 ns), while the top's tree was balanced against
  F5, so every slice register sees the clock about 0.17 ns later than
  the top's tree expects.

Neither level closed flat on the new set in FL3.

Delivered layouts
~~~~~~~~~~~~~~~~~

FL14 times the delivered layouts, F10 with TF16, on the same constraint
set (``make budget-table FLAT_RUN=FL14`` on commit ec999fe, 11 minutes).

=====================  ========  =========  ========  =========
FL14 session           setup ns  setup TNS  hold ns   hold TNS
=====================  ========  =========  ========  =========
flat, slow, func       0.031     0          0.199     0
flat, fast, func       1.401     0          0.025     0
flat, slow, shift      6.158     0          0.199     0
flat, fast, shift      7.019     0          0.025     0
slice alone, slow      0.051     0          0.137     0
slice alone, fast      0.800     0          0.038     0
=====================  ========  =========  ========  =========

Worst slack per group in ``func``, setup at the slow corner and hold at
the fast corner:

========  ============  ========  =========  ===========  =======  ========
instance  setup inside  setup in  setup out  hold inside  hold in  hold out
========  ============  ========  =========  ===========  =======  ========
u_slice0  0.051         0.982     0.195      0.063        0.062    0.317
u_slice1  0.051         0.359     0.137      0.065        0.051    0.398
u_slice2  0.051         0.717     0.197      0.065        0.105    0.382
u_slice3  0.051         0.179     0.214      0.065        0.025    0.279
top       0.031                              0.050
========  ============  ========  =========  ===========  =======  ========

All four instances and the top close flat at both corners in both
modes on the one constraint set. The top's own worst setup path is
``slice2_wdat_data[50]`` (+0.031 ns), and the least slice port margins
are the outputs of ``u_slice1`` (+0.137 ns setup) and the inputs of
``u_slice3`` (+0.025 ns hold).
