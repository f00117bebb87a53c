# Sigtuna-NSB

Sigtuna-NSB is the NVMe-to-SATA command and data bridge of an eight-port drive adapter chip. It fetches NVMe I/O submission queue entries from host memory over a 256-bit AXI4 master, turns reads, writes and flushes into NCQ commands for eight SATA disks on 32-bit FIS streams, moves the data through eight staging banks, and posts completion queue entries with MSI-X requests. It is one flat block on ASAP7 at 900 MHz (clk_core, with clk_host and clk_sata divided by two and four on the block), with 14 SRAM macros, signed off in two modes (func and shift) at the slow and fast corners.

**Release 1.2. Not signed off:** the release run ended `SIGNOFF FAIL`, with 25 of `signoff`'s checks passed. `slack` is open on hold, and `electrical` and `clocks` read FAIL only because their pending rows, which release 1.1 needed, had nothing left under them: no pin exceeds the slew limit at any corner, and clock slew at TT is within 60 ps at every register clock pin. The release commit removes those two rows. The figures below come from that run, pass-17 (`runs/pass-17.rst`): one whole `make signoff THREADS=8` of `14c5b8d` from an empty `build/`, started at 05:40 with nothing else on the machine and ended at 12:18. The release commit adds records and documents to `14c5b8d` and changes no input of the flow or of sign-off but `signoff/pending`. Release 1.1 (`a1d7aed`, pass-14) is the release before it. The RTL has been repaired since (below). No layout of the repaired RTL has been signed off, so the layout and sign-off figures in this README are release 1.2's, on the RTL before the repairs, unless marked. Pass-18, the first whole `make signoff` of the repaired RTL (`4d4cc97`), is under way: it started at 06:32 on 2026-12-26 from an empty `build/`, and its repair on the global routes ended at 11:43 with 232,417 cells, no overflow and setup +5.0 ps at SS on clk_core (the flow's own timing on the global routes, not a sign-off figure); the detailed route was running when this was written (`runs/pass-18.rst`).

![pass-17 final database (routed and filled), cells coloured by unit (grey: fill, tree, repair and hold buffers), drawn by flow/layout_picture.py](runs/pass17_final.png)

## Release 1.2

The release holds the RTL, the testbench and models, the constraints of both modes, the flow, the sign-off configuration with its pending list, the documents in `doc/` and the run records in `runs/`. `make signoff` builds from them the GDS, the final database and netlist, and the hand-off views in `build/nsb/views/`: GDS, netlists with and without fill and taps, SPEF and a Liberty model for SS and FF, the SDC of each mode as routed, and a LEF abstract. `runs/signoff.csv` holds the release run's figures. Chip integration is described in `doc/integration.rst`.

What changed in the flow since release 1.1 (the RTL is the same):
- Every leaf clock gate moves to the centre of its registers (`852fc43`, `runs/tree-6.rst`).
- A threshold-voltage stage swaps routed cells for their twins of the same outline: faster on setup misses at SS, slower on hold misses at FF and TT where setup allows (`e9d5d52`, `runs/eco-2.rst`). It extracts in a session of its own and writes no database after extraction (`66e9464`), which had dropped the router's patches in pass-16 (`runs/pass-16.rst`).
- Synthesis runs without `fsm` and `memory_dff` and keeps constant registers, so that every register of the RTL stands in the netlist (`runs/rtl-2.rst`); slow nets are split by their loads' positions at placement and on the global routes (`runs/slew-1.rst`); and every global route routes the clock nets first and holds their tracks (`runs/route-7.rst`). These three came in `873e016`.

Passed or improved in this run, against release 1.1:
- 25 checks pass: `rtl` for the first time, and lock, size, design, structure, bench, coverage, mutants, equivalence, gate-level runs, crossings, the power grid, DRC, LVS, routing, placement, power, IR drop (2.23% on VDD, 2.14% on VSS), parasitics, corners, exceptions, constrained, sdc, macros and goals as in release 1.1.
- Setup is met in both modes at every corner (+0.9 ps at SS in func), against -54.4 ps at 32 endpoints.
- No pin exceeds the slew limit at any corner (worst 0.305 ns at SS), against 248 pins at SS. `electrical` reads FAIL only because its pending row, which release 1.1 needed, had nothing left under it; the release commit removes the row.
- Hold misses almost only at FIS inputs: at 39 endpoints at FF in func by up to 6.8 ps, against 291 by up to 27.4 ps; it is met at SS and TT in func, and every crossing's hold is met.
- Skew meets the specification in every domain (57.8, 72.0 and 62.9 ps at SS), against 102.1 to 130.7 ps.
- The whole flow to GDS took 3 h 22 min (routed in 68 min at a peak of 39.63 GB), and the whole `make signoff` 6 h 38 min (the sign-off run 3 h 16 min, beside the own checks, the clock report and the views).
- The own checks pass: scan shift, four-state reset, utilization, SLVT share and the idle power ratio. The views pass their check.

Open (hold has its row in `signoff/pending`; the clock report's misses are not sign-off's):
- Hold at boundary inputs: 39 endpoints at FF in func (-6.8 ps), 133 at FF in shift (-20.0 ps), 38 at TT in shift (-12.4 ps) and 2 at SS in shift (-6.1 ps), nearly all from FIS inputs (`fis_tx_ready[1]` to `port_lane[1].u_port.spare_valid_reg` at worst). The flow read its constraints before its parasitics, which chose a later reference register for the port budgets than sign-off does, and never timed the shift mode (`runs/hold-1.rst`).
- Insertion (499.9, 499.1 and 500.6 ps at SS) misses the specification's 350, 420 and 420 ps; crossing pairs are up to 45.9 ps apart at SS, against about 20. The clock report (`make check-clock`) fails on these.

## Since release 1.2

The RTL, the workload run, the flow and the documents have changed since release 1.2. Every layout and sign-off figure in this README is release 1.2's, on the RTL before them, unless marked. Pass-18 is the one whole `make signoff` of `4d4cc97`, the commit that holds them all; it has not ended (`runs/pass-18.rst`).

- RTL repairs (`runs/rtl-4.rst`). Probes of the release RTL found seven faults, each written first as a case in the bench that failed on it: the first entry of an SQ deleted and created again while a grant of it waited was lost; a read's CQE could be written before the write responses of its data after a SATA reset or an NCQ recovery; a refused command's completion for a full CQ stopped every queue; round robin within a class restarted after each grant to another class of its group of eight; completions of a deleted SQ's commands reached queues created again with the same ids; interleaved read data could stall a transmit stream behind the pair hold; and the command interval passed 16 at some seeds. A review of the repairs found three more (a deadlock of the delete hold, a reserved tag freed by a host reset, and a status order), mended in the same way (`doc/design_review.rst`).
- Deleting an SQ now holds `db_ready` low until the SQ's commands have ended, and drops the completions that had no CQ slot, so the firmware can complete Delete I/O Submission Queue once a later packet is taken (`doc/interface.rst`).
- The workload run is the sustained workload that the interface now names (two SQs per port at 15 open commands each, reads, writes and flushes 1:1:6 of one sector, host reads after 6 to 16 clk_host cycles) and fails on a stall or an interval above 16 (`runs/bench-6.rst`).
- The specification's limits now bound `bench_fis_busy_pct` at 100. The least busy stream carries a dword in 52% of the cycles, a miss listed in `signoff/pending`: a command every 16 cycles needs more than half the commands to be flushes, and each FLUSH CACHE EXT empties its port.
- The pending hold row is split into the four items that fail in pass-17, each with its own figure and cause; func at SS and TT, which pass, are no longer covered.
- Hold-1 (`runs/hold-1.rst`) found why the flow missed the hold misses at the FIS inputs: every session read its SDC before its parasitics, so the port budgets counted from a register 13.4 ps later than sign-off's at FF, and no session timed the shift mode. The threshold-voltage stage now reads the SPEF first and lists hold in both modes; the repair on the global routes reads the SDC again once its parasitics are in and has a shift step that repairs hold on the input paths at FF. On pass-17's routes the changed threshold-voltage stage alone took sign-off's hold at FF in func from -6.8 ps at 39 endpoints to -1.0 ps at 6, in shift at FF from -20.0 ps at 133 to -14.2 ps at 93 and at TT from -12.4 ps at 38 to -0.5 ps at 1, and met it in shift at SS, with setup unchanged (`signoff run --only slack`, not a sign-off).
- The router's allocator library is an order-only prerequisite of the route, so a fresh checkout's file dates no longer start the detailed route again on a build whose stamps match.

## Targets

Pass-17's release run, on the RTL of release 1.2, unless marked (`runs/pass-17.rst`). Rows marked with a commit are `signoff run --only lock,design,bench,coverage,mutants` on the repaired RTL of that commit. Timing from `signoff run` with extracted parasitics; clock figures from `make check-clock` on the final SPEF, one corner a session.

| target | specification | measured | run |
| --- | --- | --- | --- |
| setup, both modes, SS/TT/FF, extracted | WNS >= 0 | +0.9 ps at SS in func (`fetch_config_queue[2]_reg` to `u_arbiter.not_empty[2]_reg`), +162.3 ps at TT, +246.3 ps at FF; shift +4,675.1 ps at SS (met) | pass-17 sign-off |
| hold, both modes, SS/TT/FF, extracted | >= 0 | func: -6.8 ps at FF (39 endpoints), +3.1 ps at TT, +14.1 ps at SS; shift: -20.0 ps at FF (133), -12.4 ps at TT (38), -6.1 ps at SS (2); nearly all at FIS inputs (not met) | pass-17 sign-off |
| insertion delay | 350 ps clk_core, 420 ps divided | 499.9, 499.1 and 500.6 ps at SS, 359.2, 365.3 and 367.8 ps at FF (not met) | pass-17 |
| skew | 80 ps per domain and at crossings | 57.8, 72.0 and 62.9 ps at SS, 44.6, 53.7 and 46.8 at FF; crossing registers up to 45.9 ps apart at SS and 37.1 at FF (met); against the pair balance of about 20 ps (not met) | pass-17 |
| slew, capacitance, fanout | Liberty and SDC limits; clock slew at register clock pins at most 60 ps at TT | no pin over a limit at any corner (worst slew 0.305 ns at SS, against 0.32); clock slew within 60 ps at TT at every register clock pin (met) | pass-17 sign-off |
| DRC, LVS | clean | DRC and LVS pass (the fakeram cells are empty in the GDS) | pass-17 sign-off |
| equivalence, gate-level runs | final netlist | equivalence, rtl and gatesim pass | pass-17 sign-off |
| idle power ratio | at most 15%, standard cells | 7.91%; 17.93% with the configuration RAM's idle power (TT, typical-only SRAM views; an estimate) | pass-17 |
| SLVT share | at most 35% of cells | 2.74% of cells, 4.41% of area | pass-17 |
| static IR drop | 3% per rail | 2.23% (15.6 mV) on VDD and 2.14% on VSS at worst, with the M9 straps as ideal sources and 2 mW for each SRAM (the block's own share) | pass-17 sign-off |
| standard cells | planned size 185,000, ceiling 370,000 | 187,109 by sign-off's count, 218,242 routed without fill and taps; `size` passes | pass-17 |
| utilization at floorplan | 53%, outline 1.6:1 | 53.40% at floorplan, 57.54% final, die 393.12 x 248.40 um | pass-17 |
| `fis_stall_cycles` | 0 | 0 in the sustained workload (repaired RTL) | `1ea12c8` bench |
| `command_interval_cycles` | at most 16 | 16 (15.50) at sign-off's seed in the sustained workload, 13.89 to 15.50 at seeds 1 to 20 (repaired RTL; pass-17 had 15 in the workload run of release 1.2) | `1ea12c8` bench, bench-6 |
| `doorbell_latency_cycles` | at most 10 | 10 | pass-17 sign-off |
| `fis_busy_pct` | at least 100 on each of the sixteen streams | 52 on the least busy stream at sign-off's seed (repaired RTL; not met, `signoff/pending`) | `1ea12c8` bench, bench-6 |
| mutants | 85% of 30, 70% of 20 in control logic | `mutants` passes: 28 of 30 and 20 of 20 (survivors 6 and 18, repaired RTL) | `1ea12c8` |
| coverage | 90% of lines and branches | 99.18% of lines and 98.50% of branches (repaired RTL) | `1ea12c8` |
| scan shift, 16 chains | every bit | `SCAN PASS 16 chains shift` on the final netlist (52,501 flops), chains reordered by leaf | pass-17 |
| four-state reset | no unknown control output | `RESET X PASS every control output known after each reset alone` | pass-17 |

## Worst paths

From the release run's reports (`build/signoff/nsb/timing/MODE/CORNER/`), in ps:

| check | corner | slack | from | to |
| --- | --- | --- | --- | --- |
| setup, func | SS | +0.9 | `fetch_config_queue[2]_reg/QN` | `u_arbiter.not_empty[2]_reg/D` |
| hold, func | FF | -6.8 | `fis_tx_ready[1]` | `port_lane[1].u_port.spare_valid_reg/D`, through `input39225` (BUFx2), a NOR2 and an AND3 (42.3 ps of data delay against 50.7 ps of later capture clock) |
| hold, shift | FF | -20.0 | `fis_tx_ready[1]` | `port_lane[1].u_port.spare_valid_reg/D`, the same path without the 13.5 ps of clock reconvergence credit |
| hold, shift | TT | -12.4 | `fis_tx_ready[1]` | `port_lane[1].u_port.spare_valid_reg/D` |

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
| `79cc1a5`, `bd7c40e` | a delete or create of an SQ drops a grant of it that waits, and a port's rewind of an entry whose SQ has ended since is ignored | the first entry of an SQ deleted and created again while a grant of it waited was lost (`runs/rtl-4.rst`) |
| `39834cd` | the poster waits for the end of every data phase that ran, whatever the outcome; ports mark each tag whose phase they queued | a read's CQE was written before the write responses of its data after a SATA reset or an NCQ recovery |
| `6b0cb28` | a refused command takes a tag and completes through the per-tag path | a refused command's completion for a full CQ stopped every queue |
| `77388cd` | one round robin mask per class in each group of eight | round robin within a class restarted after each grant to another class of the group, and an SQ starved |
| `c0f6e78` | an SQ delete, or a create, holds `db_ready` low until the SQ's commands have ended and drops their completions that have no CQ slot | completions of a deleted SQ's commands reached queues created again with the same ids, and the firmware could not tell when the SQ's commands had ended |
| `52ad3e9` | no `axi_rready` pair hold while a read burst is under way | read data interleaved by the host waited behind the pair hold and could stall a transmit stream |
| `9ad43a0` | six SQE fetches may wait for their returns instead of four | the workload's command interval passed 16 at 6 of seeds 1 to 20 (`runs/bench-6.rst`) |
| `be71bb2` | an entry of a deleted or recreated SQ that finds no tag leaves the translator | design review D2: the delete hold could deadlock the doorbell stream |
| `81586df` | a host reset frees a tag reserved across a core reset only once its port completion has come | design review T1: a new read on such a tag took the old phase's done |
| `bf7e4e6` | the deleted SQ's index in the intake loads in every cycle, since it is read only with its valid | trial-1: -43.3 ps at SS on the global routes at `sq_delete_queue[2]_reg`, behind `db_valid`'s input delay (`runs/trial-1.rst`); `signoff run --only lock,design,bench,coverage` passes on `c3931b6`; its mutant run had not ended when this was written |
| `68e6453` | a sata reset counts as the port completion of a tag reserved across a core reset | tags stayed reserved with no event to come after power-up, and after a sata reset that a host reset overlapped: in probes a port got 17 to 24 of its 32 tags |
| `3c1d3a0` | a fast grant moves its class's member and group masks as a normal grant does | after an idle period the fast-granted SQ also took its class's next grant (SQE reads a, a, b for entries a, a, b) |
| `3a11dc6` | the SQE return words carry only what the translator checks, the poster derives a reserved tag from its flags, a refused command's outcome sits in its record, the translator loads one word of free tags | the repaired RTL filled the outline to 54.6% at floorplan, against 53% within one point |

The RTL of `dc76c94` synthesizes to 184,761 cells (pass-10). The outline is the specification's frozen figure, a core of 388.8 by 244.08 um (die 97,651 um2 against the goal of 98,000), which that netlist fills to 52.9%; the floorplan no longer derives it from the cell area. The RTL of `18d2178` synthesizes to 184,989 cells and was routed in pass-12. The repaired RTL synthesizes to 194,841 cells in the flow's count, against 187,123 for the RTL of release 1.2, and fills the outline to 54.5% at floorplan (`runs/trial-1.rst`, a trial of `0a90328` to the global routes, not a pass). On the global routes its setup at SS is -39.3 ps on clk_core, against pass-17's -5.0 ps, at the arbiter's `not_empty` registers and a register of the delete drain. The RTL of `4d4cc97` (pass-18) synthesizes to 196,230 cells and fills the outline to 54.6%, beyond the 53% within one point that the utilization check allows, and the outline cannot grow, since the die is held under 98,000 um2. The RTL of `3a11dc6` synthesizes to 190,516 cells and fills it to 53.9% at floorplan (`make floorplan` in a developer's build, not a pass), which the check passes.

## Use

The test command, which `.ci/run` calls, is `make ci`.

| command | what it does |
| --- | --- |
| `make ci` | sign-off checks lock, design, bench, coverage and mutants, the reference model's tests, and the flow through global placement with the floorplan check and `signoff run --early` on the placed database, the three side by side (10 min 27 s in a fresh clone, `runs/ci-2.rst`; 10 min 31 s on the release 1.0 commit, `runs/ci-3.rst`); it ends with a count of passed and failed steps |
| `make synth`, `floorplan`, `global`, `place`, `cts`, `grt`, `route`, `eco`, `vt`, `final`, `gds` | the flow, stage by stage, into `build/nsb/`; a stage is rebuilt when the content of its inputs changes. `vt` swaps routed cells for their twins of another threshold voltage to mend setup at SS and hold at FF, TT and SS without new routing (`runs/eco-2.rst`) |
| `make signoff` | the whole flow to GDS (`ECO=1` adds the ECO stage), then `signoff run signoff/nsb.toml --record`, which writes `runs/signoff.csv`, beside the own checks, the clock report and the views with their check (pass-17: 3 h 22 min to GDS and 6 h 38 min (the sign-off run 3 h 16 min, beside the own checks, the clock report and the views) in all from an empty `build/`, `runs/pass-17.rst`) |
| `make checks` | the own checks: scan shift through every chain, unknowns after each reset, utilization, SLVT share and the idle power ratio |
| `make check-clock` | insertion, skew, crossing pairs and each clock pair's worst setup and hold path at SS and FF, one corner a session |
| `make views` | the hand-off views from the final database into `build/nsb/views/`: GDS, netlists with and without fill and taps, SPEF and a Liberty model for SS and FF (one corner a session), the SDC of each mode as routed, and the LEF abstract |
| `make check-views` | the abstract's pins against the netlist's ports and sides, and the models' port arcs against the block's own timing |
| `make check-unreached` | the proof and the probe behind survivors 6 and 29 (outside CI) |
| `make check-own-cases`, `check-cases`, `check-clock-cases`, `check-views-cases` | the bad inputs in `tests/cases/`, each of which its check must reject |
| `make model` | the Murphi models (outside CI) |

Tools needed: `signoff` (the sign-off command, which judges every check), Yosys with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3, GNU make, gcc and Debian's `libjemalloc2` for detailed routing, sby for `make check-unreached` and rumur for `make model`. The ASAP7 platform of OpenROAD-flow-scripts is read from `$FLOW_HOME/platforms/asap7`. Only `SIGNOFF PASS` from `signoff` counts as signed off. The own checks cover only what it does not measure. Detailed routing takes the machine's 15 cores and up to about 40 GB (39.63 GB in pass-17), so it runs alone; the sign-off command's process reaches 19 to 21 GB beside the own checks, so nothing else should run beside `make signoff`.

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

- The repaired RTL has not been signed off. Pass-18, its whole `make signoff`, had reached the detailed route when this was written, 5 h 11 min after its start (against 1 h 48 min in pass-17): its timing-driven global placement added half as much area again as trial-1's, 565 leaves of its scan enable tree were wider than 40 um, and every global route after it took 17 to 38 minutes (`runs/pass-18.rst`). `make signoff` in the same `build/` goes on from the last stage whose stamp matches.
- The stream rate of the sustained workload: 52% on the least busy stream against 100 (`signoff/pending`, `runs/bench-6.rst`).
- Pass-18 lays out the RTL of `4d4cc97`, whose netlist fills the outline to 54.6%, so its utilization check will fail. The RTL of `3a11dc6` fills it to 53.9% and has not been laid out.
- With 4 KiB reads and writes 1:1 and no flushes, the transmit streams stalled for 151 to 1,150 cycles per window at seed 2; outside the sustained workload, and not traced (`runs/bench-6.rst`).
- Deleting an SQ holds the whole doorbell stream until the SQ's commands end; a disk that never completes one holds it until a SATA reset. A refused command holds a disk tag while it waits for its CQ.
- The delete drain is checked at the ports only loosely for a CQE whose slot was taken before the delete, because the bench cannot see when the slot was requested.
- Hold at the FIS inputs at FF in func (-6.8 ps at 39 endpoints) and in shift at every corner (-20.0 ps at 133 at FF). The flow read its constraints before its parasitics, so the port budgets counted from a register 13.4 ps later than sign-off's at FF, and it never timed the shift mode, where the same paths get no clock reconvergence credit (`runs/hold-1.rst`). Two misses are between registers, one at FF in func ending at `post_config_data` and one at FF in shift; their cause is not yet traced.
- Insertion (499.9 to 500.6 ps at SS against 350 and 420) and crossing pair balance (up to 45.9 ps at SS against about 20). The clock report fails on these; sign-off's own clock checks pass.
- The whole `make signoff` took 6 h 38 min here (3 h 22 min to GDS, 3 h 16 min for the sign-off run beside the own checks, the clock report and the views), against the aim of about five hours.
- The trunk names its buffers' nets after the buffers; `flow/net_names.tcl` renames them (73 nets) in the first session that writes SPEF, since OpenSTA dropped such nets' SPEF parasitics (STA-1652) and sign-off's Yosys cannot read such a netlist. The trunk script itself still does it.
- The flow times `scan_out` as clk_core outputs, since it leaves `scan_mode` free; only the setup step on the global routes and the threshold-voltage stage cut them.
- The clock report (`make check-clock`) judges crossing skew and pair balance only at the crossings with clk_core, as the skew target is written; the clk_host and clk_sata crossings are tabled but not judged (up to 50.2 ps apart at SS in pass-17, `runs/pass17_clock_crossing.txt`).
- The command interval of the sustained workload is 13.89 to 15.50 at seeds 1 to 20 on the repaired RTL, with half a cycle of margin at sign-off's seed.
- Mutants 6 and 18 survive on the repaired RTL. 6 changes logic that the ports cannot reach (`doc/verification.rst`, design review U1), and 18 shows only in power.
- The Liberty models carry no derates or clock uncertainty, and an output's model arc is its latest arrival.
- Every figure through an SRAM rests on the kit's typical-only fakeram views and is an estimate.
- The tree stage's own hold repair adds about 9,500 delay cells before the global routes (`runs/pass-17.rst`); which of them the routed design still needs was not traced.
- 272 nets with one pin are reported in the route stage's repair (RSZ-0104) in pass-17; they were not traced.
