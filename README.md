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

The picture is the routed slice (run F6): the four SRAMs form a column
over the west edge with their two pin channels, and every port is on
the east edge. `runs/ccu_top_route.png` shows the routed top with its
four slices and the spine.

## Status

The design is **not signed off**. The slice is: its sign-off run SO6
on layout F6, built on the port budgets after the rebudget, ended with
SIGNOFF PASS (29 checks), as SO5 had on F5 with the first budgets; SO7
rebuilt F6 from the committed files on a new machine and gave the same
figures and verdict. The top is routed to
GDS and merged with the slice's GDS. Its last complete sign-off (ST4,
layout TF4) passes DRC, LVS of its own cells, equivalence, crossings,
routing, electrical, placement, grid and constraints. On the slice F6
and after an ECO stage of diode rounds (TE1, run ST6, partial) the top
passes antennas and hold but still misses setup by 0.47 ns and clock
slew at the typical corner. The throughput run `workload` misses its
limit (the eight open requests per core bound it near 2,190 even with no
waiting, run W1), and the top's coverage, mutants, power and static drop
cannot be judged while it fails. The port budgets were moved once by
the flat slack (rebudget), the slice closed on the new set, and the
tables before and after are in `runs/budget_table_before.rst` and
`runs/budget_table_after.rst`. The top was not laid out again on the
new set. Every miss stands in `signoff/pending` with its figure.

| target | limit | measured | run |
|---|---|---|---|
| slice input to grant, uncontended | 7 cycles | 7 | slice bench `+test=latency` |
| core request to grant, uncontended | 13 cycles | 13 | top bench `+test=latency` |
| four cores on one Modified line | 128 cycles | 121 | top bench `+test=contended` |
| lookups per 1,000 cycles, spread addresses | at least 2,000 | 824 (open) | top bench `+test=workload` |
| slice cells, estimate | 16,000 | 17,940 without buffers and ties, 3,301 flip-flops | synthesis of a8b83d7 |
| top cells, estimate | 12,000 | 19,295 without buffers and ties (open) | synthesis of run T10 |
| slice start utilization | 54 % | 59 % placed, 64 % routed | runs P13, F6 |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | run SO6 |
| slice setup, slow corner, extracted | 0 ns | +0.021 ns | run SO6 |
| slice hold, fast corner, extracted | 0 ns | +0.026 ns | run SO6 |
| slice static drop | 2.0 % | 0.08 % (light traffic) | run SO6 |
| slice DRC, LVS, antennas | clean | clean | run SO6 |
| top global route | no overflow | 0 overflow | run TG4 |
| top detailed route | no violation | 0 violations | run TD3 |
| top setup, slow corner, extracted | 0 ns | -0.474 ns, 80 endpoints (open) | run ST6 |
| top hold, fast corner, extracted | 0 ns | +0.008 ns | run ST6 |
| top DRC and LVS | clean | clean | run ST4 |
| top antennas | none | none | run ST6 (ECO TE1) |
| top clock slew, typical corner | 150 ps | 318.6 ps at 37 pins (open) | run ST1 |
| top static drop | 1.0 % | not judged while `workload` fails (open) | |
| flat setup, slow corner | 0 ns | -0.651 ns (top's own paths) | run FL3 |
| flat hold, fast corner | 0 ns | -0.168 ns | run FL3 |

The bench figures come from commit cd69ccd (slice bench unchanged at
a8b83d7 but for the added `table` run), the slice layout runs from the
slice RTL of commit a8b83d7 and the top runs from the top RTL of commit
cd69ccd. The top was placed and routed on the views of slice F1 (TF3)
and finished again on the views and GDS of slice F5 (TF4), whose
abstract is identical. The run records are under runs/.

The RTL is frozen at commit a8b83d7. Later RTL changes need a reason
from a report, a review or a failing test, and CI judges coverage from
then on.

The workload miss is explained in the run records: with
`LINE_BUFFERS` = 2, the setting whose cell count comes nearest the
estimate, a slice holds one PutM at a time.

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
| `make ci` | **the test command**: lock, design, benches, coverage and mutants of both levels, the four-state reset checks and their bad case, the slice flow through placement, the floorplan and scan check (and its bad case), and early sign-off of the placed slice and the synthesized top |
| `make place-ccu_slice` | slice from RTL through placement |
| `make gds-ccu_slice` | slice through clock tree, global and detailed route, fill, extraction and GDS (about 1 hour on eight threads) |
| `make eco-ccu_slice` | repair of the routed slice on its extracted wires (not in the chain, see run E1) |
| `make views-ccu_slice`, `make abstract-ccu_slice` | the slice's LEF abstract and a Liberty view per corner, each corner in a session of its own |
| `make place-ccu_top` | top from RTL through placement, with the slice's abstract |
| `make gds-ccu_top`, `make views-ccu_top` | top through clock tree, routing, finish and the merged GDS; its abstract and a Liberty view per corner |
| `make signoff` | both levels to GDS, the sign-off command on each and every check below (hours, outside CI) |
| `make sim-slice`, `make sim-top` | the benches under Verilator |
| `make model` | the Murphi models (outside CI, about 8 minutes) |
| `make check-floorplan-ccu_slice`, `make check-floorplan-ccu_top` | floorplan, pin, macro and scan targets on the placed slice and top |
| `make scan-shift-ccu_slice`, `make scan-shift-ccu_top` | shift through every scan chain of the netlist |
| `make reset-x-ccu_slice`, `make reset-x-ccu_top` | four-state reset simulation (Icarus) |
| `make clock-report-ccu_slice`, `make clock-report-ccu_top` | insertion delay and skew of each clock tree |
| `make flat-timing`, `make budget-table` | flat timing of the top with its four slices, and the slice's port budget table |

`build/` holds every result and is never committed.
