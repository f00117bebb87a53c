RTL check against synthesis options (rtl-1)
===========================================

The ``rtl`` check of ``signoff run`` compares the final netlist with the RTL register by register. On pass-12 it failed, while ``equiv`` (final against synthesized netlist) and every gate-level run passed. We ran the check alone (``--only rtl -j 2``) on the scan-stitched database ``3_1_global.odb`` of three synthesis variants, each in a clone of its own with ``files.odb`` pointed at that database. ``signoff`` itself was used as it stands, and only its report and ``points.txt`` were read.

Results
-------

=============================================  ========================  ========================  =====================
item                                           A: flow as is             B: ``-nofsm``             C: B with ``-keepdc``
=============================================  ========================  ========================  =====================
FSMs recoded by Yosys                          11 (one-hot)              0                         0
synthesized cells                              184,989                   184,848                   186,935
flops                                          51,767                    51,747                    52,522
outputs that differ                            11 (``msix_vector``)      11                        not run to its end
registers whose next state differs             34,223 of 52,313          22,024 of 52,326
macro inputs that differ                       1,397 of 2,077            1,397 of 2,077
RTL registers without a partner                364                       358
netlist registers without a partner            177                       150
run time                                       4,133 s                   2,878 s                   stopped at 38 min
=============================================  ========================  ========================  =====================

Ports, clocks and resets pass in A and B. Variant C replaces the two ``synth`` calls of ``flow/synth.tcl`` with Yosys's own script written out without ``fsm`` and with ``-keepdc`` on every ``opt`` and ``opt_expr``. Its check was stopped when the detailed route of pass-13 started and left 8 GB free.

Reading
-------

- FSM recoding adds to the failure but is not its cause. Without it the recoded state registers (``walk_channel``, ``issue_kind``, ``work_state``) leave the unpaired lists and the differing registers fall by a third, but the outputs, the macro inputs and about 358 unpaired RTL registers stay.
- Most of what remains are registers that Yosys merged with an equal register or replaced by a constant, since ``opt`` takes an uninitialised start state as don't-care. In B's netlist ``host_reset_seen`` of every lane, the handoffs' ``launch_reset``, ``capture_source_reset`` and ``seen_destination_reset`` outside lane 0, ``u_clocks.sata_status_core[0..23]`` and ``u_intake.sq_doorbell_value`` are gone. The check compares from matching but arbitrary start states, so it cannot pair them, and the registers that read them (``receive_stored`` reads ``host_reset_seen`` as its clear) then differ as well.
- With ``-keepdc`` a three-flop test kept all three flops where plain ``opt`` kept one, and C's netlist keeps ``host_reset_seen`` (8), ``sata_status_core`` (56 of 56) and ``sq_doorbell_value`` (16).

This is a likely cause and not a proven one, since C's check has not run to its end. The flow's synthesis is unchanged, and pass-13 (the release run) has the ``rtl`` failure of pass-12.
