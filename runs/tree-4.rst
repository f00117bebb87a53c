Tree trials on pass-10's placement (tree-4)
===========================================

Pass-10's tree stage added 18,786 cells to 209,038: 3,210 gate copies, 9,006 BUFx16f in three-buffer H-trees behind the gate copies and the original leaf gates (one such tree behind 3,772 of the 3,983 gates), about 2,600 dummy loads (``clkload*``), 1,467 leaf buffers and the rest of the H-trees. The builder treats every clock net as a tree of its own, so it built one behind each gate copy although a copy clocks at most 20 registers within 30 um. These trials rebuilt the tree on pass-10's ``3_place.odb`` (4 threads) and judged each with ``checks/clock_report.tcl`` after the domain balance, one corner a session, on placement estimates.

=====  ==================================================================
trial  change
=====  ==================================================================
base   pass-10 as built (``4_2_setup.odb``, balance and setup repair)
v2     ``-clk_nets`` with the six root nets only, so gates and their copies
       are sinks and nothing is built below them; a BUFx4f leaf buffer for
       each group of at most 20 ungated registers within 30 um;
       ``-dont_use_dummy_load``; clusters of 8 leaf cells within 30 um on
       BUFx12
v3     v2 without the leaf buffers for ungated registers
main1  v2 with the entry registers on leaf buffers and the SRAM clock
       buffers fed from the cluster net nearest the pin
main3  main1 with the entry net built too, and the entry buffer held
=====  ==================================================================

Results at SS (FF in brackets), ps:

=====  ===========  =============  =============  =============  =============  =============
trial  tree cells   clk_core max   clk_core skew  clk_host skew  clk_sata skew  worst pair
=====  ===========  =============  =============  =============  =============  =============
base   15,982       521.6 (359.3)  74.1 (56.1)    78.7 (62.4)    84.9 (75.6)    61.9
v2     1,554 + 769  517.7 (397.5)  258.9 (231.2)  92.2 (71.7)    77.3 (75.4)    133.2
v3     2,643        539.9 (411.7)  258.9 (231.2)  82.9 (64.7)    89.3 (68.9)    124.0
main1  1,594 + 808  506.4 (367.9)  202.4 (171.3)  89.9 (70.0)    77.2 (75.3)    105.7
main3  1,596 + 808  483.1 (337.0)  72.5 (61.2)    89.9 (70.0)    73.6 (65.4)    65.6
=====  ===========  =============  =============  =============  =============  =============

Tree cells are the builder's buffers, plus the leaf buffers where there are any. The worst pair is the largest difference between a crossing's launch and capture registers, against about 20.

- Building the root nets alone takes 14,000 cells out of the tree, and with them the dummy loads, at no cost in skew once every register sits one leaf cell below the tree.
- In v2 and main1 the clock unit's registers on the entry net spread from 87 to 289 ps at SS before the balance, because that net had no tree, and stayed about 100 ps early after it. The balance had also read them 110 ps late in a session with both corners loaded, so it now runs in a slow-only session (``flow/balance.tcl``) and measures the entry registers themselves.
- With the entry net built (main2), the builder moved the entry buffer 60 ps of wire away from the port. Held in place (main3), every domain's skew is within 80 ps at FF and all but clk_host's (89.9 ps) at SS.
- Insertion is unchanged in kind. A clk_core path at SS in main3 runs 18 ps entry, 42 ps balance, 32 ps root gate, 87 ps from the west edge to the tree's top, four levels of 29 to 33 ps, 75 ps into the cluster buffer (a level-four net of 42 fF) and 32 ps through the leaf gate. The builder's binary H-tree is deeper than the die needs, and 350 ps at SS needs a trunk of our own.

The flow takes main3 (commit f509bdb). Reordering the scan chains by leaf was tried on pass-10's own tree: the first hold round fell from 15,004 buffers at 16,060 endpoints to 9,999 at 9,459.

A later trial (t1) on the same placement took main3 with ICGx8DC root gates and BUFx16f and BUFx24 added to the builder's buffers. Insertion at SS fell to 452.0, 460.9 and 451.6 ps (328.6, 327.8 and 335.3 at FF), skew stayed within 72.1, 89.0 and 69.8 ps at SS, and the worst pair fell to 54.3 ps. It has not been through repair and is not in the flow.
