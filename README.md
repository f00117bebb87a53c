# Sigtuna-NSB

Sigtuna-NSB is the NVMe-to-SATA command and data bridge of an eight-port drive adapter chip. It fetches NVMe I/O submission queue entries from host memory over a 256-bit AXI4 master, turns reads, writes and flushes into NCQ commands for eight SATA disks on 32-bit FIS streams, moves the data through eight staging banks, and posts completion queue entries with MSI-X requests. It is one flat block on ASAP7 at 900 MHz (clk_core, with clk_host and clk_sata divided by two and four on the block), with 14 SRAM macros, signed off in two modes (func and shift) at the slow and fast corners.

**Status: not signed off.** Figures are from commits up to `18d2178` and the runs recorded since, and each names its run in `runs/`. There is no routed database, GDS or whole `signoff run` yet. The flow reaches global routing with no overflow in under an hour, and detailed routing now fits the 48 GB machine: on pass-11 it reached no violation in seven iterations and 1 hour 50 minutes with 39.3 GB at most, but the router then failed to write its routes back to the database (`runs/pass-11.rst`). GDS, the sign-off run in both modes and every check on a routed database wait on a route that is written.

- Bench and coverage: `signoff run signoff/nsb.toml --only lock,design,bench,coverage` on `18d2178` passes (lines 99.05%, branches 98.35%, command interval 15). `--only mutants` on `18d2178` passes with 27 of 30 and 20 of 20 in control logic (`runs/bench-5.rst`). Gate-level runs pass on pass-7's synthesized netlist (`runs/bench-4.rst`).
- Layout: pass-11 (`runs/pass-11.rst`), commit `f509bdb` on the RTL of `dc76c94`, built through global routing and repair, and detailed-routed with the stepped schedule of `80a9bba` (routes not written). Pass-10 (`runs/pass-10.rst`, `98e614a`) is the same netlist with the old tree. Tree trials: `runs/tree-4.rst`. Cells by kind at each stage: `runs/cells-1.rst`. Router memory: `runs/route-3.rst` and `runs/route-4.rst`.
- Own checks on a repaired database: pass-7 (`runs/pass-7.rst`); idle power: `runs/power-1.rst` and `runs/power-2.rst`.

![pass-11 after global routing and repair, cells coloured by unit (grey: tree, repair and hold buffers), drawn by flow/layout_picture.py](runs/pass11_grt.png)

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
| `dc76c94` | the fetch page's flip mask registered in the intake beside the configuration word | pass-8: synthesis chained the flip bits of `0b4d145` again (-60.1 ps after global route); the path has +177.3 ps after global route in pass-10 |
| `18d2178` | an SQ delete marks the grant, slot and address stages and the waiting fetch records of its SQ stale | design review D1: the `queues` run's delete right behind a doorbell ran the entry on port 0 with a CQE (`runs/bench-5.rst`) |

The RTL of `dc76c94` synthesizes to 184,761 cells (pass-10). The outline is the specification's frozen figure, a core of 388.8 by 244.08 um (die 97,651 um2 against the goal of 98,000), which that netlist fills to 52.9%; the floorplan no longer derives it from the cell area. The fix of `18d2178` has not yet been through the flow.

## Targets

| target | specification | measured | run |
| --- | --- | --- | --- |
| setup, func, SS, placed with ideal clocks | WNS within 5% of the period | clk_core +4.7 ps, clk_host +127.7 ps, clk_sata +233.3 ps | pass-10, 3_place |
| setup, func, SS, after global route and repair (estimates) | WNS >= 0 | clk_core -23.8 ps (TNS -304 ps, the doorbell decode into `u_arbiter.not_empty`), clk_host +31.4, clk_sata +186.1 (not met) | pass-11 |
| hold, func, FF, after global route (estimates) | >= 0 | clk_core -7.3, clk_host -7.2, clk_sata -0.8 ps after 5,596 hold buffers (not met; left to the ECO on the routed database) | pass-11 |
| setup and hold, routed with extracted parasitics, both modes | >= 0 | not reached: no routed database yet | |
| insertion delay | 350 ps clk_core, 420 ps divided | 483, 474 and 464 ps at SS and 337, 323 and 332 ps at FF (placement estimates; not met at SS) | pass-11 |
| skew | 80 ps per domain and at crossings | 72.5, 89.9 and 73.6 ps at SS and 61.2, 70.0 and 65.4 ps at FF per domain; every crossing's registers within 80 ps at both corners, but pairs differ by up to 65.6 ps at SS against about 20 (placement estimates; clk_host at SS and the pairs not met) | pass-11 |
| idle power ratio | at most 15% | 9.96% of workload power with standard cells alone (TT, estimated parasitics and typical-only SRAM views; an estimate). The check now also records the configuration RAM's idle power, which has not been run on a database yet | pass-7, 5_2_repaired |
| SLVT share | at most 35% of cells | 2.9% by the flow's stage report; the own check last ran on pass-7 (8.52%) | pass-11, 5_1_grt |
| static IR drop | 3% per rail | not yet run | |
| standard cells | about 50,000 (estimate); planned size 185,000, ceiling 370,000 | `--only size` passes on `18d2178` (184,873 of 370,000); 184,761 synthesized and 210,026 after global route (without taps) on the RTL of `dc76c94` | `18d2178`, pass-10, pass-11 |
| utilization at floorplan | 53%, outline 1.6:1 | 52.9% at floorplan, 56.9% after global route | pass-10, pass-11 |
| `fis_stall_cycles` | 0 | 0 | `18d2178` |
| `command_interval_cycles` | at most 16 | 15 at sign-off's seed; 15 or 16 at seeds 1 to 10 (15.19 on average, 15.86 at worst) on `fe5aa61` | `18d2178`, bench-4 |
| `doorbell_latency_cycles` | at most 10 | 10 | `18d2178` |
| `fis_busy_pct` | recorded | 59 | `18d2178` |
| mutants | 85% of 30, 70% of 20 in control logic | 27 of 30 over all modules and 20 of 20 in control logic (survivors 6, 18, 29) | `18d2178`, bench-5 |
| coverage | 90% of lines and branches | 99.05% of lines and 98.35% of branches | `18d2178` |
| gate-level runs | bench on the netlists | synthesized netlist of the RTL of `bd0d488`: 12 of 12 from three random starts and all ones; no final netlist | bench-4 |
| scan shift, 16 chains | every bit | `SCAN PASS 16 chains shift` on pass-7's repaired netlist; not run since the chains were reordered by leaf | pass-7 |
| four-state reset | no unknown control output | `RESET X PASS every control output known after each reset alone` | `18d2178` |
| DRC, LVS | clean | not yet run | |

## Use

The test command, which `.ci/run` calls, is `make ci`.

| command | what it does |
| --- | --- |
| `make ci` | sign-off checks lock, design, bench, coverage and mutants, the reference model's tests, and the flow through global placement with the floorplan check and `signoff run --early` on the placed database, the three side by side (10 min 27 s in a fresh clone, `runs/ci-2.rst`); it ends with a count of passed and failed steps |
| `make synth`, `floorplan`, `global`, `place`, `cts`, `grt`, `route`, `final`, `gds` | the flow, stage by stage, into `build/nsb/`; a stage is rebuilt when the content of its inputs changes |
| `make signoff` | the whole flow to GDS, `signoff run signoff/nsb.toml`, the own checks and the clock report |
| `make checks` | the own checks: scan shift through every chain, unknowns after each reset, utilization, SLVT share and the idle power ratio |
| `make check-clock` | insertion, skew, crossing pairs and each clock pair's worst setup and hold path at SS and FF, one corner a session |
| `make views` | the hand-off views from the final database into `build/nsb/views/`: GDS, netlists with and without fill and taps, SPEF and a Liberty model for SS and FF (one corner a session), the SDC of each mode as routed, and the LEF abstract |
| `make check-views` | the abstract's pins against the netlist's ports and sides, and the models' port arcs against the block's own timing |
| `make check-unreached` | the proof and the probe behind survivors 6 and 29 (outside CI) |
| `make check-own-cases`, `check-cases`, `check-clock-cases`, `check-views-cases` | the bad inputs in `tests/cases/`, each of which its check must reject |
| `make model` | the Murphi models (outside CI) |

Tools needed: `signoff` (the sign-off command, which judges every check), Yosys with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3, GNU make, gcc and Debian's `libjemalloc2` for detailed routing, sby for `make check-unreached` and rumur for `make model`. The ASAP7 platform of OpenROAD-flow-scripts is read from `$FLOW_HOME/platforms/asap7`. Only `SIGNOFF PASS` from `signoff` counts as signed off. The own checks cover only what it does not measure. Detailed routing takes the machine's 15 cores and up to about 42 GB (`runs/pass-11.rst`, `runs/route-5.rst`), so it runs alone.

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

- No routed database yet. The stock router needed about 57 GB on this design (`runs/route-3.rst`). The flow now routes in single steps with workers of at least 14 gcells (`runs/route-4.rst`), and on pass-11 the route reached no violation in seven iterations with 39.3 GB at most and no swap. The router's end step then stopped on a corrupted instance name (DRT-0297) and the session crashed, so no routed database was written; the same steps wrote a small block's database without error. GDS, the whole sign-off run in both modes, the extracted clock and crossing reports, DRC, LVS, IR drop, the shift mode's timing, gate-level runs of a final netlist (`nsb:gatesim:final/build` in `signoff/pending`) and the hand-off views built on a final database wait on a written route.
- Setup on clk_core after global route is -23.8 ps at SS, on the doorbell decode from `cq_doorbell_queue` to `u_arbiter.not_empty`, which launches behind the always-on root's balance chain. Hold at FF is -7.3 ps after global route; the setup session no longer undoes the hold repair (-3.4 ps at 4_cts against -55.9 ps in pass-8), and the rest is left to the ECO on the routed database, which has not run.
- Insertion misses 350 ps at SS on every domain (464 to 483 ps), clk_host skew is 89.9 ps at SS, and the crossing pairs differ by up to 65.6 ps against about 20 (R11). The builder's binary tree runs four levels and a cluster stage below an 87 ps run from the west edge to its top (`runs/tree-4.rst`); a trunk of our own from the mid-west entry is the next step.
- The fix of `18d2178` (SQ delete) has been synthesized (184,989 cells) but not taken through the flow; the layout figures are on the RTL of `dc76c94`, and the gate-level runs have not been repeated on the new netlist.
- The scan shift check has not run since the chains were reordered by leaf (pass-11).
- The command interval is 15 or 16 at seeds 1 to 10, with under one cycle of margin at several seeds. Starting a write's Data FIS on one staged row would take about 0.3 cycles off, but no test covers a write whose second page needs a PRP list read, so it was not taken.
- Mutants 6, 18 and 29 survive (`runs/bench-5.rst`). 6 and 29 change logic that the ports cannot reach (`doc/verification.rst`; `make check-unreached` proves the first and probes the second; design review U1 and U2), and 18 shows only in power. The error sweep of the `errors` run catches 90.
- The idle power ratio is an estimate on placement or global-route parasitics, and the configuration RAM's idle share has not been measured on a database.
- The Liberty models carry no derates or clock uncertainty (the tool writes the same model with or without them), so the check compares them with the block timed without derates and reports what sign-off's derates add (`runs/views-1.rst`). An output's model arc is its latest arrival, so hold at a neighbour is better judged with flat timing.
- 138 nets with one pin are reported in repair after global routing (RSZ-0104), as in pass-10; they were not traced.

`signoff/pending` lists the misses that a sign-off run reports, and `runs/` records each run.
