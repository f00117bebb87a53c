Leaf clock gates at their registers through a routed pass (pass-15)
===================================================================

Pass-14 ended with clock slew at TT over 60 ps at 139 register clock pins, up to 206.0 ps, and tree-6 (``runs/tree-6.rst``) traced the larger part of that to leaf clock gates left where global placement had put them. This pass is the whole ``make signoff`` on commit ``852fc43``, whose only change to the flow against pass-14 (inputs of ``92a8a2b``) is that move of the leaf gates in ``flow/clock_gate_split.tcl``.

The run
-------

``make signoff THREADS=8`` started at 14:20 in the project's own checkout, with ``build/`` linked to an empty folder, and ran every stage from synthesis. The detailed route ran alone under jemalloc with ``flow/sized_free.c`` and 14 threads from 16:37 to 18:04, five iterations (48,747, 9,966, 8,884, 175 and 0 violations), with a peak of 39.01 GB and no swap. Wire on M5 to M7 was 237,751, 304,929 and 41,307 um, with 2,508,292 vias. The final stage and the GDS followed by 18:12, when ``signoff run`` started beside the own checks, the clock report and the views.

Figures are at SS for setup and FF for hold, in ps, on placement estimates up to ``4_cts`` and on global routes after it. The first step's hold figures leave out the crossings.

===========================  =======  ======================  ========================  ============================
stage                        cells    setup core, host, sata  hold core, host, sata     added
===========================  =======  ======================  ========================  ============================
``4_cts``                    212,497  -114.3, 32.7, 160.2     10.0, 10.0, 10.0
``5_1_grt`` (repaired)       214,089  -0.1, 52.1, 191.4
``both``, before             214,089  +9.6 worst              -108.2 worst, 2,829 ends
``5_2_1_hold`` (``both``)    216,976  9.6, 77.0, 117.0        10.0, 3.5, -1.5           2,761 hold, 126 slew buffers
``fast``, before             216,976                          -53.5 worst, 917 ends
``5_2_2_cross`` (``fast``)   217,916                          10.1, 10.0, 10.0          940 hold
``slow``, before             217,916  +6.1 worst
``5_2_repaired`` (``slow``)  218,017  6.1, 79.7, 192.8                                  101 slew buffers, 18 resized
===========================  =======  ======================  ========================  ============================

Against pass-14: the tree stage reads setup 21.8 ps worse at SS (-114.3 against -92.5), from the repair sessions' different choices as in tree-6's trial; the route stage's repair brings it to -0.1 ps (-3.9 in pass-14), and the slow step to +6.1 ps (+3.7). The repair on the global routes added 12,840 hold buffers in all (12,667 in pass-14), and the routed database has 218,017 cells (217,765). These are the trial's figures to the last digit (``runs/tree-6.rst``: 218,017 cells, 12,840 hold buffers, +6.1 ps).

Sign-off
--------

``make signoff`` started ``signoff run signoff/nsb.toml --record`` at 18:12, beside the own checks, the clock report and the views. At 18:24 the project's memory guard on this machine (a watch script outside the repository, written to protect the detailed router) killed the run's main process, since free memory had fallen under 3 GB with the run, the own checks and a trial session of the threshold-voltage ECO (``runs/eco-2.rst``) side by side; the guard acted although no router was running. The guard now acts only while a router runs. The run was lost after lock, size, design, structure, bench, crossings, coverage, equiv and mutants had passed. The same command ran again by hand from 18:55 on the same build, without ``--record`` and with its own output folder, so ``make signoff`` itself ends with the failed wait on its first run; this pass is therefore not a release run, and ``runs/signoff.csv`` still holds release 1.1's.

Timing on the routed wires
--------------------------

The first session of the threshold-voltage ECO trial (``runs/eco-2.rst``) read the routed database with parasitics extracted from the wires, the flow's constraints and one corner a session, before any swap: setup at SS -8.7 ps at 5 endpoints (pass-14: -54.4 ps at 35 in the same session), hold at SS -13.9 ps at 2, and hold at FF -29.6 ps at 695 endpoints (pass-14: -27.4 ps at 294). The select net behind pass-14's setup miss is no longer the worst path; hold at FF is worse, with more crossings and paths inside clk_sata of port 6 among the misses.

Own checks, clock report and views
----------------------------------

``make signoff`` ran these to the end beside the lost sign-off run. The own checks passed (6 of 6): scan shift through 16 chains, four-state reset, utilization (52.96% at floorplan, 57.76% final), SLVT share (2.74% of cells, 4.32% of area) and idle power (7.63% of the workload's, 17.67% with the configuration RAM's 2.548 mW; typical-only SRAM views, so an estimate). The views passed their check: the abstract 20 of 20 items, the SS model 17 of 17 and the FF model 17 of 17.

The clock report on the final SPEF, one corner a session (pass-14 in brackets):

=========  ==============  ==============  ==============  ==============
clock      insertion SS    skew SS         insertion FF    skew FF
=========  ==============  ==============  ==============  ==============
clk_core   498.1 (510.6)   90.6 (102.1)    359.4 (367.3)   77.8 (78.0)
clk_host   502.3 (541.2)   94.6 (129.9)    368.1 (408.4)   82.1 (114.4)
clk_sata   569.2 (552.7)   149.6 (130.7)   438.1 (418.4)   140.3 (117.6)
=========  ==============  ==============  ==============  ==============

Moving the leaf gates took 12 to 39 ps off the latest sinks of clk_core and clk_host, but clk_sata's latest sink, ``port_lane[6].u_port.u_gearbox_receive.assembly[28]_reg/CLK``, is later than pass-14's. The report's table gives crossing registers up to 101.1 ps apart at SS (clk_sata to clk_host) and 90.5 ps (clk_sata to clk_core); excerpts are in ``runs/pass15_clock_skew.txt`` and ``runs/pass15_clock_crossing.txt``. Hold at the crossings at FF, by the report: clk_host to clk_sata -29.3 ps and clk_core to clk_sata -22.3 ps; clk_sata to clk_host, pass-14's worst (-27.4 ps), now has +8.4 ps. The misses moved into clk_sata with its skew; ``runs/eco-2.rst`` shows clock nets lengthened by the detailed router as the cause in pass-14, and port 6 again holds the worst sinks.

The sign-off run
----------------

``signoff run signoff/nsb.toml -j 8``, by hand on the same build from 18:55, with its own output folder and without ``--record``. By 21:03 it had passed lock, size, design, structure, bench, coverage, equiv, mutants, gatesim, grid, placement, drc, power, lvs, parasitics, corners, crossings and ir, and left two open:

- ``slack``: setup at SS in func misses at one endpoint by 2.0 ps, the ``db_data[2]`` input to ``sq_delete_valid_reg/D`` (pass-14: 54.4 ps at 32). Hold misses at FF at 694 endpoints by up to 29.6 ps (``port_lane[6].u_port.receive_valid_reg`` to ``port_lane[6].u_port.receive_stored[1]_reg/SI``), at TT at 39 by 17.7 ps and at SS at 2 by 19.3 ps (``scan_in[12]`` to ``port_lane[3].sata_tx_row_data[66]_reg/SI``); shift mode alike.
- ``electrical``: slew over 0.32 ns at 106 pins at SS (248 in pass-14), 59 at TT and 67 at FF, worst ``u_host.u_staging.bank_data[3][103]_reg/SE`` at 0.424 ns.

By 21:41 exceptions, constrained, sdc and macros had passed as well, ``rtl`` was open as in pass-14, and ``clocks`` was open on clock slew at TT alone: 4 of 51,767 register clock pins over 60 ps, worst ``host_tx_row_data[452]_reg/CLK`` at 88.6 ps (pass-14: 139 pins, 206.0 ps). ``routing`` had not ended when this record landed.

Tree-6's move of the leaf gates thus took the clock slew class nearly away, took the setup miss and half the slew misses away and made hold worse, through clk_sata's skew. The rows in ``signoff/pending`` give these figures. The threshold-voltage stage on this database (``runs/eco-2.rst``) met setup and left 178 hold misses at FF.
