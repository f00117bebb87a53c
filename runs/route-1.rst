Detailed routing memory (route-1)
=================================

Pass-1's detailed routing at 12 threads was stopped by the kernel at 49.0 GB resident, shortly after 40% of its first iteration (``runs/pass-1.rst``). This run repeated it at 6 threads on the same ``5_2_repaired.odb`` (flow of commit 4ff05f9, ``flow/detail_route.tcl`` with ``THREADS=6``), with a monitor that sampled the resident size every 30 seconds and stopped the router at 36 GB, so that the other jobs on the machine kept their memory.

===============================  ================  ============================
figure                           12 threads        6 threads
===============================  ================  ============================
pin access, elapsed (CPU)        24.7 min (4.1 h)  36.9 min (3.7 h)
memory after pin access          8.7 GB            8.0 GB
first iteration at 10%, elapsed  7.8 min           9.1 min
memory at 10%                    27.9 GB           26.5 GB
memory at 20% / 40%              42.6 / 43.4 GB    stopped at 36.6 GB, past 10%
end                              49.0 GB, killed   36.6 GB, stopped
===============================  ================  ============================

The memory of the first iteration grew by about 2 GB a minute at both thread counts and reached nearly the same size at the same progress, so it follows the part of the design that has been routed, not the number of routing workers. Halving the threads saved only 1.4 GB at 10% and barely slowed the iteration, so fewer threads will not bring the router under 47 GB. Routing the whole design this way needs more than 49 GB for the first iteration alone.

What was not found: the cause of the growth. The router reported no violation at 10% and 14,306 at 20% in the first run, so markers do not explain the first 19 GB. The design's own database is 8 GB after pin access, with 223,000 cells, about 1.5 million pin vias in the global routes and a scan_mode net of 571 pins (DRT-0120). The next attempt needs either a machine with more memory, swap space for the router, or a split of the routing into parts, and should first route a small region of this database to find what grows.
