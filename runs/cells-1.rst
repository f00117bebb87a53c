Cells by kind at each stage (cells-1)
=====================================

The router's memory follows the cells and wire of each of its batches (``runs/route-3.rst``), so we counted where the cells come from. ``checks/cell_kinds.tcl`` counts each database's cells by master and names the stage that added each new cell from its instance name; ``checks/hold_classes.tcl`` follows each chain of hold buffers to the pins it feeds. Figures are from pass-10 (commit 98e614a, ``runs/pass-10.rst``), and include the 10,439 tap cells and the 14 macros.

==================  =======  ======  =====  ====  =======  =========  ======  =======  ======  ======  ===========================================
stage               total    flops   gates  ties  buffers  inverters  hold    logic    taps    added   by whom
==================  =======  ======  =====  ====  =======  =========  ======  =======  ======  ======  ===========================================
synthesis           184,761  51,766  773    2     100      18,447     0       113,659  0
floorplan           195,563  51,766  773    365   100      18,447     0       113,659  10,439  10,802  taps, one tie a load
global placement    208,918  51,766  773    365   13,439   18,447     0       113,675  10,439  13,355  placement repair 11,973, port buffers 1,381
detailed placement  209,038  51,766  773    365   13,559   18,447     0       113,675  10,439  121     repair
tree                228,397  51,766  3,983  365   29,204   18,920     0       113,706  10,439  19,359  gate copies 3,210, tree buffers 15,645
balance and setup   228,280  51,766  3,983  365   29,087   18,920     0       113,706  10,439  -117
hold repair         243,797  51,766  3,983  365   29,087   18,920     15,517  113,706  10,439  15,517  hold
setup recheck       243,809  51,766  3,983  365   29,087   18,920     15,505  113,706  10,439  12
global route        244,926  51,766  3,983  365   30,245   18,920     15,488  113,706  10,439  1,117   repair
==================  =======  ======  =====  ====  =======  =========  ======  =======  ======  ======  ===========================================

Synthesis gives flops (28% of the cells, 54% of the standard-cell area) and logic; its own buffering is small (100 buffers, and 18,447 inverters, most of them on the flops' QN outputs, since the scan flop has no Q). Placement repair adds 12,000 buffers on about 7,900 nets, 1,874 of them on ``scan_en``. The tree and hold repair add the most, 35,000 cells between them.

Of the tree's 15,645 buffers, 9,006 are BUFx16f in three-buffer H-trees that the builder put behind the gate copies and leaf gates, and about 2,600 are dummy loads. Commit f509bdb builds the entry and root nets alone (``runs/tree-4.rst``).

Hold buffers by the path they delay, on pass-10's 4_3_hold against 4_2_setup:

================================  ======  =======
class                             chains  buffers
================================  ======  =======
scan input (SI) of the next flop  6,486   6,509
register paths through logic      6,372   6,376
several classes on one chain      1,531   1,532
SRAM inputs                       874     874
register D and SE pins            226     226
================================  ======  =======

The "register paths through logic" chains end on an inverter (4,296 of them on INVx1) or a simple gate ahead of a register, so they are short register-to-register paths such as the port queues' shift registers. They and the scan hops fail hold for the same reason: neighbouring registers on different leaves of the tree, up to 60 to 75 ps apart at FF. Reordering each chain by leaf after the tree (``flow/scan_reorder.tcl``) took the scan hops that change leaf from 41,603 to 9,347 on pass-10's tree, and the first hold round from 15,004 buffers to 9,999.

Pass-11 (commit f509bdb, ``runs/pass-11.rst``) has the same netlist and placement, and the new tree and chain order:

==================  =======  =======  ==================================================
stage               pass-10  pass-11  change
==================  =======  =======  ==================================================
detailed placement  209,038  209,038
tree                228,397  213,766  gate copies 3,210, 1,555 tree and 808 leaf buffers
balance and setup   228,280  213,844
hold repair         243,797  219,440  5,596 hold buffers in place of 15,517
global route        244,926  220,479  1,038 repair buffers
==================  =======  =======  ==================================================

Hold buffers by class in pass-11: scan inputs 395 (6,509 in pass-10), register paths through logic 4,494 (6,376), several classes 60 (1,532), SRAM inputs 491 (874), register D and SE pins 156 (226). Without the taps and macros, pass-11 routes 210,026 cells against pass-10's 234,473.
