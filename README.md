# Sigtuna-NSB

Sigtuna-NSB is the NVMe-to-SATA command and data bridge of an eight-port drive adapter chip. It fetches NVMe I/O submission queue entries from host memory over a 256-bit AXI4 master, turns reads, writes and flushes into NCQ commands for eight SATA disks on 32-bit FIS streams, moves the data through eight staging banks, and posts completion queue entries with MSI-X requests. It is one flat block on ASAP7 at 900 MHz (clk_core, with clk_host and clk_sata divided by two and four on the block), with 14 SRAM macros, signed off in two modes (func and shift) at the slow and fast corners.

**Status: trial netlist, placed at 900 MHz. Not signed off.** The bench figures come from `signoff run signoff/nsb.toml --only lock,design,bench,mutants` on commit `f919d3b` (`runs/bench-1.rst`, `runs/mutants-1.rst`), and the placement figures from run place-2 on the RTL of commit `721d50b` (`runs/place-2.rst`); the RTL changes after it are the arbiter's fetch limit and bench checks. The clock tree, routing, GDS and the whole sign-off run are not done yet.

![placed layout of place-2, cells coloured by unit](runs/placed.png)

## Targets

| target | specification | measured | run |
| --- | --- | --- | --- |
| setup, func, SS, placed with ideal clocks | WNS >= 0 | clk_core +0.1 ps, clk_host +105 ps, clk_sata +176 ps | place-2 |
| setup, func, SS, routed with parasitics | WNS >= 0 | not yet run | |
| hold, func, SS and FF | >= 0 | -15 ps at FF before the tree, not yet repaired | place-2 |
| shift mode, SS and FF | >= 0 | not yet run | |
| insertion delay | 350 ps clk_core, 420 ps divided | 439, 1,088 and 1,009 ps with the stock tree (not met) | cts-1 |
| skew | 80 ps per domain and at crossings | about 860 ps inside clk_host with the stock tree (not met) | cts-1 |
| idle power ratio | at most 15% | not yet estimated | |
| SLVT share | at most 35% of cells | 0.1% | place-2 |
| static IR drop | 3% per rail | not yet run | |
| standard cells | about 50,000 (estimate) | 170,078 synthesized, 181,908 placed | place-2 |
| utilization at floorplan | 53%, outline 1.6:1 | 53% by construction; 54.3% placed, aspect 1.59 | place-2, ci-1 |
| `fis_stall_cycles` | 0 | 0 | bench, workload |
| `command_interval_cycles` | at most 16 | 16 at sign-off's seed, 17 to 20 at other seeds | bench, workload |
| `doorbell_latency_cycles` | at most 10 | 10 | bench, latency |
| `fis_busy_pct` | recorded | 42 | bench, workload |
| DRC, LVS | clean | not yet run | |

`signoff run signoff/nsb.toml --only lock,design,bench,mutants` passes lock, design and all twelve bench runs, and leaves mutants open at 25 of 30 caught (bar 26). `NUM_QUEUES` is 32 in this release, the value that comes nearest the cell estimate.

## Use

The test command, which `.ci/run` calls, is `make ci`.

| command | what it does |
| --- | --- |
| `make ci` | sign-off checks lock, design, bench and mutants, the reference model's tests, and the flow through global placement with the floorplan check and `signoff run --early` on the placed database; it ends with a count of passed and failed steps |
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

- The design is about 3.4 times its cell estimate, and above the 150,000 cells that the specification's planned size allows at synthesis. Registers are half the area (`runs/synth-1.rst`).
- The clock tree does not yet have the planned structure, so insertion, skew and hold at the crossings are far off (`runs/cts-1.rst`). Routing, GDS, the hand-off views, DRC, LVS, IR drop and the shift mode have not been run.
- The workload's command interval meets 16 cycles only at sign-off's seed. Other seeds give 17 to 20, limited by read and write service at the ports.
- `reset_core` fails at one Verilator seed (11): a CQE write queued before a core reset issues its address 95 cycles after the reset, beyond the bench's 64-cycle allowance. A read data mismatch after a reset was seen at a few seeds in earlier builds and is not yet explained.
- Mutants catch 25 of 30 in the draw over all modules, one short of the bar (`runs/mutants-1.rst`). Coverage, gate-level simulation, the scan shift simulation, the four-state reset check and the idle power estimate are not run yet.

`signoff/pending` lists the misses that a sign-off run reports, and `runs/` records each run.
