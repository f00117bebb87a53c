Tree trials on pass-6's placement (tree-3)
==========================================

Pass-6 left the clk_core insertion at 514 ps at SS against 350, with the SRAM clock pins the latest sinks, and clk_host skew at 124 ps. These trials rebuilt the tree and its balance on pass-6's ``3_place.odb`` (``flow/cts.tcl`` and ``flow/cts_repair.tcl``, 4 threads) and judged each with ``checks/clock_report.tcl`` on ``4_2_setup.odb``, one corner a session, on placement estimates.

Where the insertion goes
------------------------

The clock path of a clk_core register at SS in pass-6 (arrival at each cell's input, ps)::

  clock_entry/A               6.5   (4.2, 121.2)
  u_core_main_gate/CLK       32.2   (7.2, 121.2)
  wire36343/A                87.4   (83.3, 97.2)
  delaybuf_64 .. _71/A      120.7 .. 254.9   eight BUFx16f, 9 um apart
  clkbuf_regs_0/A           273.4   (164.6, 75.1)
  clkbuf_0 .. clkbuf_2/A    291.5 .. 345.1
  clkbuf_leaf_19/A          382.9
  register CLK              417.2

The builder takes every leaf clock gate as a macro sink. It builds a tree for the gates and one for the ungated registers, and it delays the register tree by the depth of the trees behind the gates (eight delay buffers, 134 ps, on clk_core). Flat synthesis gives one gate to each enable, so 499 of the 773 gates clock more than 20 registers and 419 spread over more than 40 um (up to 600 um). Behind such a gate the builder hangs a tree of three levels.

Trials
------

=====  ================================================================
trial  change
=====  ================================================================
a      each leaf gate copied per group of at most 20 registers within 30 um
       (3,087 copies)
b      a, and SRAM buffers fed from the net ahead of their leaf, placed
       beside the leaf buffer
c      SRAM buffers as in b, no copies
d      gates copied only per group within 60 um (661 copies), SRAM buffers
       fed from the net ahead of their leaf and placed beside the pin
e      SRAM buffers as in d, no copies
f      copies as in a, SRAM buffers as in d, and ``-no_insertion_delay``
=====  ================================================================

Results at SS (ps; the fast corner in brackets):

=======  ==============  ==============  ==============  ==============  ==============
trial    clk_core max    clk_core skew   clk_host max    clk_host skew   clk_sata skew
=======  ==============  ==============  ==============  ==============  ==============
pass-6   514.3 (347.8)   104.8 (71.0)    518.6 (362.9)   124.3 (96.6)    73.0 (64.1)
a        537.6 (364.8)   106.8 (71.3)    523.5 (352.7)   93.7 (60.9)     63.6 (65.3)
c        495.9 (347.8)   86.1 (71.0)     509.0 (362.9)   114.6 (96.6)    73.0 (64.1)
d        446.5 (312.0)   78.8 (61.6)     509.3 (352.0)   100.9 (77.5)    77.8 (61.2)
e        490.9 (344.9)   81.1 (68.1)     510.8 (364.7)   114.6 (96.6)    73.0 (64.1)
f        504.1 (365.3)   182.5 (148.1)   501.9 (343.6)   118.8 (86.0)    161.7 (138.7)
=======  ==============  ==============  ==============  ==============  ==============

Trial b gave clk_core max 521.2 (366.9), clk_core skew 90.1 (73.4), clk_host max 509.2 (352.1), clk_host skew 79.0 (60.2) and clk_sata skew 63.6 (65.3). Root means after the balance were 449 to 455 ps in pass-6, c and e, 467 to 482 ps in a and b, and 421 to 466 ps in d and f.

- Copying the gates takes the deep trees from behind them, and clk_host skew falls by 20 to 30 ps. But the gates' own tree grows with them, so the means rise by 20 ps (a), and in d and f the host and sata main roots end 35 to 45 ps after the core root, which the balance cannot take back since it only adds delay ahead of the earlier roots. That spread would land on every crossing pair.
- Without the builder's insertion delay (f) the gates are balanced against the registers as plain sinks, and skew doubles.
- Feeding each SRAM buffer from the net ahead of its leaf takes 20 to 25 ps off the latest clk_core sink and 20 ps off clk_core skew at SS (e). Placed beside the leaf buffer (c) the buffer drives the wire to the macro itself, which gives about the same.

The flow now takes a's gate copies (``flow/clock_gate_split.tcl``) with e's SRAM buffers, since b had the lowest skew in every domain with the roots balanced, and e the earliest SRAM pins. That combination was not run as a trial; pass-7 is its first run. It costs 3,087 ICGx4 cells (about 945 um2). None of the trials comes near the 350 ps insertion at SS. That needs a trunk of our own from the west entry to the core's centre and taps placed by script, which the builder's gate handling does not give.
