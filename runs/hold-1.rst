Boundary input hold after pass-17 (hold-1)
==========================================

Pass-17's sign-off run (``runs/pass-17.rst``) left hold open at 39 endpoints at FF in func (-6.8 ps at worst) and at 133 at FF in shift (-20.0 ps), 38 at TT in shift (-12.4 ps) and 2 at SS in shift (-6.1 ps). The threshold-voltage stage had read hold at FF in func as -0.03 ps at one endpoint on the same database. This record finds why the flow did not see these misses, and changes the flow.

What sign-off reported
----------------------

Sign-off's own lines (``slack``)::

    fail hold/func/FF: -0.006803 ns (at least 0), fis_tx_ready[1] to port_lane[1].u_port.spare_valid_reg/D; 39 of 110427 endpoints miss, by 0.05834 ns in all
    fail hold/shift/SS: -0.006067 ns (at least 0), fis_tx_ready[1] to port_lane[1].u_port.spare_valid_reg/D; 2 of 110427 endpoints miss, by 0.007201 ns in all
    fail hold/shift/TT: -0.012406 ns (at least 0), fis_tx_ready[1] to port_lane[1].u_port.spare_valid_reg/D; 38 of 110427 endpoints miss, by 0.0846 ns in all
    fail hold/shift/FF: -0.020019 ns (at least 0), fis_tx_ready[1] to port_lane[1].u_port.spare_valid_reg/D; 133 of 110427 endpoints miss, by 1.12 ns in all

Counted by start point from sign-off's path tables (``timing/MODE/CORNER/sta.tsv``), every miss but one starts at a FIS input port:

=====  ======  ===============  ================  ===============  ================  =================================
mode   corner  ``fis_rx_data``  ``fis_tx_ready``  ``fis_rx_last``  ``fis_rx_valid``  other
=====  ======  ===============  ================  ===============  ================  =================================
func   FF      36               2                 -                -                 1 register (``post_config_data``)
shift  FF      117              5                 5                4                 ``rst_sata_n``, 1 register
shift  TT      34               2                 1                1                 -
shift  SS      -                1                 -                1                 -
=====  ======  ===============  ================  ===============  ================  =================================

Setup is met in both modes at every corner (+0.9 ps at SS in func), and hold is met at SS and TT in func.

Why the flow read them as met
-----------------------------

The port budgets count from the mean clock arrival at the registers (``at_mean_arrival`` in the SDC, ``signoff help timing``): when the SDC is read, it picks the register whose clock arrival is nearest the mean, and the input delays name that register's clock pin as their reference. Every session of the flow reads the SDC right after opening the database and only then reads the SPEF or estimates parasitics, so the register is chosen on unloaded clock wires. Sign-off reads its SPEF first.

Three sessions on pass-17's ``6_final.odb`` with the FF corner alone, the flow's constraints and the final SPEF (``build/nsb/6_final.spef``), 2 threads each, compared the order:

=================================  =====================  =================  ========  ======
order                              input reference at FF  worst hold (func)  TNS (ps)  peak
=================================  =====================  =================  ========  ======
SDC, then SPEF (the flow's order)  307.6 ps               -0.03 ps           -0.03     4.6 GB
SPEF, then SDC (sign-off's order)  294.2 ps               -6.80 ps           -58.34    4.6 GB
SDC, SPEF, then the SDC again      294.2 ps               -6.80 ps           -58.34    -
=================================  =====================  =================  ========  ======

Read after the SPEF, the SDC gives sign-off's worst slack and total (0.05834 ns) to the picosecond. Read before it, the reference register arrives 13.4 ps later, so every input arrives 13.4 ps later too and the misses hide. Reading the SDC a second time after the SPEF gives the same figures as reading it only after, with no second input delay left behind (the total equals sign-off's). The repairs on the global routes and the threshold-voltage stage, which are the last to mend hold, both read the SDC first.

The worst path at FF in func, as the second session reports it::

    294.1965  294.1965   clock network delay (propagated)
      0.0000  294.1965 ^ input external delay
      0.8420  295.0386 ^ fis_tx_ready[1] (in)
     14.4086  309.4471 ^ input39225/Y (BUFx2_ASAP7_75t_L)
     15.3718  324.8189 v _191440_/Y (NOR2x1_ASAP7_75t_L)
     11.6641  336.4829 v _289258_/Y (AND3x1_ASAP7_75t_L)
               336.5073   data arrival time
    344.9380  344.9380   clock network delay (propagated)
      8.0000  352.9380   clock uncertainty
    -13.4515  339.4865   clock reconvergence pessimism
      3.8236  343.3101   library hold time
               -6.8027   slack (VIOLATED)

Shift mode
----------

The flow times func alone, with ``scan_en`` and ``scan_mode`` left free, and never reads the shift mode's constraints. A fourth session read ``constraints/shift.sdc`` after the SPEF at FF: -20.02 ps on the same path, -1,119.67 ps in all, which are sign-off's figures. The data delays and the capture register's clock arrival are those of func to the tenth of a picosecond, and the reference arrives 0.2 ps later (294.4 ps, ``port_lane[2].u_port.u_reads.shifted[164]_reg``, against ``port_lane[4].sata_command_data[51]_reg`` in func). The difference is the clock reconvergence credit: 13.5 ps in func, 0 in shift. Why the timer gives no credit in shift was not traced.

The change
----------

The flow changes below follow release 1.2, whose run this record reads; release 1.2 itself keeps the flow of ``14c5b8d``. None of them has yet run through a whole pass.

- ``flow/vt_eco.tcl`` reads the SPEF and then the SDC (``413b404``). Its hold and report steps take a mode (``VT_MODE``): func with the flow's constraints as before, or shift with ``constraints/shift.sdc``. The Makefile runs the hold step in both modes at FF and at TT, and reports hold at FF in both; each guard step swaps the cells of every mode's list, then puts back any that leave setup at SS under its guard, as before.
- ``flow/grt_hold.tcl`` reads the SDC again (``c5257c9``) once the global routes' parasitics are in, before any repair, so that the repairs on the global routes count the port budgets from sign-off's reference. The SDC is still read first as well, since the global route is timing-driven.
- ``flow/grt_hold.tcl`` has a fourth step, ``shift`` (``00fbe8b``), between the fast and the slow step: the FF corner alone with ``constraints/shift.sdc``, hold repaired on the paths from input ports only. Paths between registers are left to the func steps, whose setup at SS guards each buffer, since this session sees only the shift mode's setup at 100 MHz; a false path from every register, set in this session alone, keeps them out.
- The Makefile builds the router's allocator library as an order-only prerequisite (``5642e52``): a fresh clone's new file dates made ``make`` start the detailed route again on a copied build, although the stamp, which hashes the library's source, was unchanged.

Trials
------

Each trial ran in a clone of its own with a copy of pass-17's build, at THREADS=8, after pass-17's sign-off run had ended (two earlier starts beside it were stopped by the memory watch outside the repository while sign-off's drop analysis and routing check ran).

The threshold-voltage stage alone (``make gds`` on pass-17's ``5_route.odb`` with the changed stage, then ``signoff run --only slack -j 6`` with its own output folder). The stage's own readings: hold at FF in func -6.80 ps at 51 endpoints before any swap (the flow's constraints leave ``scan_en`` and ``scan_mode`` free, so it counts more endpoints than sign-off's 39), in shift -20.02 ps at 145; 55 and 159 cells listed, 159 swapped to slower twins, none put back for setup; setup at SS unchanged at +0.9 ps. Sign-off's slack check then read, against pass-17 (setup unchanged: +0.9 ps at SS in func; the run ended ``SIGNOFF PARTIAL`` with slack open, as ``--only`` makes no sign-off):

=====  ======  =====================  ================
mode   corner  pass-17                vt stage changed
=====  ======  =====================  ================
func   FF      -6.8 ps, 39 endpoints  -1.0 ps, 6
shift  FF      -20.0 ps, 133          -14.2 ps, 93
shift  TT      -12.4 ps, 38           -0.5 ps, 1
shift  SS      -6.1 ps, 2             +16.8 ps, 0
func   TT      +3.1 ps, 0             +12.8 ps, 0
func   SS      +14.1 ps, 0            +22.5 ps, 0
=====  ======  =====================  ================

The swaps take the slowest twin (RVT) on the input paths. The worst path left at FF in shift, ``fis_rx_data[91]`` to ``port_lane[2].u_port.data_word[27]_reg/D``, already has only RVT cells (an ``HB4xp67`` delay cell of 41.5 ps and the input buffer), so it needs more delay, which the threshold-voltage stage cannot add; the other 92 paths were not read one by one.

The repair on the global routes (``make grt`` from pass-17's ``5_1_repaired.odb`` with the SDC read again; the new shift step then by hand on the fast step's output). The first step found 1,928 endpoints under its margin against 1,912 in pass-17 and left 11,275 delay cells against 11,228, the fast step 137 against 140 and 11,412 cells against 11,368. The shift step found 83 input endpoints under its 10 ps margin, at -3.3 ps at worst on the global routes, and inserted 81 delay cells (218,114 to 218,195 cells), after which the worst was +12.6 ps. The slow step, the detailed route and sign-off have not run on this database, so how much of the routed -20.0 ps these cells take away is not yet known. The -3.3 ps on the global routes and the -20.0 ps that sign-off read on pass-17's routes come from different databases and different parasitics, and were not compared path by path.
