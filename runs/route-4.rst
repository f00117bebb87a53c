Router worker size against memory (route-4)
===========================================

Route-3 left the whole design's first iteration at about 57 GB under jemalloc, with the workers of a batch held together. The router takes its schedule from a table of 65 rows (worker size in gcells, offset, maze iterations, the three costs, marker decay, rip-up mode, whether it follows the guides), and its single-step commands run one row at a time::

    detailed_route -single_step_dr
    drt::detailed_route_step_drt 7 0 3 8 0 8 0.95 1 1
    drt::step_end

The table was read from the router itself. The row above, its first, gave exactly the stock first iteration on route-3's block (11,415 violations at 100%, 13,416 after the iteration, 8.95 GB). The same block was then routed with other worker sizes, jemalloc and 4 threads throughout.

====  ==========  ===========================  ================================  ==========  ========
size  peak (GB)   batch peaks (GB)             violations at 100% / after        wall time   CPU time
====  ==========  ===========================  ================================  ==========  ========
4     over 13.1   12.29, over 13.1 (stopped)   4,299 after the first batch       stopped
7     8.95        6.39, 7.23, 8.20, 8.93       11,415 / 13,416                   643 s       42 min
10    6.46        4.65, 5.14, 5.99, 6.45       9,174 / 11,055                    617 s       40 min
14    5.42        4.08, 4.41, 5.03, 5.42       8,318 / 9,717                     897 s       57 min
21    5.25        4.17, 4.59, 4.92, 5.25       7,328 / 8,079                     1,282 s     79 min
====  ==========  ===========================  ================================  ==========  ========

Larger workers hold less in all, since fewer halos overlap, and they leave fewer violations. Past 14 the gain is small and the time grows. A second iteration at the stock size after a first at 14 peaked at 9.00 GB, as high as a stock first iteration, because every net is then routed. At size 10 for both, the second iteration stayed at 6.43 GB. So every row must take the larger size, not the first alone.

- ``flow/detail_route.tcl`` now runs the router's own table with every worker of fewer than 14 gcells made 14, and stops once no violation is left. Scaled by the ratio at 14, the whole design's first iteration needs about 35 to 37 GB.
- Jemalloc's decay settings (``background_thread:true,dirty_decay_ms:0,muzzy_decay_ms:0``) gave the same peak (8.93 GB).
- The same cells on twice the die at almost the same wire length took 21% more memory, and 31% more wire another 13%.

Not run in the lab: rows past the third, whose rip-up works near the markers only, at either size; the second row at size 14; and a whole schedule at size 14. The whole design's route in pass-11 ran them: it reached no violation after seven rows with 39.3 GB at most, but the router's end step then failed to write the routes back (``runs/pass-11.rst``).
