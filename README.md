# Sigtuna-NSB

Sigtuna-NSB is the NVMe-to-SATA command and data bridge of an eight-port drive adapter chip. It fetches NVMe I/O submission queue entries from host memory over a 256-bit AXI4 master, turns reads, writes and flushes into NCQ commands for eight SATA disks on 32-bit FIS streams, moves the data through eight staging banks, and posts completion queue entries with MSI-X requests. It is one flat block on ASAP7 at 900 MHz (clk_core, with clk_host and clk_sata divided by two and four on the block), with 14 SRAM macros, signed off in two modes (func and shift) at the slow and fast corners.

**Status: not signed off.** Figures are from commits up to `c8bf8c2`. The first full pass (pass-1, RTL of `038af37`) reached global routing and repair with no overflow. Its detailed routing ran out of memory at 40% of the first iteration (49 GB on a 47 GB machine), and a second attempt with 48 GB of swap space reached 60% of the first iteration at 55 GB after 140 minutes (`runs/route-2.rst`), so there is no routed database, GDS or whole `signoff run` yet. On the current RTL, pass-4 (`290bb5b`) ran through the tree and its repair, and pass-5 (`c8bf8c2`) through the tree with the root gates held beside the clock entry. Figures come from these runs, each recorded in `runs/`:

- Bench, coverage and mutants: `signoff run signoff/nsb.toml --only design,bench,coverage,mutants` on commit `d002eea` (design, bench and mutants pass; coverage open), and `runs/bench-3.rst` for the command interval over seeds and the mutants.
- Layout: pass-1 (`runs/pass-1.rst`): placement and tree of the flow of `1316c41`, global route and repair of `c50b29c`, detailed route of `4ff05f9` (stopped). Tree trials on pass-1's placement: `runs/tree-2.rst`.
- Idle power: `runs/power-1.rst` (pass-1's placed netlist) and `runs/power-2.rst` (floorplan estimate of the current RTL's core gating).
- The current RTL through the tree and its repair: pass-4 (`runs/pass-4.rst`, with the hold misses by clock pair at the fast corner alone), and pass-5 (`runs/pass-5.rst`, tree only).
- The current RTL through synthesis, placement and the tree: pass-3, a clean clone of commit `dfb5293` built with `make` through the tree stage, with the own scan and idle power checks on its tree netlist (`runs/pass-3.rst`).

![pass-1 after the clock tree and hold repair, cells coloured by unit (grey: tree, repair and hold buffers)](runs/pass1_cts.png)

## RTL freeze and later changes

The RTL was frozen at commit `038af37`: 170,099 synthesized cells at `NUM_QUEUES` 32, the value within the specified 32 to 64 that comes nearest the cell estimate, and a core outline of 378.4 by 237.6 um at 53% utilization and 1.6:1. Each change since has its reason from a report, a failing run or a review:

| commit | change | reason |
| --- | --- | --- |
| `d0c26db` | CQE page sum split at bit 8 with a carry select; proved equal to the old module | worst setup path after global route in pass-1 (-63.5 ps) |
| `b30be83` | separate read and write queues at each port, and a drain that later commands may join | workload command interval 19 against 16 (`runs/bench-3.rst`) |
| `c0264ba` | main and always-on root gates for clk_core, and register enables that synthesis can gate | idle power 56% against 15% (`runs/power-1.rst`, review row P1) |
| `08d663c` | arbiter busy only for live, unmasked, non-empty queues | review row P2: a deleted non-empty SQ kept the core gate open |
| `43f9069` | the upper CQE page plus one registered while the configuration word waits | pass-3's worst placed path (-28.2 ps): synthesis had folded the carry select of `d0c26db` back into a ripple |

The current RTL synthesizes to 181,967 cells and 27,471 um2 (commit `dfb5293`; `43f9069` adds one 44-bit register). The floorplan script derives the outline from the cell area, which now gives 388.37 by 244.08 um at 53% and 1.6:1.

## Targets

| target | specification | measured | run |
| --- | --- | --- | --- |
| setup, func, SS, placed with ideal clocks | WNS within 5% of the period | clk_core -6.4 ps, clk_host +69 ps, clk_sata +190 ps | pass-1, 3_place |
| setup, func, SS, after global route and repair (estimates) | WNS >= 0 | clk_core -63.5 ps (path removed by `d0c26db`, not yet rerun), clk_host +2.5, clk_sata +74.7 (not met) | pass-1, 5_2_repaired |
| hold, func, FF, after the tree (estimates) | >= 0 | -133, -182 and -157 ps after 3,130 hold buffers (not met); a trial tree started hold repair at -122 ps against -213 | pass-1, 4_cts; tree-2 |
| setup and hold, routed with extracted parasitics, both modes | >= 0 | not reached: detailed routing ran out of memory | pass-1 |
| insertion delay | 350 ps clk_core, 420 ps divided | 663, 732 and 591 ps at SS; 541 ps on clk_core in the trial tree; root means of 529 to 564 ps with the clk_core root gate (not met) | pass-1, 4_cts; tree-2; pass-3 |
| skew | 80 ps per domain and at crossings | 121, 228 and 74 ps per domain at SS; clk_core 92 ps at FF in the trial; crossing pairs 36 to 62 ps against about 20 (not met) | pass-1; tree-2 |
| idle power ratio | at most 15% | 9.6% on pass-3's tree database (placement parasitics, TT; estimate, not the final netlist); 51.5% on pass-1's | pass-3, power-1 |
| SLVT share | at most 35% of cells | 3.3% | pass-1, 5_2_repaired |
| static IR drop | 3% per rail | not yet run | |
| standard cells | about 50,000 (estimate) | 170,099 synthesized at the freeze, 222,999 after global route (pass-1); 181,967 synthesized and 194,641 placed on the current RTL (pass-3) | pass-1 |
| utilization at floorplan | 53%, outline 1.6:1 | 52.7% at floorplan, 59.0% after global route | checks-1, pass-1 |
| `fis_stall_cycles` | 0 | 0 | bench-3 |
| `command_interval_cycles` | at most 16 | 16 at sign-off's seed; 16 to 18 at seeds 1 to 10 (16.2 on average); 18 in the coverage build | bench-3 |
| `doorbell_latency_cycles` | at most 10 | 10 | bench-3 |
| `fis_busy_pct` | recorded | 60 | bench-3 |
| mutants | 85% of 30, 70% of 20 in control logic | 26 of 30 over all modules and 18 of 20 in control logic | bench-3 |
| coverage | 90% of lines and branches | no figure from the check while the workload run fails in the coverage build; 99.2% lines and 98.5% branches counted from the runs' data before the port change | coverage-1 |
| gate-level runs | bench on the netlists | pass-1's synthesized netlist: 11 of 12 tests from three random starts and all ones; workload fails on its interval as its RTL does | bench-3 |
| scan shift, 16 chains | every bit | 0 of 18,382 bits wrong on pass-3's tree netlist (current RTL with the clk_core root gates) | pass-3 |
| four-state reset | no unknown control output | none (also on the current RTL) | checks-1, power-2 |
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

- Detailed routing of this design needs more memory than this machine has: 55 GB at 60% of the first iteration with swap space, at about four hours for that iteration alone (`runs/route-2.rst`). Every session starts from an empty build folder, and the flow to global routing takes about three hours, so a route needs a machine of 96 GB or more. GDS, the whole sign-off run in both modes, the routed clock and crossing reports, DRC, LVS, IR drop and the hand-off views wait on it.
- Hold repair now runs at the fast corner alone (`c8bf8c2`), because with both corners loaded the divided clocks read up to 80 ps worse at FF than a one-corner analysis (pass-4). The new stage split has not yet run to its end: pass-5 stopped at the placement check, since the held root gates were off the site grid, which the tree script now fixes by legalising them first. The new split and the fix are not yet proven by a whole stage run.
- With the gates held, the root means at SS fell by about 90 ps to 449 to 455 ps (pass-5), still above the 350 ps insertion target on clk_core.
- Pass-4 ran the current RTL through the tree and its repair (`runs/pass-4.rst`): after repair, 5,554 hold endpoints still failed at FF alone, worst -79 ps, most of them shift paths (SI) and the SRAMs' `wd_in` pins, and setup on clk_core was -9.0 ps at SS. Its global routing was not finished.
- The clock tree misses insertion (541 ps against 350 on clk_core in the best trial) and skew, and hold repair after the tree starts from about 18,000 failing endpoints, many of them scan shift paths. About 120 ps of the insertion is the unbuffered wire from the entry buffer to the tree's root.
- The command interval meets 16 only at sign-off's seed. Six of seeds 1 to 10 give 17 or 18, and the coverage build gives 18, so coverage stays open. The bench's flush-wait check now catches a command joining a drain after the 511-cycle wait, but nothing checks the alternation of reads and writes or the order within each kind.
- The interface does not say what a delete of an SQ does to a fetch already granted for it; a harness that deletes a non-empty SQ sees that fetch reach AR.
- Idle power is an estimate on placement parasitics, with the gate-level workload at an interval of 17. The configuration RAM's clock runs while idle, and the host and sata domains likely lose clock gates in synthesis the same way the core units did.
- The design is about 3.6 times its cell estimate, and above the 150,000 cells that the specification's planned size allows at synthesis (`limits_cells` in `signoff/pending`). Registers are half the area.
- DRC, LVS, IR drop, the shift mode, gate-level runs of a final netlist and the hand-off views have not been run.
- Gate-level runs of pass-1's synthesized netlist pass 11 of 12 tests; the workload run fails there on its interval, as the RTL of that netlist did (`nsb:gatesim` rows in `signoff/pending`).

`signoff/pending` lists the misses that a sign-off run reports, and `runs/` records each run.
