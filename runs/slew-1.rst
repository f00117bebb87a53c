Slew misses on the routed wires (slew-1)
========================================

Sign-off's slew check (320 ps at SS, the library's limit) failed after the detailed route in every pass so far: 248 pins in pass-14 (worst ``_234923_/C2`` at 590.3 ps) and 106 in pass-15 (worst ``u_host.u_staging.bank_data[3][103]_reg/SE`` at 423.8 ps). This record groups pass-14's misses by the net that drives them, finds why the repair on the global routes leaves them, and tries a fix on pass-14's own databases.

Every session below ran by hand on the checkout of ``3fa593f``, whose route and repair scripts are those of pass-14's run (``92a8a2b``), with 4 threads and the slow corner alone. The routed figures come from ``6_final.odb`` with its extracted ``6_final.spef`` and ``constraints/func.sdc``, as sign-off reads them. The global-route figures come from ``5_2_repaired.odb`` with the routes kept in it, which are the routes the detailed router followed, and ``estimate_parasitics -global_routing``. The scripts are kept outside the repository, with their outputs, in ``/var/cache/slew``.

The misses
----------

The routed session found the same 248 pins as sign-off, on 61 nets. By the kind of net:

==========================  ====  ====  ==========  ==================  ======  =========  ===========  ===========  ===========
kind                        nets  pins  worst (ps)  drivers             fanout  wire (fF)  routed (um)  global (ps)  driver (ps)
==========================  ====  ====  ==========  ==================  ======  =========  ===========  ===========  ===========
``scan_en`` leaves          6     100   437.4       BUFx16f             21-32   27-34      143-186      279-429      27-40
flop output with scan hop   19    68    453.1       SDFHx1 (QN)         2-4     23-31      104-156      296-391      313-415
long wire, strong buffer    18    28    510.1       BUFx5 to BUFx12f    1-4     37-54      194-272      280-518      22-139
long wire, weak driver      15    22    590.3       BUFx2, BUFx3, x1    1-7     22-54      105-297      278-636      224-334
high-fanout data            2     28    331.6       BUFx16f, BUFx2      14, 36  28-31      148-158      293-298      20-234
clock gate enable           1     2     325.4       AND3x1              2       23         141          343          306
==========================  ====  ====  ==========  ==================  ======  =========  ===========  ===========  ===========

"Global" is the worst of the net's missing pins on the global routes, and "driver" the slew at the driver's own output on the routed wires. Wire capacitance is the extracted one; the global routes gave 0.81 to 1.10 times as much on the same nets, and their lengths are 1.06 to 1.35 times the routed ones.

- The ``scan_en`` leaves are the SE pins of port 6's transmit rows and gearbox (``port_lane[6].sata_tx_row_data``, ``u_tx_row_handoff.launch_data``, ``u_gearbox_transmit``), of port 4's ``spare_data`` and ``u_rx_row_handoff``, and of staging bank 4 (``u_host.u_staging.bank_data[4]``).
- The flop outputs are ``SDFHx1`` registers of the staging rows and banks and of ``u_host.u_prp.phase_hold``, whose QN drives the next register's SI and functional logic 104 to 156 um away. The QN pin itself is over the limit on 18 of them.
- The long wires with a strong buffer are mostly the staging row buses (``u_host.u_staging.row_data[0..3][*]_reg/D``) behind the route stage's own repeaters (``wire51383`` to ``wire51489``) and placement's BUFx5 (``place28170`` and others).
- The long wires with a weak driver are placement's BUFx2 and BUFx3 (``place32361`` drives 297 um at 590.3 ps) and a few x1 gates.
- High fanout is ``wire51383`` (36 loads) and ``place26436`` (BUFx2, 14 loads); the clock gate enable is ``_070389_`` to ``_301116_/ENA`` and its copy.

Pass-15's 106 misses fall into the same kinds (session on sign-off's own ``final.odb`` and ``SS.spef`` of that run): three ``scan_en`` leaves (39 pins, up to 423.8 ps, staging bank 3, ``u_prp.phase_hold[1]`` and ports 0 to 3), ten flop outputs (30), ten long wires (19), one net of 63 loads (14) and one clock net (4 clock pins of ``clknet_3_1__leaf_clock_tap_sata_main_1_1_1_1``, 322.0 ps).

How ``scan_en`` is distributed
------------------------------

``flow/scan_swap.tcl`` connects the SE pin of every one of the 51,767 scan flops to the ``scan_en`` port's net at the floorplan. Timing-driven global placement then runs ``repair_design`` in its timing iterations and keeps the buffers, and this builds the tree: in ``3_1_global`` it is 1,889 BUFx16f (1,707 named ``load_slew`` and 182 ``wire``), each driving a group of SE pins and the next one or few buffers, a chain up to 69 levels deep. ``buffer_ports`` then puts a BUFx2 (``input36125``) between the port and the whole tree. The tree stage's hold repair and the first step on the global routes add a HB4xp67 each at the port, and later repairs 26 BUFx16f and two BUFx24, so ``5_2_repaired`` has 1,921 nets in 72 levels. Nothing rebuilds the tree after global placement.

Its 1,917 leaves drive a median of 28 SE pins within a median half perimeter of 26.6 um. The leaves are grouped along the Steiner tree for as long as placement's estimate of the slew allows, and 264 of them span more than 50 um (widest 130.8 um). The routed slew follows that span:

======================  ======  ====================  ===========
leaf span (um)          leaves  worst routed (ps)     over 320 ps
======================  ======  ====================  ===========
under 30                1,124   141                   0
30 to 50                529     233                   0
50 to 80                226     437                   6
80 and more             38      287                   0
======================  ======  ====================  ===========

The six leaves that miss span 52 to 74 um with 20 to 32 SE pins, and were routed to 143 to 186 um, largely on the lower layers: ``net14829`` (31 pins) has 7.9 kOhm of extracted resistance over 177 um, 44 Ohm/um against the 32 Ohm/um of the flow's signal wire estimate. The driver's output switches in 26 to 40 ps, so the far pins miss on the wire alone.

Cause
-----

The repair on the global routes sees these misses but does not repair them. On the routes kept in pass-14's ``5_2_repaired.odb``, 161 pins are over 320 ps, 149 of them among the 248 routed misses, and every one of the 248 is over 256 ps, the route stage's 20% margin. The routed slew of those 248 pins is 0.87 to 1.28 times the global-route figure (median 1.08). The flow's own report after the slow step (``reports/5_2_repaired.drv.rpt``) lists 151 pins, 139 of them among the routed misses::

    _235172_/B2                           320.00  635.27 -315.27 (VIOLATED)
    port_lane[6].u_tx_row_handoff.launch_data[121]_reg/SE  320.00  418.81  -98.81 (VIOLATED)

while the slow step's ``repair_design`` reported::

    [INFO RSZ-0034] Found 269 slew violations.
    [INFO RSZ-0039] Resized 24 instances.
    [INFO RSZ-0038] Inserted 156 buffers in 257 nets.

with 0 remaining. ``repair_design`` finds the nets on the parasitics loaded (the global routes) but places its buffers by its own Steiner tree with the estimated wire resistance and capacitance. On placement estimates ``5_2_repaired`` has no pin over 320 ps at all, and its worst SE pin reads 234.6 ps. Run again on ``5_2_repaired`` with the slow step's settings, ``repair_design -slew_margin 20`` found 126 slew violations, resized 5 cells and inserted no buffer (159 pins over 320 ps after it). With the signal wires estimated on M2 (46 Ohm/um) for the repair, it inserted 35 buffers and left 97 pins over 320 ps.

A fresh global route of the same database reads 233 pins over 320 ps, but only 60 of them are routed misses, since it routes many nets apart from the kept routes. Trials must therefore read the kept routes, or route incrementally from them.

Fix
---

Every group is visible on the global routes, and the fix cuts each net by the positions of its loads instead of the repair's Steiner estimate (``flow/load_groups.tcl``). It enters the flow in ``873e016``; pass-16 was made without it:

- Slow nets (every kind): in the slow step on the global routes (``flow/grt_hold.tcl``), after ``repair_design`` and ``repair_timing``, each data net with a pin over 256 ps is split into groups of loads within 40 um (half perimeter), and each group gets a BUFx6f at its centre. A group more than 40 um from the driver gets its buffers along the way instead, one for every 80 um and at least one halfway. A long wire is thus cut, and a weak driver (QN of an SDFHx1, BUFx2, x1 gates) drives only the wire to the new buffer. A second round repeats the split for the nets that the first round changed, which had placement estimates in that round. Clock nets are left out.
- ``scan_en`` leaves: in the placement stage (``flow/place.tcl``), after detailed placement and before the tree, each leaf whose SE pins span more than 40 um is split the same way, with each BUFx6f at its group's centre. The bound is 40 um rather than 50 um because pass-16 has a leaf of 44.8 um at 303.5 ps (below). This bounds the tree's leaves where it is built. The slow step above would catch them as well, but on the global routes of the next pass only.

The first trial session stopped in ``insert_buffer`` with a floating-point exception in ``dpl::Opendp::pointOffMacro``. The detailed placer had not run in that session, and the session named pins by the database's escaped names (``port_lane\[1\]...``), which the timer does not find, so some groups lost pins. The names are unescaped now, and the slow step runs the placer once with every cell locked before it repairs. The exception has not recurred since, but which of the two caused it was not tested.

Trials
------

On ``5_2_repaired.odb`` of pass-14, flow constraints, global-route parasitics written and read back as the slow step does, the change applied (its first version, one buffer halfway for a far group), then legalisation of the new cells alone and an incremental global route:

==============================  ==========  =============  =============  ==============
on the kept global routes, SS   before      split nets     leaves + nets  repair_design
==============================  ==========  =============  =============  ==============
pins over 320 ps                161         0              0              159
of them SE pins                 86          0              0              not counted
pins over 256 ps                464         15             15             449
cells added                                 176            1,518          0
time of the round (s)                       94             108            168
worst setup slack (ps)          -10.8       -10.8          -10.8          not read
==============================  ==========  =============  =============  ==============

"Split nets" split 126 nets with 176 buffers; "leaves + nets" first split 448 ``scan_en`` leaves wider than 40 um (1,369 buffers), then 117 nets (149). The last column is ``repair_design -slew_margin 20`` run again. The 15 pins left over 256 ps are ten clock pins of clock gates (up to 261.4 ps, on clock nets, which the fix leaves alone) and five data pins at 256.6 to 256.8 ps, which the second round read under 256 ps on the parasitics written back. The setup figure is this session's own, read with the kept routes directly; the flow's slow step read +3.7 ps on the same database.

At its own stage, on pass-14's ``3_place.odb``, the leaf split took 13 s for 453 leaves wider than 40 um with 1,394 BUFx6f (760 for 252 leaves at 50 um, 9 s), and left the widest leaf at 60.9 um after legalisation (two over 50 um), against 130.8 um. Some new buffers moved while they were legalised, which widens their leaves again; this was not traced.

The slow step of the flow with the change
-----------------------------------------

The slow step itself (``flow/grt_hold.tcl``, ``GRT_STEP=slow``) then ran with the change, by hand with the stage's settings and 4 threads, from pass-14's ``5_2_2_cross.odb``. Its round 1 repeated pass-14's figures to the last digit (``Found 269 slew violations``, 24 resized, 156 buffers in 257 nets), and the split followed::

    slow nets: 89 nets over 256 ps split with 134 BUFx6f_ASAP7_75t_R
    slow nets: 21 nets over 256 ps split with 23 BUFx6f_ASAP7_75t_R

The stage's own report against pass-14's:

==============================================  =====================  ================
``5_2_repaired``, SS, global routes             pass-14 (``92a8a2b``)  with split
==============================================  =====================  ================
pins over 320 ps (``5_2_repaired.drv.rpt``)     151                    2
worst slew                                      635.3 ps               331.1 ps
cells                                           217,765                217,922
setup core, host, sata (ps)                     3.7, 73.8, 229.7       3.7, 73.8, 229.7
==============================================  =====================  ================

The session took 15 min 2 s with 4 threads and at most 6.8 GB, of which the fresh global route at its start took 8 min 32 s. The two pins left are the inputs of buffers that the second round put beside the buffers of the first, behind two OAI22x1 gates (``_235799_``, ``_236207_``) whose own outputs switch slowly. A buffer cannot help there, and a stronger gate or faster inputs would.

Hold at FF was read with the stage's report step (``GRT_STEP=report``), which routes the block afresh at the fast corner, on both databases:

=====================  ========================  ==========
worst hold at FF (ps)  pass-14 ``5_2_repaired``  with split
=====================  ========================  ==========
clk_core               -14.3                     +0.6
clk_host               -16.8                     -86.4
clk_sata               -77.7                     -41.4
=====================  ========================  ==========

The worst paths on both are short register hops behind clock leaf nets whose fresh routes differ (with the split, ``clock_leaf_461`` takes 106.1 ps to ``host_rx_row_data[777]_reg``), and no split buffer is on any path of the report. The fresh route thus swamps whatever the split does to hold, which these figures leave open.

Two other versions ran the same way and did worse, and neither is in the flow:

- No buffer for a group of one load within 40 um of its driver: 124 buffers and 8 pins left, on flop outputs whose loads lay in opposite directions and so all went unbuffered.
- No buffer for a net whose only load lies within 40 um: 163 buffers and 5 pins left (up to 493.8 ps), each on a short net from an SDFHx1 QN in staging bank 4 or 6 to a new buffer about 22 um away. The global route of those nets was not traced. Adding a chain of buffers every 80 um to that version changed nothing, since no group lay farther than 160 um from its driver.

The table comes from the code as it stands, which keeps the chain of buffers. The first version, with one buffer halfway and no chain, gave the same figures to the last digit.

Pass-16
-------

The release run in ``/work/main`` that started at 21:59 (pass-16) wrote its ``5_route.odb`` at 01:57. Its router logged the same violation counts as pass-15's (48,747, 9,966, 8,884, then 0). One session read that database (read only, 4 threads, at most 3.5 GB), extracted its parasitics as the final stage does and timed it at SS with ``constraints/func.sdc``. The same script on pass-14's ``5_route.odb`` gave sign-off's 248 pins exactly.

Pass-16 has 106 pins over 320 ps on 25 nets, the same pins as pass-15 and worst again ``u_host.u_staging.bank_data[3][103]_reg/SE`` at 423.8 ps. They fall into pass-14's kinds:

==========================  ====  ====  ==========
kind                        nets  pins  worst (ps)
==========================  ====  ====  ==========
``scan_en`` leaves          3     39    423.8
flop output with scan hop   10    30    392.1
long wire, weak driver      9     17    402.2
long wire, strong buffer    1     2     374.7
high-fanout data            1     14    364.3
clock                       1     4     322.0
==========================  ====  ====  ==========

The ``scan_en`` tree is the one described above (72 levels, 1,917 leaves, median 28 SE pins over 26.6 um, widest 130.8 um, 263 over 50 um). The three leaves that miss span 52.6 to 62.4 um. No leaf under 40 um passes 166 ps, but one of 44.8 um (``net14855``, 20 SE pins) reaches 303.5 ps. The flow's own report after the slow step on pass-16's global routes (``reports/5_2_repaired.drv.rpt``, read only) lists 40 pins over 320 ps, every one of them among the 106 routed misses. Pass-16 thus repeats the kinds and the cause found on pass-14, with fewer misses of each kind. The clock net is ``clknet_3_1__leaf_clock_tap_sata_main_1_1_1_1`` as in pass-15.

What this does not show
-----------------------

- No route ran with the change. The prediction rests on the global routes: every routed miss of pass-14 read over 256 ps there. The slow step with the split still leaves two pins over 320 ps, and a pin just under 256 ps could reach 328 ps if it routed at the highest ratio seen (1.28).
- The split leaves were not judged on routed wires. Leaves under 40 um stayed under 231 ps in pass-14 and pass-16, but the groups' new buffers and the nets that feed them are new wires.
- Hold at FF after the split is not judged (above), and setup was read at SS alone. The split sharpens the slew at the far loads, so a register fed by a cut net sees its data earlier, which can take hold slack from paths that the repair on the global routes padded with the old, slow slew.
- The leaf split at placement changes every later stage (tree, hold repair, routes). It was run on ``3_place.odb`` alone, and the slow step above started from pass-14's tree without it.
- Clock nets are left to the tree. Pass-15's four clock pins over 320 ps hang on one leaf net of the builder's and are not repaired here.
