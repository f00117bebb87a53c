The threshold-voltage stage in a whole make signoff (pass-16)
=============================================================

Pass-15 ran the flow of ``852fc43`` to GDS, and the threshold-voltage stage (``flow/vt_eco.tcl``, ``runs/eco-2.rst``) was then tried on its routed database by hand. This pass is the whole ``make signoff`` of ``3fa593f``, which has that stage between the route and the final stage, from an empty ``build/``. It was to be the release run of release 1.2, and failed DRC on a defect of the new stage.

The run
-------

``make signoff THREADS=8`` started at 21:59 in the project's own checkout, with ``build/`` linked to an empty folder. Studies of other changes ran beside it at a lower priority, each at most four threads, and paused while the detailed route ran. The stages ended at these times:

==================================  ========  =======================================================================
stage                               ended     figures
==================================  ========  =======================================================================
synthesis                           22:03     184,989 cells
tree (``4_cts``)                    22:50     212,497 cells, setup -114.3 ps at SS on clk_core
route stage's repair (``5_1_grt``)  23:50
repair on the global routes         00:33     218,017 cells, setup +6.1 ps at SS
detailed route                      01:57     five iterations, 0 violations, peak 39.11 GB
threshold-voltage stage             02:17     setup +12.8 ps at SS, hold -22.6 ps at FF at 178 endpoints (own timing)
final database and GDS              02:24
sign-off run, own checks and views  @SO_END@
==================================  ========  =======================================================================

Every figure up to the routed database equals pass-15's to the last digit: the same cell counts at each stage, the same router iterations (48,747, 9,966, 8,884, 175 and 0 violations) and the same wire on M5 to M7 (237,751, 304,929 and 41,307 um, 2,508,292 vias). The flow repeats exactly at a fixed thread count. The stages before the detailed route took 2 h 34 min against pass-15's 2 h 17 min, since the studies beside them took some of the machine.

The threshold-voltage stage
---------------------------

The stage ran its six sessions from 01:57 to 02:17, in 20 minutes, where about 40 had been expected from the trial. Its own readings, one corner a session on the extracted wires, equal those of the trial on pass-15's database (``runs/eco-2.rst``):

=======  ======  =================================  ================================  ===========================
session  corner  setup (worst, endpoints under 0)   hold (worst, endpoints under 0)   cells by flavour (L, R, SL)
=======  ======  =================================  ================================  ===========================
setup    SS      +12.8 ps, 0 (-8.7 ps at 5 before)  -13.9 ps, 2                       206,765, 15,707, 5,984
hold     FF      -                                  -29.6 ps, 695 (listed for swaps)  -
guard    SS      +12.8 ps, 0                        +2.2 ps, 0                        205,524, 16,949, 5,983
hold     TT      -                                  -5.4 ps, 1 (listed for swaps)     -
guard    SS      +12.8 ps, 0                        +2.2 ps, 0                        205,524, 16,949, 5,983
report   FF      +254.4 ps, 0                       -22.6 ps, 178                     205,524, 16,949, 5,983
=======  ======  =================================  ================================  ===========================

Sign-off
--------

``make signoff`` started ``signoff run signoff/nsb.toml --record`` at 02:25, beside the own checks, the clock report and the views. At 02:38 the kernel's out-of-memory killer stopped the sign-off command's main process, which held 18.4 GB, while the own checks compiled the scan shift simulation (7 GB) and two studies of later changes ran beside them (about 9 GB). ``make signoff`` was stopped and started again at 02:39 in the same checkout and build. It found every stage up to date and ran only its sign-off step again, with the studies stopped whenever free memory fell under 8 GB.

By 03:25 the second run had passed lock, size, design, structure, bench, placement, coverage, equiv, mutants, gatesim, crossings and grid, and failed ``drc``::

    FAIL  drc          2 of 9 items passed, 1877 s
            fail gds/wires: 21 wires, vias or pins of the database are missing from the GDS: on M2 at 334.014 6.975 um, ...
            fail rule/M2.S.6: 531 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
            fail rule/M3.S.6: 4058 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
            fail rule/V1.M2.EN.2: 55349 of 'enclosure of V1 by M2 on one side : 5nm' ...
            fail rule/V1.S.3: 26 of 'Min. corner-to-corner spacing between two V1 instances ...' ...

(with M2.S.2 and M4.S.2 at 2 and 4 markers). Pass-14 and pass-15 passed ``drc`` on the same routes. The markers lie all over the die, so the cause was looked for in the databases, not in a region. ``write_def`` of each database gave:

======================================  ========  ===================  ==============
database                                DEF (MB)  wire segments (NEW)  patches (RECT)
======================================  ========  ===================  ==============
``5_route.odb``                         260.8     4,903,905            389,197
``5_4_1_setup.odb`` (first vt session)  124.9     595,005              -
``5_4_vt.odb``                          124.9     595,005              -
``6_final.odb`` (with fill)             219.8     595,005              3
pass-14's ``6_final.odb``               356.4     4,917,412            389,133
``5_route.odb``, opened and written     260.8     -                    -
the same after ``extract_parasitics``   124.9     -                    -
======================================  ========  ===================  ==============

Every net still had a wire, but ``extract_parasitics`` rewrites the block's wires in memory and drops the router's patches, which hold the M2 enclosures of V1 and fill corner gaps. The stage's first session extracted and then wrote its database, so every later database carried the rewritten wires; the swaps themselves changed nothing. The ECO stage (``flow/eco.tcl``) wrote its input back after extraction in the same way when it found nothing to repair. Both now write no database after extraction: the threshold-voltage stage extracts in a session of its own (``5_4_0_extract``), and the ECO stage copies its input (``66e9464``). The final stage writes its database and DEF before it extracts, as before.

Since a fresh sign-off run could not end inside the session, ``make signoff`` was stopped at 03:25, and pass-16 is not a release. ``runs/eco-2.rst``'s figures for the stage on pass-15 came from such a database as well: its timing was read on parasitics extracted before the write, and its ``signoff run --only slack,electrical`` on a database without the patches.

The fix on pass-16's routes
---------------------------

With ``66e9464``, ``make gds`` in the same build rebuilt only the threshold-voltage stage, the final stage and the GDS from pass-16's ``5_route.odb`` (03:28 to 03:58). The stage read the same figures as before (setup +12.8 ps at SS, hold -22.6 ps at 178 endpoints at FF) and the final DEF holds 389,197 patches again. ``signoff run signoff/nsb.toml --only drc,lvs,slack,electrical,clocks,power,ir,parasitics,corners,macros,sdc,exceptions,constrained,placement -j 8`` with its own output folder then read::

    PASS  drc          3 of 3 items passed, 1746 s
    PASS  lvs          7 of 7 items passed, 2244 s

By 04:55 placement, parasitics and corners had passed too, and:

- ``slack``: setup met in both modes at every corner, so its pending row was removed. Hold misses at FF at 178 endpoints (177 in shift) by up to 22.6 ps (``port_lane[6].u_port.receive_valid_reg/QN`` to ``port_lane[6].u_port.receive_stored[1]_reg/SI``), at TT at 2 by 9.7 ps and at SS at one by 3.7 ps (``scan_in[12]`` to ``port_lane[3].sata_tx_row_data[66]_reg/SI``). These are the figures of the trial on pass-15 (``runs/eco-2.rst``), with the patches restored.
- ``electrical``: slew over 0.32 ns at 105 pins at SS, 57 at TT and 67 at FF, worst ``u_host.u_staging.bank_data[3][103]_reg/SE`` at 0.424 ns.

The pending rows for hold and slew now give these figures. Since ``--only`` makes no sign-off, the release still needs one whole ``make signoff`` from a clean checkout of ``66e9464`` or later.
