# Sigtuna-NSB

Sigtuna-NSB is the NVMe-to-SATA command and data bridge of an eight-port drive adapter chip. It fetches NVMe I/O submission queue entries from host memory over a 256-bit AXI4 master, turns reads, writes and flushes into NCQ commands for eight SATA disks on 32-bit FIS streams, moves the data through eight staging banks, and posts completion queue entries with MSI-X requests. It is one flat block on ASAP7 at 900 MHz (clk_core, with clk_host and clk_sata divided by two and four on the block), with 14 SRAM macros, signed off in two modes (func and shift) at the slow and fast corners.

**Status: trial netlist. Not signed off.** The figures below come from commit `FIGURES_COMMIT` and the runs named in `runs/`.

![placed layout](runs/placed.png)

## Targets

| target | specification | measured | run |
| --- | --- | --- | --- |
| setup, func, SS | WNS >= 0 | not yet run | |
| hold, func, SS and FF | >= 0 | not yet run | |
| shift mode, SS and FF | >= 0 | not yet run | |
| insertion delay | 350 ps clk_core, 420 ps divided | not yet run | |
| skew | 80 ps per domain and at crossings | not yet run | |
| idle power ratio | at most 15% | not yet run | |
| SLVT share | at most 35% of cells | not yet run | |
| static IR drop | 3% per rail | not yet run | |
| standard cells | about 50,000 (estimate) | not yet run | |
| utilization at floorplan | 53%, outline 1.6:1 | not yet run | |
| `fis_stall_cycles` | 0 | not yet run | |
| `command_interval_cycles` | at most 16 | not yet run | |
| `doorbell_latency_cycles` | at most 10 | not yet run | |
| DRC, LVS | clean | not yet run | |

## Use

The test command, which `.ci/run` calls, is `make ci`.

| command | what it does |
| --- | --- |
| `make ci` | sign-off checks lock, design and bench (with mutants), the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan check |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds` | the flow, stage by stage, into `build/nsb/` |
| `make signoff` | the whole flow from a clean checkout and `signoff run signoff/nsb.toml` |
| `make model` | the Murphi models (outside CI) |

Tools needed: `signoff` (the sign-off command, which judges every check), Yosys with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3, GNU make, and rumur for `make model`. The ASAP7 platform of OpenROAD-flow-scripts is read from `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | the Verilog, one module per file, top `nsb` |
| `tb/` | the top-level testbench and the macro simulation models |
| `model/` | the Murphi protocol models and the transaction-level reference model |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | the Tcl flow, one file per stage, driven by the `Makefile` |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, design review, verification plan, models |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs that the project's own checks must reject |

## Open

Everything in the table above marked "not yet run" is open, and `signoff/pending` lists each miss with its figure.
