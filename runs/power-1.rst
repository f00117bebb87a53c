Idle power on the placed netlist (power-1)
==========================================

The first figure of the idle power ratio, from ``check-idle-power`` on the
placed database of the first full pass (pass-1, ``3_place.odb``, the RTL of commit 038af37) and a netlist
written from it by ``write_verilog``, as ``make checks-netlist`` does. The
specification's target is idle standard-cell power at most 15% of the
sustained workload's. The SRAM macros are left out of both figures. The
placed database has no clock tree and its clock nets are ideal, so the
clock power of both runs is too low there. The same steps were then run on
the database after clock tree synthesis (``4_1_tree.odb``, before the
repair that follows the tree). All figures are estimates on placement
parasitics, at the typical corner.

The script was run with the arguments that this command passes::

  make check-idle-power POWER_DB=build/nsb/3_place.odb \
    POWER_NETLIST=build/checks/3_place.v POWER_SPEF=

Results
-------

==============================  =========  =========  =========  =========
figure (mW)                     placed     placed     tree       tree
                                idle       workload   idle       workload
==============================  =========  =========  =========  =========
sequential                      7.610      10.476     7.610      12.946
combinational                   0.189      3.012      0.195      3.046
clock nets and buffers          0.066      0.511      4.967      8.797
standard cells                  7.864      13.999     12.772     24.786
SRAM macros, left out           11.490     14.643     11.490     24.824
idle over workload              56.2%                 51.5%
==============================  =========  =========  =========  =========

Corner TT (0.7 V, 25 C). The idle window runs from 3,125 to 7,573 ns and
the workload window from 9,034 to 44,618 ns. Activity comes from
gate-level runs without delays, so glitches are not counted. The placed
check ends with::

  idle_power_ratio_pct 56.17
  IDLE POWER FAIL idle standard-cell power is 56.17% of the workload's, over 15%

The idle figure is nearly four times the target. The clock tree adds
power to both runs and leaves the ratio at 51.5%.

Cause of the miss
-----------------

Of the 46,769 flops, 6,700 see every clk_core edge in the idle window
(7,733 clock toggles each in 4,004 cycles). 133 of the 552 clock gates
see a running clock, but only 10 of them pass it: the host and sata
always-on root gates and the eight ``fis_tx_data`` gates. The other 123 are
clk_core leaf gates whose enable stays low for the whole window (an earlier
reading of this record counted all 133 as passing). In the workload window 45,125 flops are clocked, but most of
them on the divided clocks. Summed over flops, the idle clock-pin toggle
rate is 62% of the workload's, and the flops' internal power follows it.
The flops clocked while idle are mostly clk_core registers that synthesis
left ungated:

==========================  =======
instance group              flops
==========================  =======
``u_completion``            2,936
``u_arbiter``               1,499
``u_translator``            547
``sq_head``                 512
``core_fetch_return_data``  265
``fis_tx_data``             256
``u_qptr``                  245
others                      440
==========================  =======

The ``fis_tx_data`` registers sit on the always-on sata gate, as planned.
The rest need enables that synthesis can turn into clock gates, or idle
gates of their own, before the target can be met. With the tree in place
the clk_core buffers add about 4.9 mW to the idle run, since that tree
keeps running when the block is idle.

Activity on the netlist
-----------------------

The gate-level run of checks-1 found only 103,389 of 184,139 nets. Most
nets of the netlist are named like ``_012345_`` (156,547 of 183,180), and
Verilator traces no signal whose name begins with an underscore. The
check now gives those nets an ``n`` prefix in a run-time copy of the
netlist before it is flattened, and instance names are kept. The SRAMs'
bus pins, which the netlist joins to lists of nets, are now split into
bits.

A first build with ``tracing_off -file`` on the bench's files recorded no
net at all, because that also drops every instance declared in those
files, the design included. Tracing is now limited by scope.

===============================  ===================  ==================
figure (placed)                  checks-1             power-1
===============================  ===================  ==================
nets found in the run            103,389 of 184,139   184,592 of 184,592
pins with activity from the run  2.5% (ports only)    99.99%
gate-level bench build           not finished         15.5 min (4 jobs)
idle run, one pass               62 s                 54 s
workload run, window pass        stopped              10.5 min
===============================  ===================  ==================

The 80 pins without activity belong to 16 scan flops whose names contain
``$``, ``:`` and ``/`` (registers that Yosys named after a function in
``nsb_arbiter``). OpenSTA's SAIF reader rejects those names, so their pins
take propagated activity. On the tree database a further 2,536 pins lack
activity. They are the outputs of the tree's dummy loads (``clkload*``),
which drive no net, so the share is 99.6% there.

The idle run ended with BENCH PASS. The workload run's first pass, which
stops once the window has closed, printed::

  FIGURE fis_stall_cycles 0
  FIGURE fis_busy_pct 41
  FIGURE command_interval_cycles 20
  ERROR at 44618.4 ns, clk_core edge 40124: command interval 20 clk_core cycles, bound 16

That is the known throughput miss. The activity of the window is still
that of the workload. The least busy stream carries a dword in 41% of the
window's cycles rather than in every one, so the workload figure is lower
than at the specified load, and the ratio is pessimistic on that count.
The second pass recorded the window printed by the first, and its own
window start matched.

Bad inputs
----------

Since the real input already fails the ratio, the first case expects a
ratio of exactly 100%, which only the workload's own activity gives. The
second case takes the activity off every flop pin and must fail the 95%
floor of annotated pins, which the real input passes. Both were run with
the commands of ``check-own-cases`` and failed as expected:

- ``checks_idle_power_workload_activity``:
  ``IDLE POWER FAIL idle standard-cell power is 100.00% of the workload's, over 15%``
- ``checks_idle_power_unread_registers``:
  ``POWER FAIL only 67.3% of pins have activity from the run, under 95%``

Not checked
-----------

- No final netlist or SPEF exists yet, so the figures rest on placement
  parasitics, and the tree database has no hold buffers.
- On the tree database the two gate-level runs were started by hand on
  the windows of the placed runs, with the same build, window correction
  and pin mapping, because the script's first passes would have doubled
  the time. Both runs printed the same window start.
- The bench runs were not repeated with other seeds.
- The scan check was not rerun. ``checks/flatten.tcl`` and the scan files
  are unchanged, and the power check renames nets in its own copy.
