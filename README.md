# Sigtuna-NSB

Sigtuna-NSB is the NVMe-to-SATA command and data bridge of an eight-port drive adapter chip. It fetches NVMe I/O submission queue entries from host memory over a 256-bit AXI4 master, turns reads, writes and flushes into NCQ commands for eight SATA disks on 32-bit FIS streams, moves the data through eight staging banks, and posts completion queue entries with MSI-X requests. It is one flat block on ASAP7 at 900 MHz (clk_core, with clk_host and clk_sata divided by two and four on the block), with 14 SRAM macros, signed off in two modes (func and shift) at the slow and fast corners.

**Release 1.0. Not signed off:** the release run ended `SIGNOFF FAIL`, with 24 of `signoff`'s checks passed. The figures below come from that run, pass-13 (`runs/pass-13.rst`): one whole `make signoff` in a clean clone, on the inputs of `eb2e53e`, with the RTL of `18d2178`. It was started from a clean checkout of `3f5c27c`, and the clone was moved forward twice while `make` ran, by commits that changed only the stages from global routing on (hold repair on the global routes) and the final stage (net names), which `make` then redid. The release commit adds records and documents to `eb2e53e` and changes no input of the flow or of sign-off but `signoff/pending`.

![pass-13 final database (routed and filled), cells coloured by unit (grey: fill, tree, repair and hold buffers), drawn by flow/layout_picture.py](runs/pass13_final.png)

## Release 1.0

The release holds the RTL, the testbench and models, the constraints of both modes, the flow, the sign-off configuration with its pending list, the documents in `doc/` and the run records in `runs/`. `make signoff` builds from them the GDS, the final database and netlist, and the hand-off views in `build/nsb/views/`: GDS, netlists with and without fill and taps, SPEF and a Liberty model for SS and FF, the SDC of each mode as routed, and a LEF abstract. `runs/signoff.csv` holds the release run's figures. Chip integration is described in `doc/integration.rst`.

Closed in this run:
- DRC, LVS, equivalence, gate-level runs of the final netlist, crossings, the power grid, structure, placement, power, bench, coverage and mutants pass.
- Hold misses 22.6 ps at FF at most (482 endpoints), against 138.6 ps (2,259) in pass-12. Hold is repaired on the global routes at the fast corner, with every net's global-route parasitics read back (`flow/grt_hold.tcl`).
- The trunk and H-trees brought clk_host skew at SS from 240.6 to 107.5 ps and insertion from 609.9 to 517.7 ps.
- The own checks pass: scan shift, four-state reset, utilization, SLVT share and the idle power ratio. The views pass their check.

Open, each with its row in `signoff/pending`:
- Setup at SS misses 70.3 ps at 23 clock-gate enables behind `u_qptr.u_pointers.write_address[0]_reg`. A hold buffer at the register's output serves a short path beside them.
- Hold at FF misses by up to 22.6 ps at 482 endpoints, and 16.1 ps at SS at the `scan_in[1]` input.
- Slew exceeds 0.32 ns at 424 pins at SS (worst 0.561 ns), many of them behind delay cells.
- Insertion (495.4, 517.7 and 521.0 ps at SS) and skew (80.1, 107.5 and 100.6 ps at SS) miss the specification's 350, 420 and 80 ps. Crossing pairs are up to 60.8 ps apart, against about 20.
- `rtl` fails because synthesis recodes state machines and merges registers with equal or constant inputs (`runs/rtl-1.rst`).
- Clock slew at TT reaches 100.7 ps at 135 register clock pins, against 60.

## Targets

Pass-13's release run unless marked (`runs/pass-13.rst`). Timing from `signoff run` with extracted parasitics; clock figures from `make check-clock` on the final SPEF, one corner a session.

| target | specification | measured | run |
| --- | --- | --- | --- |
| setup, both modes, SS/TT/FF, extracted | WNS >= 0 | -70.3 ps at SS in func (23 endpoints behind `u_qptr.u_pointers.write_address[0]_reg`); met at TT and FF and in shift (not met) | pass-13 sign-off |
| hold, both modes, SS/TT/FF, extracted | >= 0 | -22.6 ps at FF (482 endpoints), -11.9 ps at TT (10), -16.1 ps at SS (1, `scan_in[1]`) (not met) | pass-13 sign-off |
| insertion delay | 350 ps clk_core, 420 ps divided | 495.4, 517.7 and 521.0 ps at SS, 351.6, 385.4 and 395.7 ps at FF (not met) | pass-13 |
| skew | 80 ps per domain and at crossings | 80.1, 107.5 and 100.6 ps at SS, 59.4, 93.0 and 96.8 at FF; crossing registers up to 60.8 ps apart at SS and 72.5 at FF, against about 20 (not met) | pass-13 |
| slew, capacitance, fanout | Liberty and SDC limits; clock slew at register clock pins at most 60 ps at TT | slew over 0.32 ns at 424 pins at SS (worst 0.561 ns); clock slew 100.7 ps at TT at 135 pins (not met) | pass-13 sign-off |
| DRC, LVS | clean | DRC and LVS pass (the fakeram cells are empty in the GDS) | pass-13 sign-off |
| equivalence, gate-level runs | final netlist | equivalence passes; every test passes on the synthesized and the final netlist from three random starts and all ones | pass-13 sign-off |
| idle power ratio | at most 15%, standard cells | 7.69% (1.949 against 25.330 mW); 17.75% with the configuration RAM's idle 2.548 mW (TT, typical-only SRAM views; an estimate) | pass-13 |
| SLVT share | at most 35% of cells | 2.73% of cells, 4.33% of area | pass-13 |
| static IR drop | 3% per rail | 2.22% (15.6 mV) at worst, with the M9 straps as ideal sources and 2 mW for each SRAM (the block's own share) | pass-13 sign-off |
| standard cells | planned size 185,000, ceiling 370,000 | 184,989 synthesized, 215,160 routed without fill and taps; `size` passes | pass-13 |
| utilization at floorplan | 53%, outline 1.6:1 | 52.96% at floorplan, 57.42% final, die 393.12 x 248.40 um | pass-13 |
| `fis_stall_cycles` | 0 | 0 | pass-13 sign-off |
| `command_interval_cycles` | at most 16 | 15 at sign-off's seed; 15 or 16 at seeds 1 to 10 on `fe5aa61` | pass-13 sign-off, bench-4 |
| `doorbell_latency_cycles` | at most 10 | 10 | pass-13 sign-off |
| `fis_busy_pct` | recorded | 59 | pass-13 sign-off |
| mutants | 85% of 30, 70% of 20 in control logic | 90% and 100% (`mutants` passes) | pass-13 sign-off |
| coverage | 90% of lines and branches | `coverage` passes (99.05% of lines and 98.35% of branches on the same RTL in bench-5) | pass-13 sign-off |
| scan shift, 16 chains | every bit | `SCAN PASS 16 chains shift` on the final netlist (51,767 flops), chains reordered by leaf | pass-13 |
| four-state reset | no unknown control output | `RESET X PASS every control output known after each reset alone` | pass-13 |

## Worst paths

From the release run's reports (`build/signoff/nsb/timing/MODE/CORNER/`), in ps:

| check | corner | slack | from | to |
| --- | --- | --- | --- | --- |
| setup, func | SS | -70.3 | `u_qptr.u_pointers.write_address[0]_reg/QN` | `_301208__copy_2/ENA` (leaf clock gate), through three hold buffers (HB4 110.7 ps) |
| hold, func | FF | -22.6 | `port_lane[1].u_port.data_word[30]_reg/QN` | `port_lane[1].u_port.u_gearbox_receive.u_rows.shifted[254]_reg/D` |
| hold, func | SS | -16.1 | `scan_in[1]` | `u_arbiter.last[24]_reg/SI` |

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

## Use

The test command, which `.ci/run` calls, is `make ci`.

| command | what it does |
| --- | --- |
| `make ci` | sign-off checks lock, design, bench, coverage and mutants, the reference model's tests, and the flow through global placement with the floorplan check and `signoff run --early` on the placed database, the three side by side (10 min 27 s in a fresh clone, `runs/ci-2.rst`); it ends with a count of passed and failed steps |
| `make synth`, `floorplan`, `global`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | the flow, stage by stage, into `build/nsb/`; a stage is rebuilt when the content of its inputs changes |
| `make signoff` | the whole flow to GDS (`ECO=1` adds the ECO stage), then `signoff run signoff/nsb.toml --record`, which writes `runs/signoff.csv`, beside the own checks, the clock report and the views with their check (about 5 h 45 min of stage time on this machine, `runs/pass-13.rst`) |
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

`signoff/pending` lists each miss that the sign-off run reports, with its figure and cause, and `runs/` records each run.

- Setup at SS (-70.3 ps) behind hold buffers that the tree stage put at a register's output. The hold repair after global routing ran at FF alone, where nothing guards setup at SS. Pass-14 (`92a8a2b`, `runs/pass-14.rst`) repairs hold within each clock with both corners loaded, crossings at FF alone and then setup and slew at SS alone, and reads +3.7 ps of setup at SS and at least +9.4 ps of hold at FF on the global routes. Its sign-off figures are not in this commit.
- Hold at FF (-22.6 ps, 482 endpoints) after the detailed route, where the global routes read -23.3 ps. The ECO stage (`make ECO=1`) would repair the rest on the routed wires, but each of its sessions routes the whole block again (about 70 minutes and 39 GB), so it is not in the release run.
- Slew over 0.32 ns at 424 pins, many behind delay cells, and clock slew at TT (100.7 ps at 135 register clock pins). Tree-6 (`runs/tree-6.rst`) found that leaf clock gates with no split stayed where global placement put them, up to 89.5 um from their registers; moved to their registers, no register clock pin is over 60 ps on the tree stage's estimates (161 before). The change is not yet in the flow.
- Insertion and skew: the builder's lower clock nets run up to 1.7 times their estimated wire capacitance once routed (`runs/pass-13.rst`). Tree-5's trunk keeps skew near 100 ps, but insertion is still 495 to 521 ps at SS against 350 and 420.
- `rtl`: synthesis recodes 11 state machines and merges registers with equal or constant inputs. A synthesis without both leaves 3,788 differing next states against 34,083, through 23 unpaired registers and the 11 `msix_vector` outputs (`runs/rtl-1.rst`). The flow has not taken it yet.
- Hold repair on the global routes: its second round found nothing once the SPEF was read back, although the new routes read -23.3 ps. Pass-14 found the likely cause: the trunk's nets share their buffers' names, so OpenSTA dropped their SPEF parasitics (STA-1652), and hold read -95.3 ps where the global routes gave -116.1 ps. The nets are now renamed before the first SPEF is written (`flow/net_names.tcl`).
- The trunk named its buffers' nets after the buffers, which the final stage now renames (73 nets); the trunk script itself still does it.
- The command interval is 15 or 16 at seeds 1 to 10, with under one cycle of margin at several seeds.
- Mutants 6, 18 and 29 survive (`runs/bench-5.rst`). 6 and 29 change logic that the ports cannot reach (`doc/verification.rst`, design review U1 and U2), and 18 shows only in power.
- The Liberty models carry no derates or clock uncertainty, and an output's model arc is its latest arrival.
- Every figure through an SRAM rests on the kit's typical-only fakeram views and is an estimate.
- 280 nets with one pin are reported in repair after global routing (RSZ-0104); they were not traced.
