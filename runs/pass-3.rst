Current RTL through the tree (pass-3)
=====================================

A clean clone of commit dfb5293, which has the port queues, the clk_core root gates and the gateable register enables, built with ``make build/nsb/4_cts.odb THREADS=8``. It judges the new RTL at placement and the tree stage's handling of the two new roots. It does not have the registered CQE page of 43f9069, nor the fixes below that it led to.

Synthesis and placement
-----------------------

==============================  ================  ================
figure                          pass-1 (038af37)  pass-3 (dfb5293)
==============================  ================  ================
synthesized cells               170,099           181,967
synthesized area (um2)          25,300            27,471
clock gates                     552               772
outline at 53%, 1.6:1 (um)      378.43 x 237.60   388.37 x 244.08
placed cells                    182,094           194,641
placed utilization              54.3%             53.8%
placed setup, SS (ps)           clk_core -6.4     clk_core -28.2
                                clk_host +69      clk_host +87.8
                                clk_sata +190     clk_sata +212.4
==============================  ================  ================

The worst placed path was again ``u_completion.slot`` to ``entry_word[6][123]``: an eight-bit carry chain of MAJ cells followed by about 20 OR3 cells. Synthesis had folded the carry select of d0c26db back into one ripple sum, since ``c ? x + 1 : x`` equals ``x + c``. Commit 43f9069 registers the upper part plus one instead.

Clock tree
----------

The tree stage swapped the 772 clock gates to ICGx4 SLVT and built the six root gates as roots of their own. The clock report on ``4_1_tree.odb`` (placement estimates, before the root balance):

=========  ==========  ==========  ==========  ==========
clock      mean SS     max SS      mean FF     max FF
=========  ==========  ==========  ==========  ==========
clk_core   549.6       645.3       412.2       479.4
clk_host   540.2       608.7       411.0       457.2
clk_sata   567.7       615.6       431.3       465.3
=========  ==========  ==========  ==========  ==========

The core main gate adds about 100 ps at SS ahead of most clk_core registers, so the mean moved from 456 ps in the tree trials (``runs/tree-2.rst``) to 560 ps. The clock unit's own 92 registers stay on the entry net and arrived at 302 ps, about 250 ps ahead of everything else. Among them are the samplers of the divided domains' status and resets, so the crossing pairs there were 234 to 477 ps apart (``host_reset_reg`` to ``u_context_handoff.seen_destination_reset_reg`` at SS), and the clk_core skew at SS was 351 ps.

The balance stage of the flow as committed (``flow/clock_balance.tcl`` of dfb5293) left the entry registers where they were. Setup repair ended at -100.9 ps on the ``entry_word`` path, and hold repair started from 25,701 failing endpoints to -270 ps (both corners loaded), against 17,839 to -122 ps in the trial on pass-1's placement. The hold repair was stopped, since its cause was known.

Fixes from this run
-------------------

- The balance stage now also brings the clock unit's registers to the core main gate's mean, with buffers ahead of the first buffer of their tree. A run of the trim and balance on pass-3's ``4_1_tree.odb`` alone (not the whole stage) added 11 buffers there and gave mean arrivals by root of 528.6 to 563.8 ps at SS, entry registers at 548.7, against 302.4 to 560.1 before. A first version of this step also put the divided roots' balance buffers behind the new ones and overshot every divided root by about 300 ps; the step now runs first and leaves those buffers out.
- The SRAM clock buffers and the balance buffers had the same name as their output nets (``sram_clock38713``), which stopped Yosys when the own checks flattened the netlist (``Cannot add cell `\sram_clock38713' because a signal with the same name was already created``). The buffers and nets now have different names.

Own checks on the tree netlist
------------------------------

A netlist written from ``4_1_tree.odb``, with the ten clashing net names changed in a run-time copy:

- Scan shift (``make check-scan``): 16 chains of 2,915 to 3,339 flops, 18,382 bits checked, no mismatch, ``SCAN PASS 16 chains shift``. The shift runs through the two new root gates with ``scan_mode`` high.
- Idle power (``make check-idle-power`` on the tree database, placement parasitics, TT), 99.6% of pins annotated in both runs::

    idle standard_cell_power_mw 1.8744
    workload standard_cell_power_mw 19.4886
    idle_power_ratio_pct 9.62
    IDLE POWER PASS

  Pass-1 gave 51.5% on its tree database in the same way (``runs/power-1.rst``). The SRAM macros, left out, took 4.22 mW idle and 24.82 mW in the workload. In the gate-level workload run the command interval was 17, so the workload figure is a little low and the ratio a little high.

Not reached
-----------

The hold repair of this pass, the balance stage with the fix in a whole stage run, global and detailed routing.
