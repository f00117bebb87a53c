Threshold-voltage ECO on the routed database (eco-2)
====================================================

Pass-14 ended with setup at -54.4 ps at SS (32 endpoints) and hold at -27.4 ps at FF (291 endpoints), -9.9 ps at TT (25) and -12.0 ps at SS (1), all found after the detailed route. The ECO stage that adds cells (``flow/eco.tcl``) must then route the whole block again, 70 to 90 minutes and 39 GB a session (``runs/eco-1.rst``), which a whole ``make signoff`` cannot afford. This record adds an ECO stage that changes no placement and no wire, and measures it on pass-14's routed databases.

The kit's flavours
------------------

The kit's three cell LEFs (L, R and SL, 212 cells each) were compared cell by cell with the flavour suffix taken out of the names. In every cell the only difference is the name of the two implant layers (``LVTN``/``LVTP``, ``RVTN``/``RVTP``, ``SLVTN``/``SLVTP``); outline, pins, pin shapes and obstructions are identical. A routed cell can therefore take its twin of another flavour with no new placement and no new route, and the GDS follows the master's name. The design already mixes the flavours (RVT delay cells, SLVT clock cells beside LVT logic), and ``drc`` passed on it in pass-14.

The stage
---------

``flow/vt_eco.tcl`` runs between the route and the final stage (``make vt``, ``5_4_vt.odb``; the script landed in ``f42aa6c`` while pass-15's ``make`` still ran, and the Makefile has run it since the commit after), in sessions with one corner each, on parasitics extracted from the routed wires once by the first session and read back by the others:

======  ======  ================================================================================================================================================================
step    corner  what it does
======  ======  ================================================================================================================================================================
setup   SS      every cell on a path under 10 ps of setup slack takes its next faster twin (R to L, L to SL), in rounds until none is left or nothing changes
hold    FF      lists every cell on a path under 5 ps of hold slack with its next slower twin (SL to L, L to R)
guard   SS      adds the cells on SS's own hold misses, swaps the listed cells, and puts back every listed cell on a path that then has less than 5 ps of setup slack, in rounds
hold    TT      as at FF
guard   SS      as before
report  FF      hold figures of the result
======  ======  ================================================================================================================================================================

Cells are the data-path cells from the launching register on. Clock cells (any cell that drives a clock net), clock gates, macros, taps, fill and tie cells are never swapped. Every session cuts setup to the ``scan_out`` ports, which sign-off holds constant in func (as the slow step on the global routes does). The stage uses the flow's constraints, the functional SDC with ``scan_en`` and ``scan_mode`` free.

A first version looked cells up in the database by the timer's names and missed every register with brackets in its name, since the database keeps them escaped; it now takes the database instance from the timer's object. A second version named the path's pins by ``[$path_end path] pins``, which returned ``NULL`` in a second session; it now reads the path points as properties.

Trial on pass-14's routed database
----------------------------------

The stage ran, by hand with the stage's settings and 4 threads, on pass-14's ``5_route.odb`` (inputs of ``92a8a2b``), with the code of this record except that the ``scan_out`` cut was still in the SS sessions only. Slack in ps, endpoints under 0 in brackets:

=================  ==========  ===========  ==========  ========  ========================
after step         setup SS    hold FF      hold TT     hold SS   cells L / R / SL
=================  ==========  ===========  ==========  ========  ========================
routed (before)    -54.4 (35)  -27.4 (294)  not read    -7.6 (1)  206,809 / 15,525 / 5,870
setup, SS          +3.5 (0)    not read     not read    -7.6 (1)  206,730 / 15,522 / 5,952
guard after FF     +3.5 (0)    -19.2 (61)   +2.6 (0)    +5.9 (0)  206,089 / 16,164 / 5,951
guard after TT     +3.5 (0)    -19.2 (61)   +2.6 (0)    +5.9 (0)  unchanged
=================  ==========  ===========  ==========  ========  ========================

Each figure comes from the next session that loaded the corner: hold at FF after the first guard from the last report, hold at TT from the TT list session, which found nothing under its 5 ps margin.

The setup step swapped 85 cells to faster twins; the FF list held 643 cells, and the SS guard listed one more, on the ``scan_in[1]`` path. No swap was put back for setup. The session's setup at SS before the stage, -54.4 ps at 35 endpoints from ``fetch_config_queue[2]_reg``, is sign-off's figure for the same database (-54.4 ps, 32 endpoints).

What is left at FF
------------------

The 61 endpoints left at FF are crossings whose data cells are all RVT already: the launching register, a ``HB4xp67_ASAP7_75t_R`` delay cell and an inverter. On the worst, ``port_lane[4].u_rx_row_handoff.launch_data[3]_reg`` (clk_sata) to ``host_rx_row_data[515]_reg`` (clk_host), the capture clock arrives 89.7 ps after the launch clock at FF. The same path on pass-14's global routes (``5_2_repaired.odb``, global-route parasitics read back as the flow does) met hold by 30.6 ps, with the capture clock at 300.0 ps; routed, it arrives at 363.0 ps, while the launch clock moved only from 265.2 to 273.3 ps. Along the capture branch the trunk stages are 3 to 12 ps slower each, and the leaf buffer ``clock_leaf_312`` and the wire to it 33.3 to 63.9 ps.

The extracted clock nets, against their global-route estimates (total capacitance of each net in the SPEF, pass-14):

================================================  ===========  ======
clock net                                         global (fF)  routed
================================================  ===========  ======
``clknet_3_0__leaf_clock_tap_sata_main_1_1_1_1``  11.0         27.5
``clock_trunk_host_main_1_1_net``                 17.7         33.7
``clock_trunk_sata_main_trunk_2_net``             34.6         49.0
``_301063__copy_5_gclk``                          14.3         28.4
``clknet_3_4__leaf_clock_tap_host_main_0_1_0_1``  9.3          21.3
``clknet_4_1__leaf_clock_tap_host_main_1_1_0_1``  12.3         22.7
all 4,704 clock nets                              22,766       20,358
================================================  ===========  ======

Over all clock nets the routed wire is 11% lighter than the estimate (median ratio 0.88), but a few dozen nets take 5 to 16 fF more, and the branches behind them arrive 30 to 60 ps late at FF.

The routed lengths in pass-14's final DEF, against the half-perimeter of each clock net's cell locations, show where that comes from. Of 4,682 clock nets (116,497 um routed over 82,486 um of half-perimeter), 28 run more than 50 um beyond their half-perimeter, 32 more than twice it:

================================================  ====  ===================  ===========
clock net                                         pins  half-perimeter (um)  routed (um)
================================================  ====  ===================  ===========
``clknet_2_3__leaf_clock_tap_unit``               8     114.4                292.4
``_301063__copy_5_gclk``                          9     28.3                 149.5
``clknet_3_0__leaf_clock_tap_sata_main_1_1_1_1``  8     51.6                 148.7
``clock_trunk_host_main_1_1_net``                 3     98.0                 189.1
``clknet_4_0__leaf_clock_tap_sata_main_1_1_0_1``  13    48.4                 139.2
``clknet_4_1__leaf_clock_tap_host_main_1_1_0_1``  7     34.8                 122.4
``clock_trunk_sata_main_1_1_net``                 3     98.4                 184.2
``clock_trunk_core_main_0_1_net``                 3     96.8                 173.6
================================================  ====  ===================  ===========

A trunk net of three pins in a row needs no more wire than its half-perimeter, and its global route was about that long (17.7 fF); routed, each of the three trunk nets above took about 80 to 90 um more. The net behind the worst hold miss, ``clknet_4_1__leaf_clock_tap_host_main_1_1_0_1``, routed 122.4 um for a half-perimeter of 34.8 um, 88.6 um of it on M5. The flow's route schedule follows the guides only in its first three iterations and rips up near markers without them afterwards (``flow/route_steps.tcl``), so a clock net that is ripped up later can leave its guide; that is the likely way in, not yet shown net by net. These detours are the cause of the hold misses that the repair on the global routes cannot see. The next step is to keep clock nets on their guides in the detailed route, or to repair the crossings with the routed clock arrivals, which costs a route.

Trial on pass-15's routed database
----------------------------------

The same stage, with this record's code, ran on pass-15's ``6_final.odb`` (commit ``852fc43``, ``runs/pass-15.rst``) in place of its ``5_route.odb``; fill, taps and decaps are never swapped, so the two give the same swaps. Slack in ps, endpoints under 0 in brackets:

===================  ==========  ===========  =========  =========  ===========================
after step           setup SS    hold FF      hold TT    hold SS    swaps
===================  ==========  ===========  =========  =========  ===========================
routed (before)      -8.7 (5)    -29.6 (695)  not read   -13.9 (2)  none
setup, SS            +12.8 (0)   not read     not read   -13.9 (2)  17 cells to faster twins
guard after FF       +12.8 (0)   -22.6 (178)  -5.4 (1)   +2.2 (0)   1,245 cells to slower twins
guard after TT       +12.8 (0)   -22.6 (178)  -5.4 (1)   +2.2 (0)   none
===================  ==========  ===========  =========  =========  ===========================

The FF list held 1,254 cells and the SS guard two more; the guard put 11 of them back for setup, in its first round. The one endpoint left at TT has no cell left to swap on its path. By clock, hold at FF after the stage is -14.1 ps on clk_core (``u_clocks.sata_status_core[36]_reg`` to ``port_lane[3].u_command_handoff.launch_data[65]_reg``), -1.1 ps on clk_host and -22.6 ps on clk_sata (``port_lane[6].u_port.receive_valid_reg`` to ``port_lane[6].u_port.receive_stored[1]_reg``, inside the clock), with the clk_host to clk_sata crossings of ports 6 and 1 next at -21.2 and -20.7 ps. Pass-15's routed database starts with more hold misses at FF than pass-14's (695 endpoints against 294 in the same session), and the stage leaves 178 against 61.

Sign-off's reading of the trial
-------------------------------

The trial's database (pass-15 after the stage) was judged by ``signoff run signoff/nsb.toml --only slack,electrical -j 4`` from 18:52, in a checkout of ``852fc43`` whose ``build/`` held that database with pass-15's netlist and GDS. It ended ``SIGNOFF FAIL`` (a partial run, so no sign-off) with 31 of 37 slack items and 7 of 13 electrical items passed:

- Setup passes in both modes at every corner: +19.1 ps at SS, +180.0 ps at TT, +262.6 ps at FF in func. The run failed only because the pending row for setup at SS now covers nothing (``remove the row``).
- Hold at FF misses at 178 endpoints in func (177 in shift) by up to 22.6 ps (``port_lane[6].u_port.receive_valid_reg`` to ``port_lane[6].u_port.receive_stored[1]_reg/SI``), the stage's own figure to the last digit.
- Hold at TT misses at 2 endpoints in func by up to 9.7 ps and at SS at one by 3.7 ps, both on ``scan_in[12]`` to ``port_lane[3].sata_tx_row_data[66]_reg/SI``: the input's buffer (``input36129``, BUFx2, already RVT) drives 23.3 fF to a far register. The stage's own sessions read hold at SS +2.2 ps and named this endpoint at TT without a cell left to swap.
- Slew over 0.32 ns at 105 pins at SS, 57 at TT and 67 at FF, worst ``u_host.u_staging.bank_data[3][103]_reg/SE`` (0.424 ns at SS); the stage changes no driver's strength, so these are pass-15's own.

Defect found in pass-16
-----------------------

The stage's first session wrote its database after ``extract_parasitics``, which rewrites the wires in memory and drops the router's patches, so every database of the stage, including those of the trials above, lacks them. Pass-16's sign-off failed ``drc`` on it (``runs/pass-16.rst``). The trials' timing was read on parasitics extracted before the write, but their ``signoff run --only slack,electrical`` ran on a database without the patches. The stage now extracts in a session of its own (``66e9464``).
