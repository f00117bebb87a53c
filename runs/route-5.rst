Router allocator after the failed end step (route-5)
====================================================

Pass-11's route reached no violation, and the router's end step then stopped on a corrupted instance name (DRT-0297) and the process crashed on exit in the global router's destructor (``runs/pass-11.rst``). That run was the first whole route under jemalloc. OpenROAD calls C++ sized delete, and jemalloc, unlike glibc, frees by the size the caller gives, so a wrong size there would corrupt its heap where glibc would not notice. We measured both allocators on route-3's block (32,808 instances, database ``base``), with one router step of the flow's first row at size 14, then ``drt::step_end``, 4 threads.

=========================================  =========  ==================  ===========  ========
allocator                                  peak (GB)  violations after    step time    end step
=========================================  =========  ==================  ===========  ========
jemalloc (route-4)                         5.42       9,717               897 s        passed
glibc                                      5.80       9,717               770 s        passed
glibc, ``trim_threshold`` 1 MB             5.72       9,717               768 s        passed
jemalloc with a size probe                 5.42       9,717               797 s        passed
=========================================  =========  ==================  ===========  ========

The probe was a small preloaded library in front of jemalloc that compared each sized delete's size class with jemalloc's own record of the block. It saw 17,627,305,685 sized deletes and no mismatch. So the lab gives no evidence that jemalloc caused the corruption, and it does not rule it out for the later rows (rip-up near markers) or for a design of seven times the size, which the lab did not run.

- The route stage then ran under glibc's allocator with a trim threshold of 1 MB (commit ab9c06e). Scaled from pass-11's 39.3 GB by the lab's ratio, the whole design was expected to need about 41.5 GB.
- The rows of the schedule moved to ``flow/route_steps.tcl`` so that a later routing session (the ECO) can run the same steps.

Whole design under glibc
------------------------

Pass-12 (``runs/pass-12.rst``) routed under glibc from 09:51. The first iteration took 1,307 s (1,952 s under jemalloc in pass-11) and peaked at 41.5 GB by the router's own count::

    [INFO DRT-0267] cpu time = 04:22:46, elapsed time = 00:21:47, memory = 36224.26 (MB), peak = 41540.51 (MB)
    detail route: iteration 0 (14 0 3 8 0 8 0.95 1 1) left 48327 violations in 1307 s

The second iteration did not fall back between its batches as it does under jemalloc, and passed the first's peak::

    2957 s rss 44.96 GB swap 0.00 GB
    2967 s rss 45.34 GB swap 0.00 GB
    memory_watch: stopped at 45 GB, above the limit of 45 GB

The watch stopped the router 80% through the second iteration (18,106 violations left at that point). In pass-11 the same iteration peaked at 37.9 GB under jemalloc.

So the route stage runs under jemalloc again (commit b81eda4), with C++ sized deletes going through ``flow/sized_free.c``, preloaded ahead of jemalloc. Its first version counted each sized delete against jemalloc's own record of the block. In the flow's route session it found twelve deletes of 40 bytes on blocks of 160, after the LEF files and before the router started, where the session reads the Liberty files, the database and the constraints. Under jemalloc each would file a 160-byte block in the 40-byte bin. The lab's session read the database alone, and its probe saw none. The counters, shared by 14 threads, slowed pin access from 9 to more than 49 minutes, so the version in the flow (d74fe95) drops the size and frees by jemalloc's record without counting.

With it, pass-12's route reached no violation after five rows in 1 hour 8 minutes, peaked at 38.75 GB, and its end step wrote the database (``runs/pass-12.rst``). The deletes' source inside the session was not traced.
