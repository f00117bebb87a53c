First placement (place-1)
=========================

Floorplan, timing-driven global placement, scan stitching, repair and
detailed placement of the synth-2 netlist, with both corners loaded and
setup repaired at the slow corner. Clocks are ideal at this stage.

Floorplan
---------

The floorplan script sized the core from the netlist after the scan swap
(28,418 um2 of cells and 18,644 um2 of macros at 53%) to 377.1 x 236.0 um.
All 14 macros were found by role and placed as planned: the staging pairs
flush with the north edge with 35 um channels, the tag context and PRP
pairs on the south edge with 14 um channels, CFG and QP on the west edge.

The floorplan check then failed on every staging bank::

  FAIL macro u_host.u_staging.u_bank_0.u_macro lies outside the core
  FAIL staging macro u_host.u_staging.u_bank_0.u_macro is not flush with the north core edge

``place_macro`` puts a fakeram on its M4 pin tracks (a 48 nm grid), and the
core top at 237.06 um was off that grid, so the banks stood 12 nm above the
core. The core margin and height are now multiples of 2.16 um (row pairs
and M4 pitch), and the check passes on the ci-1 placement.

Global placement and the scan enable
------------------------------------

Timing-driven global placement took 22.6 minutes. With scan_en free in the
flow, its 45,574 SE loads were timed at clk_core, and repair built a chain
of about 50 buffers on it::

  Startpoint: scan_en (input port clocked by clk_core)
  Endpoint: port_lane[6].u_command_handoff.launch_data[24]_reg
  ...  -2961 ps slack

scan_en is constant in func and has the 10 ns scan period in shift, so the
flow now cuts its setup paths at the functional clocks
(``read_flow_constraints``). Its hold paths and the QN to SI shift paths
stay timed. The committed SDCs are unchanged.

Results
-------

==========================  ==========  =======
figure (slow corner)        3_1_global  3_place
==========================  ==========  =======
clk_core WNS (ps)           -453        -153
clk_core TNS (ps)           -315,387    -14,783
clk_core failing endpoints  2,467       296
clk_host WNS (ps)           149         194
clk_sata WNS (ps)           7           204
hold WNS, fast (ps)         -16         -12
cells                       186,310     186,717
cell area (um2)             30,224      30,299
utilization                 54.9%       55.0%
==========================  ==========  =======

The 3_1_global figures are from a separate timing session with scan_en cut
and placement parasitics. Repair resized 2,884 cells (2,099 of them by
threshold swap), added 311 buffers and cloned 45 gates in 28 minutes.

The clk_core misses that remain are in the RTL's own paths:

==================================================================  =========  =====
worst path (start to end)                                           endpoints  slack
==================================================================  =========  =====
``u_translator.sectors[0]`` to ``u_translator.lba_end[65]``         14         -158
``u_completion.is_flush[35]`` to ``u_completion.built[115]``        53         -134
``u_arbiter.grant_select[15]`` to ``u_arbiter.member_pointer[23]``  88         -128
``u_arbiter.grant_select`` to ``fetch_config_queue``                3          -59
``fetch_config_queue`` to ``u_arbiter``                             118        -47
``u_arbiter`` to ``u_fetch_handoff``                                3          -37
``cq_doorbell_queue`` to ``u_arbiter``                              49         -34
==================================================================  =========  =====

The translator path is a 64-bit LBA sum and compare of about 40 gates in a
ripple; the arbiter and completion paths are selections over 64 queues
and 256 tags in one cycle. Placement cannot close these, and they need
another pipeline stage or a narrower selection in the RTL.

Not checked
-----------

Hold is at ideal clocks. The shift mode was not timed in the flow.
