Sigtuna-NSB integration notes
=============================

Sigtuna-NSB is delivered as one flat hard block on ASAP7, 393.12 x 248.40 um, with its signal pins on three edges (M4 and M5), its supply pins as M9 straps, and one clock pin from which the block makes its own 450 MHz and 225 MHz domains. It faces the PCIe controller on the south edge and the link layers of the eight SATA disks on the north edge. What is seen at the ports is in ``interface.rst``, and the structure behind them in ``spec.rst``. These notes give what the chip needs to place, connect, time and test the block, and how each view was made.

Outline and pins
----------------

The core is 388.80 x 244.08 um inside a 2.16 um margin. Pins sit on the die edge, on M4 on the west edge and on M5 on the north and south edges, 24 nm wide. The east edge has no pins. The positions below are those of the floorplan script, which places the pins by group. The abstract of the release is the reference for each pin.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
     - position
   * - west
     - M4
     - ``clk_core``, ``div_sync``
     - 2
     - within 3 um of the edge's middle (y = 124.2 um)
   * - west
     - M4
     - ``rst_core_n``, ``rst_host_n``, ``rst_sata_n``, ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 37
     - within 30 um of the edge's middle
   * - south
     - M5
     - ``db_*``, ``msix_*``, ``err_*``
     - 85
     - x = 79.3 to 87.4 um, east of the configuration RAM
   * - south
     - M5
     - ``axi_*``
     - 730
     - x = 87.5 to 260.2 um, none under the tag context pair
   * - north
     - M5
     - ``fis_tx_*``, ``fis_rx_*``
     - 560
     - x = 44.1 to 349.1 um, port 0 westmost, each port over the channel of its staging pair

FIS port p is ``fis_tx_data[32p+31:32p]``, ``fis_rx_data[32p+31:32p]`` and bit p of the single-bit buses. Ports 2k and 2k+1 share the channel of staging pair k, port 2k in its west half. Every signal pin lies on M4 or M5 only.

The abstract obstructs M1 to M8 over the whole core, so the chip can route over the block only on M9 between the supply straps. Signals inside the block use M1 to M7, and M8 carries the block's supply mesh.

Supplies
--------

``VDD`` and ``VSS`` are the M9 straps of the block's grid: 18 straps each, 1.6 um wide at a 21.6 um pitch, running north to south over the full core height (y = 2.15 to 246.25 um). The first ``VSS`` strap starts at x = 5.36 um and the first ``VDD`` strap at x = 8.56 um. The chip's grid connects to these straps. There is one supply domain and no power switch.

The specification limits static IR drop to 3% per rail, and drops through the levels of the hierarchy add. The block is signed off with its M9 straps as ideal sources and 2 mW taken for each of the 14 SRAMs, so sign-off measures the block's own drop alone, against the whole 3%. The drop of the chip's grid down to the straps comes on top, and the two together must stay within the chip's limit. The block's measured drop is its share. In release 1.2 (pass-17) it was 2.23% (15.6 mV) on VDD and 2.14% on VSS at worst, as sign-off's drop analysis reported it, which leaves the chip's grid the rest of the 3% down to the straps.

Clocks and divider phase
------------------------

``clk_core`` is the only clock pin. It carries the 900 MHz core clock in functional use and ``scan_clk`` at 100 MHz in scan shift. The block divides it by two for clk_host and by four for clk_sata with clock gates on the root, so every divided edge is a ``clk_core`` rising edge and the divided domains are synchronous to it.

``div_sync`` fixes the phase. The ``clk_core`` rising edge that samples ``div_sync`` high is edge 0. From then on clk_host rises on every even edge and clk_sata on every edge whose number is a multiple of four, so edge 4 is the first rising edge of both. The neighbours that share ``div_sync`` count edges the same way, so a word launched on a clk_sata edge by either side is captured four ``clk_core`` periods later, and an AXI word two periods later. A ``div_sync`` pulse that agrees with the running phase changes nothing. A pulse that moves the phase may come only while ``rst_host_n`` and ``rst_sata_n`` are both asserted, and the block must then stay in those resets for at least 16 more ``clk_core`` cycles. ``div_sync`` passes one input register in the clock unit and takes the doorbell group's budget.

The insertion ceilings of the specification are 350 ps on clk_core and 420 ps on clk_host and clk_sata, counted from the ``clk_core`` pin. The timing model gives the earliest and the latest register clock arrival as the clock pin's clock tree paths. The port budgets count from the mean arrival of each domain, which the skew report gives. In release 1.2 (pass-17, ``make check-clock`` on the final SPEF) the block misses these ceilings at SS, and on clk_core at FF, while skew within each domain meets the specification's 80 ps:

.. list-table::
   :header-rows: 1

   * - clock
     - insertion SS
     - mean SS
     - skew SS
     - insertion FF
     - mean FF
     - skew FF
   * - clk_core
     - 499.9 ps
     - 465.7 ps
     - 57.8 ps
     - 359.2 ps
     - 337.8 ps
     - 44.6 ps
   * - clk_host
     - 499.1 ps
     - 470.1 ps
     - 72.0 ps
     - 365.3 ps
     - 340.9 ps
     - 53.7 ps
   * - clk_sata
     - 500.6 ps
     - 467.7 ps
     - 62.9 ps
     - 367.8 ps
     - 339.0 ps
     - 46.8 ps

A chip that balances its own registers against the block should take the mean arrivals, which the port budgets count from.

The timing model relates every port to ``clk_core``. An AXI port's arcs count from the ``clk_core`` edge that clk_host passes, and a FIS port's from the edge that clk_sata passes. A chip that times the model against its own divided clocks sees one ``clk_core`` period between the block and a neighbour, where the divider phase gives two periods (AXI) or four (FIS). Those paths need a multicycle path at the chip level (setup 2 and hold 1 for AXI, setup 4 and hold 3 for FIS), whose reason is the shared ``div_sync``.

Port budgets
------------

The block's constraints give each port group an input and an output delay from the mean clock arrival at the block's registers. The block assumes that the outside takes no more than these delays, and is signed off with them. Minimum delays are 0 for every group, so that hold at the boundary is to be met inside the block with nothing assumed of the outside. In release 1.2 the FIS inputs miss that at FF (see below).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - period
     - input delay
     - output delay
   * - ``db_*``, ``msix_*``, ``err_*``, ``div_sync``, ``rst_core_n``
     - clk_core
     - 1,111 ps
     - 500 ps
     - 550 ps
   * - ``axi_*``, ``rst_host_n``
     - clk_host
     - 2,222 ps
     - 1,000 ps
     - 1,100 ps
   * - ``fis_*``, ``rst_sata_n``
     - clk_sata
     - 4,444 ps
     - 2,200 ps
     - 2,000 ps
   * - ``scan_*``
     - clk_core
     - 1,111 ps
     - 444 ps
     - 444 ps

These are the func mode's budgets. In shift every port but the clock takes 4,000 ps, 40% of the scan period, against scan_clk. Inputs are driven by a ``BUFx4_ASAP7_75t_L`` and outputs see 10 fF in the block's analysis. In release 1.2 (pass-17) setup is met in both modes at every corner, and nearly every hold miss starts at a FIS input: at FF 38 of 39 endpoints in func (by up to 6.8 ps) and 131 of 133 in shift (by up to 20.0 ps; the others start at ``rst_sata_n`` and at one register), at TT 38 in shift (12.4 ps) and at SS 2 in shift (6.1 ps) (``fis_tx_ready[1]`` to ``port_lane[1].u_port.spare_valid_reg`` at worst). A chip that gives these inputs at least 20 ps of hold after the clock edge that the budget counts from covers them; the block's flow did not see them, since it read its constraints before its parasitics (``runs/hold-1.rst``).

Resets
------

The three resets are synchronous, active low, and each acts on its own domain alone. Each must be held for at least 32 ``clk_core`` cycles. No port accepts a transfer while the logic behind it is in reset, and an access in the first cycle after a reset ends is served. The divider and its gates take no reset, so the divided edges keep their phase through every reset.

.. list-table::
   :header-rows: 1

   * - reset alone
     - at the ports while asserted
     - afterwards
   * - ``rst_core_n``
     - ``db_ready`` and ``msix_valid`` low, a waiting MSI-X request withdrawn, ``err_fatal`` and ``err_code`` cleared
     - every queue deleted, the namespace map and controller settings cleared, so the firmware re-creates them; AXI and FIS traffic of commands already issued runs to its end and its results are dropped
   * - ``rst_host_n``
     - every AXI valid and ready output low
     - SQEs whose fetch was outstanding are fetched again, a CQE write that was outstanding is issued again, and commands whose data phase was cut complete with Command Abort Requested
   * - ``rst_sata_n``
     - every ``fis_tx_valid`` and ``fis_rx_ready`` low
     - every command that had reached a port completes with Command Abort Requested, and each port waits for its disk's signature FIS before it issues again

``rst_host_n`` is asserted together with the reset of the PCIe controller's AXI port, and ``rst_sata_n`` together with a link reset of the disks, so no transfer is left half done on the other side.

Scan
----

Every register is a scan flop (``SDFHx1``) in one of 16 chains, from ``scan_in[n]`` to ``scan_out[n]``. The chains are built per clock domain and stitched by placement. In pass-17 four chains are on clk_core, five on clk_host and seven on clk_sata, with 3,102 to 3,363 flops each (52,501 in all). After the tree is built each chain is reordered to visit the clock tree leaves one by one, and the input buffer of each ``scan_in`` port stays at the head of its chain. ``SDFHx1`` has only an inverted output, so every stage of a chain inverts, and ``scan_out[n]`` shows chain n's last stage through an AND with ``scan_mode``. The chain order of each build is written to ``scan_chains.txt`` beside the database.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clock on ``clk_core``
     - effect
   * - func
     - 0
     - 0
     - 900 MHz
     - divider and idle gates active, ``scan_out`` held low
   * - shift
     - 1
     - 1
     - 100 MHz
     - every clock gate forced open, so the divider and idle gates are bypassed and every register shifts on ``scan_clk``

``scan_mode`` must be held for the whole test, since it changes the clock structure. Sign-off times the two modes above only.

Views
-----

``make views`` writes the hand-off views into ``build/nsb/views/`` from the final database. Each timing view is written in an OpenROAD session with its one corner loaded, because with several corners loaded a generated clock's latency mixes them and the fast view takes the slow clock-to-output. ``make check-views`` checks them.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - made by
   * - ``nsb.gds``
     - layout
     - KLayout from the final DEF and the kit's cell GDS; the SRAM cells are empty (see below)
   * - ``nsb.v``
     - netlist without taps and fill
     - ``write_verilog -remove_cells``, for simulation and equivalence
   * - ``nsb_physical.v``
     - netlist with taps, fill and supply pins
     - ``write_verilog -include_pwr_gnd``, for LVS
   * - ``nsb_slow.spef``, ``nsb_fast.spef``
     - parasitics at SS and FF
     - OpenRCX (``extract_parasitics``) with the platform's extraction rules, in each corner's session
   * - ``nsb_func.sdc``, ``nsb_shift.sdc``
     - each mode's constraints as the tree and ports stand after routing
     - OpenSTA's ``write_sdc`` after ``constraints/func.sdc`` or ``constraints/shift.sdc`` is read on the routed tree with the SS parasitics; the port budgets then name their reference register
   * - ``nsb_slow.lib``, ``nsb_fast.lib``
     - timing model at SS and at FF
     - ``write_timing_model`` from ``constraints/model.sdc``, one corner a session
   * - ``nsb.lef``
     - abstract
     - ``write_abstract_lef -bloat_occupied_layers``, then the M9 and implant obstructions taken out

The kit has one set of extraction rules, so the two SPEF files hold the same resistance and capacitance. The corners differ in their cell libraries. Times are in ps and capacitances in fF in every view, as in the kit's Liberty.

The timing model is written from its own constraints. They leave out the driving cell on ``clk_core``, which ``write_timing_model`` would add to every arc, and they leave out clk_host and clk_sata, whose arcs the model would otherwise drop. ``clk_core`` then reaches the divided domains through the same gates, with the same delays. The model has no power data.

``write_timing_model`` takes no account of the SDC's derates or clock uncertainty. The model's arcs are therefore the block's nominal timing at each corner, and ``make check-views`` compares them with the block timed the same way, from the views' netlist and SPEF with the divided clocks declared. Each checked arc must agree within 2% or 2 ps. The block itself is signed off with 5% derates (10% on the SRAMs), which move the boundary arcs by 5% of the clock latency plus the data delay. The check writes that share for each checked port to ``check_slow.rpt`` and ``check_fast.rpt``, and the chip must allow for it on top of its own derates on the model. Its size at the release is left for the release and comes from ``make check-views`` on the final database.

The model has one clock-to-output arc for each output, written from the latest arrival. At FF, hold at a neighbour's input must be judged from the block's earliest arrival, which the same reports give for the checked ports, or by timing the chip flat with ``nsb.v`` and the SPEF.

Estimates
---------

The SRAMs are the kit's ``fakeram`` macros. They have a typical Liberty view only and no layout:

- every timing figure through an SRAM is an estimate, timed with the typical view and a 10% derate at both corners;
- ``nsb.gds`` has empty cells for the SRAMs, so DRC and LVS of the SRAMs themselves cannot be run and the chip's GDS needs the real macros;
- the IR drop takes 2 mW for each SRAM, and the idle power ratio counts the standard cells alone.

The idle power ratio so far rests on estimated parasitics and is an estimate too. The abstract obstructs whole layers, so the chip sees no free track in M1 to M8 over the block even where the block leaves one.

Open items
----------

- The views and their check ran on release 1.2's final database (pass-17): the abstract passes 20 of 20 items, and the SS and FF models 17 of 17 each.
- The block does not meet every target of the specification yet. ``README.md`` lists the misses.
- The split of the 3% IR-drop limit between the chip's grid and the block has no agreed figure. The block takes the whole 3% from its straps in its own sign-off.
- The model leaves out the block's derates and the earliest clock-to-output, as described above.
