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

The flow changes below follow release 1.2, whose run this record reads; release 1.2 itself keeps the flow of ``14c5b8d``.

- ``flow/vt_eco.tcl`` reads the SPEF and then the SDC. Its hold and report steps take a mode (``VT_MODE``): func with the flow's constraints as before, or shift with ``constraints/shift.sdc``. The Makefile runs the hold step in both modes at FF and at TT, and reports hold at FF in both; each guard step swaps the cells of every mode's list, then puts back any that leave setup at SS under its guard, as before.
- ``flow/grt_hold.tcl`` reads the SDC again once the global routes' parasitics are in, before any repair, so that the repairs on the global routes count the port budgets from sign-off's reference. The SDC is still read first as well, since the global route is timing-driven.
- ``flow/grt_hold.tcl`` has a fourth step, ``shift``, between the fast and the slow step: the FF corner alone with ``constraints/shift.sdc``, hold repaired on the paths from input ports only. Paths between registers are left to the func steps, whose setup at SS guards each buffer, since this session sees only the shift mode's setup at 100 MHz; a false path from every register, set in this session alone, keeps them out.
- The Makefile builds the router's allocator library as an order-only prerequisite: a fresh clone's new file dates made ``make`` start the detailed route again on a copied build, although the stamp, which hashes the library's source, was unchanged.

Trials of these changes on pass-17's databases had not ended when this record first landed.
