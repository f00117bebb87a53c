Held root gates and fast-corner hold repair (pass-6)
====================================================

A clean clone of commit 79e9b9a, built with ``make grt THREADS=8``. It is the first pass in which the root gates are legalised and then held beside the clock entry, and in which hold is repaired in a session with the fast corner alone. The whole run from synthesis to the repaired global route took 62 minutes on this machine.

Synthesis, floorplan and placement repeated pass-4's figures exactly (182,448 synthesized cells, 195,691 placed cells at 54.3%, clk_core +0.03 ps at SS), since nothing ahead of the tree had changed.

Tree and repair
---------------

The tree stage passed its placement check with the gates held. The balance stage's lines repeat pass-5's (root means 428.3 to 454.8 ps at SS before the balance, 449.1 to 455.0 after). The setup repair after the balance left clk_core at -8.5 ps.

The clock report on ``4_2_setup.odb`` (placement estimates, one corner a session)::

  corner  clock     sinks   min_ps  mean_ps  max_ps  skew_ps  latest sink
  slow    clk_core  11711   409.5   451.5    514.3   104.8    u_qptr.u_pointers.u_macro/wclk
  slow    clk_host  16402   394.3   449.9    518.6   124.3    u_host.u_staging.u_bank_7.u_macro/clk
  slow    clk_sata  23372   409.4   449.2    482.4    73.0    port_lane[0].u_command_handoff.destination_cleared_reg/CLK
  fast    clk_core  11711   276.8   303.7    347.8    71.0    u_qptr.u_pointers.u_macro/wclk
  fast    clk_host  16402   266.3   307.6    362.9    96.6    u_host.u_staging.gen_port[6].row_odd_position[2]_reg/CLK
  fast    clk_sata  23372   282.5   308.2    346.7    64.1    port_lane[7].u_port.spare_valid_reg/CLK

Hold repair at the fast corner alone started from 19,578 failing endpoints at -88.7 ps (TNS -318 ns). It inserted 24,624 buffers, stopped with RSZ-0064 and left -70.0 ps (TNS -71 ns). The setup session at the slow corner that follows it ended at -10.8 ps on clk_core.

==========================  ==============  ==============
figure                      pass-4 (4_cts)  pass-6 (4_cts)
==========================  ==============  ==============
cells                       237,977         230,356
cell area (um2)             37,472          36,917
utilization                 59.2%           58.6%
SLVT share                  4.2%            4.4%
setup clk_core, SS (ps)     -9.0            -10.8 (TNS -22.1)
setup clk_host, SS (ps)     +40.1           +74.6
setup clk_sata, SS (ps)     +121.6          +163.3
hold clk_core, FF (ps)      -78.8 (both)    -54.0 (FF alone)
hold clk_host, FF (ps)      -160.4 (both)   -70.0 (FF alone)
hold clk_sata, FF (ps)      -131.8 (both)   -68.2 (FF alone)
hold buffers                5,855           24,624
==========================  ==============  ==============

Pass-4's hold figures come from a session with both corners loaded, so they are not comparable one for one.

Failing hold endpoints after the repair, at FF alone (``report_checks -format end`` on ``4_cts.odb``):

=================  =========  ==========
pin                endpoints  worst (ps)
=================  =========  ==========
register SI        2,697      -68.2
SRAM ``wd_in``     1,169      -70.0
register D         854        -27.8
SRAM ``wdata_in``  49         -54.0
other SRAM pins    12         -49.4
=================  =========  ==========

Two causes were read from the paths. The SRAM clock pins were fed by a buffer of their own from the nearest register leaf, so they arrived about 80 ps after the registers that write them (``u_qptr.u_pointers.u_macro/wclk`` at 347.8 ps at FF, against 262 to 266 ps at the launching registers), and hold at the SRAM inputs needs that and the macro's 50 ps. The shift paths fail on skew within a domain: ``port_lane[7].u_port.spare_valid_reg/SI`` is clocked 93 ps after the chain's previous register, one behind a clock gate with a tree of three levels and one on a leaf. The repair had used only ``BUFx2`` cells of about 12 ps at FF, one at a time.

Global route
------------

Global routing finished with no overflow on any layer (2,543,678 um of wire, 2,224,186 vias; M2 45.5%, M3 43.1%, M4 35.8%). The repair at global route fixed 203 slew violations with 358 buffers and ended at:

===========================  =========
figure (SS)                  5_1_grt
===========================  =========
setup clk_core (ps)          -24.6 (TNS -137.1)
setup clk_host (ps)          +0.5
setup clk_sata (ps)          +191.0
cells                        230,741
utilization                  58.7%
===========================  =========

Hold at FF on ``5_2_repaired.odb`` is unchanged from ``4_cts`` (-70.0 ps), since hold repair after global route is off and left to the ECO.

Follow-up trials
----------------

A second hold repair round on ``4_cts.odb`` with ``-max_passes 50`` added 8,948 buffers and stopped at -46.2 ps on ``port_lane[7].u_port.spare_valid_reg/SI``. A repair from ``4_2_setup.odb`` with the delay cells ``HB2xp67`` to ``HB4xp67`` freed (the flow bars every ``*xp*`` cell) took 18,649 buffers in place of 24,624 and left -36.6 ps (TNS -2.6 ns against -71 ns). The hold stage now frees those cells and repeats the repair up to three rounds. The tree stage now copies leaf clock gates by location and feeds the SRAM clock buffers from the net ahead of the leaf (``runs/tree-3.rst``).

Not reached
-----------

Detailed routing was not started, since this machine cannot hold it (``runs/route-2.rst``).
