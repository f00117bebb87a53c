Synthesis D through the clock tree and the route stage's repair (rtl-3)
=======================================================================

rtl-2 found that synthesis D (Yosys's own script without ``fsm``, ``-keepdc`` on every ``opt`` and ``memory -nomap -nordff``) lets the ``rtl`` check pass on the global placement, for 2,134 more cells and 734 more flops than the flow's synthesis A. This run takes D (commit ``eec077c``) further through the flow and compares every stage with pass-16, the whole make signoff of main, which was built from A with the same flow scripts. The question is where D costs timing or cells, and whether the cost comes from the kept registers or only from a different placement.

The run
-------

The flow ran in a clone of its own at ``eec077c`` with ``build`` linked to an empty folder under ``/var/cache``:

::

   make synth floorplan global place cts grt THREADS=4

Pass-16 ran the same stages with ``THREADS=8`` inside ``make signoff``. Its figures below come from its stage logs and the reports that ``flow/report.tcl`` writes beside them. Both runs report setup at SS and hold at FF, in ps, on placement estimates up to ``4_cts`` and on global routes after it.

The run was stopped three times in the clock tree stage and resumed from the last database written:

- At 02:38 the run's own guard stopped it on a command line that matched the detailed router's or the ECO's script name. The match was not logged, and no router session was running when it was checked half a minute later.
- At 02:51 the ``4_3_hold`` session ended on a SIGTERM that the run did not send. At 02:38 the kernel's out-of-memory killer had ended pass-16's sign-off process on this machine.
- At 03:07 the machine's memory watch for pass-16's sign-off stopped the ``4_1_balanced`` session, at 7 GB available.

From 03:17 the sub-stages of ``cts`` and ``grt`` ran one at a time through the Makefile's own recipe lines (``make --eval`` with ``$(call run_stage,...)``), each started only with at least 12 GB available. The flow repeats exactly for a given netlist: the synthesis is byte for byte the netlist that rtl-2 checked, the global placement gives every figure of rtl-2's D build, and the balance and the first setup repair, run twice, gave the same logs and reports both times.

Results
-------

Setup is the worst slack of each clock at SS, hold the worst at FF. A repair session reports only the corner that it loads.

==========================  ===================  ==================================  =====================
stage                       cells A / D          setup core, host, sata (A / D)      hold core, host, sata
                                                                                     (A / D)
==========================  ===================  ==================================  =====================
``1_synth``                 184,989 / 187,123
``3_1_global``              198,487 / 200,131    -89.4, 42.6, 26.2 /                 -13.8, -13.8, 0.3 /
                                                 -220.5, -51.8, -4.5                 -9.3, -7.2, 0.9
``3_place``                 198,579 / 200,220    0.0, 167.8, 210.9 /                 as ``3_1_global``
                                                 0.0, 134.9, 199.1
``4_2_setup``               203,347 / 205,051    0.0, 7.5, 140.8 /
                                                 0.0, 41.4, 124.0
``4_3_hold``                212,454 / 214,522                                        9.4, 9.6, 8.7 /
                                                                                     10.0, 9.6, 8.4
``4_4_setup``               212,465 / 214,530    0.3, 32.7, 160.2 /
                                                 0.2, 78.8, 143.5
``4_cts``                   212,497 / 214,559    -114.3, 32.7, 160.2 /               10.0, 10.0, 10.0 /
                                                 -53.0, 78.8, 143.5                  10.0, 10.0, 10.0
``5_1_grt`` (repaired)      214,089 / 215,788    -0.1, 52.1, 191.4 /
                                                 0.1, 29.6, 151.3
``5_2_1_hold``              216,976 / 218,575    9.6, 77.0, 117.0 /                  10.0, 3.5, -1.5 /
                                                 -3.8, 47.0, 147.0                   10.0, 10.0, 10.0
``5_2_2_cross``             217,916 / not run                                        10.1, 10.0, 10.0 /
                                                                                     not run
``5_2_repaired``            218,017 / not run    6.1, 79.7, 192.8 / not run
==========================  ===================  ==================================  =====================

The ``4_cts`` row gives setup from ``4_cts.slow``, the same database with the slow corner alone. The hold figures of ``5_2_1_hold`` leave out the crossings, which the next step repairs. D carries about 1,650 more cells than A from global placement to ``3_place``, 2,062 more at ``4_cts`` and 1,599 more at ``5_2_1_hold``, which is 0.7 to 1.0 % of the block. Its cell area is smaller than A's at every placed stage (by 8.0 to 81.2 um2), because the two placements buffer differently.

Cells by kind
-------------

The kinds were counted in the databases by master name, in a short OpenROAD session that reads each database (``read_db``) and nothing else. Clock buffers are the buffers on nets of signal type CLOCK, hold buffers are the ``HB4xp67`` cells that the hold repair places, and clock gates include the leaf copies that the tree stage splits off. At ``3_place`` the buffers were counted together, under other buffers.

=====================  ========  ========  ========  ========
kind                   A place   D place   A cts     D cts
=====================  ========  ========  ========  ========
flops                  51,767    52,501    51,767    52,501
clock gates            773       778       3,802     3,906
hold buffers           \-        \-        9,132     9,495
clock buffers          \-        \-        1,702     1,685
other buffers          13,325    12,608    13,380    12,639
inverters              18,571    18,634    18,571    18,634
other logic            113,778   115,110   113,778   115,110
tie cells              365       589       365       589
=====================  ========  ========  ========  ========

At ``4_cts`` D has 734 more flops, 1,332 more logic gates, 224 more tie cells, 104 more clock gates (99 more split copies, from 598 of 772 gates split against 585 of 767), 363 more hold buffers, 17 fewer clock buffers and 741 fewer other buffers. Most of the difference in other buffers is in one master: A has 1,946 ``BUFx16f_ASAP7_75t_R`` data buffers at ``4_cts`` against 26 in D, and the buffer counts already differ by 717 at ``3_place``. We take this for the placements' own buffering, but did not trace where these cells come from.

The kept registers are named in D's netlist and not in A's: 786 flop names are D's alone and 52 are A's alone (state encodings that ``fsm`` rewrote in A). Most of D's own are wide data registers of the completion path:

- ``u_completion.entry_word`` (136 bits), ``u_host.u_axi.cqe_entry``, ``u_cqe_handoff.launch_data`` and ``host_cqe_data`` (81 bits each)
- ``sata_completion_data``, ``u_completion_handoff.launch_data`` and ``core_completion_data`` (56 bits each)
- ``u_clocks.sata_status_core`` (24), ``sq_doorbell_value`` and ``sq_create_last`` (16 each), and the reset flops of the port handoffs

Hold
----

Hold is where the kept registers cost cells. The first hold repair on the tree found 9,713 endpoints below its 10 ps margin in D and 9,373 in A, and placed 9,471 and 9,107 buffers. A short session opened each ``4_2_setup.odb`` with the fast corner alone, as ``flow/hold_repair.tcl`` does, and listed the same endpoints (9,713 and 9,373, so the list agrees with the repair). Of D's endpoints, 248 lie on flops that A does not have (165 ``D`` pins, 54 ``SI`` pins), against 4 of A's on A's own flops. Many of D's own flops are handoff launch and capture registers, whose short paths are typical hold endpoints at FF. Between the two lists, 5,581 endpoint instances are common, 2,277 are A's alone and 2,672 D's alone, so beyond those 248 endpoints the rest of the difference is within the churn that a different placement and tree bring.

Setup
-----

D's worst setup misses before each repair lie on scan ports or on a clock gate enable, and each repair closes them:

- At global placement, D's worst paths on all three clocks run to or from a scan port: ``fis_tx_data[203]_reg`` to ``scan_out[15]`` (-220.5 ps on clk_core), ``scan_in[6]`` to ``u_host.u_prp.context_present[76]_reg`` (-51.8 ps on clk_host) and ``scan_in[11]`` to ``port_lane[6].u_port.u_writes.shifted[513]_reg`` (-4.5 ps on clk_sata). Which flop ends a chain and where it is placed comes from stitching and placement, and the repair of ``3_place`` closes all three with 89 buffers (93 in A). D's worst functional path is ``sq_doorbell_queue[4]_reg`` to ``u_arbiter.not_empty[4]_reg`` at -33.5 ps, against the same family (``cq_doorbell_queue[0]_reg`` to ``u_arbiter.not_empty[19]_reg``) at -89.4 ps in A.
- On the fresh tree, the first setup repair opened at -436.2 ps over 552 endpoints in D (worst ``scan_out[15]``) and at -257.6 ps over 137 in A (worst ``scan_out[10]``). Both ended at 0.0 ps on clk_core, D with 28 buffers and 92 resized cells, A with 47 buffers and 193 resized cells.
- After the last hold repair, ``4_cts.slow`` reads -53.0 ps in D and -114.3 ps in A, on the same kind of path in both: a write address register of ``u_qptr.u_pointers`` to the enable of a clock gate copy (``u_qptr.u_pointers.write_address[4]_reg`` to ``_304020__copy_1`` in D, ``write_address[5]_reg`` to ``_301208_`` in A). The fast-corner hold repair buffered the macro's ``waddr_in[2]`` in both runs (``4_cts``: 29 buffers in D, 32 in A), and that net also feeds the gate's enable.

clk_host keeps 46.0 ps more margin in D at ``4_cts`` (78.8 against 32.7 ps, ``host_reset_reg`` to the PRP channel registers in both), and clk_sata 16.8 ps less (143.5 against 160.2 ps, from ``scan_in[11]``). Neither is near a limit.

Route stage
-----------

The global route of D used less wire than A's, with no overflow in either:

====================  ============  ============
figure                A             D
====================  ============  ============
routed nets           214,707       216,771
wire length (um)      2,498,341     2,440,460
usage                 28.18 %       27.45 %
overflow              0             0
====================  ============  ============

The repair in ``flow/route.tcl`` placed 1,208 buffers on 493 nets for slew and capacitance in D, against 1,566 on 715 in A. Its setup repair opened on the same clock gate enables as at ``4_cts``, at -91.3 ps over 102 endpoints in D (``_304020__copy_1/ENA``) and at -156.8 ps over 114 in A (``_301208_/ENA``), and closed them with 18 buffers, 265 resized and 3 cloned cells (A: 26 buffers, 276 resized). After the antenna step, ``5_1_grt`` reads +0.1 ps on clk_core in D (``u_arbiter.masked[1]_reg`` to ``u_arbiter.grant_stale_reg``) and -0.1 ps in A (``post_config_data[8]_reg`` to ``u_completion.page_high_next[43]_reg``, which is D's third path at +0.8 ps). Its slew report lists 80 pins over the 320 ps limit in D, up to 402.2 ps on the ``SE`` pins of clock gate copies (``_303410__copy_18``), against 24 pins up to 365.2 ps in A. None is left in D after ``5_2_1_hold``, where A still lists 45.

The first hold step on the global routes (``5_2_1_hold``, both corners loaded) logs, before its first round:

::

   A: grt both: round 1 before: setup 9.563350150031898 ps, hold -108.2406668624013 ps, 9139 hold buffers
   D: grt both: round 1 before: setup -4.531708360022777 ps, hold -61.486399551053566 ps, 9500 hold buffers

It found 2,868 failing endpoints in D and 2,829 in A. It ended with hold at 10.0 ps on all three clocks in D, and with the hold buffers that the step counts rising from 9,500 to 12,121 (+2,621) against 9,139 to 11,900 (+2,761) in A. Note that the repair's own line in D's first round reads ``Inserted 1119 hold buffers`` while that count rose by 2,596. In A the two agree (2,751), and we did not trace the difference.

Setup on clk_core ends this step at -3.8 ps in D (TNS -17.3 ps), against +9.6 ps in A. The three worst paths start at the doorbell input ``db_data[2]`` and end at ``cq_delete_valid_reg``, ``sq_delete_valid_reg`` and the clock gate ``_303652_``. A's worst paths at this step and on its final ``5_2_repaired`` (+6.1 ps) come from the same input, ``db_data[2]`` to ``sq_delete_valid_reg``. The slow step (``5_2_repaired``) repairs setup at SS and would work on this path, but it was not run on D.

Assessment
----------

- Cells are a real cost of D. About 2,100 cells come from synthesis, and the clock tree adds 99 clock gate copies. The first hold repair placed 363 more hold buffers, and 248 of its failing endpoints are on registers that only D has. On the global routes D took 140 fewer hold buffers and its route stage repair 358 fewer slew buffers than A, which brings the difference to 1,599 cells at ``5_2_1_hold``.
- No setup cost on clk_core was found that belongs to D. Each stage's worst path in D is a scan port, the doorbell queue to ``u_arbiter.not_empty``, the ``u_qptr.u_pointers`` clock gate enable or the ``db_data[2]`` input, and A has the same families at the same stages. Only the doorbell paths start on registers that D alone has: D's ``sq_doorbell_queue[0]`` to ``[5]`` are not in A's netlist, where the same paths start at ``cq_doorbell_queue``. These paths read -33.5 ps in D and -89.4 ps in A at global placement, and both repairs bring them to 0.0 ps or better. D is better than A at ``4_cts`` (-53.0 against -114.3 ps) and worse at ``5_2_1_hold`` (-3.8 against +9.6 ps).
- After each repair, the margins of clk_host and clk_sata differ by 12 to 46 ps between A and D, in both directions from one stage to the next, and stay above 29 ps in D. We read these as the effect of a different placement rather than of the kept registers. The flow itself repeats exactly for a given netlist, so this is the placement's sensitivity to a changed netlist and not run-to-run noise.

Run time
--------

Run times are wall-clock times. D's come from ``/usr/bin/time`` on each ``make`` target and from the run's own log, A's from the end times of pass-16's stage logs, so each of A's stages includes the few seconds between sessions. D ran with 4 threads at nice 15 beside pass-16's sign-off, A with 8 threads. D's clock tree time is the sum of the sessions that completed, and leaves out the ones that were stopped.

=====================  ===========  ===========
stage                  A            D
=====================  ===========  ===========
synthesis              4 min 00 s   3 min 10 s
floorplan              36 s         38 s
global placement       12 min 40 s  12 min 22 s
placement repair       3 min 52 s   3 min 20 s
clock tree to          30 min 07 s  25 min 23 s
``4_cts.slow``
route and repair       59 min 19 s  43 min 39 s
(``5_1_grt``)
first hold step        20 min 54 s  21 min 57 s
(``5_2_1_hold``)
=====================  ===========  ===========

Not run or not checked
----------------------

- The last two steps of ``make grt``: ``5_2_2_cross`` (hold on the crossings at FF) and ``5_2_repaired`` (setup and slew at SS). ``5_2_2_cross`` was started at 04:46 and stopped after 3 s, because it could not end before 05:00. D's figures on the route stage's repaired database, to set against A's 218,017 cells and +6.1 ps, are therefore not known, and neither is hold on D's crossings on the global routes.
- The detailed route, the final stage and every sign-off check on D. The ``rtl`` check was not run again on any database past global placement.
- The hold figures on the global routes at FF after the last step (``make grt-report``).
- Whether the 1,946 ``BUFx16f`` cells in A's placement come from the global placement's timing-driven repair alone. They were counted at ``4_cts``, and the buffer counts already differ by 717 at ``3_place``.
- The cell kinds were counted at ``3_place`` and ``4_cts`` only.
- The ``5_1_grt`` session's resident size was 6.9 GB when sampled at 04:20. Its peak was not recorded.
- Placement noise was not measured by a second placement of either netlist. The only evidence is rtl-2's variant E, whose logic on the doorbell path is D's and which read -157.9 ps there against D's -33.5 ps.
