The RTL of 3a11dc6 in a whole make signoff (pass-19)
====================================================

Pass-19 is the whole ``make signoff THREADS=8`` of ``3e957ae`` from an empty ``build/``: the RTL of ``runs/rtl-4.rst`` with the tag, round robin and area changes of ``68e6453``, ``3c1d3a0`` and ``3a11dc6``, and the flow of pass-18 unchanged. It started at 21:39 in a clone of its own, with ``build/`` linked to an empty folder, beside the last two hours of pass-18's sign-off run and at a lower priority than it, so its times until that run ended are not comparable with pass-18's.

The run
-------

The stages ended at these times (pass-18 in brackets):

==================  ========  ===================================================================================================
stage               ended     figures
==================  ========  ===================================================================================================
synthesis           21:46     190,516 cells (196,230)
floorplan           21:47     53.9% utilization in the fixed outline (54.6%)
global placement    22:10     204,502 cells, setup -271.2 ps at SS on clk_core (-222.3); repair +4.07% of area (+4.12%), then a divergence and a return to iteration 394 at overflow 0.164 (392, 0.172)
placement           22:18     206,310 cells, setup +2.1 ps; ``scan_en``: 559 leaves wider than 40 um split with 1,709 buffers (562 and 1,667)
tree                22:21     clock tree built; the domain balance ended at 22:30 with the entry root's mean at 433.0 ps against 424.8 ps for the main core root (SS, placement estimates)
==================  ========  ===================================================================================================

The repair on the tree was running at 22:32, when this was written. The end of the session stops the run, and ``make signoff THREADS=8`` in the same ``build/`` goes on from the last stage whose stamp matches. No change to the flow for the hold misses between registers that pass-18 left (``runs/pass-18.rst``) is in this pass yet; a change to a stage after the last one done leaves the done stages in place.

The end of that session stopped the run during the repair on the tree, and the pass was not taken up again: the RTL changed once more (``0f2f5e0`` and ``47ac454``, ``runs/rtl-5.rst``) and the flow took the hold and slew changes for pass-18's misses (``ba48225``), so every stage would have been redone. Pass-20 (``runs/pass-20.rst``) lays out that RTL and flow instead. Pass-19's figures above stand only as a comparison of its first stages.
