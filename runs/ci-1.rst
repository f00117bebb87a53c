CI flow time (ci-1)
===================

``make ci-flow`` must end well inside the 20 minutes of a CI run on eight
threads. place-1 showed that timing-driven global placement alone takes
22.6 minutes at 186,000 cells, so CI places for routability alone
(``GPL_TIMING_DRIVEN=0``) and leaves timing to the full flow.

=============================  ============
step (ci-1, synth-2 netlist)   minutes
=============================  ============
synthesis                      5.3
floorplan, scan swap, grid     0.9
global placement, stitching    4.1
floorplan check                0.7
``signoff --early``            6.0
total                          17.0
=============================  ============

The floorplan check on this placement::

  utilization 52.7%
  aspect 1.587
  scan chains: 16, lengths 2686 2686 2686 2686 2686 3170 3170 3171 3170 3171 2715 2715 2716 2715 2715 2716
  check_floorplan: all targets met

Routability-driven placement estimated no routing overflow (the overflow
column of the table), with the top 0.5% of tiles at 80% of capacity::

  [INFO GPL-0041] Total routing overflow: 0.0000
  [INFO GPL-0043] Average top 0.5% routing congestion: 0.8017

The early run on place-1's placement passed lock, placement (taps),
exceptions, constrained and sdc in 6.0 minutes.

Each floorplan case under tests/cases was rejected by the check on this
placement (turned macro, pin on the wrong edge, open supply, broken scan
chain, overlapping macros).

Not checked
-----------

The flow's own SDC check (``make check-constraints``) takes about five
minutes a mode at this size, so CI relies on the early run for names,
endpoints and budgets. The total is close to the limit, and a larger
netlist will push it over.
