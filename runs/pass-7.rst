Gate copies, SRAM clocks ahead of the leaf and hold with delay cells (pass-7)
=============================================================================

A clean clone of commit 4dd3ffe, built with ``make grt THREADS=8`` in 66 minutes. Its RTL is that of bd0d488 (write-first ports and reserved tags, ``runs/bench-4.rst``), and its tree stage is the first run of the combination chosen from ``runs/tree-3.rst``: leaf clock gates copied by location, SRAM clock buffers fed from the net ahead of their leaf, and hold repair with the delay cells free in up to three rounds.

Synthesis and placement
-----------------------

====================  ================  ================
figure                pass-6 (79e9b9a)  pass-7 (4dd3ffe)
====================  ================  ================
synthesized cells     182,448           184,808
synthesized area      27,492 um2        27,783 um2
placed cells          195,691           197,496
placed utilization    54.3%             54.0%
placed setup, SS      clk_core +0.03    clk_core +1.4
                      clk_host +120.0   clk_host +51.6
                      clk_sata +206.9   clk_sata +211.6
====================  ================  ================

The reserved tags of bd0d488 add 256 flops and their logic.

Tree
----

The tree stage copied 583 of the 767 leaf gates, adding 3,175 gates. The balance stage's lines::

  clock balance: before, mean arrival by root u_host_main_gate 473.0 u_core_main_gate 450.3 entry 203.6 u_core_always_gate 273.0 u_sata_always_gate 411.0 u_host_always_gate 87.6 u_sata_main_gate 477.5
  clock balance: after, mean arrival by root u_host_main_gate 469.9 u_core_main_gate 447.7 entry 446.4 u_core_always_gate 450.0 u_sata_always_gate 456.3 u_host_always_gate 464.7 u_sata_main_gate 474.2

The balance brought every root to the core main root's mean, but the host and sata main roots were already 23 and 27 ps later and stayed there, since a balance buffer can only delay. The clock report on ``4_2_setup.odb``, placement estimates:

======  ========  ==========  ==========  ===============  ===============
corner  clock     max (ps)    skew (ps)   pass-6 max       pass-6 skew
======  ========  ==========  ==========  ===============  ===============
SS      clk_core  482.2       74.2        514.3            104.8
SS      clk_host  530.3       94.0        518.6            124.3
SS      clk_sata  498.7       74.4        482.4            73.0
FF      clk_core  337.7       53.3        347.8            71.0
FF      clk_host  370.0       74.4        362.9            96.6
FF      clk_sata  341.9       50.0        346.7            64.1
======  ========  ==========  ==========  ===============  ===============

Skew meets 80 ps in every domain at FF and on clk_core and clk_sata at SS. The largest crossing imbalance at SS was 81.3 ps (``u_fetch_handoff.launch_data`` to ``host_fetch_data``, clk_core to clk_host), against about 20 ps (R11).

A rerun of the balance stage alone on this tree with the latest main root as the target (commit fe5aa61) gave means of 469.3, 472.4 and 473.5 ps at the three main roots, the same skew per domain, and a largest crossing imbalance of 62.9 ps.

Hold and setup
--------------

Hold repair at FF alone started from 16,324 failing endpoints at -78.2 ps. The first round inserted 15,533 buffers and left -10.9 ps, and the second 423 more and ended at +0.01 ps (pass-6: 24,624 buffers and -70.0 ps). The setup session at SS that follows it then ended at -57.1 ps on clk_core, and left hold at FF at -13.2 ps.

==========================  ==============  ==============
figure                      pass-6 (4_cts)  pass-7 (4_cts)
==========================  ==============  ==============
cells                       230,356         232,637
cell area (um2)             36,917          39,733
utilization                 58.6%           61.4%
SLVT share                  4.4%            8.5%
setup clk_core, SS (ps)     -10.8           -57.1 (TNS -227.2)
setup clk_host, SS (ps)     +74.6           +67.9
setup clk_sata, SS (ps)     +163.3          +169.1
hold, FF (ps)               -70.0           -13.2 (core), -1.2 (host), -0.4 (sata)
hold buffers                24,624          15,956
==========================  ==============  ==============

Every clk_core setup miss was one path, ``fetch_config_data[0]_reg`` to ``u_fetch_handoff.launch_data[57]_reg``: the low page carry of the SQ fetch address, then a ripple of 21 OR3 gates through the upper page (1,053 ps from clock pin to D at SS). Synthesis had merged the increment and its select into one sum, as it had done with the CQE page in pass-3. The launching register sits on the core always-on root, 60 ps after the capturing one. Commit 0b4d145 writes the upper page as flip bits on the carry, proved equal by SAT, and fe5aa61 balances the roots to the latest main root.

Global route
------------

No overflow on any layer (M2 to M7 under 46%). The repair at global route fixed 285 slew violations with 627 buffers and stopped with RSZ-0062:

=============================  ==============  ==============
figure                         pass-6          pass-7
=============================  ==============  ==============
cells                          230,741         233,293
utilization                    58.7%           61.5%
setup clk_core, SS (ps)        -24.6           -68.6 (TNS -300.7)
setup clk_host, SS (ps)        +0.5            +0.9
setup clk_sata, SS (ps)        +191.0          +199.9
hold clk_core, FF (ps)         -54.0           -16.9
hold clk_host, FF (ps)         -70.0           -25.9
hold clk_sata, FF (ps)         -68.2           -0.5
=============================  ==============  ==============

Own checks on the repaired database
-----------------------------------

On ``5_2_repaired.odb`` and a netlist written from it (``make checks-netlist``), with the checks of 4dd3ffe:

- ``check-utilization``: 61.53% of the core (52.14% of the area free of macros), from 52.80% at the floorplan, ``UTILIZATION PASS``.
- ``check-slvt``: 19,876 SLVT cells of 233,293 (8.52%, 14.12% of cell area), ``SLVT PASS``.
- ``check-scan``: ``SCAN PASS 16 chains shift``.
- ``check-reset-x``: ``RESET X PASS every control output known after each reset alone``.
- ``check-clock`` (placement estimates, since the database has no wires): 10 of 31 targets missed at SS and 7 at FF. Insertion at SS is 482.2, 530.3 and 498.7 ps and clk_host skew 94.0 ps. Hold on the crossing paths is met at FF but for -0.1 ps (clk_sata to clk_core) and -0.6 ps (clk_sata to clk_host). The pair balance misses 20 ps on four of the six crossings at FF (32 to 65 ps), and the check fails on its parasitics as it must before routing.
- ``check-idle-power`` stopped with ``IDLE POWER FAIL nets with a leading underscore are left in build/checks/power/nsb_named.v``: the gate copies' nets (``_300608__copy_37_gclk``) were not renamed for tracing. The check now renames every net that begins with an underscore. Run again with that change (and the bench of a085273) on the same database and netlist, 99.7% of pins annotated in both runs, at TT on the database's own parasitic estimate::

    idle standard_cell_power_mw 2.9732
    workload standard_cell_power_mw 29.8654
    idle_power_ratio_pct 9.96
    IDLE POWER PASS

  The SRAMs, left out, took 4.22 mW idle and 24.82 mW in the workload. The gate-level workload ran at an interval of 16, against 15 on the RTL. This is an estimate: the database has no wires, and the fakeram views are typical only.

Not reached
-----------

Detailed routing (``runs/route-2.rst``).
