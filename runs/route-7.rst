Clock nets first in every global route (route-7)
================================================

Route-6 showed that the clock detours of pass-14 are planned by the global route of the whole block, where the clock nets that cross the staging banks compete with the signals for M6, and that the same nets run straight when they are routed alone. The flow routes the whole block four times: once in the route stage and once at the start of each step of ``flow/grt_hold.tcl``. Every hold and setup repair therefore reads clock parasitics from bent clock routes, and the routes move from one step to the next. This record compares ways to give the clock nets their own routes first in each of these global routes, judged at global route on pass-14's databases, and changes the route stage and the hold steps.

How we measured
---------------

Every candidate session read pass-14's ``4_cts.odb`` from ``/var/cache/pass14-build/nsb`` (read only) with the fast corner alone, 4 threads, the flow's constraints and the route stage's layer settings (signals M2 to M7, clocks from M4, adjustments 0.5, 0.3 and 0.12, 30 congestion iterations). Trunk nets were renamed apart from their cells first, as ``flow/grt_hold.tcl`` does. In each session:

- the length of every clock net (5,489, signal type ``CLOCK``) is the router's own figure (``grt::report_net_wire_length``), and the 29 nets are those of route-6 that ran more than 50 um beyond their half-perimeter
- overflow is the router's final congestion report (``GRT-0096``), run time its ``GRT-0303`` line, and the peak the session's high-water mark (``/usr/bin/time``)
- hold at FF on the crossings was read in the same session after ``estimate_parasitics -global_routing``, as the count of endpoints under 0 and the worst slack over the six clock pairs
- the session wrote its global-route parasitics as SPEF, and ``checks/clock_report.tcl`` then read that SPEF on a copy of ``4_cts.odb`` with the same net names, once at SS and once at FF, each corner in a session of its own

Global routes are compared with each other only. The router counts whole gcells, so its lengths run above routed lengths. Pass-14's own ``5_1_grt.odb``, read back, gives 3,822 um for the 29 nets and 182,979 um for every clock net, close to our session of the flow's route below.

Candidates
----------

- flow: ``global_route`` of the whole block, as ``flow/route.tcl`` runs it.
- critical nets: the same with ``-critical_nets_percentage 30``. The tool's help on this machine gives only the option's name, and ``/opt/orfs/docs`` says nothing about it. A session without timing warns ``GRT-0300 Timing is not available, setting critical nets percentage to 0`` without the option, which suggests that the router is timing-driven by default.
- clock nets alone: the clock nets routed by themselves (``set_nets_to_route``), the reference of route-6.
- incremental: the clock nets alone, then ``global_route -start_incremental``, a change to the signal nets, and ``-end_incremental``.
- infinite capacity: the whole block with ``-infinite_cap``, then an incremental route of the signal nets.
- adjustment per segment: the clock nets alone, one ``set_global_routing_region_adjustment`` for each segment of their routes, then the whole block.
- clock first: the clock nets alone, one adjustment for each run of gcell edges that their routes use, the whole block, and the clock nets' own routes and guides put back. This is the change below.

===================  ============  ===============  ========  ===============  ================  =========
candidate            29 nets (um)  clock nets (um)  overflow  wirelength (um)  global route (s)  peak (GB)
===================  ============  ===============  ========  ===============  ================  =========
flow                 3,814         183,215          0         2,496,966        628               4.80
critical nets, 30%   3,744         183,558          0         2,492,272        499               4.80
clock nets alone     2,666         177,884          0         177,883          10                2.49
incremental          crashed       -                -         -                -                 -
infinite capacity    no route      -                -         -                -                 -
adjustment per seg.  stopped       -                -         -                -                 4.82
clock first          2,666         177,884          0         2,511,462        491               5.43
===================  ============  ===============  ========  ===============  ================  =========

The clock-first time covers both routes (10 s and 458 s) and 23 s for the adjustments and the segment files. Its wirelength and overflow are those of the whole route, in which the clock nets are routed a second time (see below). Run times are from a shared machine with two or three other OpenROAD sessions beside ours. The flow's route took 628 s here and 407 s in pass-14's own log (8 threads), so times differ by a third between runs.

Clocks and hold on the global routes, latest sink arrival and skew per domain in ps, from ``checks/clock_report.tcl``:

==================  ============  =============  =============  ============  =============  =============
candidate           clk_core SS   clk_host SS    clk_sata SS    clk_core FF   clk_host FF    clk_sata FF
==================  ============  =============  =============  ============  =============  =============
flow                482.9 / 86.4  498.7 / 98.1   523.7 / 113.5  339.7 / 60.9  369.6 / 89.5   388.9 / 101.1
critical nets, 30%  486.3 / 86.9  524.2 / 123.9  538.5 / 138.7  342.8 / 61.3  389.6 / 109.5  405.0 / 126.3
clock first         481.2 / 62.5  482.7 / 59.0   488.0 / 71.3   349.4 / 52.4  345.0 / 43.5   356.8 / 61.0
==================  ============  =============  =============  ============  =============  =============

==================  ======================  ==============  ===============
candidate           crossing endpoints < 0  worst crossing  worst hold, all
==================  ======================  ==============  ===============
flow                65                      -20.3           -43.9
critical nets, 30%  36                      -67.6           -84.5
clock first         0                       +1.5            +1.5
==================  ======================  ==============  ===============

Hold is in ps at FF on ``4_cts.odb``, before any repair of the route stage. By pair, the flow's 65 endpoints are 29 from clk_sata to clk_host (worst -20.3), 12 from clk_core to clk_sata, 11 from clk_host to clk_sata, 7 from clk_sata to clk_core and 6 from clk_host to clk_core. With the clock nets first, the clock report's worst crossing is clk_core to clk_host at +1.5 ps, and every other pair has at least 1.8 ps.

The 29 nets take 2,666 um, the length of the clock-alone route, and skew at SS falls from 86 to 114 ps to 59 to 71 ps in each domain. The largest difference between launch and capture arrival at the crossing registers of clk_core and a divided clock is 19 to 41 ps per pair at SS, against 37 to 62 ps on the flow's route.

The same two routes on pass-14's ``5_2_2_cross.odb``, the input of the slow hold step, with the same settings and the fast corner:

===========  ============  ===============  ========  ================  ======================  ===============
candidate    29 nets (um)  clock nets (um)  overflow  global route (s)  crossing endpoints < 0  worst hold, all
===========  ============  ===============  ========  ================  ======================  ===============
flow         3,655         182,603          0         442               10 (worst -9.0)         -49.6
clock first  2,666         177,900          0         401               0                       +1.2
===========  ============  ===============  ========  ================  ======================  ===============

What failed
-----------

- Incremental. The route of the clock nets alone took 10 s (``GRT-0303``), and moving one NAND2 by one site then stopped the session::

      Signal 11 received
       2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
       3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
       4# odb::dbInst::setOrigin(int, int)

  After ``set_nets_to_route`` the router holds only the nets on its list, and a placement change on any other net reaches it through the database callback, which finds no router net. The list only grows (a second ``set_nets_to_route`` with two signal nets routed 5,491 nets), so no later route of the same session can take the signals alone.
- Infinite capacity. The route took 65 s, but its report gives every layer a capacity without limit, M1 and the macros included (M1 979,609,176 against 0). Reconnecting the first pin of each of the 209,620 signal nets inside an incremental route then gave ``GRT-0009 rerouting 0 nets``, because the pins did not move.
- Critical nets. At 30% the 29 nets came to 3,744 um against 3,814 um, and hold at FF on the crossings became worse (-67.6 ps from clk_sata to clk_host). The option gives no preference to clock nets.
- Adjustment per segment. The 83,062 adjustments, one for each clock segment on M2 to M7, raised the derated capacity of M2 from 1,257,952 to 1,628,807 and of M4 from 2,341,140 to 2,640,741, while M3 lost 482,748. Where many clock segments share an edge the adjustments compound. The whole route had run 15 rounds in 14 minutes when we stopped it.
- ``read_global_route_segments`` replaces the routes of every net, not of the nets in the file, and it leaves the guides in the database as they were. A net left out of the file has no global route afterwards (``GRT-0241``) but keeps its guides.

Holding the clock tracks
------------------------

Single adjustments showed how much capacity one takes. Over the configuration SRAM, where M5 to M7 are free, a line along 10 gcell edges and 20 dbu wide lowered M6 by 11 in the router's resource count whether the adjustment was 0.128, 0.3 or 0.6, and M5 by 11 at 0.09. Between the macros a strip of 20 gcells and 200 dbu wide took 81 to 105, four to five times as much. The change therefore adds one adjustment, 20 dbu wide, for each run of consecutive gcell edges that the clock routes use, whatever the number of clock nets on the edge. The reduction then follows the clock routes' own demand:

=====  ==================  ========================  ==============
layer  clock demand alone  capacity taken, reserved  derated before
=====  ==================  ========================  ==============
M2     87,004              83,585                    1,257,952
M3     82,276              73,449                    2,517,274
M4     33,373              24,406                    2,341,140
M5     25,367              23,748                    2,504,887
M6     4,893               4,355                     1,846,532
M7     0                   0                         1,982,634
=====  ==================  ========================  ==============

The change
----------

The change enters the flow in ``873e016``, after the trial at the end of this record. ``flow/clock_routes.tcl`` holds one procedure, ``global_route_clocks_first``, which ``flow/route.tcl`` and ``flow/grt_hold.tcl`` call in place of their ``global_route``:

- The clock nets are routed alone, their routes are written with ``write_global_route_segments``, and the guides that the router saved for them are kept in memory.
- Each run of clock gcell edges takes one adjustment of one track's share (pitch over gcell size).
- Every other net is added and the whole block is routed with the stage's congestion report.
- The whole route is written as segments, each clock net's section is replaced by its own route, and the file is read back. The clock nets' guides in the database are then replaced by the kept ones, since the detailed router reads those.

The Makefile lists the new file among the inputs of both stages. ``flow/detail_route.tcl`` is unchanged, because ``5_2_repaired.odb`` now carries the clock-alone guides.

Expected cost in a whole pass
-----------------------------

- Four global routes take 10 s more each for the clock nets and about 25 s for the adjustments and the segment files (about 175 MB written and deleted in the build folder each time). The whole route itself was not slower here (458 s against 628 s for the flow's, on a loaded machine).
- The session's peak rose from 4.80 to 5.43 GB with one corner. The route stage loads both corners and was at 6.5 GB in pass-16, so about 7.2 GB is expected.
- The whole route carries 0.4% more demand than the flow's (3,521,266 against 3,507,429) on 1.7% less capacity, because the clock nets are routed in it a second time on top of their held tracks. It still ended without overflow.
- The repairs will see clocks 5,300 um shorter in all and the 29 nets 1,150 um shorter, so the hold repair on the crossings should insert fewer buffers than pass-14's. The detailed router gets straight clock guides with signal guides planned around them.

Log lines
---------

The whole route of the clock-first session, with the clock tracks held::

    [INFO GRT-0053] Routing resources analysis:
    M2         Horizontal    2642183       1174367          55.55%
    M6         Horizontal    2344154       1842177          21.41%
    [INFO GRT-0096] Final congestion report:
    M6             1842177        551484           29.94%             0 /  0 /  0
    Total         12240876       3521266           28.77%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2511462 um
    [INFO GRT-0303] Global routing runtime = 00:07:38

During that route, between its first and second round, the session warned 1,000 times before the message limit::

    [WARNING EST-0026] Missing route to pin _211541_/Y in net _000001_.

The flow's route prints none. The warnings come from inside ``global_route``, probably from its timing-driven step reading nets that have no route yet. The parasitics after the clock routes are put back were checked on two of the named nets (``_000001_`` and ``_000008_``): 0.48 and 0.46 fF of wire, the same as on the whole route before and after a plain write and read of its segments.

Not checked
-----------

- No detailed route ran with the change, so its violations, run time and memory, and the routed clock lengths, are expected rather than measured.
- Every session loaded the fast corner alone. The route stage loads both, and the router's timing-driven choice of nets can differ with them. The whole route of the clock-first session may also have chosen its critical nets while the signal nets had no routes (``EST-0026`` above).
- The router reports the overflow of the whole route with the clock tracks held and its own clock routes counted. The overflow of the routes that are kept, signals with the clock-alone routes, is not computed by the tool and was not computed by us. Where the held track covers the clock demand, the whole route's zero overflow bounds it. An edge that several clock nets share keeps one track only, and M4 gave up 24,406 against a demand of 33,373, so the bound does not hold everywhere.
- How a region adjustment lowers capacity was measured on single lines and strips, not read from the tool's documentation, which does not describe it.
- The repairs of ``flow/route.tcl`` and ``flow/grt_hold.tcl`` were not run with the change, nor any incremental route after it. The session that was to try one (a buffer added before ``-start_incremental`` and one inside it, a register moved, then ``detailed_placement`` and ``-end_incremental``) and to write the database with the restored clock guides was stopped when a detailed route started on the machine. Of three later tries, two stopped on errors of the check script itself after the clock-first route (the buffers' names and the register's master were looked up wrongly), and the third was ended by a SIGTERM from outside the session 4.5 minutes in, during the whole route. The guide restore has therefore run only on ten clock nets of ``4_cts.odb`` (``odb::dbGuide_create`` with the kept layer, box and flags), and no database written with the change has been read back. Whether hold buffers added by the repairs get global routes after the change is open, and it must be confirmed before a whole pass relies on it.
- Only pass-14's databases were used. Pass-16's ``4_cts.odb`` and ``5_1_grt.odb`` were not measured.

Trial through the route stage's repair
--------------------------------------

After this record first landed, the change, together with the load-group slew split of ``runs/slew-1.rst`` and the synthesis of ``runs/rtl-2.rst`` (neither the synthesis nor the split's placement step ran, since the run started after the tree), ran in a clone from pass-16's ``4_cts.odb`` (synthesis A, the flow's tree) through ``flow/route.tcl`` and the three steps of ``flow/grt_hold.tcl``, each session by hand with the stages' settings, 6 threads at a low priority beside pass-16's sign-off checks (03:25 to 04:56). Every incremental global route of the repairs ran without error. Against pass-16's own stages:

==================================  ====================  ====================
figure                              pass-16               clocks first, split
==================================  ====================  ====================
``5_1_repaired`` cells              214,089               214,449
``5_1_repaired`` setup core (SS)    -0.1 ps               +0.1 ps
hold endpoints found, first step    2,829                 2,158
hold buffers, first step            2,761                 1,652
hold endpoints found, fast step     917                   87
hold buffers, fast step             940                   88
``5_2_repaired`` cells              218,017               216,518
``5_2_repaired`` setup core (SS)    +6.1 ps               +8.7 ps
``5_2_repaired`` slew over 0.32 ns  40 pins               0 pins
overflow                            0                     0
==================================  ====================  ====================

Hold was met at the repairs' 10 ps margin in every domain after each step in both runs, as the repairs read it. The crossings at FF, which the fast step repairs alone, needed a tenth of the buffers. The detailed route, the extracted timing and sign-off have not run on this database, so the hold misses after routing remain to be seen.
