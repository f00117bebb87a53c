First clock tree (cts-1)
========================

The stock tree builder on the place-1 placement (``clock_tree_synthesis``
with sink clustering and level balancing, BUFx4 to BUFx12 in LVT), timed
with placement parasitics before any repair. The run was stopped after
the tree, since repair on such a tree would only add hold buffers.

=====================  ============  ============  ============
figure (cts-1)         clk_core      clk_host      clk_sata
=====================  ============  ============  ============
mean arrival, SS (ps)  439           1088          1009
insertion ceiling      350           420           420
setup skew, SS (ps)    -279          922           751
setup WNS, SS (ps)     -215          -37           499
hold WNS, FF (ps)      -217          -894          -829
=====================  ============  ============  ============

The divided clocks reach their registers about 600 ps after clk_core on
average, hold misses at the fast corner reach 0.9 ns, and the spread
inside clk_host alone is 0.86 ns::

  1290.6 source latency u_host.u_staging.tx_parity_two[2]_reg/CLK ^
  -435.2 target latency host_reset_reg/CLK ^

While balancing latencies the builder could not trace registers behind
the leaf clock gates (``CTS-0179 No paths found for pin ... CLK``, up to
the message limit of 1,000), and the spread above shows that those
branches were not balanced.

A first attempt stopped where the SDC is read again after the tree::

  Error: func.sdc, 78 invalid command name "core"

func.sdc was being rewritten at that moment, and the same step passed on
the finished file in the second attempt, which gave the figures above.

Next
----

The tree needs the structure of the plan: one trunk from the root pin to
the clock unit, the root gates driving short trunks, and the crossing
registers of each divided domain balanced to their clk_core partners
within about 20 ps. The SRAM clock pins should leave the macro tree and
hang on the register tree. None of this is in ``flow/cts.tcl`` yet.

Not checked
-----------

Routing, extraction and the shift mode were not run on this tree.
