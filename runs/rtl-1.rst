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
outputs that differ                            11 (``msix_vector``)      11                        11
registers whose next state differs             34,223 of 52,313          22,024 of 52,326          3,788 of 52,524
macro inputs that differ                       1,397 of 2,077            1,397 of 2,077            276 of 2,077
RTL registers without a partner                364                       358                       23
netlist registers without a partner            177                       150                       41
run time                                       4,133 s                   2,878 s                   3,945 s
=============================================  ========================  ========================  =====================

Ports, clocks and resets pass in every variant. Variant C replaces the two ``synth`` calls of ``flow/synth.tcl`` with Yosys's own script written out without ``fsm`` and with ``-keepdc`` on every ``opt`` and ``opt_expr``. Its first check was stopped when the detailed route of pass-13 started and left 8 GB free, and the figures are from a second run during pass-13's sign-off.

Reading
-------

- FSM recoding adds to the failure but is not its cause. Without it the recoded state registers (``walk_channel``, ``issue_kind``, ``work_state``) leave the unpaired lists and the differing registers fall by a third, but the outputs, the macro inputs and about 358 unpaired RTL registers stay.
- Most of what remains are registers that Yosys merged with an equal register or replaced by a constant, since ``opt`` takes an uninitialised start state as don't-care. In B's netlist ``host_reset_seen`` of every lane, the handoffs' ``launch_reset``, ``capture_source_reset`` and ``seen_destination_reset`` outside lane 0, ``u_clocks.sata_status_core[0..23]`` and ``u_intake.sq_doorbell_value`` are gone. The check compares from matching but arbitrary start states, so it cannot pair them, and the registers that read them (``receive_stored`` reads ``host_reset_seen`` as its clear) then differ as well.
- With ``-keepdc`` a three-flop test kept all three flops where plain ``opt`` kept one, and C's netlist keeps ``host_reset_seen`` (8), ``sata_status_core`` (56 of 56) and ``sq_doorbell_value`` (16).

C confirms most of this: with the merged and constant registers kept, 3,788 next states differ against 34,223, and 23 RTL registers stay unpaired (``u_host.u_axi.b_count[0]``, ``u_write_order.read_index``, ``u_read_buffer.read_index``, ``u_prp.u_write_data.write_index`` and others). The tool's note says that every remaining difference comes through them, so they are the next to trace, with the 11 ``msix_vector`` outputs. C costs 1,946 cells (1.1%) and 755 flops over A. The flow's synthesis is unchanged, and pass-13 (the release run) was synthesized as A.
