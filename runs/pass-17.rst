The flow of 873e016 in a whole make signoff (pass-17)
=====================================================

Pass-17 is the whole ``make signoff THREADS=8`` of ``14c5b8d`` from an empty ``build/``. It is the first routed pass of three changes that ``873e016`` took into the flow: the synthesis without ``fsm`` and ``memory_dff`` (``runs/rtl-2.rst``), the split of slow nets by their loads' positions at placement and on the global routes (``runs/slew-1.rst``), and the clock nets routed first in every global route (``runs/route-7.rst``). Pass-16 (``runs/pass-16.rst``) is the last pass without them.

The run
-------

``make signoff THREADS=8`` started at 05:40 in the project's own checkout, with ``build/`` linked to an empty folder and nothing else running on the machine. The stages ended at these times (pass-16 in brackets where it had the figure):

==================================  ========  =========================================================================================
stage                               ended     figures
==================================  ========  =========================================================================================
synthesis                           05:44     187,123 cells (184,989)
global placement                    05:58     200,131 cells, setup -220.5 ps at SS on clk_core
placement                           06:01     200,237 cells, setup 0.0 ps; ``scan_en``: 5 leaves wider than 40 um split with 17 buffers
tree (``4_cts``)                    06:22     214,576 cells (212,497), setup -53.0 ps at SS on clk_core (-114.3)
route stage's repair (``5_1_grt``)  06:41     216,021 cells, setup -40.5 ps at SS; 5,592 clock nets routed first
repair on the global routes         07:28     218,242 cells (218,017), setup -5.0 ps at SS (+6.1), no overflow
detailed route                      08:35     six iterations, 0 violations, peak 39.63 GB (39.11)
threshold-voltage stage             08:56     setup +0.9 ps at SS, hold -0.03 ps at FF at 1 endpoint (own timing; -22.6 at 178)
final database and GDS              09:02
sign-off run, own checks and views  running
==================================  ========  =========================================================================================

The stages before the detailed route took 1 h 48 min, against 2 h 34 min in pass-16 (which had studies beside it) and 2 h 17 min in pass-15. The route stage's session took 17 minutes against 60. The detailed route took 68 minutes against 84, with 49,752, 9,629, 8,673, 275, 20 and 0 violations after its iterations (pass-16: 48,747, 9,966, 8,884, 175, 0). Its wire: 1,979,223 um in all, of which 239,411 um on M5, 316,123 on M6 and 36,007 on M7 (pass-16: 237,751, 304,929 and 41,307).

Repair on the global routes
---------------------------

``flow/grt_hold.tcl`` ran its three steps, each with its own clock-first global route (5,592 clock nets on 2,194 gcell lines, 30,906 capacity adjustments):

============  ==============================  ===============================================  =======
step          before                          what it did                                      cells
============  ==============================  ===============================================  =======
both (SS+FF)  setup -44.3 ps, hold -43.2 ps   1,728 hold buffers, 181 for slew                 217,930
fast (FF)     setup +223.5 ps, hold -3.5 ps   140 hold buffers on the crossings                218,070
slow (SS)     setup -5.4 ps, 166 slew misses  22 slow nets split with 31 buffers, 141 buffers  218,242
============  ==============================  ===============================================  =======

Hold buffers are counted by the step's own count of delay cells (the resizer's RSZ-0032 line gives only its last iteration's). The tree stage had inserted 9,471 (205,068 to 214,539 cells), and the steps 1,868 more (11,368 in all), against 3,701 in pass-16's steps, of which 940 in its fast step.

The threshold-voltage stage
---------------------------

One corner a session, on the wires extracted in a session of its own:

=======  ======  =================================  ===============================  ===========================
session  corner  setup (worst, endpoints under 0)   hold (worst, endpoints under 0)  cells by flavour (L, R, SL)
=======  ======  =================================  ===============================  ===========================
setup    SS      +0.9 ps, 0 (-8.2 ps at 11 before)  +20.6 ps, 0                      210,376, 12,318, 5,987
hold     FF      -                                  -2.7 ps, 13 (15 cells listed)    -
guard    SS      +0.9 ps, 0                         +20.6 ps, 0                      210,361, 12,333, 5,987
hold     TT      -                                  +12.8 ps, 0                      -
guard    SS      +0.9 ps, 0                         +20.6 ps, 0                      210,361, 12,333, 5,987
report   FF      +245.4 ps, 0                       -0.03 ps, 1                      210,361, 12,333, 5,987
=======  ======  =================================  ===============================  ===========================

Before any swap, hold at FF read -2.7 ps at 13 endpoints, against -29.6 ps at 695 in pass-16's same session, as route-7's trial on the global routes had led us to expect.

The final stage's own report, read with both corners loaded in one session, gives hold -21.4 ps on clk_host and -20.3 ps on clk_sata; ``signoff help closing`` describes how, with several corners loaded, a divided clock gets the slow corner's latency up to its divider at the fast corner too. That reading was not traced further: the threshold-voltage stage's report session, with FF alone, gives -0.03 ps, and sign-off reads each corner alone.

Sign-off
--------

``make signoff`` started ``signoff run signoff/nsb.toml --record`` at 09:02, beside the own checks, the clock report and the views, with nothing else on the machine.

The run had not ended when this record first landed.
