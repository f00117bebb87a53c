The repaired RTL in a whole make signoff (pass-18)
==================================================

Pass-18 is the whole ``make signoff THREADS=8`` of ``4d4cc97`` from an empty ``build/``: the first layout pass of the RTL repairs of ``runs/rtl-4.rst`` (with ``bf7e4e6``), and the first routed pass of the flow changes of ``runs/hold-1.rst`` (the threshold-voltage stage reads the SPEF before the SDC and lists hold in both modes; the repair on the global routes reads the SDC again after its parasitics and has a shift step). Pass-17 (``runs/pass-17.rst``) is the last pass of the RTL of release 1.2.

The run
-------

``make signoff THREADS=8`` started at 06:32 in the project's own checkout, with ``build/`` linked to an empty folder and nothing else running on the machine but the short study of the scan enable below. The stages ended at these times (pass-17 in brackets):

==================================  ========  ==========================================================================================
stage                               ended     figures
==================================  ========  ==========================================================================================
synthesis                           06:37     196,230 cells (187,123)
floorplan                           06:37     54.6% utilization in the fixed outline (53.40%)
global placement                    06:54     210,540 cells, setup -222.3 ps at SS on clk_core (-220.5)
placement                           07:00     212,294 cells, setup +0.2 ps; ``scan_en``: 562 leaves wider than 40 um split with 1,667 buffers (5 and 17)
tree (``4_cts``)                    07:38     227,244 cells (214,576), 9,705 hold buffers (9,471), setup -7.8 ps at SS on clk_core (-53.0)
route stage's repair (``5_1_grt``)  08:46     229,992 cells (216,021), setup -29.2 ps at SS on clk_core (-40.5); 6,026 clock nets routed first
repair on the global routes         11:43     232,417 cells (218,242), setup +5.0 ps at SS on clk_core (-5.0), no overflow
detailed route                      18:22     five iterations, 0 violations, peak 40.97 GB (39.63); 3 h 16 min from its restart at 15:03
threshold-voltage stage             19:09     setup +1.9 ps at SS in func; hold -4.8 ps at FF at 6 endpoints in each mode (the flow's reading)
final database and GDS              19:23     232,417 cells, 60.05% utilization
sign-off run, own checks and views  -
==================================  ========  ==========================================================================================

The route stage took 68 minutes against 17 in pass-17, 35 of them in one global route, which needed 23 extra congestion iterations and ended without overflow (pass-17's and trial-1's needed 13 or fewer and took 13 minutes or less). Each step of the repair on the global routes routes the block again and met the same: 38, 32, 17 and 21 minutes with 24, 25 and fewer extra iterations, against 7 to 13 minutes in trial-1. The stages before the detailed route took 5 h 11 min, against 1 h 48 min in pass-17.

Why the global routes are slow
------------------------------

The timing-driven global placement met a divergence at its end (``GPL-0324``: overflow up 0.062 and HPWL up 25% between reports) and went back to a snapshot (``GPL-0999``: iteration 392, density overflow 0.172). Trial-1 (``runs/trial-1.rst``, the RTL of ``0a90328``) met the same: a divergence between consecutive iterations (``GPL-0323``) and a return to iteration 392 at overflow 0.171. So the divergence is not what sets the two apart. The snapshot's wire estimate was 1.454e9 against 1.385e9 in trial-1, and the timing-driven repair added 4.24% of area against 2.86%, most of it in the first timing-driven iteration (1,493 um2, +4.12%, against 1,006 um2, +2.78%). The scan enable's buffer tree, which the timing-driven placement builds, then had 1,951 leaf nets of 10 to 39 loads, 565 of them wider than 40 um, against 1,188 of 40 to 59 loads, 5 wider, in trial-1 (both counted on ``3_1_global.odb`` by a short OpenROAD script outside the flow), so the placement stage split 562 leaves with 1,667 buffers. Every global route after it needed about twice the congestion iterations of trial-1's. The RTL of ``4d4cc97`` synthesizes to 1,389 more cells than that of ``0a90328`` (``be71bb2``, ``81586df``, ``bf7e4e6`` lie between them). Why the first timing-driven repair added half as much again was not traced, and no change to the placement was tried in this pass.

Repair on the global routes
---------------------------

``flow/grt_hold.tcl`` ran its four steps, each with its own clock-first global route (6,026 clock nets). Setup in the first step's line is the session's worst with both corners loaded, where the flow times ``scan_out`` as clk_core outputs (the slow step cuts them); the slow step's lines are setup at SS alone:

============  ==============================================  ======================================================  =======
step          before                                          what it did                                             cells
============  ==============================================  ======================================================  =======
both (SS+FF)  hold -42.0 ps, 9,705 delay cells from the tree  748 hold buffers in two rounds (hold +10.0 ps), 276     231,991
                                                              buffers for slew
fast (FF)     hold -15.1 ps on the crossings                  144 hold buffers (hold +10.0 ps)                        232,135
shift (FF)    hold +2.0 ps on the input paths                 nothing: the step repairs only below 0, so its 10 ps    232,135
                                                              margin applied to no path
slow (SS)     setup -60.0 ps at ``page_high_next[38]_reg``    142 buffers for slew, 86 slow nets split with 139       232,417
                                                              buffers; setup +5.0 ps on clk_core, +91.8 on clk_host,
                                                              +140.1 on clk_sata
============  ==============================================  ======================================================  =======

The delay cells number 11,572 after the steps (pass-17: 11,368). No global route overflowed. The slow step's worst endpoints before its repair were five ``u_completion.page_high_next`` registers (-60.0 to -22.0 ps, from ``post_config_data``), the CQE page sum of ``43f9069``; the arbiter's ``not_empty`` registers, trial-1's worst, had +13.5 ps. The shift step's +2.0 ps on the global routes leaves little for the routed wires: on pass-17, the same step read -3.3 ps on the global routes where sign-off read -20.0 ps on the routed wires (``runs/hold-1.rst``; different databases, not compared path by path). The threshold-voltage stage's hold lists in shift are what remains to mend such misses, and it adds no delay.

Detailed route
--------------

The detailed route (14 threads) started at 11:46 and was stopped by the end of that session during its third iteration. ``make signoff THREADS=8`` in the same ``build/`` took it up again from its start at 15:03, since its stamp matched, and nothing else but the bench builds and runs of the RTL work below ran beside it. It repeated the first two iterations exactly and ended at 18:22 after five iterations, in 3 h 16 min (pass-17: 68 min), at a peak of 40.97 GB against the memory watch's 45 GB:

=========  ==========  ===========  ========
iteration  violations  pass-17      minutes
=========  ==========  ===========  ========
0          52,966      49,752       60
1          10,358      9,629        52
2          9,308       8,673        43
3          227         275          18
4          0           20           2
=========  ==========  ===========  ========

Its wire is 2,219,932 um in all (pass-17: 1,979,223), of which 290,980 um on M5, 346,043 on M6 and 57,148 on M7 (239,411, 316,123 and 36,007), with 2,704,809 vias.

Threshold-voltage stage
-----------------------

The stage ran its ten sessions from 18:22 to 19:09, an extraction and the nine below, each with its corner alone and the SPEF read before the SDC. The hold steps time the flow's constraints, with ``scan_en`` free, so in func they also time the scan paths:

===========================  ===================================================  ===========================================
session                      reading before                                       action
===========================  ===================================================  ===========================================
setup, SS, func              setup -6.8 ps at 3 endpoints                         29 cells to faster twins, setup +1.9 ps
hold list, FF, func          hold -14.7 ps at 151 endpoints                       268 cells listed
hold list, FF, shift         hold -14.7 ps at 152 endpoints                       270 cells listed
guard, SS                    no hold miss at SS                                   270 cells to slower twins, 14 put back for setup
hold list, TT, func          hold +13.0 ps                                        nothing listed
hold list, TT, shift         hold +11.5 ps                                        nothing listed
guard, SS                    nothing listed                                       no change
report, FF, func and shift   hold -4.8 ps at 6 endpoints in each mode             (report only)
===========================  ===================================================  ===========================================

The cells by flavour are L 219,035, R 17,358 and SL 6,463 after the stage. The six endpoints left at FF are the same in both modes, and none of them starts at an input port:

.. code-block:: text

    u_translator.busy_seen[81]_reg/SI                                 -4.79   from u_clocks.sata_status_core[32]_reg
    core_command_data[228]_reg/SI                                     -3.01   from u_clocks.sata_status_core[42]_reg
    u_completion.entry_word[7][83]_reg/D                              -1.08   from post_config_data[11]_reg
    core_completion_data[60]_reg/SI                                   -0.66   from u_clocks.sata_status_core[25]_reg
    port_lane[7].u_completion_handoff.capture_source_reset_reg/SI     -0.15   from u_clocks.sata_status_core[37]_reg
    u_arbiter.credit_high[4]_reg/SI                                   -0.06   from u_arbiter.weight_high[1]_reg

(a study outside the flow on ``5_4_2_hold.odb`` with the routed SPEF and ``constraints/func.sdc`` as written, as sign-off reads them, gave the same six). The final stage wrote ``6_final.odb`` at 19:10, its SPEF at 19:16 and ended at 19:22, and the GDS was streamed by 19:23.

Hold between registers
----------------------

The input paths that missed hold in pass-17 all meet it in this pass, in both modes and at every corner that sign-off has read so far. What is left at FF are register paths whose launch and capture clocks part at the clock entry buffer. The clock unit's own registers (``u_clocks.*_status_core`` and the other registers on the entry net, 117 in all) hang below the entry balance chain of ``flow/clock_balance.tcl``, seven BUFx4 that the tree stage added to bring their mean arrival at SS to within 7 ps of the main root's, on placement estimates (``clock balance: 117 entry registers at 274.9 ps lacked 167.4 ps, 7 buffers added``). ``post_config_data`` hangs on the always-on core gate, which the same stage balanced with two buffers. On the routed wires the worst path reads, at FF in func (a study outside the flow with ``6_final.odb``, its SPEF and ``constraints/func.sdc``):

.. code-block:: text

    u_clocks.sata_status_core[32]_reg/CLK   277.80   entry chain, unit trunk, leaf 811 (early, 0.95 derate)
    u_translator.busy_seen[81]_reg/CLK      369.39   main gate, main trunk, leaf 23 (late, 1.05 derate)
    data: QN, one HB4xp67 hold buffer, SI   +97.91
    uncertainty +8.00, reconvergence credit -2.85, library hold +5.96
    slack                                    -4.79

The two clock paths share only the entry buffer, so the constraints' on-chip derates of 0.95 and 1.05 act on nearly the whole insertion on each side, and the latest registers of the main tree sit about 90 ps after the entry registers at FF. Four of the six endpoints are scan path hops from an entry register into the SI pin of a main tree register, which is a real path in shift and is timed in func too, since the scan flop's hold check on SI does not depend on ``SE``. The fifth is a scan path hop between two arbiter registers (-0.06 ps), which was not traced, and the sixth starts at ``post_config_data`` on the always-on root. The repair on the global routes had left these paths at its 10 ps margin, and the routed wires took about 15 ps of it. Swapping the entry chain to the slower R flavour on the routed database (a study, not written) moved the miss to the paths into the entry registers from the divided domains (``u_clocks.sata_status_core[12]_reg/D``, -20.1 ps), so these registers have little hold slack on both sides and a later entry clock alone is no mend.

No flow change for these paths is in this pass. The candidates for the next pass are a balance of the entry and always-on roots on the global routes, where the routed skew is closer, and a wider hold margin on the global routes for the paths between the entry and always-on roots and the main roots; either has to be judged on the global routes of the next RTL before the detailed route.

Sign-off run, own checks and views
----------------------------------

``make signoff`` started the sign-off run at 19:25 and ran the own checks, the clock report and the views beside it. The sign-off run did not end: the end of that session stopped it after its ``corners`` check, at 7,839 s, while ``routing`` still ran, so ``routing``, ``ir``, ``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``macros`` and ``goals`` gave no result and ``runs/signoff.csv`` was not written. Its items:

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 91 s
    PASS  design       14 of 14 items passed, 100 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 208 s
    PASS  bench        15 of 15 items passed, 337 s
    PASS  coverage     3 of 3 items passed, 634 s
    PASS  equiv        6 of 6 items passed, 651 s
    PASS  grid         7 of 7 items passed, 772 s
    PASS  mutants      2 of 2 items passed, 1017 s
    PASS  rtl          6 of 6 items passed, 1027 s
    PASS  gatesim      24 of 24 items passed, 2194 s
    PASS  placement    4 of 4 items passed, 2796 s
    PASS  drc          3 of 3 items passed, 3687 s
    PASS  power        3 of 3 items passed, 4789 s
    PASS  lvs          7 of 7 items passed, 5776 s
    PASS  crossings    2 of 2 items passed, 6176 s
    FAIL  electrical   11 of 13 items passed, 7801 s
    PASS  parasitics   3 of 3 items passed, 7820 s
    FAIL  slack        34 of 38 items passed, 7839 s
    PASS  corners      11 of 11 items passed, 7839 s

The two failing items of ``slack`` are rows that pass-17 needed and pass-18 does not: hold in shift at TT and SS is met (+11.5 and +20.8 ps), and the rows are removed after the run. Hold at FF in func and in shift is open under its rows with pass-17's reasons, which no longer fit: the six endpoints are all between registers (above), and the rows now give that cause. ``electrical`` fails on one pin at FF in both modes, new in this pass: ``_320410_/SE`` at 0.320037 ns against 0.32, on ``wire53505`` (BUFx16f, R flavour), a leaf of the clock gates' test enable net that drives 59 clock gates. Rows for it are added after the run.

The own checks: scan shift passes through 16 chains (53,693 flops), the four-state reset check passes, the SLVT share is 2.78% of cells and 4.50% of area, and the idle power ratio is 7.64% (17.14% with the configuration RAM; typical-only SRAM views, so an estimate). The utilization check fails, as expected for this RTL:

.. code-block:: text

    starting_utilization_pct 54.61
    UTILIZATION FAIL starting utilization 54.61% is not 53.0% within 1.0 points

The clock report (``runs/pass18_clock_skew.txt``, ``runs/pass18_clock_crossing.txt``) meets skew in every domain (68.6, 74.1 and 76.9 ps at SS; 67.5, 57.6 and 67.1 ps at FF) and misses insertion (510.5, 527.9 and 521.7 ps at SS, 377.3 ps on clk_core at FF) and the pair balance of about 20 ps (up to 59.0 ps at SS) at the crossings, as in pass-17. The views pass their check: the abstract 20 of 20 items, the SS model 17 of 17 and the FF model 17 of 17.
