Fetch page flip mask registered in the intake (pass-9, to placement)
====================================================================

A copy of the working tree that became commit dc76c94, built with ``make place THREADS=8``. Pass-8 had shown that synthesis chains the flip bits of 0b4d145 again, so the SQ fetch page path still ran the low page carry into about 20 OR gates. The flip mask now depends only on the configuration RAM's output and is registered beside ``fetch_read_data`` (``fetch_config_flip``, 40 flops after synthesis merged the constant bit and the copy of bit 10).

At 3_place, SS, placement estimates and ideal clocks:

===============================================  =======  ========
figure                                           pass-8   pass-9
===============================================  =======  ========
synthesized cells                                184,804  not read
placed cells                                     197,682  198,441
placed utilization                               54.0%    54.5%
clk_core WNS (ps)                                +0.4     +0.5
``u_fetch_handoff.launch_data[57]_reg/D`` slack  ripple   +350.7
worst ``fetch_config_flip`` D slack (ps)         n/a      +67.0
===============================================  =======  ========

The worst placed clk_core path is again ``cq_doorbell_queue[0]_reg`` to ``u_arbiter.not_empty[9]_reg``. The tree, its repair and global routing were not run on this RTL, so whether the path stays clear after the tree is not yet known. ``signoff run --only lock,design,bench``, ``--only coverage`` (lines 99.05%, branches 98.34%) and ``--only mutants`` (27 of 30, 19 of 20 in control logic) passed on the same tree.
