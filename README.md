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

![ccu_slice after placement](runs/ccu_slice_place.png)

The picture is the slice after placement (run P5): the four SRAMs form a
column on the west edge with their pin channels, and every port is on
the east edge.

## Status

The design is **not signed off**. Both levels are synthesized at full
size and placed. The slice has a clock tree and a global route, which
still overflows over the SRAM column; detailed routing, GDS, the
hand-off views and a full sign-off run have not been done yet. Figures are from the commits and runs named below.

| target | limit | measured | run |
|---|---|---|---|
| slice input to grant, uncontended | 7 cycles | 7 | slice bench `+test=latency` |
| core request to grant, uncontended | 13 cycles | 13 | top bench `+test=latency` |
| four cores on one Modified line | 128 cycles | 121 | top bench `+test=contended` |
| lookups per 1,000 cycles, spread addresses | at least 2,000 | 824 (open) | top bench `+test=workload` |
| slice cells, estimate | 16,000 | 18,003 without buffers and ties, 3,326 flip-flops | synthesis of run P5 |
| top cells, estimate | 12,000 | 19,295 without buffers and ties (open) | synthesis of run T10 |
| slice WNS at placement, slow corner | no worse than -0.375 ns | -0.18 ns, TNS -0.68 ns | run P5 |
| top WNS at placement, slow corner | | -0.046 ns, TNS -0.21 ns (estimate) | run T10 |
| slice start utilization | 54 % | 53.8 % (57.7 % placed) | run P5 |
| slice global route | no overflow | 460 overflows, WNS -2.78 ns (open) | run G2 |
| top global route | no overflow | overflows at the spine's north end (open) | run T9 |
| setup, hold, IR, DRC, LVS at sign-off | signoff/*.limits.toml | not run | |

The bench figures come from commit cd69ccd, the slice placement (P5)
from the slice RTL of commit 835b115 and the top placement (T10) from
commit cd69ccd. The top's figures rest on slice views taken from a
slice without a clock tree, so they are estimates. The run records are under
runs/.

Open items are listed with their figures in
`signoff/pending`. The workload miss is explained in the run records:
with `LINE_BUFFERS` = 2, the setting whose cell count comes nearest the
estimate, a slice holds one PutM at a time.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog: `common/` wrappers (clock gate, synchronizers), `slice/`, `top/` |
| `tb/`, `model/` | self-checking testbenches, the SystemVerilog reference model, the Murphi protocol models |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | one script per stage: synthesis, floorplan, power grid, scan, placement |
| `scripts/` | the floorplan and scan check |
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
| `make ci` | **the test command**: lock, design, benches and mutants of both levels, the slice flow through placement, the floorplan and scan check (and its bad case), and early sign-off of the placed slice and the synthesized top |
| `make place-ccu_slice` | slice from RTL through placement |
| `make place-ccu_top` | top from RTL through placement, with the slice's abstract |
| `make sim-slice`, `make sim-top` | the benches under Verilator |
| `make model` | the Murphi models (outside CI, about 8 minutes) |
| `make check-floorplan-ccu_slice` | floorplan, pin, macro and scan targets on the placed slice |

`build/` holds every result and is never committed.
