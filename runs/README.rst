Runs
====

The slice ``ccu_slice`` is taken through synthesis, floorplan, power grid,
scan and placement by ``make place-ccu_slice``. Every figure below is at
the slow corner (1.08 V, 125 C) in mode ``func``, with scan flops, clock
gates, 5 % derates, 225 ps of setup uncertainty and ideal clocks. Wire
parasitics are placement estimates from the platform's layer RC. The SRAM
has slow, typical and fast Liberty views, so no figure rests on a
typical-only model.

Run table
---------

======  ==============  =====  ========  ========  ========  ========  ===  ==================
run     RTL             stage  WNS (ns)  TNS (ns)  hold ns   overflow  DRC  area um2 (util.)
======  ==============  =====  ========  ========  ========  ========  ===  ==================
P1      before 608d018  place  -0.87     -54.87    -0.41     not run   n/a  731,007 (65 %)
P2      608d018         place  -0.46     -3.42     -0.46     not run   n/a  681,236 (59 %)
P3      608d018         place  -0.21     -1.06     -0.45     not run   n/a  676,003 (58 %)
P4      384eb6a         place  -0.06     -0.22     -0.48     not run   n/a  677,529 (58 %)
P5      LINE_BUFFERS 2  place  -0.18     -0.68     -0.33     not run   n/a  600,818 (58 %)
C1      LINE_BUFFERS 2  CTS    stopped   n/a       n/a       not run   n/a  n/a
C2      LINE_BUFFERS 2  CTS    -0.47     -2.45     0.05      not run   n/a  642,946 (62 %)
C3      LINE_BUFFERS 2  CTS    -0.18     -1.34     0.05      not run   n/a  642,161 (62 %)
G1      LINE_BUFFERS 2  GRT    -4.11     -2771.26  -0.17     569       n/a  642,161 (62 %)
G2      LINE_BUFFERS 2  GRT    -2.78     -369.09   -0.34     460       n/a  651,129 (63 %)
D1      LINE_BUFFERS 2  DRT    stopped   n/a       n/a       460       7253 651,129 (63 %)
======  ==============  =====  ========  ========  ========  ========  ===  ==================

Area is cells and SRAMs over the core after placement repair. Hold is
shown for reference only, since it is repaired after the clock tree.
Global routing and DRC are not part of these runs.

Synthesis and LINE_BUFFERS
--------------------------

Counts from ``flow/synth.tcl`` at commit 384eb6a, with the ABC script that
maps for delay and inserts no buffers. Tie cells are mostly the reset pins
of flops without a reset, since every flop of the kit has one.

=============  ======  ============================  =====  ===========
LINE_BUFFERS   cells   without buffers and ties      flops  clock gates
=============  ======  ============================  =====  ===========
2              20,837  18,127                        3,334  8
4              24,585  21,354                        3,949  16
6              28,495  24,743                        4,562  24
=============  ======  ============================  =====  ===========

Each line buffer costs about 1,650 cells and 300 flops. Every setting is
above the 16,000-cell estimate, and 2 comes nearest (18,127, 13 % over),
so ``LINE_BUFFERS`` is 2. Run P5 is the first at that setting, after the
handover was made to wait for the bank's write acknowledge: 18,003 logic
cells, 3,326 flops, core 831.8 x 1,251.2 um.

The setting costs throughput. The top bench's ``workload`` run gives
1,366 lookups per 1,000 cycles at 4 buffers and 824 at 2, both against
the specification's 2,000. A PutM may take a buffer only while more than
one is free, so with two buffers a slice holds one PutM at a time, and a
PutM keeps its buffer for about 15 cycles until the bank acknowledges the
write. At one PutM in five lookups this caps a slice near 0.33 lookups per
cycle. The contended grant is 121 cycles at both settings (limit 128).
At 4 the core is 880.3 x 1,323.0 um for 627,259 um2 of cells, scan flops
and SRAMs.

Power grid
----------

The first grid had horizontal Metal5 straps over the whole core, joined to
the Metal1 rails through the TopMetal1 straps::

    [WARNING PDN-0178] Remaining channel (10.0800, 22.4600) - (889.4400, 49.3600) on Metal1 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

The rails and the Metal5 straps run in the same direction, and pdngen
found no via stack from the rails up to TopMetal1 through the Metal5 strap
field (39 channels). We now join the rails straight to TopMetal1 and keep
the Metal5 straps to a macro grid over the SRAMs, where they cross the
Metal4 supply pins. With a strap offset of 2.0 um, 64 straps ended on the
end of a VDD! pin field (``PDN-0110 No via inserted between Metal4 and
Metal5``). An offset of 3.5 um puts two VDD straps across each VDD! field
and gives no warning. ``check_power_grid`` finds every shape of VDD and VSS
connected. The static drop has not been estimated yet.

Channel keep-outs
-----------------

Each 80 um pin channel has a placement blockage that lets other logic
fill at most 25 % of it. The global placer reads it as a density limit,
but the legalizer treats any blockage that is not soft as closed. From
the same scan netlist (global placement without timing):

============================  =================  ================
blockage at legalization      cells in channels  max displacement
============================  =================  ================
partial, as created           0 and 0            175.5 um
soft, after global placement  386 and 396        64.0 um
============================  =================  ================

``flow/place.tcl`` therefore makes the blockages soft once global placement
is done. The channels now hold the SRAMs' tie cells and a few gates. The
capture flops sit 10 to 300 um from their A_DOUT pins, because the
timing-driven placer pulls them towards the stage C logic. The SRAM read
still has 1.17 ns of setup slack. Holding the SRAM-side registers in the
channels by an inclusive region failed twice in global placement
(``GPL-0305`` diverged at a blockage density of 50 %, ``GPL-0301
Utilization 149.092 % exceeds 100%`` at 60 %), so no region is used.

Placement repair
----------------

P1 ran ``repair_design -buffer_gain 4`` and then ``repair_timing -setup``
with ``scan_en`` and ``test_mode`` free::

    [INFO RSZ-0038] Inserted 3496 buffers in 8971 nets.

That added 10.4 % of area, and the reset tree came out thirteen buffers
deep. The worst path after repair ran through a chain of 40
``rebuffer*`` cells in series on ``u_lookup.x_fix_data[51]``. P2 dropped
the gain buffering and repaired without buffer moves (WNS -0.46 ns, no
chains). A further repair of P2 with buffer moves in functional mode
reached -0.32 ns with two chained rebuffers. Since P3 the timing repair
runs with the full move set, with ``scan_en`` and ``test_mode`` held at 0
as sign-off does. Port buffers and slew, cap and fanout repair still see
both nets free, so that their trees are built.

======  =================  ==================  ===================
run     WNS before repair  WNS after repair    area after repair
======  =================  ==================  ===================
P1      -2.08              -0.87               731,007
P2      -1.95              -0.46               681,236
P3      -1.23              -0.21               676,003
P4      -1.57              -0.06               677,529
======  =================  ==================  ===================

Timing at placement (P4)
------------------------

P4 meets the placement target (WNS no worse than -0.375 ns). The paths
that the repair had to fix point at two places in the RTL.

* Stage C: from the capture flops ``sram_read_data[*]`` to
  ``u_lookup.x_others_count``, ``x_listed`` and ``x_victim_tag``. The path
  holds 26 gates and 8 buffers (7.71 ns before repair, -0.80 ns
  slack): the SEC-DED syndrome and correction, the bypass multiplexers,
  the tag compare and the count of other sharers, all in one cycle. The
  plan puts the tag compare and hit in stage X. Moving the way classes
  there, or comparing tags on the raw word beside the syndrome, would
  leave stage C with the correction and the bypass alone.
* Reset: ``rst_main_n`` drives the reset pins of every flop with a reset
  (for example ``u_buffers.addrs[40]``, recovery -1.57 ns before repair,
  -0.004 ns after). With 4.5 ns outside the slice, about 2.2 ns remain for
  a tree of roughly a thousand loads across the core. A reset register
  stage at the slice input would give it a full cycle.

The read address into the SRAMs has 0.52 ns of setup slack. Hold at the
SRAM data inputs is -0.48 ns before the tree, as the plan expects (hold
buffers beside the SRAMs). Mode ``shift`` at 40 ns has no setup or hold
violation at placement (worst hold 0.33 ns).

Flow stops
----------

Each stop was seen to fail once on the 384eb6a netlist, from a copy of the
scripts with one change.

==================================================  ======================================================
change                                              stop
==================================================  ======================================================
port ``rcl_stall`` added to a delay                 ``STA-0366 port 'rcl_stall' not found``, read stops
output delays of ``req_ready``, ``rpl_ready`` cut   unconstrained endpoints listed, floorplan stops
SRAM gap of -60 um                                  ``MPL-0041 ... overlap with other macros``
SRAM column 30 um west of the core                  ``MPL-0034 ... outside of the core``
way 1 moved onto way 0 after placement              ``macro u_way0.u_ram overlaps u_way1.u_ram``
VDDARRAY! left out of the supply rules              ``4 supply pins on no net``
Metal4 to Metal5 connection left out                ``PSM-0039 Unconnected instance``, ``PSM-0069``
clock-gate test pin check inverted                  ``clock gate ... has SCE off scan_en``
==================================================  ======================================================

``make check-floorplan-bad`` runs ``scripts/check_floorplan.tcl`` on
``tests/cases/floorplan_bad.def`` with its settings file and requires 16
named misses. It finds 27 failing items.

Early sign-off
--------------

``make early-ccu_slice`` runs ``signoff run signoff/ccu_slice.toml --early``
on ``build/ccu_slice/5_place.odb`` (P4). With the ``[[timing.port]]`` entry
for the 4.5 ns budgets, ``sg13g2_buf_2`` and 20 fF it gives SIGNOFF
PARTIAL (lock, sdc 20 of 20, constrained 19 of 19, exceptions 3 of 3).
A copy of the configuration without that entry fails sdc on every port
(``no [[timing.port]] gives input_ns``).

Run times
---------

On eight threads, ``make place-ccu_slice`` from RTL takes about 4.5 to
5.5 minutes: synthesis 50 s, floorplan, grid and scan 10 s, placement
with repair 3.5 to 4.5 minutes. The last run of the final scripts on
384eb6a repeated P4 exactly. A second ``make`` with unchanged inputs, or
with inputs whose dates alone changed, runs no tool.

Top level
---------

The top ``ccu_top`` is taken through synthesis, floorplan, power grid,
scan and placement by ``make place-ccu_top``. The slice enters as a hard
macro through the views that ``make abstract-ccu_slice`` writes from a
placed slice database: a LEF abstract and a Liberty view for each corner,
each in a session of its own and from the slice SDC without its port
driver. Figures are at the slow corner in mode ``func``, with 5 % derates,
225 ps of setup uncertainty, ideal clocks at both levels and placement
estimates of the wire parasitics. The slice views come from a slice
without a clock tree, so every figure that crosses a slice pin is an
estimate.

Run table
~~~~~~~~~

=====  =======  ============  =====  ========  ========  =======  ===========  ===  ========================
run    top RTL  slice views   stage  WNS (ns)  TNS (ns)  hold ns  overflow     DRC  cell area um2 (spine)
=====  =======  ============  =====  ========  ========  =======  ===========  ===  ========================
T1     0c4bb24  stand-in      place  -3.46     -43.09    n/a      not run      n/a  604,589 (44.7 %)
T2     0c4bb24  stand-in      gpl    n/a       n/a       n/a      not run      n/a  n/a
T3     0c4bb24  P3            gpl    n/a       n/a       n/a      not run      n/a  n/a
T4     0c4bb24  P3            place  -16.23    -13,592   -15.85   not run      n/a  597,054 (39.0 %)
T5     0c4bb24  P3            place  +1.33     0         +0.26    327,222      n/a  583,613 (38.2 %)
T6     db71d4f  P3            place  -9.12     -3,659    +0.35    not run      n/a  651,553 (42.3 %)
T7     db71d4f  P3            place  -1.08     -7.49     +0.35    413,565      n/a  661,360 (43.0 %)
S1     db71d4f  P3            place  -0.97     -17.14    +0.33    236,143      n/a  656,323 (33.8 %)
T8     db71d4f  P3            place  -0.72     -13.21    +0.35    403,766      n/a  752,412 (48.8 %)
T9     db71d4f  P5            place  -0.65     -12.04    +0.34    420,495      n/a  744,191 (50.8 %)
T10    cd69ccd  P5            place  -0.05     -0.21     n/a      not run      n/a  754,143 (51.5 %)
=====  =======  ============  =====  ========  ========  =======  ===========  ===  ========================

The slice views come from slice runs P3 (899.52 x 1,341.9 um, four line
buffers) and P5 (852.0 x 1,273.86 um, two line buffers). T1 and T2 ran on
stand-in slices and only served to build the flow. T2 stopped in
legalization (DPL-0036) and T3 in global placement (RSZ-2008). T1 to T6
have no timing repair. T6 adds the request queues of db71d4f, T7 timing
repair and T8 a limit on wire length in the electrical repair. S1 is T7
with a 700 um spine. Overflow is the total after global routing with ten
congestion iterations and the slice flow's layer adjustments. Hold is for
reference only.

Floorplan
~~~~~~~~~

The die follows from the slice size. With slice P5 the die is
2,274.24 x 2,619.54 um, the spine 550.08 um wide, the channel between the
rows 49.14 um, and the strips between the slices and the die edge 10.08
um (sides) and 11.34 um (north and south). With P3 the die was
2,369.28 x 2,755.62 um. Both slices are larger than the plan's
790 x 1,190 um core, so the die is larger than its 2,190 x 2,500 um.

Slice views
~~~~~~~~~~~

The slice netlist carries its bus ports as scalars named like bus bits
(``req_data\[0\]``). With views of those names, 31 of the 541 pins of each
slice instance connected in the top, because the top binds the bus ports
of the slice RTL. The view session now renames the ports to bus bits in a
copy of the database and writes the views from that copy, which then carry
27 buses.

The first views from the placed slice gave T4::

    -16.605   -9.330   macro clock tree delay
     -2.834  -12.164   library setup time
                       -16.231   slack (VIOLATED)

Without its tree, the slice's clock port and clock gates drive their flops
unbuffered, and ``write_timing_model`` recorded 13.8 to 23.4 ns of clock
insertion in its clock tree path arcs. The data arcs of the view are
measured against an ideal clock. While the slice clock port still drives
more than 100 pins, the view session drops the two clock tree path arcs,
so the slice enters the top with an ideal clock, as the top's own flops do
before their tree.

Placement regions
~~~~~~~~~~~~~~~~~

Inclusive regions hold the named registers of each group during global
placement: core ports and both crossbars in the northern 560 um of the
spine, the L2 port registers in the southern 190 um, and the register file
and register port in a 100 um band centred on the channel. Synthesis is
flat, so only registers keep their module names, and the unnamed logic
follows them freely.

* With a 200 um middle band on a stand-in slice, global placement diverged
  (``GPL-0307 RePlAce divergence detected``) in that sparse region. A
  100 um band converged in 413 iterations.
* T2 stopped in legalization with ``DPL-0034 Detailed placement failed on
  the following 1306 instances``, all of them unnamed gates and buffers.
  The legalizer keeps every cell that is not a member out of a region, and
  global placement had put them inside. The regions are now removed after
  global placement, before repair and legalization.

Where the flops of each group landed in T9 (centre y in um, with the core
from 11.34 to 2,608.2 and the channel from 1,285.2 to 1,334.34):

======================================================  =====  ================  ======
group                                                   flops  10 % to 90 %      median
======================================================  =====  ================  ======
core ports (``u_core*``, ``core*``)                     2,724  2,081 to 2,523    2,311
crossbars (``u_request_xbar*``, ``u_response_xbar*``)   100    2,187 to 2,315    2,251
L2 port registers (``u_bank_port*``, ``l2b*``)          1,008  28 to 187         108
register file and port                                  120    1,264 to 1,321    1,291
slice links (``u_link*``, ``slice*``), no region        2,124  539 to 1,624      1,079
======================================================  =====  ================  ======

Timing-driven placement
~~~~~~~~~~~~~~~~~~~~~~~

T3 stopped inside ``global_placement -timing_driven``, in its own
buffering pass::

    [CRITICAL RSZ-2008] buffering pin fanout3026/X: wire step options empty

It stopped on the same buffer in a second run, and not with a stand-in
slice. The final global placement is routability-driven only, and the
electrical and timing repair follow once the chains are stitched.

Timing at placement
~~~~~~~~~~~~~~~~~~~

T6 brought the request queues of db71d4f, and with them paths of about 30
gates from a queue's ``offer`` register through the crossbar arbitration
(-9.12 ns before repair). Timing repair, as in the slice flow, took T7 to
-1.08 ns. In T7 a slice's ``scan_out`` pin drove 900 um of wire to the
west pins unbuffered (0.26 pF, 1.6 ns of slew, -0.42 ns), because a slice
output pin carries no slew limit. T8 splits every wire over 500 um in the
electrical repair, at the cost of 9,105 buffers. T9 takes the smaller
slice of run P5. Its misses are control paths of the top RTL:

===========================================================  ==============================================  =======
from                                                         to                                              slack
===========================================================  ==============================================  =======
``u_request_xbar.g_slice[3].u_reply_arbiter.back[0]``        ``...u_reply_arbiter.pointer[1]``               -0.647
``u_link0.response_valid``                                   ``u_response_xbar.g_core[2]`` arbiter pointer   -0.559
``core2_req_valid`` (3.4 ns outside)                         ``u_core2.u_request.offer[0]``                  -0.544
``l2b2_rsp_valid`` (4.9 ns outside)                          ``u_bank_port2.u_response.spare_valid``         -0.425
``u_core1.u_request.offer[0]``                               ``u_core2.u_request.pointer[0]``                -0.387
===========================================================  ==============================================  =======

Mode ``shift`` at 40 ns had no violation in T5 (setup 5.74 ns on the
register crossing bound, hold 0.31 ns).

Global routing and the spine width
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global routing (Metal2 to TopMetal1, ten congestion iterations) overflows
on every run so far. The slices block Metal1 to Metal5, so the top routes
in the spine, the channel and the edge strips, with only TopMetal1 over
the slices.

==========================  ======  =======  ========  ========  ==========
run and adjustments         spine   Metal2   Metal4    total     overflow
==========================  ======  =======  ========  ========  ==========
T7, 0.65 / 0.5 / 0.15       550 um  200 %    98 %      89 %      413,565
S1, 0.65 / 0.5 / 0.15       700 um  129 %    75 %      64 %      236,143
T8, 0.65 / 0.5 / 0.15       550 um  177 %    105 %     86 %      403,766
T8, 0.3 / 0.3 / 0.1         550 um  113 %    81 %      68 %      301,144
T9, 0.65 / 0.5 / 0.15       550 um  185 %    112 %     92 %      420,495
==========================  ======  =======  ========  ========  ==========

The columns give demand over capacity on Metal2 and Metal4 and in total.
In the T5 report the largest overflows sat in vertical gcells at the
spine's north end, where the core pins, queues and crossbars meet, and
over the north slices, where nets detour on TopMetal1. A 700 um spine cut
the overflow by 43 % and the lighter adjustments by 25 %, and neither came
near a routable top, so the spine width alone does not settle it. The
demand at the north end has to come down (fewer signals between the core
ports and the slices, or crossbars nearer the slices), or the top has to
gain tracks over the slices. The spine width stays open.

Scan
~~~~

The chains are stitched after global placement: chains 16 to 19 take the
``clk_main`` flops in four equal parts of a north-to-south serpentine, and
chain 20 the 91 ``clk_reg`` flops. ``signoff run --only crossings`` on the
placed T8 database passed 6 of 6 items with the crossing entries given to
the integrator, so no chain ends on a synchronizer's first stage.

Early sign-off
~~~~~~~~~~~~~~

``signoff run signoff/ccu_top.toml --early build/ccu_top/1_synth.v`` on
db71d4f gave SIGNOFF PARTIAL (lock, sdc 21 of 21, constrained 12 of 12,
exceptions 3 of 3), without a slice timing view. With the views of slice
P3 named under ``[[macro]]`` in a copy of the configuration, the paths into
the slices were judged too (constrained 19 of 19), with the same verdict.

Flow stops
~~~~~~~~~~

Each stop was seen to fail once on the top netlist, from a copy of the
scripts or inputs with one change.

============================================  ======================================================
change                                        stop
============================================  ======================================================
``u_slice3`` removed from the netlist         ``expected four slice macros, found 3``
``scan_out*`` left out of the west pins       ``pin groups hold 1903 of 1924 signal ports``
TopMetal2 straps not extended to the edges    ``no TopMetal2 strap of VDD reaches both side edges``
south region named by the old ``u_l2_port*``  ``region south_end: no register matches u_l2_port*``
============================================  ======================================================

The scan stitch stops on a flop without a scan twin and on a chain count
that misses a scan flop, and the view session on a view without its two
clock tree path arcs. These three stops have not been seen to fail on a
bad input.

Not run
~~~~~~~

No clock tree, detailed routing, static drop or power analysis has run at
the top, and the TopMetal2 strap sizes rest on a hand estimate. The scan
chains have not been shifted in simulation. ``runs/ccu_top_place.png``
shows T9.

T10: control paths at the spine's north end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T9 missed by 0.65 ns on the request crossbar's arbiters (endpoint
``locked``), the per-slice request queue's ``offer`` and ``pointer``
(fed by ``coreN_req_valid`` and ``coreN_req_addr[1:0]`` through 8 to 10
gate levels) and the response lanes' core select. The RTL was changed at
those causes: the arbiter keeps a one-hot owner and picks from a mask of
the requesters after the last winner, the queue keeps a one-hot pointer
and works out its next offer for both values of ``taken`` so that the
pins and the crossbar ready only pick among results at the last mux, and
the response ``core`` field is stored one-hot.

=====  =================  ==================  ====================
run    WNS before repair  WNS / TNS after     placed cell area
=====  =================  ==================  ====================
T9     -5.418             -0.647 / -12.04     744,191 um2
T10    -6.119             -0.046 / -0.211     754,143 um2
=====  =================  ==================  ====================

The worst remaining paths are a core port's reply stage fed by the reply
crossbar's ready (-0.046 ns), the request crossbar's data select to
``slice2_req_addr`` (-0.038 ns) and two pin paths into the queue's new
registers. Placement noise moves WNS by about 0.05 ns between runs. The
flow's synthesis of the top grows from 18,491 to 19,295 cells without
buffers and ties. The top bench gives the same figures as before, and
200,000 random cycles of the old and new queue and arbiter side by side
showed no difference. T10 ran in a scratch build folder from the same
scripts; global route was not run.

Clock tree
----------

``make cts-ccu_slice`` builds the tree on the P5 database with two
corners loaded: slow, and fast with the SRAM's -55 C view. From run C1
on, setup in the table is at the slow corner and hold is the worse of
the two corners. Leaves are clustered eight sinks at a time within
60 um, because the kit's fanout limit of 8 binds the tree too, and trunk
buffers stand 100 um apart. Once the tree is built the SDC is read again
with ``clock_tree_built`` set, so that the port budgets count from the
mean arrival at the registers.

C1 asked for ``-balance_levels``, which this build reports as obsolete,
and stopped::

    [ERROR CTS-0118] No phyiscal master cell found for dummy cell sg13g2_inv_8.

The tree is now built without dummy loads. C2 then repaired setup with
the full move set, and hold after it. Setup went from -0.41 ns to
-0.22 ns, but the worst path after hold repair was -0.47 ns into
``u_lookup.x_fix_data[6]``, behind 28 ``rebuffer`` cells
(``sg13g2_buf_1``) in series, 3.3 ns in all, which the setup repair had
strung on one leg of the input multiplexer. C3 removes every rebuffer
cell that sits in such a chain (31 were left from placement) and repairs
setup without new buffers.

======  =================  ================  ===========  ========
run     WNS after tree     WNS after repair  hold (ns)    area um2
======  =================  ================  ===========  ========
C2      -0.41              -0.47             0.05         642,946
C3      -0.41              -0.18             0.05         642,161
======  =================  ================  ===========  ========

Hold repair adds 356 buffers on 303 endpoints, the worst before repair
being ``u_way0.u_ram/A_DIN[21]`` at -0.48 ns. The registers see the
clock 1.70 to 1.97 ns after the port at the slow corner, and nine in ten
of them within 1.78 to 1.87 ns. ``report_clock_skew`` gives 1.36 ns
because it pairs a register with the input pin of a clock gate.

Global routing
--------------

``make grt-ccu_slice`` routes the C3 database on Metal2 to Metal5. The
first probes, on the same database without the input diodes, compared
layer adjustments:

=============================  ============================  =========  ==========
adjustments M2 / M3 / M4, M5   overflow M2 / M3 / M4 / M5    total      run time
=============================  ============================  =========  ==========
0.65 / 0.5 / 0.15              1,117 / 173 / 2,626 / 80      3,996      8 min 46 s
0.35 / 0.3 / 0.1               884 / 120 / 1,229 / 38        2,271      2 min 20 s
0.35 / 0.3 / 0.1, 200 rounds   1,678 / 2 / 3,146 / 3         4,829      stopped
=============================  ============================  =========  ==========

The third probe stopped itself after 71 of 200 rounds. The router's
``-use_cugr`` option gave 12,455. With the lower adjustments the
overflow east of the SRAM column is gone, and 2,162 of the 2,271 units
lie over the SRAMs, where Metal2 and Metal4 have no free track. They
come from 102 nets that cross an SRAM vertically. These nets join cells
in the pin channels and in the 60 um gap between way 1 and way 2, which
has no keep-out, to logic north and south of the column. For example,
the capture flop ``sram_read_data[32]`` is placed at y = 1,071 um, north
of way 0, while its data comes through a buffer in the channel at
y = 810 um. Of the 786 connections to SRAM signal pins, 153 reach a cell
on the far side of the SRAM. The router never takes the detour of about
600 um around the east side of the column, whatever the number of
rounds. The stage therefore routes with ``-allow_congestion``, so that
the overflow is reported, and the cure belongs to placement: the
SRAM-side registers and the logic that they talk to must sit on the pin
side, and the gap needs a keep-out like the channels.

Timing at global route is far from the placement figure. G1 read::

    tns max -2771.26
    wns max -4.11

The worst path runs from ``u_table.valid[7]`` to
``u_table.handover[7]`` through nets of 0.17 to 0.29 pF with slews of
2.1 to 2.3 ns. Their pins are spread over 600 um (``net8996`` from
y = 519 um to y = 1,135 um), and the routed lengths are about twice
what the placement estimate assumed. ``repair_design`` inserted 385
buffers in 283 nets (171 slew and 143 capacitance violations) and left
-3.88 ns on 1,858 endpoints. Setup repair at that distance was not
tried. Incremental routing after the repairs ran for over ten minutes
on one thread and was stopped, as was the first round of antenna repair
after six minutes. The stage now repairs slew, capacitance and hold,
routes again from scratch and leaves antenna repair to detailed routing.
G1 is the first route of that stage, G2 its end (9 min 37 s). In G2,
setup is at -2.78 ns, slews still reach 3.84 ns on some nets and
1.69 ns at ``u_way3.u_ram/A_DIN[2]`` (limit 0.6 ns), and hold is
-0.34 ns at the fast corner, because the repairs were judged on the
first route. Detailed routing was started from G2 to have a layout for
the GDS and the views, knowing that G2 misses both goals of global
routing.

Detailed routing
----------------

D1 ran ``make route-ccu_slice`` on G2. Pin access warned on 332 SRAM
pins (``DRT-0418 Term u_way0.u_ram/A_ADDR[4] has no pins on routing
grid``), since the Metal2 tracks at 0.48 um do not pass through them.
The router's passes took about 5 and 10 minutes::

    [INFO DRT-0199]   Number of violations = 16319.
    [INFO DRT-0199]   Number of violations = 7253.

At that rate the run would have needed well over an hour, so it was
stopped in its third pass. No routed database, fill, parasitics, GDS or
hand-off view has been written from this flow yet, and ``flow/finish.tcl``,
``flow/gds.py`` and ``flow/views.tcl`` have not run. The next step is
the placement fix named under global routing, which should also remove
most of the violations, since they gather where the guides cross the
SRAMs.
