The RTL of rtl-5 and the side-root hold margin in a whole make signoff (pass-20)
================================================================================

Pass-20 is the whole ``make signoff THREADS=8`` of ``ba48225`` from an empty ``build/``: the RTL of pass-19 (``runs/pass-19.rst``) with the class credit mends of ``runs/rtl-5.rst`` (``0f2f5e0``, ``47ac454``), and two flow changes for pass-18's misses (``runs/pass-18.rst``). In the two hold steps on the global routes, the clock cells and nets of the entry and always-on roots take an early derate of 0.91, so that the paths those registers launch are repaired with about 10 ps more margin at FF. Leaves of ``scan_mode`` to the clock gates' test enable pins are cut by the 40 um span at placement and after the slow step's repair. The bench commits after ``ba48225`` (``927cd89``, ``c723a94``) change no input of a layout stage. The pass started at 01:24 on 2026-12-27 in a clone of its own, with ``build/`` linked to an empty folder, beside bench builds and runs of four threads at most.

The run
-------

The stages ended at these times (pass-18 in brackets); the stages before the detailed route took 4 h 17 min (5 h 11 min):

==================  ========  ===================================================================================================
stage               ended     figures
==================  ========  ===================================================================================================
synthesis           01:30     190,665 cells (196,230; pass-19 190,516)
floorplan           01:31     53.9% utilization in the fixed outline (54.6%)
global placement    01:57     204,734 cells, setup -266.0 ps at SS on clk_core (-222.3); timing-driven repair +4.14% of area (+4.24%), then a divergence (``GPL-0324``) and a return to iteration 397 at overflow 0.155 (392, 0.172)
placement           02:05     206,522 cells, setup +0.3 ps; ``scan_en``: 495 leaves wider than 40 um split with 1,580 buffers (562 and 1,667); ``scan_mode``: 31 leaves split with 112 buffers (new)
tree (``4_cts``)    02:56     221,077 cells (227,244), 9,495 hold buffers (9,705), setup -24.9 ps at SS on clk_core before the tree stage's last step (-7.8 after it); entry chain of 7 buffers for 153.6 ps (167.4)
route stage         03:38     223,194 cells (229,992), setup -6.8 ps at SS on clk_core (-29.2); 42 minutes (68), one round of extra congestion iterations
==================  ========  ===================================================================================================

Repair on the global routes
---------------------------

``flow/grt_hold.tcl`` ran its steps, each with its own clock-first global route. The side roots' line is new in this pass: it gives the worst hold of the paths that the 1,536 registers below the entry and always-on roots launch, before and after their 268 clock cells and nets take the 0.91 derate (in the first step with both corners loaded, in the second at FF alone):

.. code-block:: text

    grt both: side roots, 1536 registers, 268 clock cells and 268 nets at early derate 0.91: worst hold from them -10.967422 ps, was -0.086736
    grt fast: side roots, 1536 registers, 268 clock cells and 268 nets at early derate 0.91: worst hold from them 10.312584 ps, was 12.185086

============  ========  ==================================================  ======================================  =======
step          ended     before                                              what it did                             cells
============  ========  ==================================================  ======================================  =======
both (SS+FF)  04:18     hold -41.4 ps, 9,513 delay cells from the tree      671 hold buffers in two rounds (hold    225,226
                                                                            +10.0 ps under the derate), 232
                                                                            buffers for slew
fast (FF)     04:47     hold -22.1 ps on the crossings                      197 hold buffers (hold +10.0 ps)        225,423
shift (FF)    05:09     hold -1.2 ps on the input paths                     95 hold buffers (hold +10.2 ps)         225,518
slow (SS)     05:41     setup at SS before the repair, see below            135 buffers for slew, 51 slow nets      226,363
                                                                            split with 66 buffers, 176 leaves of
                                                                            ``scan_mode`` split with 644 buffers;
                                                                            setup +2.3 ps on clk_core, +160.1 on
                                                                            clk_host, +124.9 on clk_sata
============  ========  ==================================================  ======================================  =======

After the first step, the worst path from the side roots has 12.2 ps of hold at FF without the derate on these routes, and 10.3 ps with it. The derate moves that path by only 1.9 ps, so its launch and capture clocks share most of their side-root path, which the reconvergence credit takes out, and the routed wires have little unshared clock on it to change. Pass-18's misses, the entry registers' paths into main tree registers, moved by about 10 ps under the derate in the study on pass-18's routed database, so by that shift they leave this step with about 20 ps at FF; they were not listed one by one here, and whether the margin is enough is read only on the routed wires. The shift step's input paths needed 95 buffers, against none in pass-18. The both step added about as many hold buffers as in pass-18 (671 against 748), so the derate did not cost many buffers.

No global route overflowed. The slow step's second round split 176 leaves of ``scan_mode`` wider than 40 um, against 31 at placement: the repairs between them rebuilt that net's buffer tree. Those buffers sit on a net that sign-off holds constant in both modes, so they change no timed path there.

The detailed route started at 05:41 and was running when this was written. If the end of the session stops it, ``make signoff THREADS=8`` in the same ``build/`` starts it again from its beginning, and goes on from there.
