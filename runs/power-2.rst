Idle power with clk_core root gates (power-2)
=============================================

The first figure (``runs/power-1.rst``) was 56% idle over workload power on pass-1's placed netlist, against 15%. This record covers the RTL change of commit c0264ba and its estimate. The estimate is on floorplan databases, so it has no wires and no clock tree, at the typical corner.

Cause
-----

Synthesis left 6,418 clk_core flops behind no clock gate (the same count as pass-1's placed netlist):

- A register written as ``if (reset) ... else if (enable) ...`` becomes a flop with synchronous reset and enable, and ``dfflegalize`` in ``flow/synth.tcl`` folds the enable into the data path. Written with the reset inside the enable, it keeps its gate. This covered the arbiter's queue pointers (1,024 flops), the translator's SQ heads (512) and allocation flags (256), most per-tag state of the completion poster, and the intake settings.
- Per-tag and per-queue flags with one-bit enables fall below the gating threshold of four bits.
- Some registers loaded every cycle with no enable, such as candidate selects and pipeline registers.
- The clock-domain capture registers at the clk_core end of each handoff (403) sample every edge by design. Only a root gate stops them.

The tree's clock nets and buffers took about 5 mW while idle after pass-1's tree, more than the whole idle budget of about 3.7 mW.

Change
------

The registers above now load under shared enables with the reset inside, and clk_core has a main and an always-on root gate in the clock unit (review row P1 in ``doc/design_review.rst``). The main gate is enabled while a core unit reports work, while a divided domain runs, for 16 cycles after these, and in any cycle with ``db_valid`` high. The always-on gate clocks the intake, which takes a doorbell beat on the edge it arrives.

=======================================  ==============  ==============
figure                                   before          after
=======================================  ==============  ==============
clk_core flops behind no gate            6,418           931
flops stopped with the main gate                         824 of those
leaf clock gates                         548             702
synthesized cells                        170,345         166,567
idle standard-cell power (mW)            7.839           0.587
workload standard-cell power (mW)        13.049          6.669
idle over workload                       60.1%           8.8%
=======================================  ==============  ==============

Both columns were built from commit d0c26db, with and without the change, and measured with the own idle power check on each netlist's ``2_floorplan.odb``. The check itself fails on floorplan databases, since the scan-in pins are not yet stitched and only 93% of pins are annotated, so these figures come from a run-time copy with the annotation floor lowered to 90%. In both gate-level workload runs the interval was 20, below the RTL's rate, which makes the ratio pessimistic. Forcing the idle clock onto the main gate's 1,071 loads, with only the leaf gates stopping registers, gave about 13.6%. The SRAM macros are left out of both figures; their idle power fell from 11.49 to 4.22 mW, on typical-only models.

Bench on commit b30be83 with the change: design and all 15 bench items pass, with doorbell latency 10, command interval 16, FIS busy 60% and no stall, as without it. The four-state reset check passes.

Not yet checked
---------------

- Timing of the new gate enables (which must settle ahead of the gates' clock edge) and the extra gate delay on the clk_core tree, which adds to the insertion against 350 ps.
- A bench case with each reset, and a word from each divided domain, arriving while the core is stopped, and an assertion that the gate closes while idle (a separate probe saw 0 of 4,000 idle-window edges pass).
- Equivalence, coverage, mutants and gate-level runs of the new RTL, and the figure with a tree and wires.
- The configuration RAM's clock is on the always-on branch, so it runs while idle. The same synthesis loss of clock gates very likely applies in the host and sata domains, which were not counted.
