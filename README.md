# Poplar-CCU

Poplar-CCU is the MSI coherence controller of a quad-core RV32 safety MCU.
Four cores with 8 KB write-back L1 caches of 32-byte lines reach it over
valid/ready request, response, recall and reply channels with 64-bit data.
Lines interleave over four home slices. Each slice keeps a four-way
directory of 256 sets in four 256x32 SRAMs with SEC-DED protection, an
eight-entry pending table, the lookup pipeline and the line buffers of
the writeback-before-forward sequencer. The directory slice `ccu_slice`
is hardened once and placed four times in the top `ccu_top`, whose spine
holds the core ports, the crossbars, four L2 bank ports and the register
port. The target is IHP SG13G2 at 133 MHz (7.5 ns), and the flow is our
own Yosys and OpenROAD Tcl, driven by make.

![ccu_slice after detailed routing](runs/ccu_slice_route.png)

The picture is the routed slice of the amended RTL (run F8): the four
SRAMs form a column over the west edge with their two pin channels, and
every port is on the east edge. `runs/ccu_top_route.png` shows the
routed top of the RTL 6862a53 after both ECO rounds (run TF11), drawn from its merged
GDS with the four slices in place and the 1,950 um spine between them.

## Status

The design is **not signed off**. After the first full pass the
specification was amended for throughput: the request id is 4 bits and a
core keeps sixteen requests open, every queue of the fabric is split by
destination, PutM data reach a slice on a lane of their own, and the line
buffers are released by the new rules. The RTL was changed to it and
frozen at commit 0605c79. One later change followed a report: the core
ports' `req_ready` is now worked out from registers alone (run R1,
because ST7's worst paths ran from `req_valid` to `req_ready`), and the
RTL was frozen again at commit 32f5fae, which release 1.0 laid out and
signed off. A second change followed ST8's worst paths: the request
crossbar sends beats to the slice links on credits, into lane buffers
of three beats at the slice pins, and commits at the edge of its grant,
so no path runs from a slice's ready to the core ports and back in one
cycle, and the core ports' queues no longer take a pin into a clock gate
enable (run R2). The top RTL is frozen again at commit 6862a53, and the
slice RTL is unchanged since 0605c79. On the RTL of 32f5fae:

* The benches pass at both levels, and each reset is now judged at the
  pins until its synchronizer lets the logic go. The `workload` run
  gives 1,854 lookups per 1,000 cycles against the specification's
  2,000 (824 before the amendment, 1,864 before R1), which stays open
  after three well-founded attempts. With one slice's bank held, the other slices keep none of
  their rate (design review row A2).
* The slice F8 is signed off (SO9, **SIGNOFF PASS**, 29 checks), with
  setup met by only 0.1 ps. A rebuild from a clean checkout with an
  empty `build/` (`make signoff` on commit e96c386) gave the same slice
  and SIGNOFF PASS with 30 checks and the same figures (SO10). The ECO stage now repairs a routed
  database and routes only the changed nets (E5 took F8 from -0.16 to
  +0.05 ns in the flow's extraction). The slice's chain now includes it
  (F9, SO13 below).
* Release 1.0 is the clean-checkout `make signoff` of commit e96c386
  (this RTL), started with an empty `build/` and resumed once from its
  build folder. It gave slice SIGNOFF PASS (SO10) and top SIGNOFF FAIL
  (ST8 on the final layout TF7). ST8 passes the benches, coverage,
  mutants, equivalence, gate simulation, crossings, hold, clocks, LVS,
  DRC, routing, antennas, power (257.2 mW) and static drop (0.365 %).
  Setup misses by 1.112 ns on 261 endpoints, led by one class: the
  links' arbiter registers at the spine's north centre feed the offer
  and send registers at the slice pins in the same cycle. One repeater
  input is over the slew limit (2.906 ns against 2.507 ns), and the
  `record` check fails because the top's figures in `runs/signoff.csv`
  are still ST4's. The project's checks pass except one item of the
  top's floorplan check: a fault in `spine.tcl` put `clk_main` 105 um
  west of the spine's centre line and squeezed the core ports into
  1,740 um of the north edge.
* Flat timing on the final layouts (FL5) reads -1.291 ns setup on the
  top's own paths at the slow corner and -0.033 ns hold at the fast
  corner. One slice port misses flat (`scan_in` of `u_slice2`,
  -0.14 ns), and the budget table after the rebudget is written from
  FL5.
* A global route that keeps the top's wires out of the strips beside
  the slices, where no repeater can sit, took the top from -1.595 to
  -0.715 ns at that stage (run TG11 against TG8) and removed the scan
  port and `core2_rpl_valid` misses. It and the `spine.tcl` fix are in
  the flow after release 1.0.
* The top's own logic synthesizes to 61,325 cells (32f5fae) against the plan's
  first estimate of 12,000, and the size bar of the sign-off's limits,
  which rests on that estimate, is missed.

On the top RTL of 6862a53 (R2), built on a new machine with the slice
rebuilt from its committed files:

* The benches pass at both levels (1,874 lookups per 1,000 cycles,
  grant 13 and 118 cycles), the four-state reset check of the top RTL
  passes, and the top's mutant check catches 30 of 30 and 14 of 20
  control mutants, exactly its 70 % limit. The top synthesizes to 68,511
  cells without buffers and ties (26,430 flip-flops).
* The rebuilt slice gave F8's layout again and SIGNOFF PASS with SO10's
  figures (SO11).
* The top of this RTL is now routed in detail. A clock tree that puts
  the delay shared by the flop bands in front of their branch (TC15)
  took global route to -0.247 ns setup and TNS -1.60 ns (TG14, against
  TG12's -0.305 ns and -5.02 ns). TD9 routed it with no violation and
  no antenna left, once the detailed route stopped taking the global
  route's strip blockages, on which TD8 had kept four shorts at the
  west scan pins for three hours. On the flow's own extraction the
  routed top reads -1.111 ns before the ECO (TE5), and the ECO's sizing
  estimated -0.53 ns before its nets were routed again. The final
  layout TF8 (fill, extraction and the merged GDS) reads -0.491 ns
  setup, TNS -8.13 ns and hold -0.019 ns on the flow's extraction. The
  sign-off's timing check alone on TF8 (ST9, `--only slack`) reads
  -0.303 ns setup on 8 of 54,847 endpoints (TNS -1.05 ns) and +0.034 ns
  hold, against ST8's -1.112 ns on 261. The rest of the top's sign-off
  was not run on TF8. The worst paths are the data lane's order queue (core 3's PutM data
  queue head into the order count, the order head into
  `slice3_wdat_data`, and the order entries into the cores'
  `req_ready`), where a weak gate drives a long wire: `_065796_`
  (`sg13g2_nand3_1`) takes 1.49 ns after routing, and 0.89 ns already
  at global route, over the flow's slew target. The global route stage
  repairs slew before its last legalization and route, not after them,
  which is the next flow change.
* The whole top sign-off of TF8 (ST10) passes the benches, coverage,
  mutants, gate simulation, equivalence, crossings, routing, antennas,
  power (157.2 mW) and static drop. It fails port skew by 7 ps on one
  register of a slice link's header lane (the tree's target for the
  links' lane-buffer gates), and DRC on `metal1_pin_Offgrid` only inside
  the kit's SRAMs nested in the slices, which the slice's own run treats
  as black boxes: a `tool:` row in `signoff/pending` then, removed
  once the command's version 1.6d took the slice as a black box (ST13). Its LVS found no slice report on the
  new disk; the slice's sign-off was run again (SO12, **SIGNOFF PASS**,
  SO10's figures) and the top's LVS has not been run since. Flat timing
  of TF8 (FL6) passes every slice port at both corners.
* The ECO stage now puts a buffer after each slow logic gate on a long
  wire of the missing paths and sizes to a 0.03 ns margin (commit
  58042b0; the resizer's own buffering stops on routed nets, run TE6).
  TE7 estimated +0.030 ns, and the final layout TF9 reads -0.180 ns
  setup, TNS -3.84 ns and hold -0.013 ns on the flow's extraction
  (TF8: -0.491 ns). TF9's worst paths are the links' response queues
  into the core ports' response registers. The top's floorplan check passes every item on TF9. The sign-off's timing checks on TF9 (ST12, `--only slack,clocks,electrical`)
  read -0.015 ns setup on 2 of 54,847 endpoints (TNS -0.019 ns), hold met
  at every corner and the electrical check passed; its clock check and the rest
  of the top's sign-off were not run to the end on TF9.
* The ECO now estimates every touched net again after legalization,
  repairs setup once more and repairs to a 0.10 ns margin (commit
  ef09b33, run TE8). The final layout TF10 reads -0.103 ns setup, TNS
  -0.97 ns and hold -0.023 ns on the flow's extraction, and flat timing
  of TF10 (FL8) gives the same two paths and passes every slice port at
  both corners. With the sign-off command at version 1.6d, which takes
  a slice that passed at its own level as a black box in DRC (ST13 on
  TF9), and with the lane buffer slots listed under `[[timing.offset]]`
  as the clock tree skews them on purpose (ST14 on TF9), the whole top
  sign-off of TF10 (ST16, `make signoff-ccu_top`'s command on commit
  b751b6b) ends **SIGNOFF OPEN**: 28 checks pass, among them slack
  (setup +0.039 ns, hold +0.032 ns), clocks, electrical, DRC, LVS,
  routing, antennas and static drop (0.491 %, estimate), and only
  `size` and `goals` stay open, on their pending rows (the cell
  estimate, the 2,000 lookup rate and the kept rate with one slice
  held). Power is 293.0 mW (estimate), which now counts the slices'
  views (135.7 mW). The top's floorplan, clock report, scan shift and
  gate-level four-state reset checks pass on TF10. Flat timing stays
  open: in the flow's extraction and Liberty the top's own paths read
  -0.103 ns setup and -0.023 ns hold, and the paths inside each slice
  -0.158 ns, where the sign-off reads the same paths as met.
* The slice's ECO is now in its chain (F9): the paths inside the slice
  read -0.158 ns in the flow's timing because the flow reads the kit's
  cell Liberty 0.1.4, whose input pin capacitances are up to 5 % above
  those of the 0.1.3 copy that the sign-off reads, and the ECO takes
  them to +0.05 ns. F9 is signed off (SO13, **SIGNOFF PASS**, 29 checks,
  setup +0.186 ns, hold +0.040 ns). The top is placed and routed on the
  views of the slice's route before its ECO, which came out
  byte-identical to F8's, and its ECO, final stage and sign-off read the
  views of F9. The top's ECO now runs a second round on the first
  round's routed wires (commit 21dc2b2, runs TE10, TE11). The final
  layout TF11 reads -0.091 ns setup, TNS -0.39 ns and hold +0.002 ns on
  the flow's extraction, and the sign-off's timing check alone on it
  (ST17, `--only slack`) passes with setup +0.046 ns and hold +0.063 ns.
  The rest of the top's sign-off has not been run on TF11, so ST16 on
  TF10 is still the top's whole sign-off. Flat timing of F9 and TF11
  (FL9) passes every slice port and the paths inside the slices
  (+0.051 ns setup, +0.063 ns hold) and misses only on the top's own
  paths (-0.091 ns setup, -0.009 ns hold). The worst setup path keeps
  its cells through both ECO rounds, because the repair's pin swaps and
  its Steiner estimate of every resized cell's nets judge it met. A probe
  of the repair without either resized cells on that path and estimated
  it met, but it was stopped before routing, so the change is not yet in
  the flow (runs/README.rst, TE9 to TE11).
* Holding each core port's queue pointers below its pins during
  placement (T25 to TG13) removed the pin class but read -0.564 ns and
  115 overflows at global route, so it was taken out of the flow again.
  The response queues of the links have the same shape as the old lane
  class in the other direction (a valid crosses the spine to the
  response crossbar and the pop crosses back); it read -0.06 ns in TG12
  and -0.83 ns at T25's placement, and it is the next change for the
  RTL.

Every miss stands in `signoff/pending` with its figure.

| target | limit | measured | run |
|---|---|---|---|
| slice input to grant, uncontended | 7 cycles | 7 | slice bench `+test=latency`, amended RTL |
| core request to grant, uncontended | 13 cycles | 13 | top bench `+test=latency`, RTL 6862a53 (13 on 32f5fae) |
| four cores on one Modified line | 128 cycles | 118 | top bench `+test=contended`, RTL 6862a53 (118 on 32f5fae) |
| lookups per 1,000 cycles, spread addresses | at least 2,000 | 1,874 (open) | top bench `+test=workload`, RTL 6862a53 (1,854 on 32f5fae) |
| other slices' rate with one slice held | 75 % | 0 % (open) | top bench `+test=stalls`, RTL 6862a53 and 32f5fae |
| other cores' rate with one core's grants held | 80 % | 99.2 % | top bench `+test=stalls`, RTL 6862a53 (101.6 % on 32f5fae) |
| slice cells, estimate | 16,000 | 17,547 without buffers and ties, 3,257 flip-flops | synthesis of 0605c79 (F7) |
| top cells, estimate | 12,000 | 68,511 without buffers and ties, 26,430 flip-flops (open) | synthesis of 6862a53 (61,325 at 32f5fae) |
| slice start utilization | 54 % | 53.9 % at the floorplan, 64 % routed | runs F7, F8 |
| slice outline | 1,068,400 um2 | 1,068,395 um2 | runs SO9 and SO10, slice RTL of 0605c79 and 32f5fae |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (SO9, SO13), 30 checks (SO10, SO11) | run SO13 on F9 (the slice with its ECO), commit 21dc2b2; runs SO9, SO10 and SO11 on F8, slice RTL of 0605c79, 32f5fae and 6862a53 (unchanged since 0605c79) |
| slice setup, slow corner, extracted | 0 ns | +0.186 ns (+0.0001 ns on F8) | run SO13 on F9, commit 21dc2b2 (SO9 and SO10 on F8) |
| slice hold, fast corner, extracted | 0 ns | +0.040 ns | run SO13 on F9, commit 21dc2b2 (the same on F8 in SO9 and SO10) |
| slice static drop | 2.0 % | 0.078 % (bench activity) | runs SO9 and SO10, slice RTL of 0605c79 and 32f5fae |
| slice DRC, LVS, antennas | clean | clean | runs SO9 and SO10, slice RTL of 0605c79 and 32f5fae |
| top setup, slow corner, extracted | 0 ns | -1.112 ns, 261 endpoints (open) | run ST8, top RTL 32f5fae |
| top hold, fast corner, extracted | 0 ns | met | run ST8, top RTL 32f5fae |
| top LVS | clean | clean | run ST8, top RTL 32f5fae |
| top DRC | clean | clean | run ST8, top RTL 32f5fae |
| top slew | Liberty limits | one pin at 2.906 ns against 2.507 ns (open) | run ST8, top RTL 32f5fae |
| top capacitance and fanout | Liberty limits | met | run ST8, top RTL 32f5fae |
| top power, `workload` activity | none | 257.2 mW | run ST8, top RTL 32f5fae |
| top static drop | 1.0 % | 0.365 % | run ST8, top RTL 32f5fae |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL (open) | run ST8, top RTL 32f5fae |
| top DRC | clean | clean, the slices as black boxes after their own pass (ST10 on TF8 had judged the kit's SRAMs inside them) | runs ST13 on TF9 and ST16 on TF10, top RTL 6862a53, commit b751b6b |
| top slew, capacitance and fanout | Liberty limits | met | run ST10 on TF8, top RTL 6862a53 |
| top clock port skew | 0.5 ns | 0.231 ns, lane buffer slots listed as clocked apart (0.507 ns in ST10 without the list) | runs ST14 on TF9 and ST16 on TF10, commit b751b6b |
| top power, `workload` activity | none | 157.2 mW (estimate, as the drop) | run ST10 on TF8, top RTL 6862a53 |
| top static drop | 1.0 % | 0.462 % (estimate: the slices draw only what their views state) | run ST10 on TF8, top RTL 6862a53 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: drc (`tool:`), clocks, and lvs and levels for want of a slice report, then run again (SO12) | run ST10 on TF8, top RTL 6862a53 |
| slice sign-off on the new disk | SIGNOFF PASS | SIGNOFF PASS, 29 checks, SO10's figures | run SO12, slice F8 |
| flat timing, final layouts | 0 ns | top's own paths -0.091 ns setup (slow) and -0.009 ns hold (fast) in the flow's extraction (open); every slice port and the paths inside the slices met (+0.051 ns setup, +0.063 ns hold) | run FL9 on TF11 and F9, commit db01e85 (FL8 on TF10 and F8: -0.103 ns, -0.023 ns, inside the slices -0.158 ns) |
| top setup at global route | none | -0.247 ns, TNS -1.60 ns, 38 overflows (estimate) | run TG14, top RTL 6862a53 (TG12: -0.305 ns) |
| top setup, slow corner, extracted | 0 ns | +0.039 ns | run ST16 on TF10, top RTL 6862a53, commit b751b6b (ST12 on TF9: -0.015 ns) |
| top hold, fast corner, extracted | 0 ns | +0.032 ns | run ST16 on TF10, commit b751b6b |
| top LVS, routing, antennas, slew, capacitance and fanout | clean, Liberty limits | clean, met | run ST16 on TF10, commit b751b6b |
| top power, `workload` activity | none | 293.0 mW (estimate; the slices' views 135.7 mW) | run ST16 on TF10, commit b751b6b |
| top static drop | 1.0 % | 0.491 % (estimate) | run ST16 on TF10, commit b751b6b |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 passed, open only `size` and `goals` (pending rows) | run ST16 on TF10, top RTL 6862a53, commit b751b6b |
| top setup after detailed route, flow extraction | none | -0.091 ns, TNS -0.39 ns, hold +0.002 ns | runs TE10, TE11 and TF11, top RTL 6862a53, commit 21dc2b2 (TF10: -0.103 ns, TNS -0.97 ns) |
| top setup and hold in sign-off's timing, TF11 | 0 ns | +0.046 ns and +0.063 ns (timing check alone) | run ST17 (`--only slack`) on TF11, commit db01e85 |
| flat setup and hold | 0 ns | -1.291 ns and -0.033 ns (open) | run FL5, RTL 32f5fae |

The bench figures come from the RTL of commit 6862a53 with the benches
of this commit, and each layout figure of the top from the RTL that its
row names (32f5fae for ST8 and before, 6862a53 since). The runs are recorded in `runs/README.rst`.
Later RTL changes need a reason from a report, a review or a failing
test, and CI judges coverage and mutants.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog: `common/` wrappers (clock gate, synchronizers), `slice/`, `top/` |
| `tb/`, `model/` | self-checking testbenches, the SystemVerilog reference model, the Murphi protocol models |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | one script per stage: synthesis, floorplan, power grid, scan, placement, clock tree, global and detailed route, ECO, finish, GDS, views |
| `scripts/` | the project's own checks: floorplan, scan shift, clock report, flat timing and budget table |
| `signoff/` | sign-off configurations and the specification's limits |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | plan (specification), interface, slice and top notes, models, verification, design review, integration notes |
| `runs/` | run table, records and layout pictures |
| `tests/cases/` | test inputs written for the project's own checks |

## Tools

The project needs the tools installed on the build machine: Yosys 0.69
(with `read_slang`), OpenROAD, Verilator 5, Icarus Verilog, KLayout, the
IHP SG13G2 PDK in `$PDK_ROOT`, rumur (Debian package, for `make model`
only) and the `signoff` command, which is the project's sign-off.

## Commands

| command | what it does |
|---|---|
| `make ci` | **the test command**: lock, design, benches and coverage of both levels, mutants of the slice, the probed top bench, the four-state reset checks and their bad case, the slice flow through placement, the floorplan and scan check (and its bad case), and early sign-off of the placed slice and the synthesized top |
| `make place-ccu_slice` | slice from RTL through placement |
| `make gds-ccu_slice` | slice through clock tree, global and detailed route, fill, extraction and GDS (about 10 to 60 minutes on eight threads, depending on the machine) |
| `make eco-ccu_slice` | repair of the routed slice on its extracted wires, routing only the changed nets; the slice's final stage reads its result |
| `make views-ccu_slice`, `make abstract-ccu_slice`, `make final-views-ccu_slice` | the slice's LEF abstract and a Liberty view per corner, each corner in a session of its own; `abstract-ccu_slice` writes the views that the top is placed and routed on (the slice's route before its ECO), `final-views-ccu_slice` those of the finished slice, which the top's ECO, final stage and sign-off read |
| `make place-ccu_top` | top from RTL through placement, with the slice's abstract |
| `make gds-ccu_top`, `make views-ccu_top` | top through clock tree, routing, two ECO rounds, finish and the merged GDS; its abstract and a Liberty view per corner |
| `make picture-ccu_top` | the picture of the top's merged GDS that `runs/ccu_top_route.png` is copied from |
| `make handoff`, `make handoff-ccu_slice`, `make handoff-ccu_top` | the views handed over for each level, collected in `build/handoff/` and checked (doc/integration.rst) |
| `make handoff-check-bad` | the hand-off check on a copy of the slice views with four of them spoiled, which must fail on exactly those four |
| `make signoff` | both levels to GDS, the sign-off command on each and every check below (hours, outside CI) |
| `make sim-slice`, `make sim-top` | the benches under Verilator; `sim-top` adds the probes inside the top (issue order at the slices, slice-cycle classes) that the sign-off bench leaves out |
| `make sim-top-credit-bad` | the probed top bench on a copy of the RTL whose crossbar has one credit too many per lane, which must stop on the lane buffer's overflow check |
| `make model` | the Murphi models (outside CI, about 8 minutes) |
| `make check-floorplan-ccu_slice`, `make check-floorplan-ccu_top` | floorplan, pin, macro and scan targets on the placed slice and top |
| `make scan-shift-ccu_slice`, `make scan-shift-ccu_top` | shift through every scan chain of the netlist |
| `make reset-x-ccu_slice`, `make reset-x-ccu_top` | four-state reset simulation (Icarus) |
| `make clock-report-ccu_slice`, `make clock-report-ccu_top` | insertion delay and skew of each clock tree |
| `make flat-timing`, `make budget-table` | flat timing of the top with its four slices, and the slice's port budget table |

`build/` holds every result and is never committed.
