Hand-off views on the global-routed database (views-1)
======================================================

The views, their check and the clock reports were run on a copy of pass-10's ``5_2_repaired.odb``, built from 98e614a with ``make grt``, since no routed database exists. The commands were ``make view-files check-views check-views-cases`` with ``VIEWS_DB`` set to the copy, and ``make check-clock`` with ``CLOCK_SPEF`` set to the views' SS SPEF. Without detailed routes, ``flow/views.tcl`` writes the global-route estimate (``estimate_parasitics -global_routing``) as each corner's SPEF in place of the extraction. The GDS was not streamed, because that needs ``6_final.def``. Every figure below is from global routing.

Timing model
------------

The first model, written on the floorplan from ``constraints/func.sdc`` with the clock driver taken off, had setup, hold and clock-to-output arcs for the clk_core ports only. Every AXI and FIS pin came out as a bare pin::

    pin("axi_arvalid") {
      direction : output;
      capacitance : 2.0467;
    }

``write_timing_model`` keeps only the arcs of clocks defined on a port, and clk_host and clk_sata are generated on the clock unit's gate outputs. ``constraints/model.sdc`` now declares clk_core alone, which reaches the divided registers through the same gates, and every port has its arcs.

The first check of the model against the block, with the sign-off derates in the block, missed on every arc at SS on pass-10's global placement (28 ps on ``db_valid``, 73 ps on ``fis_tx_valid[0]``). Timed without derates the block matched the model to 0.0 ps on inputs and 0.3 ps on outputs, so ``write_timing_model`` ignores the SDC's derates (and its uncertainty). A second model written after further ``set_timing_derate`` commands for cells, nets and checks gave the same values, and on the global-routed database the models written with and without the derates and uncertainty in ``constraints/model.sdc`` are the same file byte for byte. The model constraints now set neither, and the check therefore compares the model with the block timed without derates, and reports the derates' share for the integrator.

============================  ===========  ===========
figure (global routing)       SS           FF
============================  ===========  ===========
arcs within 2% or 2 ps        16 of 16     16 of 16
largest input difference      0.0 ps       0.0 ps
largest output difference     2.4 ps       1.5 ps
derates' share, setup         49.0 ps      30.3 ps
derates' share, hold          38.6 ps      24.9 ps
derates' share, outputs       71.0 ps      44.7 ps
============================  ===========  ===========

The model has one clock-to-output arc per output, from the latest arrival. At FF it gives 893.1 ps for ``fis_tx_valid[0]`` (from ``u_command_handoff.destination_cleared_reg``), where the earliest arrival is 459.5 ps (from ``u_port.transmit_valid_reg``), and 620.2 ps for ``axi_arvalid`` against 522.3 ps. A chip that judges hold at a neighbour from the FF model is optimistic by that difference.

Check and its bad inputs
------------------------

The abstract passed all 20 items: 1,414 ports with their pins, directions, sides and layers, the FIS ports in order, the supply straps (18 a net on M9), and M1 to M7 obstructed with no M9 obstruction over a strap. At both corners the arc items passed and the annotation item failed::

    FAIL SPEF annotates every loaded net of the netlist at slow: 0 of 2785 unannotated drivers have loads, 7364 drivers miss a load (axi_bvalid; fis_rx_data[160]; fis_rx_data[189]; fis_rx_valid[3]; fis_tx_ready[5]; ...)
    views_check: FAIL 1 of 17 items (slow)

The global-route estimate leaves a load outside its net's RC network in 7,364 nets. In ``nsb_slow.spef`` the net ``axi_bvalid`` lists ``input35809:A`` under ``*CONN`` and no resistor reaches it. The item should pass on an extracted SPEF, but no routed database has tested that.

Each bad input of ``tests/cases/views_*`` was rejected with its expected line. The copy of the SS model shifted by a clock driver's 25 ps failed 14 of its 16 arcs. Both ``fis_tx_valid[0]`` arcs stayed inside their 2% (28.2 ps at 1,412 ps), so the 2% band alone would let that error through on a long output arc:

==============================  ============================================================  ==========
case                            line of the check                                             items
==============================  ============================================================  ==========
``views_pin_on_wrong_edge``     pins on their sides: 1 misplaced (fis_tx_valid[3] on south)   1 of 20
``views_missing_pin``           every netlist port has a pin in the abstract: 1 missing       1 of 20
``views_buried_supply``         no M9 obstruction over a supply strap: 36 straps covered      1 of 20
``views_model_clock_driver``    slow db_valid hold_rising rise: difference 25.0               15 of 17
``views_model_wrong_corner``    fast db_valid setup_rising rise: difference 36.5              17 of 17
==============================  ============================================================  ==========

The two model cases count the annotation item among their failures, so each case is judged by its own expected line, which ``make check-views-cases`` looks for.

Clock reports
-------------

With the views' global-route SPEF, one corner a session:

==================================  ================  ================
figure (global routing)             SS                FF
==================================  ================  ================
insertion clk_core, host, sata      568, 640, 748 ps  396, 461, 561 ps
skew clk_core, host, sata           118, 178, 273 ps  89, 149, 233 ps
worst setup over the six pairs      +169.9 ps         +292.3 ps
worst hold over the six pairs       -63.9 ps          -81.7 ps
crossing registers, core to host    62.3 ps           39.3 ps
crossing registers, host to core    41.3 ps           35.2 ps
crossing registers, core to sata    75.2 ps           58.5 ps
crossing registers, sata to core    142.6 ps          116.3 ps
==================================  ================  ================

Setup passes on every pair. Hold fails on five pairs at SS and all six at FF, worst at ``port_lane[4].u_rx_row_handoff.launch_data[13]_reg`` to ``host_rx_row_data[525]_reg`` (-81.7 ps at FF), which the ECO stage on the routed database is to repair. The report marks its parasitics as not extracted, which is one of its failed items. With the worst-path table and the crossing-register section added to the reports, ``make check-clock-cases`` on pass-10's ``4_cts.odb`` still rejected both of its cases (``clock_absent_tree``, ``clock_delayed_capture``).

Not run
-------

GDS, extraction, and everything on a final database. ``nsb.v`` and the SPEF were read together in the check, so their names agree, but the netlists were not simulated and the abstract was not read by another tool.
