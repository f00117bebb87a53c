# Sigtuna-NSB

Sigtuna-NSB is the NVMe-to-SATA command and data bridge of an eight-port drive adapter chip. It fetches NVMe I/O submission queue entries from host memory over a 256-bit AXI4 master, turns reads, writes and flushes into NCQ commands for eight SATA disks on 32-bit FIS streams, moves the data through eight staging banks, and posts completion queue entries with MSI-X requests. It is one flat block on ASAP7 at 900 MHz (clk_core, with clk_host and clk_sata divided by two and four on the block), with 14 SRAM macros, signed off in two modes (func and shift) at the slow and fast corners.

**Release 1.1. Not signed off:** the release run ended `SIGNOFF OPEN` (not signed off), with 24 of `signoff`'s checks passed and rtl, slack, clocks and electrical open, each miss with its row in `signoff/pending`. The figures below come from that run, pass-14 (`runs/pass-14.rst`): one whole `make signoff` on the inputs of `92a8a2b`, with the RTL of `18d2178`, started with an empty `build/` on a new machine. Its stages through the route stage's repair ran on the files of `b5c8a22`, whose inputs to them are the same (their figures equal pass-13's to the last digit); the repair on the global routes ran from `b22a9c4` and its last step from `92a8a2b`, as the record describes. The release commit adds records and documents to `92a8a2b` and changes no input of the flow or of sign-off but `signoff/pending`. Release 1.0 (`b5c8a22`, pass-13) is the release before it.

![pass-14 final database (routed and filled), cells coloured by unit (grey: fill, tree, repair and hold buffers), drawn by flow/layout_picture.py](runs/pass14_final.png)

## Release 1.1

The release holds the RTL, the testbench and models, the constraints of both modes, the flow, the sign-off configuration with its pending list, the documents in `doc/` and the run records in `runs/`. `make signoff` builds from them the GDS, the final database and netlist, and the hand-off views in `build/nsb/views/`: GDS, netlists with and without fill and taps, SPEF and a Liberty model for SS and FF, the SDC of each mode as routed, and a LEF abstract. `runs/signoff.csv` holds the release run's figures. Chip integration is described in `doc/integration.rst`.

What changed since release 1.0: hold on the global routes is repaired with setup at SS guarding each delay cell (both corners loaded, crossings left to a session at FF alone), then setup and slew at SS alone; the trunk's nets no longer share their buffers' names, which had cost them their parasitics when the SPEF was read back; legalisation in each repair round moves only new and resized cells.

Passed or improved in this run:
- DRC, LVS, routing, equivalence, gate-level runs of the final netlist, crossings, the power grid and IR drop (2.22%), structure, placement, power, bench, coverage and mutants pass, as in release 1.0.
- Setup at SS improved from -70.3 ps (23 endpoints) to -54.4 ps (32), and hold misses at FF fell from 482 endpoints to 291 (but by up to 27.4 ps against 22.6).
- Slew misses at SS fell from 424 pins to 248.
- The own checks pass: scan shift, four-state reset, utilization, SLVT share and the idle power ratio. The views pass their check.

Open, each with its row in `signoff/pending`:
- Setup at SS misses 54.4 ps at 32 endpoints, from `fetch_config_queue[2]_reg` to the arbiter's `not_empty` registers. A BUFx5 of the placement repair drives 62 loads (47.7 fF) in 184.5 ps on the way; the global routes read +3.7 ps on the same endpoints.
- Hold at FF misses by up to 27.4 ps at 291 endpoints (the crossing `port_lane[4].u_rx_row_handoff.launch_data[3]_reg` to `host_rx_row_data[515]_reg`), by 9.9 ps at TT at 25, and by 12.0 ps at SS at the one `scan_in[1]` input path to `u_arbiter.last[24]_reg/SI` (16.1 ps in pass-13). The global routes read at least +9.4 ps at FF; the routed clock arrivals moved.
- Slew exceeds 0.32 ns at 248 pins at SS (worst `_234923_/C2`, 0.590 ns), among them the `scan_en` loads of port 6.
- Insertion (510.6, 541.2 and 552.7 ps at SS) and skew (102.1, 129.9 and 130.7 ps at SS) miss the specification's 350, 420 and 80 ps. Crossing pairs are up to 78.5 ps apart at SS, against about 20.
- Clock slew at TT reaches 206.0 ps at 139 register clock pins, against 60.
- `rtl` fails because synthesis recodes state machines and merges registers with equal or constant inputs (`runs/rtl-1.rst`).

## Since release 1.1

The runs below followed the release, and the targets table below still gives release 1.1's figures.

- Pass-15 (`runs/pass-15.rst`) is the whole flow to GDS on `852fc43`, which moves every leaf clock gate to the centre of its registers (`runs/tree-6.rst`). Its `make signoff` lost its sign-off run to a memory watch on this machine, outside the repository, which killed it beside the own checks; the run was started again by hand on the same build. That run passed 22 checks by 21:41 (routing still running) and left rtl open as before, clocks open on clock slew at TT only (88.6 ps at 4 register clock pins, against 206.0 ps at 139), slack open (setup -2.0 ps at SS at one input endpoint; hold -29.6 ps at FF at 694 endpoints, -17.7 ps at TT at 39, -19.3 ps at SS at 2) and electrical open (slew over 0.32 ns at 106 pins at SS); clock insertion at SS was 498.1, 502.3 and 569.2 ps with skew 90.6, 94.6 and 149.6 ps (`runs/pass-15.rst`).
- The threshold-voltage ECO (`runs/eco-2.rst`, `flow/vt_eco.tcl`, `make vt`) swaps routed cells for twins of the same outline and pins. On pass-15's routed database, `signoff run --only slack,electrical` then read setup met in both modes at every corner (+19.1 ps at SS, from -8.7 ps on the stage's own reading before it), hold at FF -22.6 ps at 178 endpoints (695 before), at TT -9.7 ps at 2 and at SS -3.7 ps at 1 (`scan_in[12]`), and slew over 0.32 ns at 105 pins at SS. That database had lost the router's patches to the stage's own extraction (see pass-16 below).
- The hold left at FF is on crossings and paths whose data cells are all RVT already. Eco-2 traced it to clock nets routed 80 to 90 um beyond their half-perimeter, which makes the branches behind them 30 to 60 ps late at FF. Route-6 (`runs/route-6.rst`) found that the global route plans those detours, around the staging SRAM banks where M6 is the only free horizontal layer, and that the detailed router follows its guides; routed alone, the same 29 clock nets take 2,666 um of guide in place of 4,521 um.
- Rtl-2 (`runs/rtl-2.rst`) found the rest of the `rtl` failure: Yosys's `memory_dff` copies the read index of nine flop arrays into unnamed flops, which the check starts from states of their own. A synthesis without `fsm` and `memory_dff` and with `-keepdc` passes `rtl` on its global placement (every output, next state and macro input proved), for 2,134 more cells and 734 more flops. The flow takes it from `873e016`.
- Slew-1 (`runs/slew-1.rst`) found that the repair on the global routes sees the slew misses but buffers by its own placement estimate, on which none remains, and that the `scan_en` leaves that miss span 52 to 74 um. Splitting each slow net by the positions of its loads took the slow step's misses from 151 pins to 2 on pass-14's global routes. The flow takes it from `873e016`.
- Pass-16 (`runs/pass-16.rst`) is the whole `make signoff` of `3fa593f`, the first with the threshold-voltage stage, from an empty `build/` at 21:59. Its stages repeat pass-15's figures to the last digit through the detailed route, and the stage read setup +12.8 ps at SS and hold -22.6 ps at 178 endpoints at FF on its own timing. Sign-off then failed `drc` (55,349 V1.M2.EN.2 markers among others): the stage's first session had written its database after `extract_parasitics`, which rewrites the wires and drops the router's patches (389,197 in the routed DEF, 3 in the final one). The stage now extracts in a session of its own, and the ECO stage no longer writes its input back after extraction (`66e9464`). On pass-16's routes rebuilt from the stage on, `signoff run --only` passed `drc` and `lvs`. Pass-16's sign-off run was stopped after `drc` and is not a release run; its first attempt had been killed by the kernel's out-of-memory killer at 02:38 with studies running beside it.
- On pass-16's routes rebuilt with the fixed stage, `signoff run --only` read setup met in both modes at every corner (its pending row is removed), hold -22.6 ps at 178 endpoints at FF, -9.7 ps at 2 at TT and -3.7 ps at 1 at SS (`scan_in[12]`), and slew over 0.32 ns at 105 pins at SS; drc, lvs, placement, parasitics, corners and power passed.
- Route-7 (`runs/route-7.rst`) routes the clock nets first in every global route, holds their tracks and routes the signals around them. On pass-16's tree, with the slew split of slew-1, the repair on the global routes needed 1,740 hold buffers against 3,701, left no pin over 0.32 ns (40 in pass-16) and ended at +8.7 ps of setup with 1,499 fewer cells. Rtl-3 (`runs/rtl-3.rst`) took rtl-2's synthesis through the tree: 1,600 to 2,060 more cells and no setup cost of its own. The flow takes all three from `873e016`; they have not yet run through a routed pass together, and `66e9464` is the last flow without them.

## Targets

Pass-14's release run unless marked (`runs/pass-14.rst`). Timing from `signoff run` with extracted parasitics; clock figures from `make check-clock` on the final SPEF, one corner a session.

| target | specification | measured | run |
| --- | --- | --- | --- |
| setup, both modes, SS/TT/FF, extracted | WNS >= 0 | -54.4 ps at SS in func (32 endpoints, `fetch_config_queue[2]_reg` to `u_arbiter.not_empty[4]_reg`); met at TT and FF and in shift (not met) | pass-14 sign-off |
| hold, both modes, SS/TT/FF, extracted | >= 0 | -27.4 ps at FF (291 endpoints in func, 292 in shift), -9.9 ps at TT (25 in func, 24 in shift), -12.0 ps at SS in func (1, `scan_in[1]`) (not met) | pass-14 sign-off |
| insertion delay | 350 ps clk_core, 420 ps divided | 510.6, 541.2 and 552.7 ps at SS, 367.3, 408.4 and 418.4 ps at FF (not met) | pass-14 |
| skew | 80 ps per domain and at crossings | 102.1, 129.9 and 130.7 ps at SS, 78.0, 114.4 and 117.6 at FF; crossing registers up to 78.5 ps apart at SS and 79.0 at FF, against about 20 (not met) | pass-14 |
| slew, capacitance, fanout | Liberty and SDC limits; clock slew at register clock pins at most 60 ps at TT | slew over 0.32 ns at 248 pins at SS (worst 0.590 ns), 145 at TT, 144 at FF; clock slew at TT 206.0 ps at worst (`u_host.u_staging.bank_data[4][85]_reg/CLK`), 139 register clock pins over 60 ps (not met) | pass-14 sign-off |
| DRC, LVS | clean | DRC and LVS pass (the fakeram cells are empty in the GDS) | pass-14 sign-off |
| equivalence, gate-level runs | final netlist | equivalence passes; every test passes on the synthesized and the final netlist from three random starts and all ones | pass-14 sign-off |
| idle power ratio | at most 15%, standard cells | 7.65%; 17.67% with the configuration RAM's idle 2.548 mW (TT, typical-only SRAM views; an estimate) | pass-14 |
| SLVT share | at most 35% of cells | 2.70% of cells, 4.29% of area | pass-14 |
| static IR drop | 3% per rail | 2.22% (15.6 mV) on VDD and 2.14% on VSS at worst, with the M9 straps as ideal sources and 2 mW for each SRAM (the block's own share) | pass-14 sign-off |
| standard cells | planned size 185,000, ceiling 370,000 | 184,873 by sign-off's count, 217,765 routed without fill and taps; `size` passes | pass-14 |
| utilization at floorplan | 53%, outline 1.6:1 | 52.96% at floorplan, 57.72% final, die 393.12 x 248.40 um | pass-14 |
| `fis_stall_cycles` | 0 | 0 | pass-14 sign-off |
| `command_interval_cycles` | at most 16 | 15 at sign-off's seed; 15 or 16 at seeds 1 to 10 on `fe5aa61` | pass-14 sign-off, bench-4 |
| `doorbell_latency_cycles` | at most 10 | 10 | pass-14 sign-off |
| `fis_busy_pct` | recorded | 59 | pass-14 sign-off |
| mutants | 85% of 30, 70% of 20 in control logic | `mutants` passes (survivors 6, 18 and 29) | pass-14 sign-off |
| coverage | 90% of lines and branches | `coverage` passes (99.05% of lines and 98.35% of branches on the same RTL in bench-5) | pass-14 sign-off |
| scan shift, 16 chains | every bit | `SCAN PASS 16 chains shift` on the final netlist (51,767 flops), chains reordered by leaf | pass-14 |
| four-state reset | no unknown control output | `RESET X PASS every control output known after each reset alone` | pass-14 |

## Worst paths

From the release run's reports (`build/signoff/nsb/timing/MODE/CORNER/`), in ps:

| check | corner | slack | from | to |
| --- | --- | --- | --- | --- |
| setup, func | SS | -54.4 | `fetch_config_queue[2]_reg/QN` | `u_arbiter.not_empty[4]_reg/D`, through `place31666` (BUFx5, 62 loads, 184.5 ps) |
| hold, func | FF | -27.4 | `port_lane[4].u_rx_row_handoff.launch_data[3]_reg/QN` | `host_rx_row_data[515]_reg/D` (clk_sata to clk_host) |
| hold, func | TT | -9.9 | `host_tx_row_data[119]_reg/QN` | `host_tx_row_data[247]_reg/SI` |
| hold, func | SS | -12.0 | `scan_in[1]` | `u_arbiter.last[24]_reg/SI` |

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
| `make ci` | sign-off checks lock, design, bench, coverage and mutants, the reference model's tests, and the flow through global placement with the floorplan check and `signoff run --early` on the placed database, the three side by side (10 min 27 s in a fresh clone, `runs/ci-2.rst`; 10 min 31 s on the release 1.0 commit, `runs/ci-3.rst`); it ends with a count of passed and failed steps |
| `make synth`, `floorplan`, `global`, `place`, `cts`, `grt`, `route`, `eco`, `vt`, `final`, `gds` | the flow, stage by stage, into `build/nsb/`; a stage is rebuilt when the content of its inputs changes. `vt` swaps routed cells for their twins of another threshold voltage to mend setup at SS and hold at FF, TT and SS without new routing (`runs/eco-2.rst`); it entered the flow after release 1.1 and pass-15 |
| `make signoff` | the whole flow to GDS (`ECO=1` adds the ECO stage), then `signoff run signoff/nsb.toml --record`, which writes `runs/signoff.csv`, beside the own checks, the clock report and the views with their check (about 5 h 45 min of stage time on this machine, `runs/pass-13.rst`; pass-14 ran from 02:55 to 09:19 with a pause in its repair on the global routes, `runs/pass-14.rst`) |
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

- Setup at SS (-54.4 ps at 32 endpoints in release 1.1) on one high-fanout select net from `fetch_config_queue[2]_reg` (a BUFx5 with 62 loads, 184.5 ps). The threshold-voltage ECO met setup at every corner on pass-14's and pass-15's routed databases (`runs/eco-2.rst`); it has not yet run in a whole `make signoff`.
- Hold at FF (-27.4 ps, 291 endpoints in release 1.1), mostly at crossings, at TT (-9.9 ps, 25) and at SS (-12.0 ps at `scan_in[1]`), after the detailed route; the global routes read at least +9.4 ps at FF. The threshold-voltage ECO leaves -22.6 ps at 178 endpoints at FF on pass-15, on paths whose cells are all RVT already; the cause is clock nets that the global route guides around the staging SRAM banks, 80 to 90 um beyond their half-perimeter, and that the detailed router follows (`runs/eco-2.rst`, `runs/route-6.rst`). The ECO stage that adds delay cells (`make ECO=1`) routes the whole block again in each session (about 70 to 90 minutes and 39 GB), so it is not in the release run. Next: route the clock nets first in every global route of the flow, so that the repairs see the clock wires that are built.
- Slew over 0.32 ns at 248 pins at SS, among them the `scan_en` loads of port 6. The repair on the global routes buffers by its own estimate; a split of each slow net by its loads' positions is measured on the global routes only (`runs/slew-1.rst`).
- Clock slew at TT (206.0 ps at worst, 139 register clock pins over 60 ps). Tree-6 (`runs/tree-6.rst`) found that leaf clock gates with no split stayed where global placement put them, up to 89.5 um from their registers; moved to their registers, 7 register clock pins are over 60 ps on the global routes, against 153. The change is in the flow since the commit after release 1.1 and has not run through a routed pass.
- Insertion and skew: the builder's lower clock nets run up to 1.7 times their estimated wire capacitance once routed (`runs/pass-13.rst`). Insertion is 510.6 to 552.7 ps at SS against 350 and 420, and skew 102.1 to 130.7 ps; pass-14's latest sinks moved out from pass-13's for a cause not yet traced.
- `rtl`: synthesis recodes 11 state machines and merges registers with equal or constant inputs. A synthesis without both leaves 3,788 differing next states against 34,083, through 23 unpaired registers and the 11 `msix_vector` outputs (`runs/rtl-1.rst`). Those come from `memory_dff`; without it the check passes on the global placement (`runs/rtl-2.rst`). The flow takes that synthesis from `873e016`, not yet through a routed pass.
- The trunk names its buffers' nets after the buffers; `flow/net_names.tcl` renames them (73 nets) in the first session that writes SPEF, since OpenSTA dropped such nets' SPEF parasitics (STA-1652) and sign-off's Yosys cannot read such a netlist. The trunk script itself still does it.
- The flow times `scan_out` as clk_core outputs, since it leaves `scan_mode` free; only the setup step on the global routes cuts them. The fast step put delay cells on those paths that sign-off does not need.
- The clock report (`make check-clock`) judges crossing skew and pair balance only at the crossings with clk_core, as the skew target is written; the clk_host and clk_sata crossings are tabled but not judged, and their registers are up to 101.1 ps apart at SS in pass-15 (`runs/pass15_clock_crossing.txt`).
- The command interval is 15 or 16 at seeds 1 to 10, with under one cycle of margin at several seeds.
- Mutants 6, 18 and 29 survive (`runs/bench-5.rst`). 6 and 29 change logic that the ports cannot reach (`doc/verification.rst`, design review U1 and U2), and 18 shows only in power.
- The Liberty models carry no derates or clock uncertainty, and an output's model arc is its latest arrival.
- Every figure through an SRAM rests on the kit's typical-only fakeram views and is an estimate.
- 280 nets with one pin are reported in repair after global routing (RSZ-0104); they were not traced.
