Own checks on the place-2 database (checks-1)
=============================================

The first run of the project's own checks (``checks/checks.mk``) on the
place-2 databases, ``build/nsb/2_floorplan.odb`` and
``build/nsb/3_place.odb``. Those were built from an RTL a few commits older
than the one checked here, which matters only for the four-state run, since
that one reads the current RTL. No final database exists yet, so the scan
check ran, and the power check was started, on a netlist written from
``3_place.odb`` with ``make checks-netlist CHECKS_NETLIST_DB=build/nsb/3_place.odb``.

Results
-------

=====================  ======================  ==================  =======
check                  figure                  limit               verdict
=====================  ======================  ==================  =======
``check-utilization``  52.69% at floorplan     53% within 1 point  pass
                       (54.28% placed)
``check-slvt``         0.09% (170 of 181,908)  at most 35%         pass
``check-scan``         16 chains, 0 of         every bit           pass
                       19,562 bits wrong
``check-reset-x``      0 unknown edges         none                pass
``check-idle-power``   not obtained            at most 15%         not run
=====================  ======================  ==================  =======

Chain lengths run from 2,731 to 3,122 flops. Chain 3 has an even length and
returns its input uninverted, the other fifteen return it inverted, and
both kinds matched, so the polarity rule is exercised. A run with chain 5
given one flop too many failed on 684 of 1,413 bits::

  chain 5: bit 64 read 1 at scan_out, expected 0
  chain 5: 2733 flops, 1413 bits checked, 684 mismatches
  SCAN FAIL 1 of 16 chains do not shift

The alternating bits alone did not catch that error, because one extra
inverting stage turns 0101 into a copy of itself shifted by one. The random
part of the pattern catches it.

Idle power
----------

``check-idle-power`` was not run to a figure, so the idle ratio is still
not estimated. The gate-level bench (the testbench, ``checks/power_tb.v``
and the flattened netlist, with SAIF tracing) verilated in about ten
minutes. Its C++ holds 261 files, most of them tracing the cell ports that
flattening leaves as named wires, and at ``-O1`` with four jobs it had not
compiled after 15 minutes. The same C++ compiled at ``-O0`` in 4.5 minutes
when make was rerun by hand, and the script now asks for those settings,
which no full run of the script has used yet.

On the placed netlist the idle run passed (``BENCH PASS``, 62 s, window
3,125 to 7,573 ns, the same as on RTL), and the workload run printed its
window (3,474 to 21,266 ns) but did not end with BENCH PASS. The activity
run of the workload window was stopped at the time limit of this run.

Mapping the idle activity onto the netlist's pins found 103,389 of 184,139
connected nets. Flattening renames many nets, some to a cell port's name,
which ``saif_pins.py`` now follows, but the rest are not found yet. At that
share the check would fail on its 95% floor of annotated pins, and the
power figures would not be trusted.

Two parts of the activity path were tried on their own:

- OpenSTA's ``read_saif`` annotates pins only. A hand-written net-level
  file with five netlist names annotated only the one port among them,
  and a pin-level file annotated all five of its pins, escaped names
  included. ``checks/saif_pins.py`` therefore copies each net's record to
  every pin on that net.
- Verilator opens the SAIF at the window start but writes the whole run as
  its duration and counts the time before the window as T0. On the RTL
  idle run (window 3,125 to 7,573 ns) ``clk_core`` then reads 8,000
  toggles in a corrected duration of 4,448,000 ps, which is 1.111 ns a
  cycle. ``checks/saif_window.py`` makes that correction.

``checks/power.tcl`` was run once on the placed database with a pin file
made from the RTL idle run, in which only the ports match the netlist. It
read the report (19.48 mW in all, 11.49 mW of it in the macro group, typical
corner, placement parasitics) and then failed as it should::

  POWER FAIL only 2.5% of pins have activity from the run, under 95%

OpenSTA's SAIF reader also rejected instance names that contain ``$``,
``:`` or ``/``, escaped or not, which Yosys gives a few registers named
after functions. ``saif_pins.py`` leaves those pins out (16 of them in that
file), so they count as unannotated.

On RTL the workload run of this Verilator build ended with BENCH FAIL at a
command interval of 18 cycles. The activity is still that of the sustained
workload, but the bench does not pass at this seed.


Bad inputs
----------

Each case was run with the commands of ``check-own-cases``, one at a time,
and each of the first four failed with its expected message.

=======================================  ===============================================================================
case                                     message
=======================================  ===============================================================================
``checks_scan_swapped_si``               ``SCAN FAIL 1 of 16 chains do not shift``, chain 5 with 725 of 1,414 bits wrong
``checks_reset_x_arvalid``               ``RESET X host outputs unknown at 101.192 ns``, 374 edges
``checks_utilization_short_core``        ``UTILIZATION FAIL starting utilization 58.54% is not 53.0% within 1.0 points``
``checks_slvt_swapped``                  ``SLVT FAIL 50.05% of standard cells are SLVT, over 35.0%``
``checks_idle_power_workload_activity``  not run, since no activity exists yet
=======================================  ===============================================================================

The first utilization case removed the top rows of the floorplan and still
passed, because the database keeps its core area apart from the rows. The
case now also sets the smaller core area.

Gate-level simulation at this size
----------------------------------

Verilator did not finish on the netlist as written by OpenROAD. After 11
minutes on 192,000 cell instances it was still at 3.6 GB with no output,
and a Yosys-flattened netlist stalled the same way at 6.5 GB. With the DFG
optimization switched off (``-fno-dfg``) the flattened netlist verilated
and compiled in 13.7 minutes, and the shift run itself took one second.
``make check-scan`` took 18 minutes in all, flattening included.
Both simulation checks therefore flatten the netlist with Yosys
(``checks/flatten.tcl``) and build with ``-fno-dfg``.

=================================  =================  ================
Verilator build of the scan bench  hierarchical       flattened
=================================  =================  ================
default optimization               stopped at 11 min  stopped at 7 min
``-fno-dfg``                       not tried          13.7 min, runs
=================================  =================  ================

Icarus compiled the hierarchical netlist in 56 s but shifted only about five
cycles a second, so the same check would take about a quarter of an hour.

Not checked
-----------

- The idle power ratio, and its bad case.
- The make target ``check-own-cases`` was not run as a whole. Its cases
  were run one at a time with the same commands.
- The four-state run covers the RTL only, not the synthesized netlist.
- The scan check takes the chain lengths from ``scan_chains.txt``. A netlist
  whose chains differ from that list fails, but the list itself is not
  compared with the database.
- No lockup latch exists in the chains. One would add no length, which the
  check assumes.
