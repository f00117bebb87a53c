The RTL of rtl-5 and the side-root hold margin in a whole make signoff (pass-20)
================================================================================

Pass-20 is the whole ``make signoff THREADS=8`` of ``ba48225`` from an empty ``build/``: the RTL of pass-19 (``runs/pass-19.rst``) with the class credit mends of ``runs/rtl-5.rst`` (``0f2f5e0``, ``47ac454``), and two flow changes for pass-18's misses (``runs/pass-18.rst``). In the two hold steps on the global routes, the clock cells and nets of the entry and always-on roots take an early derate of 0.91, so that the paths those registers launch are repaired with about 10 ps more margin at FF. Leaves of ``scan_mode`` to the clock gates' test enable pins are cut by the 40 um span at placement and after the slow step's repair. The bench commits after ``ba48225`` (``927cd89``, ``c723a94``) change no input of a layout stage. The pass started at 01:24 on 2026-12-27 in a clone of its own, with ``build/`` linked to an empty folder, beside bench builds and runs of four threads at most.

The run
-------

The stages ended at these times (pass-18 in brackets):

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
