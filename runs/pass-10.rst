Frozen outline and the registered flip mask through global routing (pass-10)
============================================================================

A clean clone of commit 98e614a (the RTL of dc76c94, with the outline fixed at the specification's 388.8 x 244.08 um core), built with ``make grt THREADS=8`` in 80 minutes. The floorplan reported::

    outline: cells 31581 um2, macros 18644 um2, core 388.80 x 244.08 um, utilization 52.9%

Global routing ended without overflow after 20 extra rounds (22.5 minutes), at 31% of the derated resources and 2.72 m of wire; M7 carried 5.6% of its capacity::

    M2             1257672        597443           47.50%             0 /  0 /  0
    M3             2517274       1146989           45.56%             0 /  0 /  0
    M7             1982634        110743            5.59%             0 /  0 /  0

At 5_2_repaired, SS, global-route parasitics:

=================================  ====================  ====================
figure                             pass-8                pass-10
=================================  ====================  ====================
cells (without taps and macros)    233,999               234,473
hold buffers                       12,985                15,488
setup clk_core WNS / TNS (ps)      -60.1 / -233          -45.4 / -1,175
setup clk_host, clk_sata WNS (ps)  +12.5, +86.7          +7.5, +139.8
hold at FF, core / host / sata     -55.9 / -45.1 / -8.6  -11.0 / -19.8 / -1.4
SQ fetch page path slack (ps)      -60.1                 +177.3
=================================  ====================  ====================

- The fetch page path (``u_fetch_handoff.launch_data[57]_reg/D``) has +177.3 ps after the tree and global routing, so the registered flip mask of dc76c94 holds.
- The worst clk_core paths now run from ``cq_doorbell_queue[4]_reg`` to ``u_arbiter.not_empty[*]_reg`` (-41.9 ps), a doorbell decode of about 30 cells that starts behind the always-on gate's balance chain (ten BUFx4, 240 ps) and ends on a main-gate register.
- The cell counts of every stage, by kind, are in ``runs/cells-1.rst``. The tree took 18,786 cells and hold repair 15,517, which led to the tree and scan changes of f509bdb (``runs/tree-4.rst``).

Not run: detailed routing, since route-3 predicts about 57 GB for this size.
