# Sigtuna-NSB

Sigtuna-NSB is the NVMe-to-SATA command and data bridge of an eight-port drive adapter chip. It fetches NVMe I/O submission queue entries from host memory over a 256-bit AXI4 master, turns reads, writes and flushes into NCQ commands for eight SATA disks on 32-bit FIS streams, moves the data through eight staging banks, and posts completion queue entries with MSI-X requests. It is one flat block on ASAP7 at 900 MHz (clk_core, with clk_host and clk_sata divided by two and four on the block), with 14 SRAM macros, signed off in two modes (func and shift) at the slow and fast corners.

**Status: not signed off.** Pass-13 (`runs/pass-13.rst`), the first whole `make signoff` from a clean clone, has routed the block with hold repaired on the global routes (at FF -23.3 ps at worst before the detailed route, against -107.2 ps on pass-12's routes) and is in its sign-off run on the inputs of `eb2e53e`. Until that run is recorded, the figures below are pass-12's, from commits up to `6cb94d5` and the runs recorded since, and each names its run in `runs/`. Pass-12 (`runs/pass-12.rst`, commit `d2b6b9b` with the route stage of `e4c8b62` and `d74fe95`, the RTL of `18d2178`) ended `SIGNOFF FAIL` with 21 checks passed, among them DRC, LVS, routing, equivalence, gate-level runs of the final netlist, crossings, grid, IR drop, constraints and exceptions, and setup met in both modes at every corner. Hold (up to -138.6 ps at FF), slew, clock slew and `rtl` failed, and the clock trees missed insertion and skew on extracted wires.

- Bench and coverage: `signoff run` on pass-12 passes design, bench (15 of 15), coverage and mutants on `18d2178` (lines 99.05%, branches 98.35%; 27 of 30 and 20 of 20 mutants, `runs/bench-5.rst`). Gate-level runs pass on the synthesized and the final netlist of pass-12.
- Layout: pass-12 (`runs/pass-12.rst`), routed in 1 hour 8 minutes with 38.75 GB at most under jemalloc, with C++ sized deletes freed by jemalloc's own record (`runs/route-5.rst`); pass-11's end step had failed on a corrupted instance name. Tree trials: `runs/tree-4.rst` and `runs/tree-5.rst`; cells by kind: `runs/cells-1.rst`; router memory: `runs/route-3.rst` to `runs/route-5.rst`; the ECO stage on a lab block: `runs/eco-1.rst`.
- Own checks on pass-12's final database: 6 of 6 pass (`runs/pass-12.rst`).
- Since pass-12 the flow has taken the trunk and H-trees of tree-5, a second hold session after the tree, a hold margin of 10 ps in place of 0.01 ps, setup repair without buffer removal, and the ECO stage after routing. None of these has run on the whole design yet.

![pass-12 final database (routed and filled), cells coloured by unit (grey: fill, tree, repair and hold buffers), drawn by flow/layout_picture.py](runs/pass12_final.png)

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

The RTL of `dc76c94` synthesizes to 184,761 cells (pass-10). The outline is the specification's frozen figure, a core of 388.8 by 244.08 um (die 97,651 um2 against the goal of 98,000), which that netlist fills to 52.9%; the floorplan no longer derives it from the cell area. The RTL of `18d2178` synthesizes to 184,989 cells and was routed in pass-12.

## Targets

Pass-12's final database unless marked (`runs/pass-12.rst`). Timing from `signoff run` with extracted parasitics; clock figures from `make check-clock` on the finish stage's SPEF, one corner a session.

| target | specification | measured | run |
| --- | --- | --- | --- |
| setup, both modes, SS/TT/FF, extracted | WNS >= 0 | met at every corner in func and shift | pass-12 sign-off |
| hold, both modes, SS/TT/FF, extracted | >= 0 | -112.5 ps at SS (447 endpoints), -138.6 ps at FF (2,259 endpoints) in func (not met) | pass-12 sign-off |
| insertion delay | 350 ps clk_core, 420 ps divided | 462.7, 609.9 and 565.2 ps at SS, 318.5, 457.3 and 439.0 ps at FF (not met) | pass-12 |
| skew | 80 ps per domain and at crossings | 98.6, 240.6 and 206.4 ps at SS; crossing registers up to 95.1 ps at SS and 109.4 at FF; pairs against about 20 (not met) | pass-12 |
| slew, capacitance, fanout | Liberty and SDC limits; clock slew at register clock pins at most 60 ps at TT | slew over 0.32 ns at 417 pins at SS, 88 at FF, including leaf clock gates; clock slew 87.6 ps at TT at 137 pins (not met) | pass-12 sign-off |
| DRC, LVS | clean | DRC and LVS pass (the fakeram cells are empty in the GDS) | pass-12 sign-off |
| equivalence, gate-level runs | final netlist | equivalence passes; every test passes on the synthesized and the final netlist from three random starts and all ones | pass-12 sign-off |
| idle power ratio | at most 15%, standard cells | 7.13% (1.738 against 24.376 mW); 17.58% with the configuration RAM's idle 2.548 mW (TT, typical-only SRAM views; an estimate) | pass-12 |
| SLVT share | at most 35% of cells | 2.72% of cells, 4.17% of area | pass-12 |
| static IR drop | 3% per rail | 2.23% on VDD and 2.14% on VSS, with the M9 straps as ideal sources and 2 mW for each SRAM (the block's own share) | pass-12 sign-off |
| standard cells | planned size 185,000, ceiling 370,000 | 184,989 synthesized, 209,880 routed without fill and taps; `size` passes | pass-12 |
| utilization at floorplan | 53%, outline 1.6:1 | 52.96% at floorplan, 56.76% final, die 393.12 x 248.40 um | pass-12 |
| `fis_stall_cycles` | 0 | 0 | `18d2178` |
| `command_interval_cycles` | at most 16 | 15 at sign-off's seed; 15 or 16 at seeds 1 to 10 on `fe5aa61` | `18d2178`, bench-4 |
| `doorbell_latency_cycles` | at most 10 | 10 | `18d2178` |
| `fis_busy_pct` | recorded | 59 | `18d2178` |
| mutants | 85% of 30, 70% of 20 in control logic | 27 of 30 and 20 of 20 (survivors 6, 18, 29) | `18d2178`, bench-5 |
| coverage | 90% of lines and branches | 99.05% of lines and 98.35% of branches | `18d2178` |
| scan shift, 16 chains | every bit | `SCAN PASS 16 chains shift` on the final netlist, chains reordered by leaf | pass-12 |
| four-state reset | no unknown control output | `RESET X PASS every control output known after each reset alone` | pass-12 |

## Use

The test command, which `.ci/run` calls, is `make ci`.

| command | what it does |
| --- | --- |
| `make ci` | sign-off checks lock, design, bench, coverage and mutants, the reference model's tests, and the flow through global placement with the floorplan check and `signoff run --early` on the placed database, the three side by side (10 min 27 s in a fresh clone, `runs/ci-2.rst`); it ends with a count of passed and failed steps |
| `make synth`, `floorplan`, `global`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | the flow, stage by stage, into `build/nsb/`; a stage is rebuilt when the content of its inputs changes |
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

- Hold misses in both modes at every corner (pass-12). They sit behind late clock branches: on extracted wires the builder's lowest levels run far slower than their placement estimate (a BUFx12 with 37 fF took 146.5 ps), and clk_host's skew is 240.6 ps at SS. The trunk of tree-5 is in the flow but changes only the levels above the taps. The tree's lowest nets need their own fix, and the ECO stage (`runs/eco-1.rst`), which routes the whole block again when it changes a cell, has not run on the design.
- Insertion misses 350 and 420 ps at SS on every domain. Tree-5 gives about 450 ps on clk_core on placement estimates and explains why the die's size leaves little room below that with this tree.
- Slew over 0.32 ns at up to 417 pins, and 7 `scan_in` ports without an input buffer.
- `structure`: 30 constant AXI outputs and two unread response bits wait for `[[allow]]` entries with the interface's reason.
- `rtl` fails on pass-12: as that check pairs registers, 34,002 of 52,319 next states differ from the RTL, with 357 RTL registers and 170 unnamed netlist registers left without a partner, while `equiv` and every gate-level run pass. The cause was not found.
- No whole `make signoff` from a clean checkout has run, so there is no release run and no `runs/signoff.csv`. The changes made since pass-12 (trunk, hold sessions and margin, ECO stage) need that run.
- The router's end step failed in pass-11 (DRT-0297) after sized deletes with a wrong size under jemalloc. `flow/sized_free.c` drops the size, and pass-12 wrote its database, but the deletes' source in the session was not traced.
- The command interval is 15 or 16 at seeds 1 to 10, with under one cycle of margin at several seeds.
- Mutants 6, 18 and 29 survive (`runs/bench-5.rst`). 6 and 29 change logic that the ports cannot reach (`doc/verification.rst`, design review U1 and U2), and 18 shows only in power.
- The Liberty models carry no derates or clock uncertainty, and an output's model arc is its latest arrival. The views built on pass-12's final database pass their check (`runs/views-2.rst`), but they are not the release's.
- 280 nets with one pin are reported in repair after global routing (RSZ-0104 in pass-12); they were not traced.

`signoff/pending` lists the misses that a sign-off run reports, and `runs/` records each run.
