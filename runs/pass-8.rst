SQ fetch page as flip bits and balance to the latest root (pass-8)
==================================================================

A clean clone of commit fe5aa61, built with ``make grt THREADS=8`` in 75 minutes while other runs shared the machine. It adds two changes to pass-7: the SQ fetch page written as flip bits on the low carry (0b4d145), and the balance stage's target set by the latest main root (fe5aa61).

Fetch page
----------

The change did not remove the ripple. Synthesis built the 42 prefix reductions as one chain again (each from the one below it), and the worst clk_core path stayed ``fetch_config_data[0]_reg`` to ``u_fetch_handoff.launch_data[57]_reg``: seven MAJ gates of the low carry, then about 20 OR gates. Placed, clk_core met +0.4 ps at SS, with ``cq_doorbell_queue[0]_reg`` to ``u_arbiter.not_empty[2]_reg`` as its worst path. After the tree the ripple was back at the top (-43.9 ps after the setup repair). The upper page's flip mask depends on the configuration word alone, so registering it beside ``fetch_read_data`` in the intake, from the RAM's output, would take the chain out of this path. That is not done.

Tree and repair
---------------

The tree stage copied 584 of the 767 leaf gates (3,114 copies). The core main root was the latest before the balance this time (492.8 ps at SS, against 473.9 and 474.1 for host and sata), so every root went to about 490 ps::

  clock balance: after, mean arrival by root u_host_main_gate 494.9 u_core_main_gate 488.7 entry 487.3 u_core_always_gate 499.2 u_sata_always_gate 484.0 u_host_always_gate 505.7 u_sata_main_gate 495.1

Hold repair at FF alone started from 15,976 failing endpoints at -116.6 ps, and its two rounds (11,925 and 1,060 buffers) ended at +0.01 ps. The setup session at SS that follows it left -55.7 ps on clk_core, and hold at FF at -55.9 ps (``u_qptr.u_pointers.u_macro``'s inputs).

Global route
------------

No overflow. Figures of ``5_1_grt`` after its repair, and hold on ``5_2_repaired`` at FF alone:

===========================  ==============  ==============
figure                       pass-7          pass-8
===========================  ==============  ==============
cells                        233,293         233,999
utilization                  61.5%           61.6%
SLVT share                   8.5%            8.4%
hold buffers                 15,956          12,985
setup clk_core, SS (ps)      -68.6           -60.1 (TNS -232.9)
setup clk_host, SS (ps)      +0.9            +12.5
setup clk_sata, SS (ps)      +199.9          +86.7
hold clk_core, FF (ps)       -16.9           -55.9
hold clk_host, FF (ps)       -25.9           -45.1
hold clk_sata, FF (ps)       -0.5            -8.6
===========================  ==============  ==============

The clock report on ``5_2_repaired.odb`` (placement estimates, one corner a session):

======  ========  ==========  ==========  ===========  ===========
corner  clock     max (ps)    skew (ps)   pass-7 max   pass-7 skew
======  ========  ==========  ==========  ===========  ===========
SS      clk_core  563.8       128.8       482.2        72.3
SS      clk_host  583.7       139.9       530.3        94.0
SS      clk_sata  527.4       72.9        498.7        74.4
FF      clk_core  402.5       103.6       337.7        53.0
FF      clk_host  422.3       120.3       370.0        74.4
FF      clk_sata  361.5       51.0        341.9        50.0
======  ========  ==========  ==========  ===========  ===========

The latest sinks are SRAM clock pins again (``u_qptr.u_pointers.u_macro/wclk`` and ``u_host.u_staging.u_bank_7.u_macro/clk``, 75 to 90 ps after their domain's mean at SS), so feeding their buffers from the net ahead of the leaf does not hold on every placement: the net ahead of the nearest leaf can itself be a late branch, and the pin's own buffer and wire come on top. The crossing pairs' largest imbalance at SS fell to 38 to 41 ps between clk_core and clk_host (81 ps in pass-7), but is 97.5 ps from clk_sata to clk_host.

Both passes show the same pattern: the hold session meets hold at FF, and the setup session at SS that follows undoes part of it, mostly at the SRAM inputs, since each session sees one corner. The next step is a setup session that keeps the hold margins of the fast corner, or a last hold round with setup margins read at the slow corner.

Not reached
-----------

Detailed routing (``runs/route-2.rst``). The own checks other than the clock report were not run on this pass.
