# Sigtuna-NSB

Sigtuna-NSB is the NVMe-to-SATA command and data bridge of an eight-port drive adapter chip. It fetches NVMe I/O submission queue entries from host memory over a 256-bit AXI4 master, turns reads, writes and flushes into NCQ commands for eight SATA disks on 32-bit FIS streams, moves the data through eight staging banks, and posts completion queue entries with MSI-X requests. It is one flat block on ASAP7 at 900 MHz (clk_core, with clk_host and clk_sata divided by two and four on the block), with 14 SRAM macros, signed off in two modes (func and shift) at the slow and fast corners.

**Not signed off.** Pass-18 (`runs/pass-18.rst`), the whole `make signoff THREADS=8` of `4d4cc97`, is the latest layout with sign-off figures: 18 checks passed by the time its sign-off run was stopped, `slack` failed on hold at FF in func and in shift (-4.8 ps at 6 register endpoints, open under their pending rows) and `electrical` on one pin at FF, and its routing, IR drop and later checks did not run. The figures below are pass-18's unless marked. The RTL has changed since: tags left reserved after power-up, round robin after a fast grant and 5,714 fewer cells (`68e6453`, `3c1d3a0`, `3a11dc6`), and the class credits of the fast grant and of a class whose queue waits in the grant stage (`0f2f5e0`, `47ac454`, `runs/rtl-5.rst`). The flow has a change for each of pass-18's hold and slew misses (`ba48225`). That RTL and its bench (`c723a94`) pass `signoff run --only lock,design,bench,coverage,mutants`. Pass-20 (`runs/pass-20.rst`), the whole `make signoff THREADS=8` of `ba48225`, lays out that RTL with that flow; it started at 01:24 on 2026-12-27 and had reached its detailed route (from 05:41, setup +2.3 ps at SS on the global routes, no overflow) when this was written, so no routed or sign-off figure here is of it. Release 1.2 (pass-17 of `14c5b8d`, `SIGNOFF FAIL` with 25 checks passed and hold open) is the last release.

![pass-18 final database (routed and filled), cells coloured by unit (grey: fill, tree, repair and hold buffers), drawn by flow/layout_picture.py](runs/pass18_final.png)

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

The RTL, the workload run, the flow and the documents have changed since release 1.2. Pass-18 lays out `4d4cc97`, which holds every change below but the last two bullets, whose RTL has not been laid out.

- RTL repairs (`runs/rtl-4.rst`). Probes of the release RTL found seven faults, each written first as a case in the bench that failed on it: the first entry of an SQ deleted and created again while a grant of it waited was lost; a read's CQE could be written before the write responses of its data after a SATA reset or an NCQ recovery; a refused command's completion for a full CQ stopped every queue; round robin within a class restarted after each grant to another class of its group of eight; completions of a deleted SQ's commands reached queues created again with the same ids; interleaved read data could stall a transmit stream behind the pair hold; and the command interval passed 16 at some seeds. A review of the repairs found three more (a deadlock of the delete hold, a reserved tag freed by a host reset, and a status order), mended in the same way (`doc/design_review.rst`).
- Deleting an SQ now holds `db_ready` low until the SQ's commands have ended, and drops the completions that had no CQ slot, so the firmware can complete Delete I/O Submission Queue once a later packet is taken (`doc/interface.rst`).
- The workload run is the sustained workload that the interface now names (two SQs per port at 15 open commands each, reads, writes and flushes 1:1:6 of one sector, host reads after 6 to 16 clk_host cycles) and fails on a stall or an interval above 16 (`runs/bench-6.rst`).
- The specification's limits now bound `bench_fis_busy_pct` at 100. The least busy stream carries a dword in 46% of the cycles at sign-off's seed on the RTL of `47ac454` (42% to 57% over seeds 1 to 20; 52% on `4d4cc97`), a miss listed in `signoff/pending`: a command every 16 cycles needs more than half the commands to be flushes, and each FLUSH CACHE EXT empties its port.
- The pending hold rows are the two items that fail in pass-18, hold at FF in func and in shift, each with its figure and cause. The rows of shift at TT and SS, which pass in pass-18, are removed.
- Hold-1 (`runs/hold-1.rst`) found why the flow missed the hold misses at the FIS inputs: every session read its SDC before its parasitics, so the port budgets counted from a register 13.4 ps later than sign-off's at FF, and no session timed the shift mode. The threshold-voltage stage now reads the SPEF first and lists hold in both modes; the repair on the global routes reads the SDC again once its parasitics are in and has a shift step that repairs hold on the input paths at FF. On pass-17's routes the changed threshold-voltage stage alone took sign-off's hold at FF in func from -6.8 ps at 39 endpoints to -1.0 ps at 6, in shift at FF from -20.0 ps at 133 to -14.2 ps at 93 and at TT from -12.4 ps at 38 to -0.5 ps at 1, and met it in shift at SS, with setup unchanged (`signoff run --only slack`, not a sign-off).
- The router's allocator library is an order-only prerequisite of the route, so a fresh checkout's file dates no longer start the detailed route again on a build whose stamps match.
- Tags and round robin (`68e6453`, `3c1d3a0`). A sata reset counts as the port completion of a tag reserved across a core reset, so a tag whose last event a host reset cleared, or whose state came up reserved at power-up, is given back; a fast grant moves its class's round robin as a normal grant does. Each has bench cases that failed on the RTL before it (`0880fab`): `every_tag_after_power_up` in the `tags` run, which now starts from random flop values, `tags_held_through_core_reset` in `reset_core`, and `test_fast_grant_round_robin` in `queues`.
- Class credits (`0f2f5e0`, `47ac454`, `runs/rtl-5.rst`). A fast grant spends a credit of its class, or begins a round when its class has none, so after an idle period its class no longer also takes the next grant of a round in which a lower class waits. A round waits a cycle for a class that still has credit and whose queue's grant is the one in the stage, so that a class with one SQ keeps its weight plus one grants while fetches are paced by the return slots. Cases `test_fast_grant_class_credit` and `test_class_shares_paced` in the `queues` run failed on the RTL before them (36 of 36 repeats out of order; low 11 of 16 grants due in eight rounds) and pass after (`927cd89`, `c723a94`).
- Hold and slew on the global routes (`ba48225`). The registers of the clock unit's entry root and of the always-on roots part from the main trees at the clock entry buffer. In the two hold steps on the global routes their own clock cells and nets take an early derate of 0.91, which gives the paths they launch about 10 ps more margin at FF than the 10 ps that pass-18's routed wires used up (worst hold from their 1,536 registers -4.8 ps, and -14.9 ps under the derate, on pass-18's routed database). Leaves of `scan_mode` to the clock gates' test enable pins are cut by the 40 um span as those of `scan_en` are, at placement and after the slow step's repair, for pass-18's one slew miss (0.320037 ns on a leaf that drove 59 gates).
- Area (`3a11dc6`). The SQE return words carry only the fields that the translator checks, the poster derives a tag's reservation from its flags, a refused command's outcome sits in its tag context, and the translator loads one word of free tags: 190,516 cells and 53.9% at floorplan, against 196,230 and 54.6% for `4d4cc97` (`make floorplan` in a developer's build, not a pass).

## Targets

Pass-18's sign-off run and the own checks beside it, on the RTL of `4d4cc97`, unless marked (`runs/pass-18.rst`). Rows marked with `c723a94` are `signoff run --only lock,design,bench,coverage,mutants` on the RTL and bench of that commit (the RTL of `47ac454`), which pass-20 is laying out. Timing from `signoff run` with extracted parasitics; clock figures from `make check-clock` on the final SPEF, one corner a session.

| target | specification | measured | run |
| --- | --- | --- | --- |
| setup, both modes, SS/TT/FF, extracted | WNS >= 0 | +1.9 ps at SS in func (`fetch_config_queue[2]_reg` to `u_arbiter.not_empty[17]_reg`), +178.6 ps at TT, +255.7 ps at FF; shift +4,805.4 ps at SS (met) | pass-18 sign-off |
| hold, both modes, SS/TT/FF, extracted | >= 0 | func: -4.8 ps at FF (6 endpoints, 9.8 ps in all), +13.7 ps at TT, +26.2 ps at SS; shift: -4.8 ps at FF (the same 6), +11.5 ps at TT, +20.8 ps at SS; all between registers, none at a port (not met) | pass-18 sign-off |
| insertion delay | 350 ps clk_core, 420 ps divided | 510.5, 527.9 and 521.7 ps at SS, 377.3, 386.7 and 390.3 ps at FF (not met) | pass-18 |
| skew | 80 ps per domain and at crossings | 68.6, 74.1 and 76.9 ps at SS, 67.5, 57.6 and 67.1 at FF; crossing registers up to 59.0 ps apart at SS and 52.5 at FF (met); against the pair balance of about 20 ps (not met) | pass-18 |
| slew, capacitance, fanout | Liberty and SDC limits; clock slew at register clock pins at most 60 ps at TT | one pin over at FF in both modes, `_320410_/SE` at 0.320037 ns against 0.32 (not met, `signoff/pending`); no other pin over a limit at any corner | pass-18 sign-off |
| DRC, LVS | clean | DRC and LVS pass (the fakeram cells are empty in the GDS) | pass-18 sign-off |
| equivalence, gate-level runs | final netlist | equivalence, rtl and gatesim pass | pass-18 sign-off |
| idle power ratio | at most 15%, standard cells | 7.64%; 17.14% with the configuration RAM's idle power (TT, typical-only SRAM views; an estimate) | pass-18 |
| SLVT share | at most 35% of cells | 2.78% of cells, 4.50% of area | pass-18 |
| static IR drop | 3% per rail | not yet read in pass-18 (pass-17: 2.23% on VDD, 2.14% on VSS) | pass-18 sign-off |
| standard cells | planned size 185,000, ceiling 370,000 | 196,230 synthesized in the flow's count, 232,417 routed without fill and taps; `size` passes. 190,516 synthesized for `3a11dc6` | pass-18 |
| utilization at floorplan | 53%, outline 1.6:1 | 54.61% at floorplan (the own check fails), 60.05% final, die 393.12 x 248.40 um; 53.93% at floorplan for `3a11dc6` (a developer's build) | pass-18 |
| `fis_stall_cycles` | 0 | 0 in the sustained workload | `c723a94` bench |
| `command_interval_cycles` | at most 16 | 16 at sign-off's seed in the sustained workload, 15 or 16 at seeds 1 to 20 | `c723a94` bench |
| `doorbell_latency_cycles` | at most 10 | 10 | `c723a94` bench |
| `fis_busy_pct` | at least 100 on each of the sixteen streams | 46 on the least busy stream at sign-off's seed, 42 to 57 at seeds 1 to 20 (not met, `signoff/pending`); 52 on `4d4cc97` | `c723a94` bench |
| mutants | 85% of 30, 70% of 20 in control logic | `mutants` passes: 28 of 30 and 20 of 20 (survivors 6 and 18) | `c723a94` |
| coverage | 90% of lines and branches | 99.29% of lines (1,969 of 1,983) and 98.69% of branches (1,133 of 1,148) | `c723a94` |
| scan shift, 16 chains | every bit | `SCAN PASS 16 chains shift` on the final netlist (53,693 flops), chains reordered by leaf | pass-18 |
| four-state reset | no unknown control output | `RESET X PASS every control output known after each reset alone` | pass-18 |

## Worst paths

From pass-18's sign-off reports (`build/signoff/nsb/timing/MODE/CORNER/`), in ps:

| check | corner | slack | from | to |
| --- | --- | --- | --- | --- |
| setup, func | SS | +1.9 | `fetch_config_queue[2]_reg` | `u_arbiter.not_empty[17]_reg/D` |
| hold, func | FF | -4.8 | `u_clocks.sata_status_core[32]_reg/QN` | `u_translator.busy_seen[81]_reg/SI`, through one HB4xp67 hold buffer (97.9 ps of data delay); the launch clock arrives at 277.8 ps on the entry root and the capture clock at 369.4 ps on the main root |
| hold, shift | FF | -4.8 | `u_clocks.sata_status_core[32]_reg/QN` | `u_translator.busy_seen[81]_reg/SI`, the same path |
| hold, func | FF | -1.1 | `post_config_data[11]_reg` | `u_completion.entry_word[7][83]_reg/D` |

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
| `0f2f5e0` | a fast grant spends a credit of its class, or begins a round when its class has none | after an idle period the fast-granted class also took the next grant of a round in which a lower class waited (SQE reads a, a, b for entries a, a, b; `runs/rtl-5.rst`) |
| `47ac454` | a round waits a cycle for a class with credit whose queue's grant is still in the stage | with fetches paced by the return slots, a class with one SQ lost the rest of its round in the cycle its grant advanced (high 30, medium 23, low 10 of 63 grants against 28, 21 and 14 once `0f2f5e0` was in) |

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

- The RTL of `47ac454` has not been laid out or signed off; pass-18 lays out `4d4cc97`, without the tag, round robin, area and class credit changes. A whole `make signoff` of the repaired RTL takes longer than one working session here: 5 h 11 min to the detailed route, 3 h 16 min of detailed route, 50 minutes of threshold-voltage stage and over three hours of sign-off run in pass-18 (`runs/pass-18.rst`). `make signoff` in the same `build/` goes on from the last stage whose stamp matches. Pass-20 (`runs/pass-20.rst`) is under way; pass-19 (`3e957ae`) was stopped during its repair on the tree and not taken up again (`runs/pass-19.rst`).
- Hold between registers at FF in pass-18: 6 endpoints in func and the same 6 in shift, by up to 4.8 ps (9.8 ps in all), five of them scan path hops into SI pins, four from the clock unit's entry registers into main tree registers (`u_clocks.sata_status_core[32]_reg` to `u_translator.busy_seen[81]_reg` at worst) and one from an arbiter weight register on the always-on core root (-0.06 ps), and one from `post_config_data[11]_reg` to `u_completion.entry_word[7][83]_reg`. Every one of them is launched below the entry or an always-on root, whose clocks part from the main trees at the clock entry buffer, so the derates act on nearly the whole insertion, and the repair on the global routes left these paths 10 ps that the routed wires took (`runs/pass-18.rst`). The flow change of `ba48225` gives them more margin there; it has not yet been judged on routed wires.
- Slew at FF in both modes in pass-18: one clock gate's test enable pin (`_320410_/SE`) at 0.320037 ns against 0.32, on a leaf of `scan_mode` that drove 59 gates (`signoff/pending`). `ba48225` cuts such leaves by their span; not yet judged on routed wires.
- The stream rate of the sustained workload: 46% on the least busy stream against 100 (`signoff/pending`, `runs/bench-6.rst`).
- Pass-18's floorplan is 54.61% full, so its utilization check fails; the RTL of `47ac454` fills 53.9% at pass-20's floorplan, which has not yet reached the own checks.
- In pass-18 the timing-driven global placement added 4.24% of area against trial-1's 2.86%, 565 leaves of the scan enable tree came out wider than 40 um, and every global route after it took 17 to 38 minutes. The cause was not traced.
- With 4 KiB reads and writes 1:1 and no flushes, the transmit streams stalled for 151 to 1,150 cycles per window at seed 2; outside the sustained workload, and not traced (`runs/bench-6.rst`).
- Deleting an SQ holds the whole doorbell stream until the SQ's commands end; a disk that never completes one holds it until a SATA reset. A refused command holds a disk tag while it waits for its CQ.
- The delete drain is checked at the ports only loosely for a CQE whose slot was taken before the delete, because the bench cannot see when the slot was requested.
- The fast grant case judges the order of the SQE reads on AR and needs the second SQ to be the last one of its class served; the power-up case is one random draw of flop values a seed.
- Insertion (510.5 to 527.9 ps at SS, and 377.3 ps on clk_core at FF, against 350 and 420) and crossing pair balance (up to 59.0 ps at SS against about 20). The clock report fails on these; sign-off's own clock checks pass.
- The trunk names its buffers' nets after the buffers; `flow/net_names.tcl` renames them in the first session that writes SPEF, since OpenSTA dropped such nets' SPEF parasitics (STA-1652) and sign-off's Yosys cannot read such a netlist. The trunk script itself still does it.
- The flow times `scan_out` as clk_core outputs, since it leaves `scan_mode` free; only the setup step on the global routes and the threshold-voltage stage cut them.
- The clock report (`make check-clock`) judges crossing skew and pair balance only at the crossings with clk_core, as the skew target is written; the clk_host and clk_sata crossings are tabled but not judged (up to 56.3 ps apart at SS in pass-18, `runs/pass18_clock_crossing.txt`).
- The command interval of the sustained workload is 15 or 16 at seeds 1 to 20 on the RTL of `47ac454`, with no whole cycle of margin at sign-off's seed.
- Mutants 6 and 18 survive. 6 changes logic that the ports cannot reach (`doc/verification.rst`, design review U1), and 18 shows only in power.
- The Liberty models carry no derates or clock uncertainty, and an output's model arc is its latest arrival.
- Every figure through an SRAM rests on the kit's typical-only fakeram views and is an estimate.
- The tree stage's own hold repair adds about 9,700 delay cells before the global routes (9,705 in pass-18); which of them the routed design still needs was not traced.
- 272 nets with one pin are reported in the route stage's repair (RSZ-0104) in pass-17 and pass-18; they were not traced.
