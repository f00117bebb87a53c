Trunks and H-trees of our own (tree-5)
======================================

The tree now starts with cells placed by script. Each of the six root gates (ICGx8DC, beside the entry buffer) drives a trunk of two BUFx24 to the centre of the core and from there an H-tree of its own: a BUFx24 at the centre of each half of the core, BUFx16f at each quarter and eighth, and a BUFx16f tap at the centre of each of the sixteen boxes of 97 x 61 um that hold leaf cells. Every tap of every domain is thus the same wire length from the entry. Each leaf cell (gate copy or leaf buffer) hangs on the tap of its box. The builder then runs with ``-clk_nets`` on the tap nets alone and clusters eight leaf cells on a BUFx12 as before, and its root buffer takes the place of the tap. The clock unit's registers get a trunk of their own from the entry net. The balance first brings the taps of each root to the latest tap's mean arrival at SS, then the roots as before. This is trial a7 below.

All trials started from pass-11's ``3_place.odb`` and ran ``flow/cts.tcl`` and ``flow/balance.tcl`` with 4 threads. Each was judged with ``checks/clock_report.tcl`` on its ``4_1_balanced.odb``, one corner a session. Every figure in the tables is a placement estimate, with clock wires on M5 (19 ohm/um), and none comes from a routed database.

Cause
-----

In pass-11 the builder's binary tree took the clock from the west edge to the core's centre in 87 ps, then ran four levels and a cluster stage before the leaf cell. The latest clk_core path at SS in trial a4, whose root gates stood at the centre on one shared trunk, shows where the time goes in a tree of our own (arrival at each input, ps)::

    clock_entry/A                                  6.5
    clock_trunk_1/A                               43.9   BUFx24, 90 um on
    clock_trunk_2/A                               91.1   BUFx24 beside the root gates
    u_core_main_gate_balance37376/A              128.1   one BUFx4 for 13.1 ps of lack
    u_clocks.u_core_main_gate.u_cell/CLK         162.2
    clock_trunk_core_main_0/A                    209.8   first H-tree level, 97 um away
    clock_trunk_core_main_0_0/A                  257.5
    clock_trunk_core_main_0_0_0/A                292.6
    clkbuf_0_clock_tap_core_main_0_0_0_0/A       322.7   root buffer in place of the tap
    clkbuf_2_3_0_clock_tap_core_main_0_0_0_0/A   353.8   one builder level
    clkbuf_leaf_18_clock_tap_core_main_0_0_0_0/A 390.7   cluster buffer
    _300815_/CLK                                 426.1   leaf gate copy, 16 registers
    u_arbiter.tail[38]_reg/CLK                   481.8

Each stage costs 25 to 35 ps at SS, of which 8 to 18 ps is wire, so the 430 um from the entry to the farthest tap take close to 300 ps. The trunk and H-tree themselves are balanced: before the balance, the root buffers of a4's 38 taps on the three main roots put out the clock at 321 to 340 ps. The spread came below the taps. A tap with 2,000 to 3,900 registers got one builder level more than a tap with 150, and its registers arrived 40 to 60 ps later on average (a4)::

    clock balance: u_host_main_gate, 15 taps from 383.3 to 440.9 ps
    clock balance: u_core_main_gate, 11 taps from 377.6 to 430.9 ps
    clock balance: u_sata_main_gate, 12 taps from 386.0 to 442.8 ps

Fix
---

- The taps of each root are brought to the latest tap's mean by BUFx4 ahead of them (``balance_taps`` in ``flow/clock_balance.tcl``). This brought clk_core and clk_host skew within 80 ps at both corners (a4 against a1), at a cost of 10 to 15 ps of insertion.
- A root is left early when it lacks less than about half of one BUFx4 (16 ps). In a4 one buffer for 13.1 ps of lack put the core root 20 ps late, and that set the core's insertion. Trial a7 ran with the old threshold of 10 ps, but none of its main roots lacked more than 7.0 ps, so the flow's threshold gives the same tree.
- Root gates beside the entry, each with its own trunk, came out 5 to 12 ps earlier than the six gates at the centre on one shared trunk (a7 against b1, neither with a balance buffer on a main root). The shared trunk's last buffer drives six ICGx8DC clock pins (35 fF). Separate trunks also stop with their gate, so only the clock unit's trunk and the always-on roots run while idle. They cost 12 more BUFx24 and about 1 mm more clock wire than one shared trunk.
- The next step splits the leaf cells of a crowded box into groups of at most 48, each on a tap of its own at the box centre, so that no tap net needs a builder level between its root buffer and its clusters (c2). Its tree was built, with 155 taps at one or two builder levels against up to four in a7, but it has not been balanced or judged, and it is not in the flow.

Trials
------

=====  ===============================================================
trial  change
=====  ===============================================================
a1     root gates (ICGx8DC) at the centre on one trunk of BUFx24, H-tree
       of four levels, taps BUFx16f, builder buffers BUFx4 to BUFx12
a2     a1 with INVx13 in the trunk (four) and in the H-tree
a3     a1 with five levels (32 boxes) and BUFx16f for the builder
a4     a1 with the taps taken out after the builder, the tap balance, and
       BUFx16f and BUFx24 for the builder
a5     a2 with the tap balance and a4's builder buffers
a6     a4 with BUFx16f as the cluster buffer
b1     a4 with the lack thresholds of 16 and 12 ps
a7     a4 with the root gates beside the entry, each with its own trunk
       (the flow)
c2     a7 with at most 48 leaf cells a tap
=====  ===============================================================

Results after the balance at SS (FF in brackets), ps, on placement estimates. Tree cells are the buffers that the clock report finds on the clock nets (builder, trunk, leaf, SRAM and balance buffers). The worst pair is the largest difference between a crossing's launch and capture register arrivals.

=======  ==========  =============  =============  =============  ============  ============  ============  ============
trial    tree cells  clk_core max   clk_host max   clk_sata max   core skew     host skew     sata skew     worst pair
=======  ==========  =============  =============  =============  ============  ============  ============  ============
pass-11  1,596       483.1 (337.0)  474.4 (323.2)  464.4 (332.1)  72.5 (61.2)   89.9 (70.0)   73.6 (65.4)   65.6 (52.7)
t1       1,592       452.0 (328.6)  460.9 (327.8)  451.6 (335.3)  72.1 (64.3)   89.0 (70.0)   69.8 (66.8)   54.3 (51.6)
a1       1,645       467.4 (325.9)  471.0 (342.6)  465.6 (331.6)  94.6 (63.2)   90.5 (72.9)   86.2 (63.8)   74.3 (45.5)
a2       1,647       455.6 (333.8)  459.8 (350.9)  455.6 (340.5)  97.9 (65.5)   92.8 (74.3)   90.9 (66.6)   73.8 (46.0)
a3       1,789       466.4 (324.8)  458.1 (320.4)  466.1 (324.3)  81.2 (55.1)   96.1 (67.7)   77.3 (50.4)   61.5 (42.3)
a4       1,648       481.8 (335.9)  477.0 (346.6)  469.3 (335.7)  54.3 (43.4)   77.0 (66.1)   69.4 (53.2)   61.6 (38.6)
a5       1,697       483.1 (352.6)  481.5 (363.1)  478.3 (355.0)  66.7 (58.8)   82.4 (66.5)   77.9 (56.8)   60.7 (33.2)
a6       1,645       481.0 (337.0)  477.0 (346.6)  469.3 (335.7)  75.4 (58.5)   76.7 (65.7)   69.4 (53.2)   61.6 (38.6)
b1       1,643       464.0 (324.8)  461.1 (333.9)  471.4 (337.3)  64.5 (46.4)   74.8 (62.8)   69.4 (53.2)   42.6 (32.4)
a7       1,656       451.6 (321.3)  455.8 (334.3)  464.3 (334.4)  51.7 (39.2)   72.8 (62.8)   69.4 (53.2)   38.8 (29.0)
c2       not judged
=======  ==========  =============  =============  =============  ============  ============  ============  ============

Pass-11's row is its tree as built (tree-4's main3), and t1 is tree-4's trial with ICGx8DC root gates and larger builder buffers.

- Inverters in the trunk and the H-tree (a2) took about 10 ps off the roots' means against a1. Their larger input capacitance slows the wire ahead of each one, which takes back most of what their own delay saves. They were not kept, because the taps could then not be taken out without turning the clock over.
- A fifth level (a3) gave no earlier means, since a short level costs as much as it saves below the taps.
- BUFx16f as the cluster buffer (a6) changed nothing but clk_core skew, which grew by 21 ps at SS.

Cells and routing
-----------------

In a7 the tree stage placed 73 cells of our own (24 BUFx24 and 49 BUFx16f, two of them taps that the builder left with a single leaf), and the builder added 695 buffers against 725 in pass-11. The balance added 48 buffers ahead of taps, 9 ahead of the always-on root gates and 7 ahead of the clock unit's trunk. After the tree stage the database had 213,803 cells against pass-11's 213,766. The builder gives the net below each root buffer a non-default rule, which puts 48 nets under it against 23 in pass-11. The trunk and H-tree nets have none. The longest of them are the first H-tree net of each root (up to 2 x 97 um) and the fourteen trunk segments of about 95 um, all of them clock nets, which the flow routes on M4 to M7.

Repair
------

The flow's repair after the tree (``flow/cts_repair.tcl``, ``hold_repair.tcl`` and ``setup_recheck.tcl``) has not been run on a7. A detailed route of the full design took the machine's memory for the rest of the session, so a7's setup and hold slack and its hold buffer count against pass-11 (5,596 hold buffers, clk_core setup -0.3 ps and hold at FF -3.4 ps at ``4_cts``) are not known. The pairs now differ by 38.8 ps at most at SS against 65.6, so fewer hold buffers are expected, but that is not a result.

What failed or went unchecked
-----------------------------

- Insertion still misses 350 ps at SS on clk_core and 420 ps on the divided clocks, by about 100 and 40 ps. With stages of 25 to 35 ps and 430 um to cover, the trunk and H-tree take close to 300 ps before the builder's root buffer, and we see no tree from the mid-west entry that meets the targets on these estimates. The figures on extracted parasitics, with the clock nets on M4 to M7, are not known yet.
- The crossing pairs still differ by more than 20 ps.
- In a5 the first tap balance stopped with an error, because it measured the arrival at an inverting tap's input, which sees the falling edge. It now measures at the tap's output, and a5's figures come from that second balance on the same tree.
- Because of that route, c2 was not balanced or judged, and its twin without the split (c3) was stopped after its tree.
- The flow as committed was not rerun from the commit. It differs from a7's copy only in comments and in the root threshold above, which changes nothing on this placement.
- The new tree has not been globally or detail routed, its idle power was not estimated, and the clock report's own cases (``make check-clock-cases``) were not rerun on it.
