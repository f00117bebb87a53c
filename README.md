# Sigtuna-NSB

Sigtuna-NSB is the NVMe-to-SATA command and data bridge of an eight-port drive adapter chip. It fetches NVMe I/O submission queue entries from host memory over a 256-bit AXI4 master, turns reads, writes and flushes into NCQ commands for eight SATA disks on 32-bit FIS streams, moves the data through eight staging banks, and posts completion queue entries with MSI-X requests. It is one flat block on ASAP7 at 900 MHz (clk_core, with clk_host and clk_sata divided by two and four on the block), with 14 SRAM macros, signed off in two modes (func and shift) at the slow and fast corners.

**Status: first full pass in progress. Not signed off.** The RTL is frozen at commit `038af37` (see below). Figures come from these runs, each recorded in `runs/`:

- Bench, coverage and mutants: `signoff run signoff/nsb.toml --only lock,design,bench,coverage,mutants` on commit `e60ba40` (`runs/bench-2.rst`), and the last full mutant run on `038af37` (`runs/mutants-2.rst`).
- Layout: the first full pass from a clean clone (pass-1, `runs/pass-1.rst`), on the RTL of `038af37`: the tree and balance stages of commit `1316c41` and the global route of commit `36e4122`. The SRAM clock buffers in `flow/cts.tcl` came after it.
- Idle power: the own check on pass-1's placed and tree databases (`runs/power-1.rst`).

Global routing of pass-1 ends with no overflow once M4 to M7 are derated by 0.12. At this landing the route stage was still repairing hold after global routing, so detailed routing, the routed GDS, the hand-off views and the whole `signoff run` in both modes have not been reached. The GDS stream step has been run, with the Makefile's commands, only on a placed DEF.

![pass-1 after the clock tree and hold repair, cells coloured by unit (grey: tree, repair and hold buffers)](runs/pass1_cts.png)

## RTL freeze

The RTL is frozen at commit `038af37`: 170,099 synthesized cells at `NUM_QUEUES` 32, the value within the specified 32 to 64 that comes nearest the cell estimate. The core outline that 53% utilization gives at 1.6:1 is 378.4 by 237.6 um (`doc/spec.rst`, "Sizes and floorplan"). From here on an RTL change needs a reason from a report, a review finding or a failing test. Known reasons for the next change are listed under Open.

## Targets

| target | specification | measured | run |
| --- | --- | --- | --- |
| setup, func, SS, placed with ideal clocks | WNS within 5% of the period | clk_core -6.4 ps, clk_host +69 ps, clk_sata +190 ps | pass-1, 3_place |
| setup, func, SS, after the tree (estimates) | WNS >= 0 | clk_core -31.6 ps, clk_host -11.7 ps, clk_sata +6.9 ps (not met) | pass-1, 4_cts |
| hold, func, FF, after the tree (estimates) | >= 0 | -133, -182 and -157 ps after 3,130 hold buffers (not met) | pass-1, 4_cts |
| setup and hold, after global route (estimates) | >= 0 | setup clk_core -63.5 ps after repair; hold -312 ps at FF before its repair (not met) | pass-1, 5_1_grt |
| setup and hold, routed with extracted parasitics, both modes | >= 0 | not yet run | |
| insertion delay | 350 ps clk_core, 420 ps divided | 663, 732 and 591 ps at SS (not met) | pass-1, 4_cts |
| skew | 80 ps per domain and at crossings | 121, 228 and 74 ps per domain; crossing pairs 40 to 124 ps against about 20 (not met) | pass-1, 4_cts |
| idle power ratio | at most 15% | 56% on the placed netlist, 52% after the tree, estimates at TT (not met) | power-1 |
| SLVT share | at most 35% of cells | 3.2% | pass-1, 4_cts |
| static IR drop | 3% per rail | not yet run | |
| standard cells | about 50,000 (estimate) | 170,099 synthesized, 182,094 placed, 222,532 after the tree | pass-1 |
| utilization at floorplan | 53%, outline 1.6:1 | 52.7% at floorplan, 54.3% placed, 58.9% after the tree | checks-1, pass-1 |
| `fis_stall_cycles` | 0 | 0 | bench-2, workload |
| `command_interval_cycles` | at most 16 | 19 at sign-off's seed, 18 to 20 at seeds 1 to 5 (not met) | bench-2, workload |
| `doorbell_latency_cycles` | at most 10 | 10 | bench-2, latency |
| `fis_busy_pct` | recorded | 47 | bench-2, workload |
| mutants | 85% of 30, 70% of 20 in control logic | 27 of 30, 16 of 20 (mutants-2); open while the workload run fails | mutants-2 |
| coverage | 90% of lines and branches | no figure from the check while the workload run fails; 99.2% lines and 98.5% branches counted from the runs' data | coverage-1 |
| scan shift, 16 chains | every bit | 0 of 19,562 bits wrong on the place-2 netlist | checks-1 |
| four-state reset | no unknown control output | none | checks-1 |
| DRC, LVS | clean | not yet run | |

## Use

The test command, which `.ci/run` calls, is `make ci`.

| command | what it does |
| --- | --- |
| `make ci` | sign-off checks lock, design, bench, coverage and mutants, the reference model's tests, and the flow through global placement with the floorplan check and `signoff run --early` on the placed database; it ends with a count of passed and failed steps |
| `make synth`, `floorplan`, `global`, `place`, `cts`, `route`, `final`, `gds` | the flow, stage by stage, into `build/nsb/`; a stage is rebuilt when the content of its inputs changes |
| `make signoff` | the whole flow to GDS, `signoff run signoff/nsb.toml`, the own checks and the clock report |
| `make checks` | the own checks: scan shift through every chain, unknowns after each reset, utilization, SLVT share and the idle power ratio |
| `make check-clock` | insertion, skew and crossing pairs at SS and FF, one corner a session |
| `make model` | the Murphi models (outside CI) |

Tools needed: `signoff` (the sign-off command, which judges every check), Yosys with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3, GNU make, and rumur for `make model`. The ASAP7 platform of OpenROAD-flow-scripts is read from `$FLOW_HOME/platforms/asap7`. Only `SIGNOFF PASS` from `signoff` counts as signed off. The own checks cover only what it does not measure.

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
| `checks/` | the own checks and the clock report |
| `tests/cases/` | inputs that the project's own checks must reject |

## Open

- The workload's command interval is 19 clk_core cycles against 16 once the window measures the sustained state (`runs/bench-2.rst`). The ports issue reads and writes in arrival order and drain the disk before each FLUSH CACHE EXT, so both FIS streams idle during drains. A trial with separate read and write queues at each port gave 16 to 18 over seeds 1 to 20, at about 5,400 more cells; it is not in the RTL. Coverage and mutants stay open while this run fails.
- Idle standard-cell power is 56% of the workload's on the placed netlist, against 15% (`runs/power-1.rst`). About 6,700 clk_core flops in the completion poster, arbiter and translator have no clock gate and see every edge, and the clk_core tree keeps running when idle.
- The clock tree misses insertion (663 ps against 350 on clk_core) and skew, and leaves hold misses to -182 ps at the fast corner after hold repair (`runs/pass-1.rst`). The SRAM clock pins hang on register leaves up to 66 um away.
- The design is about 3.4 times its cell estimate, and above the 150,000 cells that the specification's planned size allows at synthesis. Registers are half the area (`runs/synth-1.rst`).
- The mutants that survive are listed in `runs/mutants-2.rst`.
- DRC, LVS, IR drop, the shift mode, gate-level simulation and the hand-off views have not been run.

`signoff/pending` lists the misses that a sign-off run reports, and `runs/` records each run.
