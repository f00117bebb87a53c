Views on pass-12's final database (views-2)
===========================================

``make views check-views`` ran on pass-12's ``6_final.odb`` (``runs/pass-12.rst``), in the clone of that pass, with the SPEF that the finish stage extracted from the routed wires. It wrote the GDS, the netlists with and without fill and taps, SPEF and a Liberty model for SS and FF (one corner a session), the func SDC as routed and the LEF abstract.

=========  =============  ======================================================================
part       result         notes
=========  =============  ======================================================================
abstract   PASS 20 of 20  pins on their sides and layers, M9 straps free of obstruction
slow       PASS 17 of 17  every loaded net annotated; model arcs within 2% or 2 ps of the block
fast       PASS 17 of 17  the same at FF
=========  =============  ======================================================================

The annotation item, which failed on pass-10's global-route SPEF (``runs/views-1.rst``), passes on the extracted one::

    PASS SPEF annotates every loaded net of the netlist at slow: 0 of 296 unannotated drivers have loads, 0 drivers miss a load

The output arcs differ from the block by 0.9 to 1.8 ps, all of one sign, against allowances of 11.8 to 21.7 ps. The check's note on derates, which the models do not carry::

    note: the sign-off derates add up to 44.9 ps to setup and 27.7 ps to hold at the checked inputs, and move the checked outputs by up to 54.3 ps

- The shift mode's SDC was built too. The check covers the abstract and the models, not the SDC files.
- These views come from a database that misses hold and the clock targets, so they are not the release's.
