Root gates held beside the entry (pass-5)
=========================================

A clean clone of commit c8bf8c2, built with ``make grt THREADS=8``. It tries the two fixes from pass-4: root gates held FIRM beside the clock entry, and hold repair at the fast corner alone. Synthesis, floorplan and placement repeated pass-4's figures exactly (195,691 placed cells, 54.3%, clk_core +0.03 ps at SS), since nothing ahead of the tree had changed.

Clock tree
----------

With the gates held, the tree's mean arrivals at SS by root, from the balance stage's own lines::

    clock balance: before, mean arrival by root u_host_main_gate 428.2 u_core_main_gate 454.8 entry 206.5 u_core_always_gate 278.8 u_sata_always_gate 407.1 u_host_always_gate 96.1 u_sata_main_gate 453.3
    clock balance: after, mean arrival by root u_host_main_gate 449.9 u_core_main_gate 451.3 entry 449.7 u_core_always_gate 455.0 u_sata_always_gate 450.9 u_host_always_gate 450.4 u_sata_main_gate 449.1

==================  ================  ================
figure              pass-4 (290bb5b)  pass-5 (c8bf8c2)
==================  ================  ================
core_main, before   546.5             454.8
host_main, before   526.0             428.2
sata_main, before   538.3             453.3
roots after         521.0 to 555.2    449.1 to 455.0
==================  ================  ================

Holding the gates took about 90 ps off the insertion of each main branch at SS and brought the roots within 6 ps of each other after the balance, against 34 ps in pass-4. It is still above the 350 ps target for clk_core.

Setup repair then started from 43 failing endpoints and ended with RSZ-0062 (the stage's report was not written, see below).

Failure
-------

The stage stopped at its placement check::

    [WARNING DPL-0006] Site aligned check failed (6).
     u_clocks.u_core_always_gate.u_cell
     ...
    [ERROR DPL-0033] detailed placement checks failed.

The gates were set FIRM where the script put them, off the site grid, so the legaliser left them there. The tree script now legalises them first and holds them afterwards. A rerun of the tree stage with that change, on pass-5's placement, passed ``check_placement`` on ``4_1_tree.odb``, with the main gates FIRM at x = 7.18, 11.18 and 15.17 um, y = 121.23 um. Hold repair at the fast corner alone, the setup check after it and global routing were not reached in this pass.
