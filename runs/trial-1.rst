Layout trial of the repaired RTL (trial-1)
==========================================

The RTL repairs of ``runs/rtl-4.rst`` add about 1,700 flops. Before the whole pass that must sign them off, we took the repaired RTL of ``0a90328`` through the flow of that commit (``make grt THREADS=8`` in a clone of its own, from an empty build), to judge its size and timing on the global routes. ``0a90328`` lacks the two later mends of the review (``be71bb2``, ``81586df``), which add no flop. This is a trial, not a pass: its figures decide what the next pass needs, and none of them is a sign-off figure. Other jobs (bench, coverage and mutant runs of the repairs) ran beside it until the global routes, so its times are not comparable with pass-17's.

Stages
------

===================================  ===================================================  ==============================
stage                                trial-1                                              pass-17 (RTL of release 1.2)
===================================  ===================================================  ==============================
synthesis                            194,841 cells                                        187,123 cells
floorplan                            54.5% utilization in the fixed outline               53.40%
global placement                     setup -254.4 ps at SS on clk_core                    -220.5 ps
placement                            setup +0.2 ps                                        0.0 ps
tree (``4_cts``)                     setup -27.9 ps at SS on clk_core                     -53.0 ps
route stage's repair (``5_1``)       setup -56.6 ps at SS on clk_core, +77.8 on clk_host  -40.5 ps
repair on the global routes, both    hold -43.2 to +10.0 ps at FF, 9,365 to 11,062 delay  -
                                     cells; setup -43.7 ps at SS
fast (crossings at FF)               hold -12.9 to +10.0 ps, 11,146 delay cells           -
shift (inputs at FF, shift mode)     hold -2.5 to +10.5 ps, 11,193 delay cells            (no such step)
slow (setup at SS)                   setup -100.3 to -39.3 ps (clk_core; clk_host +71.5)   -5.0 ps
===================================  ===================================================  ==============================

No global route overflowed.

What it shows
-------------

- The utilization check allows 53% within one point, so it will fail on the repaired RTL, whose outline is fixed by the die area goal.
- The new shift step works as intended on a fresh database: 47 delay cells on input paths took hold in the shift mode at FF from -2.5 ps to +10.5 ps on the global routes.
- Setup on the global routes is 34 ps worse than pass-17's, on clk_core alone: after the slow step clk_core has -39.3 ps, clk_host +71.5 ps and clk_sata +168.6 ps. The worst clk_core endpoints are the arbiter's ``not_empty`` registers (-43.8 ps in the slow step's list), pass-17's critical path, and ``sq_delete_queue[2]_reg`` (-43.3 ps), a register of the delete drain. That register was loaded with an enable formed from ``db_valid``, whose 500 ps input delay then preceded its mux. It is read only with ``sq_delete_valid``, so ``bf7e4e6`` loads it in every cycle. The ``not_empty`` path (the grant's queue selecting its head and tail, the step and the compare) is the same logic as in release 1.2 and was not changed. Before the slow step's repair the worst clk_host endpoints were the ``unmapped`` registers of the walker's channels, at -100.3 ps. Whether the threshold-voltage stage recovers clk_core after the detailed route was not known when this record was written (in pass-17 it took -5.0 ps on the global routes to +0.9 ps).

Detailed route
--------------

The detailed route of the trial (``make gds`` after the global routes, 14 threads, nothing else on the machine) started at 04:06. Its first iteration ended with 53,117 violations after about 42 minutes, against 49,752 in pass-17, at a peak of 33 GB so far. The second iteration ended with 10,242 violations (pass-17: 9,629) at about 05:50, and the third was running at 06:15. The route, the threshold-voltage stage and any reading of setup and hold on the routed design had not ended, so this record holds no routed figure.
