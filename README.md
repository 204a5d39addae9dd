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
routed top of the RTL bc1ac39 after its three ECO rounds (run TF16), drawn
from its merged GDS with the four slices in place and the 1,950 um spine
between them; `runs/ccu_top_place.png` shows its placement (run T28).

## Status

The design is **not signed off**. The slice RTL is unchanged since
0605c79, and the slice of record is F9, the routed slice after its ECO,
rebuilt from the committed files as F10 with the same layout and
figures. The top RTL is that of commit bc1ac39, whose register file
keeps a finished read's result through a main reset that reaches its
flip-flops in any order (run R4). Its layout of record is TF16 (flow of
commit ec999fe), on F10's views written without a port driver, after
three ECO rounds. Global placement keeps out of the channels between the
slice rows, and the routers keep TopMetal1 free over the slices, so
TF16 routes with no violation. The last ECO round pads the clocks of
the registers that still miss on the routed wires, and TF16 meets setup
and hold in the flow's extraction and in flat timing.

* The benches pass at both levels (runs R4 and SO14), and so do the
  four-state reset checks of the top RTL and of TF16's netlist, the
  reset-domain crossing check and the main reset skew bench of the top
  RTL. The top's mutant check passes its 70 % limit on bc1ac39 (ST24).
* F10 is signed off (SO14, **SIGNOFF PASS**, 29 checks, the figures of
  F9's sign-off SO13).
* The whole top sign-off of TF16 (ST24) ends **SIGNOFF OPEN** with 28
  checks passed, among them slack (+0.167 ns setup, +0.065 ns hold),
  clocks (port skew 0.247 ns), electrical, DRC with the slices as black
  boxes, LVS, routing, antennas, static drop (0.507 %) and mutants.
  `size` and `goals` stay open on their pending rows. `runs/signoff.csv`
  holds ST24's top figures.
* Flat timing of F10 and TF16 (FL14) closes all four instances and the
  top at both corners: the top's own paths +0.031 ns setup and
  +0.050 ns hold, every slice port (least +0.137 ns setup and
  +0.025 ns hold) and the paths inside the slices (+0.051 ns setup,
  +0.063 ns hold).
* The top's floorplan check, clock report, scan shift and `make handoff`
  pass on TF16.
* The links' response queues and the response crossbar form the same
  loop across the spine in one cycle that the request lanes formed
  before R2, and the core ports' queue heads reach the crossbar's order
  queues, credit counts and `req_ready` in the same cycle. They hold the
  top layouts' worst setup paths, which TF16 meets only with clock pads
  on 26 of their registers, and are the next change for the RTL.

Every miss stands in `signoff/pending` with its figure.

| target | limit | measured | run |
|---|---|---|---|
| slice input to grant, uncontended | 7 cycles | 7 | slice bench `+test=latency`, slice RTL 0605c79 |
| core request to grant, uncontended | 13 cycles | 13 | top bench `+test=latency`, RTL bc1ac39 (R4) |
| four cores on one Modified line | 128 cycles | 118 | top bench `+test=contended`, RTL bc1ac39 (R4) |
| lookups per 1,000 cycles, `workload`: each core on 16 lines of its own, taken in turn (home slices 0, 0, 1, 1, 2, 2, 3, 3, twice) | at least 2,000 | 1,876 (open) | top bench `+test=workload`, RTL bc1ac39 (R4) |
| other slices' rate with one slice held | 75 % | 0 % (open) | top bench `+test=stalls`, RTL bc1ac39 (R4) |
| other cores' rate with one core's grants held | 80 % | 103.2 % | top bench `+test=stalls`, RTL bc1ac39 (R4) |
| slice cells, estimate | 16,000 | 17,547 without buffers and ties, 3,257 flip-flops | synthesis of 0605c79 (F7) |
| top cells, estimate | 12,000 | 68,012 without buffers and ties, 26,439 flip-flops (open) | synthesis of bc1ac39 (TF13 to TF16 chains) |
| slice start utilization | 54 % | 53.9 % at the floorplan, 64 % routed | runs F7 and F9 |
| slice outline | 1,068,400 um2 | 1,068,395 um2 | run SO14 on F10 |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | run SO14 on F10 (SO13 on F9 gave the same figures) |
| slice setup, slow corner, extracted | 0 ns | +0.186 ns | run SO14 on F10 |
| slice hold, fast corner, extracted | 0 ns | +0.040 ns | run SO14 on F10 |
| slice static drop | 2.0 % | 0.078 % (bench activity) | run SO14 on F10 |
| slice DRC, LVS, antennas | clean | clean | run SO14 on F10 |
| top setup, slow corner, extracted | 0 ns | +0.167 ns | run ST24 on TF16 |
| top hold, fast corner, extracted | 0 ns | +0.065 ns (fast, the least), +0.145 ns (typical) | run ST24 on TF16 |
| top DRC | clean | clean, each slice as a black box after its own pass | run ST24 on TF16 |
| top LVS, routing, antennas | clean | clean | run ST24 on TF16 |
| top slew, capacitance and fanout | Liberty limits | met | run ST24 on TF16 |
| top clock port skew | 0.5 ns | 0.247 ns, lane buffer slots listed as clocked apart | run ST24 on TF16 |
| top power, `workload` activity | none | 292.8 mW (estimate) | run ST24 on TF16 |
| top static drop | 1.0 % | 0.507 % (estimate) | run ST24 on TF16 |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 passed, open `size` and `goals` (pending rows) | run ST24 on TF16 |
| flat timing, final layouts | 0 ns | top's own paths +0.031 ns setup (slow) and +0.050 ns hold (fast); every slice port met (least +0.137 ns setup, +0.025 ns hold); inside the slices +0.051 ns setup, +0.063 ns hold | run FL14 on TF16 and F10, commit ec999fe |

The bench figures come from the top RTL of commit bc1ac39 and the slice
RTL of 0605c79 with the benches of this commit. The layout figures of the
top come from TF16 and its sign-off ST24. Every run, the earlier
ones included, is recorded in the run records (Runs).
Later RTL changes need a reason from a report, a review or a failing
test, and CI judges coverage and mutants.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog: `common/` wrappers (clock gate, synchronizers), `slice/`, `top/` |
| `tb/`, `model/` | self-checking testbenches, the SystemVerilog reference model, the Murphi protocol models |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | one script per stage: synthesis, floorplan, power grid, scan, placement, clock tree, global and detailed route, ECO, finish, GDS, views |
| `scripts/` | the project's own checks: floorplan, scan shift, clock report, reset-domain crossings, flat timing and budget table |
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
| `make ci` | **the test command**: lock, design, benches and coverage of both levels, mutants of the slice, the probed top bench, the four-state reset checks, the reset-domain crossing check and the main reset skew bench with their bad cases, the slice flow through placement, the floorplan and scan check (and its bad case), and early sign-off of the placed slice and the synthesized top |
| `make place-ccu_slice` | slice from RTL through placement |
| `make gds-ccu_slice` | slice through clock tree, global and detailed route, fill, extraction and GDS (about 10 to 60 minutes on eight threads, depending on the machine) |
| `make eco-ccu_slice` | repair of the routed slice on its extracted wires, routing only the changed nets; the slice's final stage reads its result |
| `make views-ccu_slice`, `make abstract-ccu_slice`, `make final-views-ccu_slice` | the slice's LEF abstract and a Liberty view per corner, each corner in a session of its own; `abstract-ccu_slice` writes the views that the top is placed and routed on (the slice's route before its ECO), `final-views-ccu_slice` those of the finished slice, which the top's ECO, final stage and sign-off read |
| `make place-ccu_top` | top from RTL through placement, with the slice's abstract |
| `make gds-ccu_top`, `make views-ccu_top` | top through clock tree, routing, three ECO rounds, finish and the merged GDS; its abstract and a Liberty view per corner |
| `make picture-ccu_top` | the picture of the top's merged GDS that `runs/ccu_top_route.png` is copied from |
| `make handoff`, `make handoff-ccu_slice`, `make handoff-ccu_top` | the views handed over for each level, collected in `build/handoff/` and checked (Poplar-CCU integration notes, Hand-off views) |
| `make handoff-check-bad` | the hand-off check on a copy of the slice views with four of them spoiled, which must fail on exactly those four |
| `make signoff` | both levels to GDS, the sign-off command on each and every check below (hours, outside CI) |
| `make sim-slice`, `make sim-top` | the benches under Verilator; `sim-top` adds the probes inside the top (issue order at the slices, slice-cycle classes) that the sign-off bench leaves out |
| `make sim-top-credit-bad` | the probed top bench on a copy of the RTL whose crossbar has one credit too many per lane, which must stop on the lane buffer's overflow check |
| `make model` | the Murphi models (outside CI, about 8 minutes) |
| `make check-floorplan-ccu_slice`, `make check-floorplan-ccu_top` | floorplan, pin, macro and scan targets on the placed slice and top |
| `make scan-shift-ccu_slice`, `make scan-shift-ccu_top` | shift through every scan chain of the netlist |
| `make reset-x-ccu_slice`, `make reset-x-ccu_top` | four-state reset simulation (Icarus) |
| `make reset-crossings-ccu_top`, `make reset-crossings-bad` | the top's registers that sample logic another reset clears asynchronously, and a copy with the register reset state asserted asynchronously again, which must fail |
| `make reset-skew`, `make reset-skew-bad` | the register port and file under a main reset that reaches one flip-flop late (Icarus), and a copy with the former read data load enable, which must fail |
| `make clock-report-ccu_slice`, `make clock-report-ccu_top` | insertion delay and skew of each clock tree |
| `make flat-timing`, `make budget-table` | flat timing of the top with its four slices, and the slice's port budget table |

`build/` holds every result and is never committed.
