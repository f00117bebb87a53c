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
sign-off run, own checks and views  12:18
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

By 12:05 it had passed lock, size, design, structure, bench, equiv, coverage, crossings, mutants, rtl, grid, gatesim, drc, placement, lvs, power, parasitics, corners, exceptions, constrained, sdc, macros and ir, and read:

- ``rtl`` passes on the routed design for the first time: the synthesis of ``runs/rtl-2.rst`` keeps every register of the RTL.
- ``electrical`` passes every item but its pending row: no pin exceeds the slew limit at any corner (worst 0.305 ns at SS, against 0.32), so the row for slew has nothing under it and the check reads FAIL (``nothing fails under the pending row nsb:electrical:slew/*: remove the row``).
- ``clocks`` likewise: clock slew at TT is within 60 ps at every register clock pin, and the pending row for it fails the check for the same reason.
- ``slack``: setup is met in both modes at every corner (+0.9 ps at SS in func). Hold is met at SS and TT in func and misses at FF in func and at every corner in shift, nearly all at FIS inputs::

    fail hold/func/FF: -0.006803 ns (at least 0), fis_tx_ready[1] to port_lane[1].u_port.spare_valid_reg/D; 39 of 110427 endpoints miss, by 0.05834 ns in all
    fail hold/shift/SS: -0.006067 ns (at least 0), fis_tx_ready[1] to port_lane[1].u_port.spare_valid_reg/D; 2 of 110427 endpoints miss, by 0.007201 ns in all
    fail hold/shift/TT: -0.012406 ns (at least 0), fis_tx_ready[1] to port_lane[1].u_port.spare_valid_reg/D; 38 of 110427 endpoints miss, by 0.0846 ns in all
    fail hold/shift/FF: -0.020019 ns (at least 0), fis_tx_ready[1] to port_lane[1].u_port.spare_valid_reg/D; 133 of 110427 endpoints miss, by 1.12 ns in all

  The pending hold row gave pass-16's figures, so the check reads OPEN. ``runs/hold-1.rst`` finds why the flow did not see these misses.
- ``ir``: 2.23% (15.6 mV) on VDD and 2.14% on VSS at worst.
- ``mutants``: survivors 6, 18 and 29, as before.

``routing`` passed (5 of 5) after 11,749 s, and ``goals`` passed. The run ended at 12:18::

    SIGNOFF FAIL nsb (not signed off): 25 passed; failed: clocks, electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` took 6 h 38 min in all: 3 h 22 min to GDS and 3 h 16 min for the sign-off run, beside which the own checks, the clock report and the views ran. ``runs/signoff.csv`` was recorded by the run (setup +0.943 ps, hold -20.0 ps, 1.979 m of wire, 77.60 mW, 187,109 synthesized cells by sign-off's count). The release commit removes the pending rows of ``electrical`` and ``clocks``, which had nothing left under them, and gives the hold row this run's figures.

Own checks, clock report and views
----------------------------------

``make signoff`` ran these beside the sign-off run. The own checks passed: scan shift through 16 chains (52,501 flops: 3,102 to 3,103 a chain on clk_core, 3,311 on clk_host, 3,362 to 3,363 on clk_sata), four-state reset, utilization (53.40% at floorplan, 57.54% final), SLVT share (2.74% of cells, 4.41% of area) and idle power (7.91% of the workload's, 17.93% with the configuration RAM; typical-only SRAM views, so an estimate). The views passed their check: the abstract 20 of 20 items, the SS model 17 of 17 and the FF model 17 of 17.

The clock report on the final SPEF, one corner a session (pass-15 in brackets; ``runs/pass17_clock_skew.txt``, ``runs/pass17_clock_crossing.txt``):

=========  ==============  ==============  ==============  ==============
clock      insertion SS    skew SS         insertion FF    skew FF
=========  ==============  ==============  ==============  ==============
clk_core   499.9 (498.1)   57.8 (90.6)     359.2 (359.4)   44.6 (77.8)
clk_host   499.1 (502.3)   72.0 (94.6)     365.3 (368.1)   53.7 (82.1)
clk_sata   500.6 (569.2)   62.9 (149.6)    367.8 (438.1)   46.8 (140.3)
=========  ==============  ==============  ==============  ==============

Skew meets the specification's 80 ps in every domain at both corners for the first time, and the crossing registers are at most 45.9 ps apart at SS (clk_sata to clk_core) and 50.2 ps among the divided clocks, against 101.1 in pass-15. Hold at every crossing is met at both corners by the report (at least 1.4 ps at FF). The report fails on insertion (all three at SS, clk_core at FF by 9.2 ps) and on the pair balance of about 20 ps at the four crossings with clk_core at both corners (20.4 to 45.9 ps).
