Leaf clock gates beside their registers (tree-6)
================================================

Pass-13 missed sign-off's clock slew at TT (at most 60 ps at register clock pins) at 135 of 51,767 pins, up to 100.74 ps. This trial finds one cause before the route, on the tree stage's own database, and fixes it in ``flow/clock_gate_split.tcl``; a second cause remains (below).

Both figures below come from the same placed database, ``3_place.odb`` of pass-14 (commit ``b22a9c4``), with ``flow/cts.tcl`` and the tree stage's repair sessions run with 4 threads, and are measured with the typical corner alone on placement estimates (clock wires on M5). None comes from a routed database.

Cause
-----

The latest slew at TT was at ``port_lane[4].sata_completion_data[5]_reg/CLK``, 108.4 ps on the tree stage's estimates. Its capture clock path (TT, ps)::

    fanout  cap (fF)  slew  delay   time   pin
       7      15.5    13.3   18.9  4710.9  clkbuf_4_14__f_clock_tap_sata_main_0_1_1_1/Y (BUFx16f)
      10      20.4    33.1   28.0  4738.9  _301325_/GCLK (ICGx4)
                     100.1   28.3  4767.2  port_lane[4].sata_completion_data[5]_reg/CLK

The leaf gate ``_301325_`` stood at (184.3, 220.1) um and its ten registers at about (181, 133) um, 87 um below it. ``split_clock_gates`` places each copy of a gate at the centre of its group, but a gate whose registers needed no split (at most 20 within 30 um) was left where global placement had put it: 182 of the 767 leaf gates. Measured from each leaf gate to the centre of its registers:

====================================  =============  =======
leaf gates (3,796 with the copies)    before (flow)  moved
====================================  =============  =======
more than 10 um from their registers  73             7
more than 30 um                       11             0
farthest                              89.5 um        11.6 um
====================================  =============  =======

The seven left beyond 10 um stand where legalisation put them after the move (measured on ``4_1_tree``).

Fix
---

``split_clock_gates`` moves every leaf gate to the centre of its group, split or not. Nothing else changed.

=============================================  ============================  =================
after the tree stage's repair (``4_cts``), TT  before (flow of ``b22a9c4``)  gates moved
=============================================  ============================  =================
register clock pins over 60 ps of slew         161                           0
worst slew at a register clock pin             108.4 ps                      38.0 ps
clk_core latency, earliest to latest           278.7 to 366.4 ps             276.4 to 361.4 ps
cells                                          212,609                       212,497
=============================================  ============================  =================

Latency and skew hardly move, since the far gates were few; the slew class goes. At SS the tree stage's last report read setup at -114.3 ps on clk_core against -92.5 ps, from the repair sessions' different choices; the route stage repairs setup again on the global routes.

On the global routes
--------------------

The same trial then ran the route stage's repair and the three steps of the repair on the global routes (``flow/grt_hold.tcl`` of ``92a8a2b``) with 4 threads, and was measured at TT on the global routes, as was pass-14's own ``5_2_repaired.odb``:

=============================================  =============================  =================
``5_2_repaired``, TT, global-route parasitics  pass-14 (flow of ``92a8a2b``)  gates moved
=============================================  =============================  =================
register clock pins over 60 ps of slew         153                            7
worst slew at a register clock pin             92.9 ps                        89.0 ps
clk_core latency, earliest to latest (rise)    271.3 to 393.2 ps              274.3 to 375.5 ps
clk_core skew (rise, OpenSTA's report)         121.9 ps                       101.2 ps
setup at SS, worst (clk_core)                  +3.7 ps                        +6.1 ps
hold buffers                                   12,667                         12,840
cells                                          217,765                        218,017
=============================================  =============================  =================

A second cause remains. Pass-13's worst routed pin at TT (``port_lane[6].u_port.u_gearbox_transmit.head[104]_reg/CLK``, 100.7 ps) hangs on a gate copy 5.7 um from the centre of its four registers, and pass-14's latest sinks at SS (``port_lane[6].u_port.u_gearbox_transmit.head[0]_reg``, ``port_lane[6].u_tx_row_handoff.launch_data[114]_reg``) on copies 0.1 um from theirs. Their lateness and slew come from the builder's long lower nets above the gates (``runs/pass-13.rst``), which the move does not reach. The seven pins left over 60 ps on the global routes are of that kind.

Not yet done
------------

The change to ``flow/clock_gate_split.tcl`` entered the flow after pass-14's run, which used the flow of ``92a8a2b``. No full pass has run with it; the figures above are placement and global-route estimates, and the routed figures come from the next pass.
