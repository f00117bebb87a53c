# Sigtuna-NSB

Sigtuna-NSB is the NVMe-to-SATA command and data bridge of an eight-port drive adapter chip. It fetches NVMe I/O submission queue entries from host memory over a 256-bit AXI4 master, turns reads, writes and flushes into NCQ commands for eight SATA disks on 32-bit FIS streams, moves the data through eight staging banks, and posts completion queue entries with MSI-X requests. It is one flat block on ASAP7 at 900 MHz (clk_core, with clk_host and clk_sata divided by two and four on the block), with 14 SRAM macros, signed off in two modes (func and shift) at the slow and fast corners.

**Status: not signed off.** Figures are from commits up to `dc76c94`, and each names its run in `runs/`. There is no routed database, GDS or whole `signoff run` yet: detailed routing of this design needs more memory than the 48 GB machine it is built on (`runs/route-2.rst`). The flow reaches global routing with no overflow in about an hour.

- Bench, coverage, mutants and gate-level runs: `signoff run signoff/nsb.toml --only lock,design,bench,coverage` and `--only mutants` on `fe5aa61` (all pass), and `--only gatesim` on pass-7's synthesized netlist (the synthesized netlist passes; the final one does not exist). Seeds, changes and figures: `runs/bench-4.rst`.
- Layout: pass-7 (`runs/pass-7.rst`), a clean clone of `4dd3ffe` built through global routing and repair, with the own checks on its repaired database. Pass-6 (`runs/pass-6.rst`, `79e9b9a`) and the tree trials on its placement (`runs/tree-3.rst`) led to pass-7's tree. Pass-8 (`runs/pass-8.rst`, `fe5aa61`) adds the fetch page rewrite of `0b4d145` and the balance to the latest root, through global routing; its figures are in the targets where they differ. Pass-9 (`runs/pass-9.rst`) placed the RTL of `dc76c94` only.
- Idle power: `runs/power-1.rst` and `runs/power-2.rst`, and pass-3's tree database (`runs/pass-3.rst`).

![pass-7 after global routing and repair, cells coloured by unit (grey: tree, repair and hold buffers), drawn by flow/layout_picture.py](runs/pass7_grt.png)

## RTL freeze and later changes

The RTL was frozen at commit `038af37`: 170,099 synthesized cells at `NUM_QUEUES` 32, the value within the specified 32 to 64 that comes nearest the cell estimate, and a core outline of 378.4 by 237.6 um at 53% utilization and 1.6:1. Each change since has its reason from a report, a failing run or a review:

| commit | change | reason |
| --- | --- | --- |
| `d0c26db` | CQE page sum split at bit 8 with a carry select; proved equal to the old module | worst setup path after global route in pass-1 (-63.5 ps) |
| `b30be83` | separate read and write queues at each port, and a drain that later commands may join | workload command interval 19 against 16 (`runs/bench-3.rst`) |
| `c0264ba` | main and always-on root gates for clk_core, and register enables that synthesis can gate | idle power 56% against 15% (`runs/power-1.rst`, review row P1) |
| `08d663c` | arbiter busy only for live, unmasked, non-empty queues | review row P2: a deleted non-empty SQ kept the core gate open |
| `43f9069` | the upper CQE page plus one registered while the configuration word waits | pass-3's worst placed path (-28.2 ps): synthesis had folded the carry select of `d0c26db` back into a ripple |
| `eb2869e` | a port's alternation of reads and writes starts with a write after each FLUSH CACHE EXT | command interval 15.50 on average over seeds 1 to 10 and 16 at several, with no margin to the bound of 16 (`runs/bench-4.rst`) |
| `bd0d488` | tags of commands launched before a core reset stay reserved until their last event | `reset_core` failed at seeds 6 and 8: a reused tag took an old read's data done, and its CQE overtook its data |
| `0b4d145` | SQ fetch page formed by flip bits on the low carry; proved equal by SAT | pass-7's worst clk_core path (-57 ps after the tree, -69 ps after global route): synthesis had merged the increment into one ripple. Pass-8 shows that synthesis chains the flip bits again, so the path stays |
| `dc76c94` | the fetch page's flip mask registered in the intake beside the configuration word | pass-8: synthesis chained the flip bits of `0b4d145` again (-60.1 ps after global route); placed, the path has +350 ps (pass-9) |

The RTL of `bd0d488` synthesizes to 184,808 cells and 27,783 um2 (pass-7). The floorplan script derives the outline from the cell area.

## Targets

| target | specification | measured | run |
| --- | --- | --- | --- |
| setup, func, SS, placed with ideal clocks | WNS within 5% of the period | clk_core +1.4 ps, clk_host +51.6 ps, clk_sata +211.6 ps | pass-7, 3_place |
| setup, func, SS, after global route and repair (estimates) | WNS >= 0 | clk_core -68.6 ps (TNS -300.7 ps, one path), clk_host +0.9, clk_sata +199.9 in pass-7; clk_core -60.1 ps on the same path, clk_host +12.5, clk_sata +86.7 in pass-8 (not met) | pass-7, pass-8 |
| hold, func, FF, after global route (estimates) | >= 0 | clk_core -16.9, clk_host -25.9, clk_sata -0.5 ps after 15,956 hold buffers in pass-7, and -55.9, -45.1, -8.6 ps after 12,985 in pass-8 (not met); +0.01 ps right after the hold repair in both, before the setup session | pass-7, pass-8 |
| setup and hold, routed with extracted parasitics, both modes | >= 0 | not reached: no routed database | route-2 |
| insertion delay | 350 ps clk_core, 420 ps divided | 482, 530 and 499 ps at SS and 338, 370 and 342 ps at FF in pass-7; 564, 584 and 527 ps at SS in pass-8; placement estimates (not met) | pass-7, pass-8 |
| skew | 80 ps per domain and at crossings | 74, 94 and 74 ps at SS, 53, 74 and 50 ps at FF per domain in pass-7; 129, 140 and 73 ps at SS in pass-8, where SRAM clock pins came 75 to 90 ps late; crossing pairs up to 81 ps (pass-7) and 98 ps (pass-8) at SS, against about 20 (not met) | pass-7, pass-8 |
| idle power ratio | at most 15% | 9.96% of workload power with standard cells alone (TT, estimated parasitics and typical-only SRAM views; an estimate) | pass-7, 5_2_repaired |
| SLVT share | at most 35% of cells | 8.5% (14.1% of cell area) | pass-7, 5_2_repaired |
| static IR drop | 3% per rail | not yet run | |
| standard cells | about 50,000 (estimate) | 184,808 synthesized and 233,293 after global route on the RTL of `bd0d488` | pass-7 |
| utilization at floorplan | 53%, outline 1.6:1 | 52.8% at floorplan, 61.5% after global route | pass-7 |
| `fis_stall_cycles` | 0 | 0 | bench-4 |
| `command_interval_cycles` | at most 16 | 15 at sign-off's seed (14.78 before rounding); 15 or 16 at seeds 1 to 10 (15.19 on average, 15.86 at worst); the same in the coverage build | bench-4 |
| `doorbell_latency_cycles` | at most 10 | 10 | bench-4 |
| `fis_busy_pct` | recorded | 59 | bench-4 |
| mutants | 85% of 30, 70% of 20 in control logic | 27 of 30 over all modules and 20 of 20 in control logic on `cc815c3`; not run since, because the `queues` run fails on the RTL | bench-5 |
| coverage | 90% of lines and branches | 99.05% of lines and 98.34% of branches | bench-4 |
| gate-level runs | bench on the netlists | synthesized netlist of the current RTL: 12 of 12 from three random starts and all ones; no final netlist | bench-4 |
| scan shift, 16 chains | every bit | `SCAN PASS 16 chains shift` on the repaired netlist | pass-7 |
| four-state reset | no unknown control output | `RESET X PASS` on the RTL of `4dd3ffe` | pass-7 |
| DRC, LVS | clean | not yet run | |

## Use

The test command, which `.ci/run` calls, is `make ci`.

| command | what it does |
| --- | --- |
| `make ci` | sign-off checks lock, design, bench, coverage and mutants, the reference model's tests, and the flow through global placement with the floorplan check and `signoff run --early` on the placed database; it ends with a count of passed and failed steps |
| `make synth`, `floorplan`, `global`, `place`, `cts`, `grt`, `route`, `final`, `gds` | the flow, stage by stage, into `build/nsb/`; a stage is rebuilt when the content of its inputs changes |
| `make signoff` | the whole flow to GDS, `signoff run signoff/nsb.toml`, the own checks and the clock report |
| `make checks` | the own checks: scan shift through every chain, unknowns after each reset, utilization, SLVT share and the idle power ratio |
| `make check-clock` | insertion, skew and crossing pairs at SS and FF, one corner a session |
| `make model` | the Murphi models (outside CI) |

Tools needed: `signoff` (the sign-off command, which judges every check), Yosys with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3, GNU make, and rumur for `make model`. The ASAP7 platform of OpenROAD-flow-scripts is read from `$FLOW_HOME/platforms/asap7`. Only `SIGNOFF PASS` from `signoff` counts as signed off. The own checks cover only what it does not measure. Detailed routing of this design needs more than 55 GB (`runs/route-2.rst`).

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

- Detailed routing of this design needs more memory than this machine has: 55 GB at 60% of the first iteration with swap space, at about four hours for that iteration alone (`runs/route-2.rst`), so a route needs a machine of 96 GB or more. GDS, the whole sign-off run in both modes, the routed clock and crossing reports, DRC, LVS, IR drop, the shift mode's timing, gate-level runs of a final netlist and the hand-off views wait on it (`nsb:gatesim:final/build` in `signoff/pending`).
- Setup on clk_core after global route is -68.6 ps at SS, all on the SQ fetch page path that `0b4d145` rewrites. The setup session after hold repair undoes part of the hold repair (-16.9 ps at FF on clk_core, -25.9 ps on clk_host after global route), because the hold session sees the fast corner alone and the setup session the slow one alone. Hold after routing is left to the ECO stage, which has not run.
- Insertion misses 350 ps at SS on every domain (482 to 530 ps), and clk_host skew is 94 ps at SS. The tree builder treats each leaf clock gate as a macro and balances the registers against the gates' own trees, and the west-edge entry adds about 100 ps of trunk. Crossing pairs differ by up to 63 ps against about 20 (R11). A trunk and taps of our own placed by script, and useful skew at the crossing registers, are the next steps (`runs/tree-3.rst`).
- The SQ fetch page path rippled through about 20 OR gates in passes 7 and 8. `dc76c94` registers its flip mask in the intake, and placed the path has +350 ps (pass-9), but the tree, repair and global route have not run on that RTL. The SRAM clock pins' lateness depends on the placement (pass-8: 75 to 90 ps after their domain), and with it hold at the SRAM inputs.
- The command interval is 15 or 16 at seeds 1 to 10, with under one cycle of margin at several seeds. Starting a write's Data FIS on one staged row would take about 0.3 cycles off, but no test covers a write whose second page needs a PRP list read, so it was not taken.
- Mutants 6, 18 and 29 survive on `cc815c3` (`runs/bench-5.rst`). 6 and 29 change logic that the ports cannot reach (`doc/verification.rst`; `make check-unreached` proves the first and probes the second), and 18 shows only in power. The error sweep of the `errors` run catches 90.
- The RTL does not meet the interface for an SQ delete that meets a fetch already granted: the entry runs when its SQE comes back after the delete (design review D1). The `queues` run fails on it, and the coverage and mutant checks, which need every run to pass, cannot run (three rows in `signoff/pending`).
- The idle power ratio is an estimate on placement or global-route parasitics. The configuration RAM's clock runs while idle.
- The design is about 3.7 times its cell estimate, and above the 150,000 cells that the specification's planned size allows at synthesis (`limits_cells` in `signoff/pending`). Registers are half the area.

`signoff/pending` lists the misses that a sign-off run reports, and `runs/` records each run.
