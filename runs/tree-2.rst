Clock tree trials on pass-1's placement (tree-2)
================================================

Pass-1's tree missed insertion and skew, and its hold repair at the fast corner started from 20,512 failing endpoints (to -213 ps) and ended with misses to -182 ps after 3,130 buffers (``runs/pass-1.rst``). After global routing, with the hold repair left out, 11,149 endpoints still failed at the fast corner alone, to -281 ps. These trials rebuilt the tree on pass-1's placed database (``3_place.odb``, RTL of 038af37) with the flow of commit 4ff05f9 and the changes below, and judged them with ``checks/clock_report.tcl`` at each corner, one corner a session, on placement estimates.

Cause
-----

The worst clk_core hold paths after global routing ran between two registers of the same clock, one behind a leaf clock gate and one ungated (fast corner, one corner loaded)::

  _279361_/GCLK (ICGx1_ASAP7_75t_L)            53.5  207.8   slew 164.1
  u_translator.namespace_identifier[16]_reg/CLK        331.1   launch
  delaybuf_112_clk_core ... delaybuf_123_clk_core      12 x 12.9
  core_fetch_return_data[60]_reg/CLK                   482.4   capture
  slack (VIOLATED)                                    -108.9

The builder balances gated against ungated branches at the slow corner. The synthesized gates are ICGx1 LVT cells with a slow output edge, so it put twelve SLVT buffers ahead of the ungated registers. SLVT buffers speed up more from SS to FF than a weak LVT gate does, and at the fast corner the ungated registers arrived 150 ps after the gated ones.

Changes
-------

- The tree stage swaps every clock gate to ICGx4_ASAP7_75t_SL before the tree is built, so that both kinds of branch scale alike.
- Leaf clusters of at most 20 sinks within 30 um, against 30 within 50 um. Pass-1 had leaf buffers of 76 ps at the fast corner beside ones of 25 ps.
- Before the root balance, each delay chain of the builder is shortened by the number of its buffers that the measured excess of its registers over the same root's unchained registers amounts to (``trim_delay_chains`` in ``flow/clock_balance.tcl``). ``remove_buffers`` stopped in ``findPin`` on these chains, so the script moves each buffer's loads to its input net by odb.

Results
-------

``4_1_tree.odb`` at each corner:

==============================  ==========  ===========  ==============
figure (ps)                     pass-1      gates ICGx4  and clusters
                                                         of 20 / 30 um
==============================  ==========  ===========  ==============
clk_core insertion, SS          669.2       551.9        540.5
clk_core skew, SS               121.1       125.8        123.7
clk_core insertion, FF          493.3       405.3        391.6
clk_core skew, FF               135.0       102.6        92.2
clk_host insertion, SS          712.3       573.9        587.1
clk_sata insertion, SS          528.2       497.9        489.9
clk_sata skew, FF               83.7        77.4         63.4
builder's delay buffers         304         238          232
==============================  ==========  ===========  ==============

The divided clocks' figures are before the root balance, so their skew is not comparable. The trim then removed 76 of the 232 delay buffers, and a second pass found 3 more, which moved the mean arrival by root (SS) from 469.3, 491.5, 460.3 and 417.8 ps to 456.0, 474.2, 446.1 and 411.3 ps (core, host main, sata main, sata always-on).

The balance stage on that tree, with the functional SDC in a session with both corners:

==========================================  ==============  ==============
figure                                      pass-1          trial
==========================================  ==============  ==============
mean arrival by root after balance (SS)     549 to 592 ps   441 to 469 ps
worst setup before its repair (SS)          -97.6 ps        -37.3 ps
worst setup after its repair (SS)           -35.6 ps        -6.4 ps
hold endpoints failing before repair (FF)   20,512          17,839
worst hold before repair (FF)               -213 ps         -122 ps
==========================================  ==============  ==============

The worst hold endpoint before repair was a scan shift path (``port_lane[0].u_port.receive_ready_reg/SI``), since the flow times the shift paths with ``scan_en`` left free.

Not reached
-----------

The trial's hold repair was stopped after about 25 minutes, when pass-1's detailed routing needed the memory (43.8 GB of 47), so there is no hold buffer count, no global route and no crossing figure after repair. Insertion stays over its targets (540 ps against 350 on clk_core at SS): about 120 ps of it is the wire from the entry buffer at the west edge to the tree's root near the middle, which the builder does not buffer. The remaining clk_core skew is spread within the branches, not between gated and ungated ones. The two clk_core root gates of commit c0264ba came after these trials and have not been run.
