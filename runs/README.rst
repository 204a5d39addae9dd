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
