Detailed router memory on a small block (route-3)
=================================================

Route-1 and route-2 showed the router's first iteration growing to 42 GB at 20% and 55 GB at 60% on pass-1's database, at 6 and 12 threads alike. To find the cause without tying up the machine, we routed a small block of the same kit with the same router: the arbiter alone (``NUM_QUEUES`` 64, no macros), taken to global routing by the platform's stock flow at 1111 ps, 32,808 instances on a 121 x 78 um die (52% utilization). Each run took the first iteration alone (TA: track assignment) from the global-routed database, with a monitor that sampled the resident size every 3 s beside the router's own lines. The router's gcell is 0.57 um and each worker covers 7 gcells.

====================================  ===========  ========  =====  =====  =====  =====
run (one change from the first)       peak (GB)    after TA  30%    50%    80%    100%
====================================  ===========  ========  =====  =====  =====  =====
glibc, 4 threads, top layer M7        9.44         0.79      6.70   7.52   8.86   8.88
jemalloc (``LD_PRELOAD``)             8.95         0.73      2.33   7.21   2.88   7.55
``MALLOC_ARENA_MAX=2``                9.44         0.84      6.87   7.57   8.96   8.86
die 1.95 times the area, same cells   12.84        1.00      10.07  10.78  12.41  12.31
2 threads (stopped at 40%)            6.38 at 40%  0.84      6.34
top layer M6, routed again (stopped)  6.90 at 40%  0.84      6.88
====================================  ===========  ========  =====  =====  =====  =====

The router runs its workers in four interleaved batches, which end at about 25, 55, 75 and 100% of the iteration, and the violation count moves only at those points::

    Completing 20% with 0 violations.
    Completing 30% with 3143 violations.
    ...
    Completing 100% with 11415 violations.

Under jemalloc the resident size climbs through each batch and falls to about 2 GB when the batch ends (batch peaks 6.40, 7.21, 8.17 and 8.90 GB). Under glibc it never falls, and simply follows each batch's peak. So every worker of a batch is held until the whole batch ends, and the peak is that of the largest batch, which is also the last, since each batch carries the routes of those before it (about 0.8 GB more each). The thread count barely matters, as in route-1 and route-2. The allocator does not change the peak much (5%), and a lower top layer does not help, so the grid graph is not what the batches hold. The peak follows area and content together: the same cells on twice the area took 1.36 times the peak, with 1.33 times the wire.

Scaled by route-2's own ratio of the third batch to the first (1.34, against the lab's 1.32), the whole design's first iteration needs about 60 GB under glibc and 57 GB under jemalloc, against 48 GB on the machine. Jemalloc stays in the flow, because it returns each batch's memory, so the peak is the router's only and the watch in ``flow/memory_watch.sh`` reads what the router needs. The other 25% must come from the design: fewer cells and less wire per batch.

Not run: eight threads (the lab shared the machine), the glibc trim and mmap tunables, jemalloc's decay settings, and a test that separates area from wire length.
