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

- The route stage now runs under glibc's allocator, the router's usual one, with a trim threshold of 1 MB. This is the first of the changes that pass-11's record names, one at a time. Scaled from pass-11's 39.3 GB by the lab's ratio, the whole design needs about 41.5 GB, against a watch limit of 45 GB on the 47 GB machine, so nothing else of size may run beside it.
- The rows of the schedule moved to ``flow/route_steps.tcl`` so that a later routing session (the ECO) can run the same steps.

Not settled: the cause of DRT-0297. If the end step fails again under glibc, the next changes are the DRC report (``-output_drc``) and a session without the timing libraries.
