Clock nets against their guides (route-6)
=========================================

Pass-14's routed block has 29 clock nets that run more than 50 um beyond their half-perimeter, and the branches behind them arrive 30 to 60 ps late at FF (``runs/eco-2.rst``). The working explanation was that the detailed router leaves the guides in the rows of its schedule that rip up near markers, since only the first three rows follow the guides (``flow/route_steps.tcl``). We checked that net by net on pass-14's own databases and found the detours already in the global routes. The detailed router keeps to its guides. We then measured the detailed-route candidates on a small block and a change of the clock nets' guides.

Where the detours come from
---------------------------

Every figure in this section comes from read-only sessions (one thread, ``read_db``, no timing) on pass-14's databases as ``make`` left them in ``/var/cache/pass14-build/nsb``. Clock nets are the nets whose signal type is ``CLOCK``, 5,489 of them, including the gated clocks. For each routed segment we measured the part that lies outside the net's own guides on the segment's layer.

In ``5_route.odb`` the clock nets carry 135,779 um of wire over 96,007 um of half-perimeter, and 5,399 um (4%) of it lies outside their guides, mostly short M2 and M3 pieces at the pins. The 29 nets that run more than 50 um beyond their half-perimeter hold 4,010 um of wire over 1,889 um, and only 59.6 um of it lies outside their guides. The guides themselves are long. The global router's own length of each net (``grt::report_net_wire_length``) in three databases, against a global route of the clock nets alone with the stage's layers and adjustments (``set_nets_to_route`` with every clock net, then ``global_route -congestion_iterations 30`` on ``5_2_repaired.odb``), gives these figures in um for the ten nets that run furthest beyond their half-perimeter:

================================================  ====  ==============  =======  =======  ============  ============  =======
clock net                                         pins  half-perimeter  routed   outside  global, fast  global, slow  alone
================================================  ====  ==============  =======  =======  ============  ============  =======
``clknet_2_3__leaf_clock_tap_unit``               8     114.4           292.4    0.4      306.1         326.0         164.2
``_301063__copy_5_gclk``                          9     29.2            149.5    2.2      104.3         182.4         35.9
``clknet_3_0__leaf_clock_tap_sata_main_1_1_1_1``  8     52.3            148.7    3.2      139.1         172.7         67.8
``_168220_``                                      5     29.8            121.8    0.0      151.1         131.7         32.5
``clock_trunk_host_main_1_1_net``                 3     98.0            189.1    0.2      206.9         208.1         99.8
``clknet_4_0__leaf_clock_tap_sata_main_1_1_0_1``  13    48.7            139.2    2.8      118.6         173.3         70.7
``clknet_4_1__leaf_clock_tap_host_main_1_1_0_1``  7     35.1            122.4    7.8      44.5          153.3         44.5
``clock_trunk_sata_main_1_1_net``                 3     98.4            184.2    4.9      127.7         202.4         99.8
``clknet_1_0__leaf_clock_tap_sata_main_1_1_1_0``  15    87.7            171.4    3.2      191.0         191.0         187.5
``clock_trunk_core_main_0_1_net``                 3     96.8            173.6    0.2      170.4         181.3         98.0
the 29 nets over half-perimeter + 50 um           -     1,889           4,010    59.6     3,961         4,521         2,666
every clock net (5,489)                           -     96,007          135,779  5,399    182,908       182,993       177,786
================================================  ====  ==============  =======  =======  ============  ============  =======

"Fast" is ``5_2_2_cross.odb``, on whose global routes hold at FF was last repaired, and "slow" is ``5_2_repaired.odb``, whose guides the detailed router followed. The global router counts whole gcells, so its figure runs above the routed length, by 1.5 to 2 times on the short leaf nets of the small block below. Its figures are compared with each other only.

Three things follow from this.

- The detour is planned by the global route, and the detailed route follows it. In the route stage's first global route (``5_1_grt.odb``), the east half of ``clock_trunk_host_main_1_1`` (renamed with ``_net`` later, pins at y = 185.5 um, x = 244.8, 294.1 and 342.2 um) was guided down to y = 143.6 um and back, around staging bank 6 (x = 308.1 to 324.9 um, y = 162.2 to 246.2 um).
- The detoured nets are those that cross an SRAM. In 24 of the 29 the box of their pins overlaps a macro, against 142 of the other 5,460 clock nets. The SRAMs block M1 to M4, M5 and M7 run vertically, so a clock net can cross the bank row only on M6, where the signals compete.
- Routed alone with the same settings, the same nets run straight (the three trunks at 98.0 to 99.8 um). The 29 nets take 2,666 um in place of 4,521 um. Their detours therefore come from the signals, not from the blockages alone.

Each step of ``flow/grt_hold.tcl`` routes the whole block again, and the clock routes move between the steps. From the fast step to the slow one, 4,726 clock nets kept their length within 1 um, 18 grew by more than 20 um and 16 shrank by as much. ``clknet_4_1__leaf_clock_tap_host_main_1_1_0_1`` read 79.2 um after the route stage, 57.6 and 44.5 um in the two hold steps, and 153.3 um after the slow step, so the hold repair saw less than a third of the route that was built.

Pass-14's router log agrees. Across the rows that rip up near markers without guides the total wire hardly changed::

    detail route: iteration 2 (14 -5 3 8 8 8 0.95 1 1) left 9042 violations in 1214 s
    Total wire length = 2032387 um.
    detail route: iteration 3 (14 0 8 8 32 16 0.95 0 0) left 174 violations in 484 s
    ...
    detail route: iteration 5 (14 -2 8 8 32 16 0.95 0 0) left 0 violations in 6 s
    Total wire length = 2032342 um.

The small block
---------------

The block is the arbiter alone (``nsb_arbiter``, ``NUM_QUEUES=8``), taken by the ORFS asap7 platform through clock tree synthesis with RVT cells (``make cts``, core aspect 0.625, margin 2 um, a 1,111 ps clock). A session of our own then ran the global route with the route stage's settings: signals from M2, clocks from M4, adjustments of 0.5 on M2, 0.3 on M3 and 0.12 above, and 30 congestion iterations. Each variant ran the flow's ``route_in_steps`` from that database in a session of its own (4 threads, jemalloc with ``flow/sized_free.c`` preloaded as in the route stage), followed by the stage's check for nets without wires.

=====  ===========  =========  =====  ==========  =========  ============================
base   utilization  top layer  cells  clock nets  grt usage  grt usage M2 / M3 / M4 / M5
=====  ===========  =========  =====  ==========  =========  ============================
u53    53%          M7         8,087  67          16.6%      47.6% / 28.5% / 19.6% / 3.9%
u80m5  80%          M5         7,932  58          29.9%      58.0% / 37.5% / 29.5% / 4.6%
=====  ===========  =========  =====  ==========  =========  ============================

The stock result showed no clock detour, so we raised the density. The placement density was set to 0.84 with the core at 80%, and the top layer came down to M5, so that clocks share M4 and M5 with the signals. Cores at 86 and 88% did not place (FLW-0024, placement density over 1.0). A third base at 70% and M7 routed under the flow's schedule with rows of 1,681, 290, 244 and 0 violations in 726 s and 2.51 GB. It had no reference route and is left out of the table.

As a reference for each clock net we routed the clock nets alone (every other net made special and its guides removed for the session). On the block, the detours are measured as routed length over that reference. All lengths are centre-line lengths of the routed segments in um.

Variants:

- flow: the flow's schedule as it stands.
- guides in every row: the same schedule with the follow-guides column set in all 65 rows.
- clocks first, held: session A routes the clock nets alone, as in the reference. Session B makes each clock net special, copies its wire into special wires, routes the signals with the flow's schedule, then removes the special wires, writes back any clock wire that the router dropped, and puts the guides back.
- clock guides alone: in the route session, the clock nets' guides are replaced by a global route of the clock nets alone (``set_nets_to_route``, ``global_route``), and the signals keep theirs. This is the change proposed below.

=====  ===================  ===============================  =========  =========  ========  =======  ==============  ============
base   variant              router's violations by row       route (s)  peak (GB)  end, DRC  no wire  clock routed    worst excess
=====  ===================  ===============================  =========  =========  ========  =======  ==============  ============
u53    flow                 1,361, 283, 292, 1, 0            660        2.54       0         0        1,863.7         1.7
u53    clocks first, A      206, 3, 0                        80         2.18       0         signals  1,864.7 (ref.)
u53    clocks first, B      1,175, 242, 261, 1, 0            419        2.68       0         0        1,864.7         0.0
u53    clock guides alone   1,359, 294, 248, 0               527        2.58       0         0        1,865.7         1.5
u80m5  flow                 1,750, 400, 336, 9, 0            728        2.44       0         0        1,521.4         2.3
u80m5  guides in every row  1,750, 400, 336, 9, 0            737        2.47       0         0        1,521.7         2.3
u80m5  clocks first, A      240, 9, 0                        68         1.88       0         signals  1,508.1 (ref.)
u80m5  clocks first, B      1,588, 412, 387, 20, 2, 1, 1, 0  566        4.44       0         0        1,508.1         0.0
u80m5  clock guides alone   1,713, 423, 295, 21, 2, 2, 0     701        4.70       0         0        1,519.9         2.4
=====  ===================  ===============================  =========  =========  ========  =======  ==============  ============

Route time runs from the router's start (pin access included) to the end of its end step. The peak is the session's high-water mark (``/usr/bin/time``), which equals the router's own ``DRT-0267`` peak in every run. "End, DRC" is the router's own count after its last row, and "no wire" counts nets of two or more pins without a wire, as ``flow/detail_route.tcl`` does. The clock nets' half-perimeters add up to 1,028.5 um on u53 and 770.6 um on u80m5, and their global-route lengths to 2,859.1 and 2,406.0 um. Worst excess is the largest routed length over the reference, in um.

The ten clock nets with the largest excess on u80m5 under the flow's schedule (um):

==========================  ====  ==============  =====  =========  ======
clock net                   pins  half-perimeter  guide  reference  routed
==========================  ====  ==============  =====  =========  ======
``clknet_leaf_27_clock``    29    9.9             40.5   22.2       24.6
``clknet_leaf_22_clock``    28    9.4             38.2   20.7       22.1
``clknet_leaf_36_clock``    26    14.7            42.8   26.6       27.8
``clknet_leaf_46_clock``    23    15.5            40.5   22.8       23.9
``clknet_leaf_19_clock``    29    9.2             39.9   22.1       23.1
``clknet_leaf_16_clock``    28    9.8             35.3   21.1       22.0
``clknet_2_0__leaf_clock``  13    32.8            81.5   61.9       62.8
``clknet_leaf_51_clock``    25    11.2            37.6   21.0       21.9
``clknet_leaf_49_clock``    24    13.9            41.6   26.1       26.8
``clknet_leaf_9_clock``     28    8.9             37.6   18.8       19.6
==========================  ====  ==============  =====  =========  ======

No clock net on either base runs more than 5 um over its reference under any variant.

What the block shows:

- No variant changed a clock net's length by more than 2.4 um, because the block has no detour to remove. It has no macro, and its M5 is 5% used even at 80%. The design's mechanism, clocks crossing SRAMs on the one free horizontal layer, cannot be built on it.
- Guides in every row cost nothing here. The violations were the same row for row, and the clock wire outside the guides fell from 200.2 to 107.7 um. On pass-14 it would not help either, since the router already stayed inside the guides there.
- Clocks first, held, gave routed clocks equal to the reference to the last 0.1 um, clean and wired. It needs a second session with its own pin access (68 to 80 s here), and two workarounds. Without them, session B crashed in the end step::

      Signal 11 received
       2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
       3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

  It runs once the held clock pins' access points are cleared before the route. The router also drops the regular wire of a special net, so the wire must be kept and written back, and the guides of the held nets must be removed for the session (``DRT-0218 Guide is not connected to design``).
- Clock guides alone routed clean and wired with the flow's schedule, in about the flow's time, and on u53 in one row fewer. The router read the new guides (78,975 guides in place of 78,989 on u80m5, 77,238 in place of 77,248 on u53), and on u80m5 187.7 um of clock wire lay outside them.
- Two runs reached rows 6 and 7 of the schedule (offsets -3 and -4), which the others never reached, and each peaked there at 4.4 to 4.7 GB with one or two markers left, against 2.4 to 2.7 GB in every earlier row. The later rows can therefore cost memory out of proportion to the markers left. On the design that is a risk for any change that leaves violations later in the schedule.

Proposed change
---------------

``flow/detail_route.tcl`` now routes the clock nets alone with the stage's layer adjustments before ``route_in_steps``, and the clock nets take those guides. Every signal net keeps the guides of ``5_2_repaired.odb``. The stage's outputs, its check for nets without wires and its antenna report are unchanged. On pass-14's ``5_2_repaired.odb`` the clock-only global route took 10 s (the whole session 13.8 s, 1.17 GB), and the 29 detoured nets then had guides of 2,666 um in place of 4,521 um.

Expected cost and open points on the design:

- The global route adds about 10 s and little memory to a session of about 70 minutes and 39 to 41 GB. The detailed route's cost is not known. The straight clock routes take M6 tracks over the banks where the signals' guides were planned around the detoured clocks, so the first rows may leave more violations there. The next whole route must be compared row by row with pass-14's (48,772, 10,034, 9,042, 174, 10, 0) and with its peak of 39.2 GB by the memory watch.
- The hold and setup repairs in ``flow/grt_hold.tcl`` still read clock parasitics from the congested global routes, so on the crossing nets they will see longer clock wires than are built. The same clock-only route belongs in those sessions too. It cannot simply follow the whole-block route there, because it replaces the global router's routes in memory, which ``estimate_parasitics -global_routing`` then reads. On the block, a ``global_route -end_incremental`` after a clock-only route crashed in ``GlobalRouter::addDirtyNet``.
- If the signals push the clocks off their new guides in the rows without guides, the held variant above is the fallback. It costs a second pin access, and its memory on the design has not been measured.

Not checked
-----------

- Nothing here ran on the design's detailed route. The proposed change has run only on the small block, where it cannot shorten a clock net. Its effect on the design's clocks, hold and DRC is expected, not measured.
- ``drt::check_drc`` on the held variant's result was stopped by our memory guard at 5.95 GB, since no session here was to pass 6 GB beside the release run. Cleanliness on the block therefore rests on the router's own count and the wire check, as in ``runs/eco-1.rst``. The held variant copies the path shapes of each clock wire into special wires and leaves out any patch rectangles, so a short to a patch would not be seen.
- The write-back of held clock wires keeps the non-default rule of each path's first layer only.
- Run times are from a shared machine, with one or two other block routes and other jobs beside them (a load of up to 17 on 15 cores). The same first row took 147 s and 182 s in two runs of the same database, so times differ by up to about 20% between runs.
- The detour measure counts wire outside guides on the same layer only, and the pins' box test does not separate M4 blockage from M6 congestion. Timing was not read on any block variant.
