First full pass (pass-1)
========================

The first run of the whole flow from a clean clone, on the RTL of commit 038af37 (the reset fixes), at 8 threads and 12 for routing. The clone was made at 038af37 and built through placement. The tree and routing stages were written and committed while it ran, and each later stage ran after ``git pull`` in the same clone. Each stage's stamp holds the hash of its inputs, and no earlier stage was rebuilt, so the databases are the ones that ``make`` gives from the commit named under each stage.

Synthesis and placement
-----------------------

Synthesis gave 170,099 cells (25,300 um2) at ``NUM_QUEUES`` 32. Placement repaired setup at the slow corner with the fast corner loaded. Clocks are ideal until the tree.

============================  ================  ================
figure (SS setup, FF hold)    global placement  placed
============================  ================  ================
clk_core WNS / TNS (ps)       -278 / -21,261    -6.4 / -64
clk_host WNS (ps)             -21               +69
clk_sata WNS (ps)             -29               +190
hold WNS, fast (ps)           -14               -14
cells                         182,043           182,094
utilization                   54.3%             54.3%
============================  ================  ================

The placed clk_core slack of -6.4 ps is within the 5% of the period (-56 ps) that the trial netlist aimed at.

Clock tree
----------

The tree stage (``flow/cts.tcl``, commit caf9c33) puts an SLVT entry buffer (BUFx16f) beside the clk_core port and the four root gates beside it, builds every domain as a clock of its own (``flow/cts_clocks.sdc``), and hangs the 15 SRAM clock pins on the nearest register leaf of their domain after the tree is built. The balance stage (``flow/cts_repair.tcl`` and ``flow/clock_balance.tcl``, commit 1316c41) then reads the functional SDC and brings each root gate's registers to the mean arrival of the registers under the entry buffer with BUFx4 cells ahead of that gate.

The first balance worked per clock and left the always-on gates' small trees far ahead of the main trees of the same clock. Its hold repair found 20,951 endpoints failing at the fast corner, to -259 ps::

  [INFO RSZ-0046] Found 20951 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -258.795 | -1171645.250 | u_host.u_staging.tx_parity_two[2]_reg/SI

The worst path ran from a register of the sata always-on tree, clocked at 271 ps, to one of the sata main tree at 409 ps (fast corner). The run was stopped and the balance rewritten per root gate:

=======================  ===========  ==========  ===========
root (SS mean, ps)       before       buffers     after
=======================  ===========  ==========  ===========
entry (clk_core)         579.4        none        573.4
host main gate           534.1        1           553.7
host always-on gate      103.7        22          591.9
sata main gate           488.9        3           551.8
sata always-on gate      442.6        5           549.0
=======================  ===========  ==========  ===========

Hold repair still found 20,512 failing endpoints (-213 ps), inserted 3,130 hold buffers and stopped with ``RSZ-0064 Unable to repair all hold checks within margin``. Of the misses on the tree before repair, 9,171 were scan shift paths (QN to SI), 10,394 functional D pins (3,886 of them at crossings) and 1,811 other pins, mostly SRAM inputs.

==============================  ===============
figure after the tree (4_cts)   value
==============================  ===============
clk_core setup WNS / TNS (ps)   -31.6 / -397
clk_host setup WNS (ps)         -11.7
clk_sata setup WNS (ps)         +6.9
hold WNS, fast (ps)             -133, -182, -157 (core, host, sata)
cells                           222,532
utilization                     58.9%
SLVT share                      3.2%
==============================  ===============

The clock report on 4_cts (slow corner, placement estimates, ``checks/clock_report.tcl``):

=========  ========  ========  ========  ========
clock      min (ps)  mean      max       skew
=========  ========  ========  ========  ========
clk_core   542       573       663       121
clk_host   504       554       732       228
clk_sata   517       552       591       74
=========  ========  ========  ========  ========

Insertion misses its targets of 350 and 420 ps by about 60%, and skew is within 80 ps only in clk_sata. The latest sinks are SRAM clock pins: the leaf that a macro takes is up to 66 um from its clock pin, and that wire with the pin's load adds about 95 ps at the fast corner, which also makes the SRAM inputs the worst hold endpoints (-133 ps at ``u_translator.u_tag_context_0.u_macro/wd_in``). The core tree carries a chain of twelve delay buffers that the builder adds to match its register leaves to the gated branches. Pair balance at the crossings is 40 to 124 ps against about 20.

A trial of the tree stage alone (ctsexp, on pass-1's placed database) chose each SRAM's leaf by the clock pin's position rather than the macro's origin and put a BUFx12 beside the pin. The leaves moved from 59 to 66 um away to 7 to 19 um, and the latest SRAM arrivals at SS, before balancing, fell as below. The change is in ``flow/cts.tcl`` from the commit after this record, and pass-1's databases do not have it.

=========  =======================  =======================
clock      pass-1 tree, max (ps)    ctsexp tree, max (ps)
=========  =======================  =======================
clk_core   669 (tag context SRAM)   662 (a register)
clk_host   712 (staging bank 1)     625 (staging bank 7)
=========  =======================  =======================

Next
----

- Run the tree with the SRAM clock buffers, and repair hold at the SRAM inputs again.
- Build the gated branches so that the builder needs no delay chain on the register tree, which would take about 150 ps from every insertion.
- Balance the crossing registers' leaves to their partners' before hold repair.

Global route
------------

The route stage (``flow/route.tcl``) first ran with M2, M3 and M4 to M7 derated by 0.5, 0.3 and 0.2. Global routing needed all 30 congestion rounds, about an hour, and stopped with four overflows near the staging banks at 31.8% usage::

  Total         11199350       3562213           31.81%             2 /  0 /  4
  [WARNING GRT-0704] Try reduce the layer adjustment from 20% to 12%
  [ERROR GRT-0116] Global routing finished with congestion.

With M4 to M7 at 0.12 (commit 36e4122) it ended after 12 rounds with no overflow at 29.1% usage::

  Total         11736010       3412994           29.08%             0 /  0 /  0

Repair on the global routes then fixed 251 slew violations with 448 buffers and brought clk_core setup from -68.8 to -63.5 ps (41 endpoints left). The worst path is the completion poster's ``entry_word`` update through a chain of about 30 OR gates from ``slot``, which no repair step can shorten. Hold repair started from 13,984 failing endpoints at the fast corner, to -312 ps at ``host_phase_data[89]_reg/D``. The stop came during that repair, so detailed routing was not reached.

=====================================  =================
figure after global route              value
=====================================  =================
overflow                               0
usage                                  29.1%
clk_core setup WNS / TNS after repair  -63.5 / -4,569 ps
hold endpoints failing before repair   13,984 (-312 ps)
=====================================  =================

Detailed route
--------------

The route stage was run again on pass-1's ``4_cts.odb`` with the flow of commit c50b29c and ``ROUTE_HOLD_REPAIR=0`` (``make route ROUTE_HOLD_REPAIR=0 -o build/nsb/4_cts.odb``, so that the newer tree script did not rebuild the tree). Hold repair on the global routes was left out on purpose: with the fast corner alone loaded, 11,149 endpoints failed to -281 ps, and the worst ones came from the tree (``runs/tree-2.rst``), so buffers there would only have crowded the routing. Global routing again ended with no overflow (19 minutes, 12 rounds), and repair gave the same figures as above. The repaired database was saved as ``5_2_repaired.odb``.

==================================  =====================
figure, 5_2_repaired.odb            value
==================================  =====================
cells / cell area                   222,999 / 34,430 um2
utilization                         59.0%
SLVT share                          3.3%
setup WNS, SS (ps)                  clk_core -63.5, clk_host +2.5, clk_sata +74.7
hold WNS, FF, both corners loaded   clk_core -109, clk_host -312, clk_sata -166
==================================  =====================

Its slew report shows the clock gates' SE pins and the ``scan_out`` gates at up to 13.4 ns against 320 ps. They are all on ``scan_mode``'s net, which repair had skipped because the functional SDC holds it constant. Commit dfb5293 leaves ``scan_mode`` free in the flow's constraints, as ``scan_en`` already was.

``detailed_route`` then stopped at once::

  [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

Commit 4ff05f9 split routing into a global-route stage that ends with ``5_2_repaired.odb`` and a detailed-route stage (``flow/detail_route.tcl``), which was started from the saved database at 12 threads. Pin access took 24.7 minutes (4 h 9 min of CPU), and the first routing iteration then ran at about 4% a minute. Its memory rose far beyond the design's own 8.6 GB::

  Completing 10% with 0 violations.
  elapsed time = 00:07:46, memory = 27861.23 (MB).
  Completing 20% with 14306 violations.
  elapsed time = 00:16:42, memory = 42630.52 (MB).
  Completing 40% with 18483 violations.
  elapsed time = 00:36:08, memory = 43418.18 (MB).

Shortly after 40% the kernel stopped it for lack of memory, at 49.0 GB resident on the 47 GB machine (other jobs had been stopped to make room). About 35 GB above the design's own share over 12 threads is about 3 GB for each routing worker. A run at six threads on the same database measures how the memory follows the thread count (``runs/route-1.rst``).

Not run
-------

Detailed routing to the end, fill, extraction, the routed GDS, the hand-off views, the shift mode and the whole sign-off run. The idle power check was run on this pass's placed and tree databases (``runs/power-1.rst``). The scan shift and four-state checks ran on the place-2 netlist and the RTL (``runs/checks-1.rst``).
