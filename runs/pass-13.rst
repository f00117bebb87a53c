Hold on the global routes and the release run (pass-13)
=======================================================

Pass-12 met setup everywhere and missed hold on the routed wires by up to 138.6 ps at FF. This pass repairs hold on the global routes as well, and is the whole ``make signoff`` from a clean checkout that the release needs.

Cause
-----

Pass-12 repaired hold on placement estimates only, in the tree stage. On those estimates its ``5_2_repaired`` database read -20.3, -9.4 and -15.4 ps of hold at FF on clk_core, clk_host and clk_sata, and sign-off then found -138.6 ps at 2,259 endpoints on the routed wires. The clock arrivals moved, not the data paths. Probes on pass-12's ``5_2_repaired.odb`` (placement estimates) and ``6_final.odb`` with its SPEF, both at SS, follow the latest clk_host register:

=====================================================  ==============  ==============
pin                                                    estimate (ps)   extracted (ps)
=====================================================  ==============  ==============
``clkbuf_4_6_0_clk_host/Y``                            340.4           329.7
``clkbuf_leaf_52_clk_host/A`` (far load of the net)    374.2           442.0
``clkbuf_leaf_52_clk_host/Y``                          416.3           498.4
``_301063__copy_5/CLK`` (leaf clock gate)              421.4           551.1
``u_host.u_staging.bank_data[4][85]_reg/CLK``          454.6           609.9
=====================================================  ==============  ==============

The net ``clknet_4_6_0_clk_host`` is one of the builder's lower levels. Its BUFx12 drives twelve cluster buffers spread over about 90 by 40 um. The estimate gave it 34.5 fF of wire and the extraction 60.2 fF, since the routed net is 295.9 um long (112.7 um on M4, 161.4 um on M5, 19.3 um on M6). The slew at its far load grew from 112 ps to 342 ps, and that slew also slowed the next net. Per micron the extracted resistance (about 24 ohm/um with vias on the leaf net below) is close to the M5 figure the estimates use, so the length and the slew make the difference.

A hold session on pass-12's global routes, tried in that pass and dropped, had read -123.3 ps on clk_host and -137.0 ps on clk_sata at FF. The routed figure confirms that reading, so hold is now repaired on the global routes.

Fix
---

The repair needs the routed clock arrivals, but OpenROAD's repair on global-route parasitics routes the block again at every buffer (a stack taken 40 minutes into it ends in ``FastRouteCore::run`` under ``RepairHold::makeHoldDelay``), and it had placed no buffer after 45 minutes on pass-12's database. ``flow/grt_hold.tcl`` therefore:

- opens the route stage's database with the fast corner alone and routes globally again with that stage's settings, since routes restored from a database leave pins uncovered (GRT-0304);
- writes the global-route parasitics as SPEF, switches to placement estimates and reads the SPEF back, so that every net keeps its global-route parasitics and only the nets that the repair changes take estimates;
- repairs hold with the 10 ps margin inside ``global_route -start_incremental`` and ``-end_incremental``, and does it a second time from the new routes;
- reports hold on the final global routes and writes ``5_2_repaired.odb``.

Three versions were run on pass-12's ``5_2_repaired.odb`` (fast corner, ps, worst hold on clk_core, clk_host and clk_sata):

==========================================  ======================  ===========  =============  ======================
version                                     before repair           endpoints    hold buffers   after, on new routes
==========================================  ======================  ===========  =============  ======================
repair on global-route parasitics           -28.7, -104.4, -107.2   5,641        none (45 min)  stopped
clock nets from SPEF, data nets estimated   -62.6, -137.4, -122.1   13,546       9,944          +10.1, +9.7, -10.3
every net from SPEF, one round              -29.1, -105.3, -107.2   5,871        6,752          +10.1, -54.6, +6.4
every net from SPEF, two rounds (flow)      -29.1, -105.3, -107.2   5,871        6,771          +10.1, +10.3, +10.2
==========================================  ======================  ===========  =============  ======================

With the estimates on every data net the short hold paths read faster than routed, so that version buffered half again as many paths. Read back from SPEF, the global routes give the same slack as in the routing session (-29.1 against -28.7 ps on clk_core). The second round found 19 endpoints, which legalisation and the new routes had moved.

Other changes in this pass:

- ``flow/route.tcl`` tells the global route of legalisation's moves before they happen. It had ``detailed_placement`` ahead of ``global_route -start_incremental``, so moved cells kept their old routes.
- ``repair_design`` on the global routes keeps a 20% slew margin, since pass-12 met the 320 ps limit there and missed it at 417 pins once routed.
- The scan reorder keeps each chain's input buffer at its head (7 ``scan_in`` ports met logic unbuffered in pass-12).
- The structure check's constant AXI fields, reserved error-code bits and unread response bits are listed under ``[[allow]]`` with the interface's reasons. On pass-12's netlist the check then passes.
- The final stage reads the routed database directly. The ECO stage stays in the flow (``make ECO=1``), but each of its sessions that changes a cell routes the whole block again, about 70 minutes and 39 GB, so two of them would take ``make signoff`` past one session on this machine.

The run
-------

A clean clone of ``3f5c27c`` ran ``make signoff THREADS=8`` from 16:29 and reached the tree stage. Its hold repair after global routing was the slow version above, so the clone was moved to ``9765da1`` and then ``33835ba`` while ``make`` ran, and ``make`` redid the stages from global routing. The first final netlist could not be read by sign-off (a cell and a net of one name, see below), so the clone was moved to ``eb2e53e`` and ``make`` redid the final stage and what follows it. Every stage's inputs are those of ``eb2e53e``, and the stages before global routing ran from the clean checkout of ``3f5c27c``, whose inputs to them are the same. Figures below are at FF for hold and SS for setup, in ps, on placement estimates up to ``4_cts`` and on global routes after it.

==========================  =========  ========================  ========================  ==========
stage                       cells      setup core, host, sata    hold core, host, sata     added
==========================  =========  ========================  ========================  ==========
``3_place``                 198,579    0.0, 167.8, 210.9
``4_2_setup``               203,334    0.0, 1.4, 144.6           -37.8, -49.2, -46.6
``4_3_hold``                212,564                              9.8, 8.9, 8.9             9,230 hold
``4_4_setup``               212,574    -0.2, 26.7, 163.9
``4_cts``                   212,609    -92.5, 26.7, 163.9        10.0, 10.0, 10.0          35 hold
``5_1_grt`` (repaired)      214,060    -3.9, 27.6, 168.8
``5_2_repaired`` before     214,060                              -31.4, -43.9, -57.6
``5_2_repaired``            215,160                              4.2, -18.5, -23.3         1,100 hold
==========================  =========  ========================  ========================  ==========

- Tree-5's trunk ran through repair and routing for the first time. On the global routes hold before repair was -57.6 ps at worst, against -107.2 ps on pass-12's tree, and 1,006 endpoints failed against 5,641.
- The tree stage's hold sessions took 9,265 buffers against pass-12's 5,898. The margin is now 10 ps, where it was 0.01 ps.
- The last hold session of the tree stage put three buffers (110 ps at SS for the HB4) after ``u_qptr.u_pointers.write_address[0]_reg``, on the way to the enable of the leaf clock gate ``_301208__copy_2``, and setup at SS fell to -92.5 ps. Repair on the global routes brought it to -3.9 ps, and the hold repair after it runs at FF alone and does not see it.
- The second round of hold repair on the global routes found nothing to repair once the SPEF was read back, although the new global routes read -23.3 ps. On pass-12's database the same round found 19 endpoints. The cause was not found.

Detailed route
--------------

The router ran alone under jemalloc with ``flow/sized_free.c``, 14 threads, from 18:29 to 19:55. It wrote its database after six iterations (49,433, 10,208, 9,235, then 6 and 0 violations) with a peak of 38.96 GB and no swap. Wire on M5 to M7 was 234,624, 298,766 and 42,990 um, with 2,509,529 vias.

Final netlist
-------------

Sign-off's Yosys stopped on the first final netlist: ``clock_tap_core_always_0_0_1_1`` was both a cell and a wire. ``flow/clock_trunk.tcl`` names each trunk buffer's output net after the buffer, which the database allows and a Verilog netlist does not. 73 names clashed, and rtl, structure, crossings and equiv could not run. The final stage now renames such nets (``_net`` appended) before it writes anything. The run was stopped, and the final stage and everything after it ran again.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/nsb.toml --record`` beside the own checks, the clock report and the views, from 20:23. The run read the pending list of ``eb2e53e``, whose rows still gave pass-12's figures. It ended ``SIGNOFF FAIL: 24 checks passed, slack failed, and rtl, clocks and electrical were open``.

Passed: lock, size, design, structure, bench, coverage, equiv, grid, mutants, placement, gatesim, power, crossings, drc, lvs, parasitics, corners, exceptions, constrained, sdc, macros, ir (2.22% at worst), routing (5 of 5) and goals. ``runs/signoff.csv`` holds its figures (setup -70.3 ps, hold -22.6 ps, 2.03 m of wire).

- Hold: the worst path at FF runs from ``port_lane[1].u_port.data_word[30]_reg`` to ``u_gearbox_receive.u_rows.shifted[254]_reg`` (-22.6 ps), and 482 endpoints miss at FF, 10 at TT and one at SS. At SS the one is the ``scan_in[1]`` input to ``u_arbiter.last[24]_reg/SI`` (-16.1 ps), since the chain's first flop now hangs behind its input buffer on a late leaf. The global routes read -23.3 ps before the detailed route, so most of what remains was already there when the router started.
- Setup: 23 endpoints miss at SS in func, by 70.3 ps at worst, all on the way from ``u_qptr.u_pointers.write_address[0]_reg`` to leaf clock gate enables (``_301208__copy_2/ENA``). The register's output passes three hold buffers (an HB4 of 110.7 ps at SS among them) before the path splits. The tree stage's last hold session put them there for a short path beside it. Setup repair on the global routes brought that path from -92.5 to -3.9 ps, and the detailed route lost the rest. The hold repair after global routing runs at FF alone and sees no setup at SS.
- Slew: 424 pins at SS exceed 0.32 ns, worst ``_236142_/C1`` at 0.561 ns. Among the worst are delay cells' outputs (``hold45526/Y`` at 0.469 ns), which the repair after global routing could not see, since the hold repair comes after it.
- The clock report (``make check-clock``) on the final SPEF:

  =========  ==============  ==============  ==============  ==============
  clock      insertion SS    skew SS         insertion FF    skew FF
  =========  ==============  ==============  ==============  ==============
  clk_core   495.4 (462.7)   80.1 (98.6)     351.6 (318.5)   59.4
  clk_host   517.7 (609.9)   107.5 (240.6)   385.4 (457.3)   93.0
  clk_sata   521.0 (565.2)   100.6 (206.4)   395.7 (439.0)   96.8
  =========  ==============  ==============  ==============  ==============

  Pass-12's figures are in brackets. Crossing registers are up to 60.8 ps apart at SS (``clk_sata`` to ``clk_core``) and 72.5 ps at FF (``clk_sata`` to ``clk_host``). Excerpts: ``runs/pass13_clock_skew.txt`` and ``runs/pass13_clock_crossing.txt``.
- Own checks: scan shift through all 16 chains (51,767 flops), four-state reset, utilization (52.96% at floorplan, 57.42% final), SLVT share (2.73% of cells, 4.33% of area) and idle power pass. Idle power is 1.949 mW of standard cells against 25.330 mW in the workload, 7.69%. With the configuration RAM's 2.548 mW it is 17.75% (typical-only SRAM views, so an estimate).
- Views: the abstract passes 20 of 20 items, the SS model 17 of 17 and the FF model 17 of 17.
