Detailed routing with swap space (route-2)
==========================================

This run repeated pass-1's detailed routing (``5_2_repaired.odb`` of pass-1, 222,999 cells) with the detailed-route script of commit 290bb5b at 6 threads, after 48 GB of swap space had been added to the machine. A monitor sampled the router's resident and swapped size every 30 seconds. The aim was to learn whether the first iteration completes once memory is not the hard limit, and how fast.

The router shared the machine with pass-4's tree and repair stages (8 threads), which from 07:15 also had to page.

===============================  ================  ================
figure                           route-1 (6 thr.)  route-2 (6 thr.)
===============================  ================  ================
pin access, elapsed              36.9 min          37.7 min
memory after track assignment    8.0 GB            7.8 GB
first iteration at 10%           9.1 min, 26.5 GB  13 min, 27.9 GB
at 20%                           stopped           27 min, 41.5 GB
at 50%                                             79 min, 42.2 + 5.4 GB swapped
at 60%                                             110 min, 40.6 + 7.9 GB swapped
end                              stopped at 36 GB  stopped at 140 min, 44.6 + 10.5 GB
===============================  ================  ================

Violations in the first iteration, from the router's own lines::

    Completing 10% with 0 violations.
    Completing 20% with 14306 violations.
    Completing 30% with 18483 violations.
    Completing 40% with 18483 violations.
    Completing 50% with 32672 violations.
    Completing 60% with 35584 violations.

With swap the router kept going, at 55.1 GB in all at 60%, but every other job on the machine was paged out with it: pass-4's global-route stage, which needs about 4 GB, made almost no progress while the router ran. The router was stopped at 60% to let pass-4 finish. At this rate the first iteration alone takes about four hours at 6 threads, and the later iterations then have some 40,000 violations to clear.

Conclusions:

- Routing this database on this machine is possible only with the router alone on it, and would take most of a working session for the first iterations. A machine with 96 GB or more is the practical route.
- The memory growth follows the routed area, as in route-1. The design is about four times the cell count of the specification's estimate, and pass-1's repair stages took it from 182,000 to 223,000 cells, so fewer hold buffers would help both memory and time (see pass-4).
- Nothing was learned about the later iterations, antenna repair or the final violation count.
