Full flow through the tree on 290bb5b (pass-4)
==============================================

A clean clone of commit 290bb5b, built from synthesis with ``make grt THREADS=8``. It is the first pass with the SRAM clock buffers, the balance of the clock unit's own registers and the split tree names. The global-route stage was still in its hold repair when the machine was replaced, so its figures are lost and the pass ends at ``4_cts``.

Synthesis, floorplan and placement
----------------------------------

==============================  ================  ================
figure                          pass-3 (dfb5293)  pass-4 (290bb5b)
==============================  ================  ================
synthesized cells               181,967           182,448
synthesized area (um2)          27,471            27,492
flops (DFFHQNx1)                                  51,470
clock gates                     772               773
core outline (um)               388.37 x 244.08   388.37 x 244.08
global placement, cells         n/a               195,579 (54.3%)
placed cells                    194,641           195,691
placed utilization              53.8%             54.3%
placed setup, SS (ps)           clk_core -28.2    clk_core +0.03
                                clk_host +87.8    clk_host +120.0
                                clk_sata +212.4   clk_sata +206.9
==============================  ================  ================

The registered CQE page of 43f9069 brought the placed clk_core slack from -28.2 to +0.03 ps. Global placement had read -266.7 ps on clk_core, so the timing-driven placement closed it.

Clock tree
----------

The tree stage added 6,685 clock buffers. The balance stage's own lines give the mean arrival at SS by root before the balance buffers:

=============  ===========
root           before (ps)
=============  ===========
core_main      546.5
core_always    324.1
host_main      526.0
host_always    108.4
sata_main      538.3
sata_always    474.2
entry          301.4
=============  ===========

The host_always root lacked 438 ps and took 20 buffers. After the balance the roots' means lay between 521.0 and 555.2 ps at SS.

Setup repair took clk_core from -71.3 to -13.3 ps. Hold repair, with both corners loaded, started from 22,588 failing endpoints at -173.2 ps, added 5,855 hold buffers, stopped with RSZ-0064 and left -160.4 ps. The stage's metrics on ``4_cts.odb`` (placement estimates):

==========================  =========
figure                      4_cts
==========================  =========
cells                       237,977
cell area (um2)             37,472
utilization                 59.2%
SLVT share                  4.2%
setup clk_core, SS (ps)     -9.0 (TNS -74.3)
setup clk_host, SS (ps)     +40.1
setup clk_sata, SS (ps)     +121.6
hold clk_core, FF (ps)      -78.8
hold clk_host, FF (ps)      -160.4
hold clk_sata, FF (ps)      -131.8
==========================  =========

Hold diagnosis
--------------

A session with the fast corner alone on ``4_cts.odb`` found 5,554 failing hold endpoints after the repair, with the worst at -79 ps, where the two-corner session of the stage had read -160.4 ps. With both corners loaded, OpenSTA gives a divided clock the slow corner's latency up to its divider at the fast corner too, so the repair chased misses that a one-corner analysis does not have, and ran out of buffers on them. The real misses by launch and capture clock:

==================  ======  ======  =====
pair                SI      D       macro
==================  ======  ======  =====
core to core        442     83      205
host to host        595     53      1,006
sata to sata        1,353   192
sata to host                942
sata to core                178
core to sata                237
core to host                141
host to core                56
host to sata                68
==================  ======  ======  =====

The host macro column is the ``wd_in`` data pins of the SRAMs. The worst core-to-core path launches from a register on the always-on branch, whose clock arrives at 317 ps at FF, and is captured on the main branch at 424 ps. The cause lies at the root. In ``3_place.odb`` the six root gates sat beside the entry buffer, at about (108, 69) to (112, 133) um. The tree builder moved them towards the middle of their trees: in ``4_1_tree.odb`` they stood at core_main (163.1, 73.4), core_always (74.4, 33.2), host_main (207.3, 126.4), host_always (13.2, 121.2), sata_main (196.9, 163.1) and sata_always (199.5, 189.0). The entry net (``clk_core_entry``, BUFx16f at (4.2, 121.2)) then drove each gate over an unbuffered wire of 70 to 200 um, about 100 to 165 ps at FF. The balance chains of BUFx4 were sized at SS only and scale differently, so the balance did not hold at FF.

Fixes
-----

- The root gates are now FIRM, so the tree builder leaves them beside the entry (c8bf8c2). A trial of the tree stage with that change alone kept them at x = 7.2 to 17.2 um, y = 121.1 um. Its balance probe had added 11 buffers to the entry registers (248.3 ps lacking) when the machine was replaced, and its hold count was not read.
- Hold is now repaired in a session with the fast corner alone, followed by a setup session with the slow corner alone (c8bf8c2). Repair on the global routes is off by default, and what hold misses remain after routing go to the ECO on the routed database.

Not reached
-----------

Global routing and its repair on this pass (the stage was in hold repair after more than two hours, at 12,651 endpoints and -181.2 ps with both corners loaded), detailed routing, and the own checks on this netlist. Pass-5 repeats the flow with both fixes.
