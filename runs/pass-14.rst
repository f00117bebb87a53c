Setup at SS guarding hold repair on the global routes (pass-14)
===============================================================

Pass-13 ended with setup at -70.3 ps at SS behind delay cells and hold at -22.6 ps at FF. This pass changes only the repair on the global routes, and is the whole ``make signoff`` behind the README's figures.

Causes
------

Setup. OpenROAD's hold repair keeps a delay cell off a path only where the setup slack that its session sees would go negative. Pass-13 repaired hold on the global routes with the fast corner alone, where setup has hundreds of picoseconds, so nothing guarded setup at SS, and sign-off found -70.3 ps. The fast corner was alone because with both corners loaded OpenSTA gives the divided clocks the slow corner's latency up to their divider at the fast corner too (``flow/hold_repair.tcl``). That error cancels where launch and capture clock are the same and matters only at crossings.

Hold. The repair on the global routes writes the global-route parasitics as SPEF and reads them back, so that each net keeps them through the repair. A diagnosis on this pass's ``4_1_tree.odb`` (fast corner) read:

===================================  ===============  ==========
parasitics                           worst hold (ps)  total (ps)
===================================  ===============  ==========
global routes (``-global_routing``)  -116.1           -149,916
placement estimates                  -132.4           -136,759
global routes written and read back  -95.3            -99,869
===================================  ===============  ==========

Reading the SPEF printed 1,033 warnings ``STA-1652 ... pin clock_trunk_unit_1:11 not found``. ``flow/clock_trunk.tcl`` names each trunk buffer's output net after the buffer, and OpenSTA reads such a net's inner nodes (``NAME:11``) as pins of the cell of that name, so the 73 trunk nets lost their parasitics and the trunk read fast. The final stage had renamed those nets since pass-13 (``_net`` appended) for the netlist's sake, after the repair. This is the likely reason why pass-13's second repair round found nothing while the new routes read -23.3 ps; it was not rerun on pass-13's data.

Fix
---

``flow/net_names.tcl`` renames the nets in the first session that writes SPEF; the final stage runs it as well. ``flow/grt_hold.tcl`` now runs three sessions, each on the global routes read back as SPEF, one corner set a session:

- ``both`` (slow and fast corners): hold within each clock, with a hold false path between every pair of different clocks in this session alone, so that setup at SS guards each delay cell; then ``repair_design`` with a 20% slew margin at SS, since the delay cells' weak outputs gave many of pass-13's slew misses. Two rounds.
- ``fast`` (fast corner alone): hold on the crossings and anything the first step left. Up to three rounds.
- ``slow`` (slow corner alone): ``repair_design`` and setup repair at SS, with buffer removal off.

In every round the cells that the round neither added nor resized are locked while legalisation runs. In a trial on ``4_1_tree.odb`` with free legalisation, a second round that started from -11.3 ps at 33 endpoints ended at -24.9 ps, since moved registers took their clock wires with them. With the lock the fast step's second round started at +9.4 ps after its first ended at +10.

The slow step's first version held the delay cells with ``dont_touch`` and stopped in ``repair_design`` (``RSZ-3006``, a net whose load was such a cell). It also read setup at -193.9 ps, all of it on the ``scan_out`` ports: each chain's last flop reaches its port through an AND with ``scan_mode``, which sign-off holds at 0 in func, but the flow leaves ``scan_mode`` free so that repair sees the clock gates' SE nets (``setup.tcl``), and the fast step had put delay cells on those hold paths. The step now keeps buffer removal off instead of ``dont_touch``, cuts setup to ``scan_out`` in its own session, and lists its ten worst endpoints before it repairs. Only the slow step ran again; its first two steps' code is unchanged.

The run
-------

On a new machine, with ``build/`` empty, ``make grt THREADS=8`` started at 02:55 in the project's own checkout on the files of ``b5c8a22``, and ran synthesis, floorplan, placement, the tree and the route stage's repair. While it ran, the repair on the global routes changed (``b22a9c4``), so the old repair stopped on its missing step name and ``make grt`` ran the new one. The slow step then changed (``92a8a2b``) and ran alone, by hand with the stage's settings, after ``make`` had rehashed the stage's stamp; ``make signoff THREADS=8`` ran the rest from 05:11. Every stage's inputs are those of ``92a8a2b``. The stages through the route stage's repair gave the same figures as pass-13 to the last digit (``5_1_grt``: setup -3.9, 27.6 and 168.8 ps, 214,060 cells), since their inputs had not changed.

Figures are at SS for setup and FF for hold, in ps, on placement estimates up to ``4_cts`` and on global routes after it. The first step's hold figures leave out the crossings.

===========================  =======  ======================  =======================  ============================
stage                        cells    setup core, host, sata  hold core, host, sata    added
===========================  =======  ======================  =======================  ============================
``4_cts``                    212,609  -92.5, 26.7, 163.9      10.0, 10.0, 10.0         9,265 hold in the tree stage
``5_1_grt`` (repaired)       214,060  -3.9, 27.6, 168.8
``both``, before             214,060  +1.8 worst              -54.2 worst, 2,532 ends
``5_2_1_hold`` (``both``)    216,484  1.8, 67.0, 174.3        10.0, 4.3, 10.0          2,277 hold, 147 slew buffers
``fast``, before             216,484                          -56.3 worst, 1,023 ends
``5_2_2_cross`` (``fast``)   217,609                          10.0, 10.0, 9.4          1,125 hold
``slow``, before             217,609  +3.7 worst
``5_2_repaired`` (``slow``)  217,765  3.7, 73.8, 229.7                                 156 slew buffers, 24 resized
===========================  =======  ======================  =======================  ============================

Against pass-13's ``5_2_repaired``: setup at SS +3.7 ps where pass-13 went on from -3.9 ps with no repair after its hold step, hold on the global routes at least +9.4 ps where pass-13 had -23.3 ps, and 2,605 more cells (217,765 against 215,160), of them 3,402 delay cells on the global routes against 1,100. The slow step found 269 slew violations on the global routes, which it repaired.

Detailed route
--------------

The router ran alone under jemalloc with ``flow/sized_free.c``, 14 threads, from 05:11 to 06:40. It wrote its database after six iterations (48,772, 10,034, 9,042, 174, 10 and 0 violations) with a peak of 39.18 GB and no swap. Wire on M5 to M7 was 240,053, 300,966 and 42,339 um, with 2,514,819 vias. The final stage and the GDS followed by 06:48, when ``make signoff`` started ``signoff run`` beside the own checks, the clock report and the views.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/nsb.toml --record`` beside the own checks, the clock report and the views, from 06:48 to 09:19. The run read the pending list of ``92a8a2b``, whose rows still gave pass-13's figures. It ended ``SIGNOFF OPEN nsb (not signed off): 24 passed; open: rtl, slack, clocks, electrical``.

Passed: lock, size, design, structure, bench, coverage, equiv, mutants, gatesim, grid, drc, crossings, power, parasitics, corners, placement, exceptions, constrained, sdc, ir (2.22% on VDD, 2.14% on VSS), macros, lvs, routing (5 of 5) and goals. Each open check's misses have their rows in ``signoff/pending``; since the rows gave pass-13's figures, the run reads OPEN rather than FAIL, and the rows now give pass-14's. ``runs/signoff.csv`` holds its figures (setup -54.4 ps, hold -27.4 ps, 2.03 m of wire, 77.59 mW).

- Setup: 32 endpoints miss at SS in func, by 54.4 ps at worst, all from ``fetch_config_queue[2]_reg`` to the arbiter's ``not_empty`` registers. On the way a BUFx5 of the placement repair (``place31666``) drives 62 loads, 47.7 fF, in 184.5 ps, behind a BUFx10 with 80 loads. The global routes read +3.7 ps on these endpoints, so the routed wires lost 58 ps on one high-fanout select net. Pass-13's miss behind delay cells at the clock-gate enables is gone.
- Hold: 291 endpoints miss at FF in func (292 in shift), by 27.4 ps at worst, on the clk_sata to clk_host crossing ``port_lane[4].u_rx_row_handoff.launch_data[3]_reg`` to ``host_rx_row_data[515]_reg``; 25 miss at TT by 9.9 ps (``host_tx_row_data[119]_reg`` to ``host_tx_row_data[247]_reg/SI``). At SS one endpoint misses, the ``scan_in[1]`` input to ``u_arbiter.last[24]_reg/SI`` by 12.0 ps (16.1 ps in pass-13). The global routes read at least +9.4 ps at FF after the fast step; the routed clock arrivals moved (below).
- Slew: 248 pins at SS exceed 0.32 ns (424 in pass-13), worst ``_234923_/C2`` at 0.590 ns, 145 at TT and 144 at FF. Among them are the ``scan_en`` loads (SE pins) of port 6 at 0.437 ns.
- Clock slew at TT (``clocks``): 139 register clock pins exceed 60 ps, worst ``u_host.u_staging.bank_data[4][85]_reg/CLK`` at 206.0 ps (pass-13: 135 pins, 100.7 ps). That register is the latest clk_host register of pass-12's probe (``runs/pass-13.rst``); it was not traced in this pass.
- The clock report (``make check-clock``) on the final SPEF:

  =========  ==============  ==============  ==============  ==============
  clock      insertion SS    skew SS         insertion FF    skew FF
  =========  ==============  ==============  ==============  ==============
  clk_core   510.6 (495.4)   102.1 (80.1)    367.3 (351.6)   78.0 (59.4)
  clk_host   541.2 (517.7)   129.9 (107.5)   408.4 (385.4)   114.4 (93.0)
  clk_sata   552.7 (521.0)   130.7 (100.6)   418.4 (395.7)   117.6 (96.8)
  =========  ==============  ==============  ==============  ==============

  Pass-13's figures are in brackets. The tree is the same as pass-13's to the tree stage's database, and the mean arrivals at SS moved little (435.7, 450.2 and 460.9 ps against 448.7, 447.9 and 453.4); the latest sinks moved out, behind gate copies that stand 0.1 um from the centre of their registers. The cause was not traced further in this pass: the repair on the global routes added 3,402 delay cells and locked every other cell while legalising, and the detailed route then routed a fuller block. Crossing registers are up to 78.5 ps apart at SS and 79.0 ps at FF. Hold at the crossings, by the report: clk_sata to clk_host -27.4 ps, clk_core to clk_sata -17.4 ps and clk_host to clk_sata -12.8 ps at FF. Excerpts: ``runs/pass14_clock_skew.txt`` and ``runs/pass14_clock_crossing.txt``.
- Own checks: scan shift through all 16 chains, four-state reset, utilization, SLVT share and idle power pass. Idle power is 7.65% of the workload's, 17.67% with the configuration RAM's 2.548 mW (typical-only SRAM views, so an estimate).
- Views: the abstract passes 20 of 20 items, the SS model 17 of 17 and the FF model 17 of 17.

Next
----

- Setup: size up or split the select net behind ``fetch_config_queue[2]_reg`` (an ECO on the routed database, or a repair on the global routes with a margin for high-fanout nets).
- Hold: the remaining misses are crossings and a few scan paths whose clock arrivals moved in the detailed route; the ECO stage (``make ECO=1``) repairs them on the routed wires at the cost of a second route.
- Clock slew and lateness: tree-6's move of the leaf gates (``runs/tree-6.rst``), then the builder's long lower nets.
