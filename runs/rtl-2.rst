RTL check with the read ports left to memory_map (rtl-2)
========================================================

The ``rtl`` check of ``signoff run`` compares the netlist with the RTL register by register, from matching but arbitrary start states. rtl-1's variant C (Yosys's own synthesis script without ``fsm`` and with ``-keepdc`` on every ``opt``) left it with 11 ``msix_vector`` outputs and a few thousand next states that differ, all through a few unpaired registers. We rebuilt C, traced those registers in its netlist and checked four more variants. Each variant was run through ``make synth floorplan global`` (``THREADS=4``) in a build folder of its own. The check then ran alone on that variant's ``3_1_global.odb``, with ``files.odb`` and ``files.synth`` pointed at its build folder through a ``build`` entry under ``[vars]``:

::

   signoff run signoff/nsb.toml --only rtl -j 2 -D build=build/nsb_d1 --out ...

``signoff`` was used as it stands, and only its report and ``points.txt`` were read.

Results
-------

=============================================  =====================  =====================  =====================
item                                           C: rtl-1's C           D: C with              E: D with
                                                                      ``memory -nordff``     ``wreduce -keepdc``
=============================================  =====================  =====================  =====================
outputs that differ                            11 (``msix_vector``)   0 of 754               0 of 754
registers whose next state differs             3,781 of 52,526        0 of 52,533            0 of 52,539
macro inputs that differ                       276 of 2,077           0 of 2,077             0 of 2,077
RTL registers without a partner                18                     0                      0
netlist registers without a partner            37                     0                      0
check run time                                 4,398 s                386 s                  325 s
synthesized cells                              186,935                187,123                186,986
flops                                          52,522                 52,501                 52,536
cell area (um2)                                28,158.3               28,181.6               28,160.5
=============================================  =====================  =====================  =====================

Ports, clocks and resets pass in every variant. In D and E every item of ``rtl`` passes but one, which the tool words as follows:

::

   FAIL  rtl          6 of 7 items passed, 386 s
           fail pending/*: nothing fails under the pending row nsb:rtl:*: remove the row

Our C has rtl-1's cell and flop counts, but the check paired it a little differently: 3,781 next states against 3,788, and 18 and 37 unpaired registers against 23 and 41. Its placement and scan chains are new, and we did not look further into the difference. Its report ends with:

::

   note: 18 registers of the RTL have no partner: u_host.u_axi.b_count[0], u_host.u_axi.u_write_order.read_index[1], ...
   note: 37 registers of the final netlist have no partner: _304171_, _304172_, _304173_, _304174_, _304175_ and 32 more
   note: every difference comes through those registers: rebuild if the RTL changed; ...

Two more variants were built. F is C with ``wreduce -keepdc`` alone (187,101 cells, 52,557 flops). Its check was stopped after about 67 minutes, unfinished, when the detailed route of pass-16 started, and it gave no figures. G is E with the wires of function results hidden before the flops take their names, so that the 16 flops that the other variants name ``u_arbiter.above8$func$...$result[1]_reg`` become ``u_arbiter.candidate_select[...]_reg``. G passed like E (309 s) at E's size, so the check does not need it, and the flow leaves it out.

Cause
-----

``memory -nomap`` runs ``memory_dff``, which moves the register that drives a read address into the read port of its array. Nine arrays held in flops are read this way: the ``entries`` of ``u_response_buffer``, ``u_write_order`` and ``u_read_buffer`` in ``u_axi``, of ``u_write_data``, ``u_write_beats`` and ``u_list_order`` in ``u_prp`` and of ``u_read_shapes`` in ``u_staging``, and ``entry_vector`` and ``interrupt_vector`` in ``u_completion``. The synthesis log of C reads, for each of them:

::

   Checking read port address `\u_completion.interrupt_vector'[0] in module `\nsb': merged address FF to cell.
   Extracted addr FF from read port 0 of nsb.u_completion.interrupt_vector: $\u_completion.interrupt_vector$rdreg[0]

``memory_map`` then builds the address register again, as 21 flops without names, next to the index registers, which the rest of the logic still reads. A copy has the same D net and clock as its index (``_304171_`` and ``u_completion.interrupt_read[0]_reg``, for example), so the two agree from the first clock edge on. The check, however, starts each unpaired flop from a state of its own:

- ``msix_vector`` is ``interrupt_vector[interrupt_read[2:0]]``. In C the fan-in of the output, cut at flops, holds the ``interrupt_vector`` entries and ``_304171_`` to ``_304173_``, but no ``interrupt_read`` flop. In D it holds ``interrupt_read[0..2]_reg``.
- Where a FIFO's pop depends on its head (``b_pop`` of ``u_response_buffer``, for example), the copy feeds back into the FIFO's own indices and fill count. These, with ``walk_stage`` of the PRP walker, are the 18 RTL registers without a partner: ``b_count`` (the fill of ``u_response_buffer``), ``read_index`` of ``u_write_order``, ``u_write_beats`` and ``u_read_shapes``, and ``read_index``, ``write_index`` and ``count`` of ``u_write_data``. Flops of the same names are in the netlist, and ``points.txt`` lists them on both sides.
- Everything that reads those heads differs in turn. Of the 3,781 next states, 1,036 are the ``u_write_data`` entries, 791 are in the PRP channels and 256 are ``axi_wdata``, and the 276 macro inputs are those of ``u_prp_entries_0`` and ``u_prp_entries_1``.

None of these is a real mismatch between the RTL and the netlist. D proves all 754 outputs, every next state and every macro input equal to the RTL.

The flow's own synthesis (A) logs the same nine merges and has 25 flops without names. We expect that this is why ``msix_vector`` differed in all three variants of rtl-1, but we did not trace A's netlist.

Fix
---

``memory -nomap -nordff`` skips ``memory_dff``. The arrays are then mapped with asynchronous read ports, as the RTL reads them, and each index stays one flop. This is D, and it is the only change to C that the check needs.

- E also keeps the 35 flops that ``wreduce`` ties to constants in C and D: ``launch_reset``, ``capture_source_reset`` and ``seen_destination_reset`` of the handoffs whose source or destination reset is tied to 0, and ``err_code[3:2]``. The check pairs those in D as they are, and E buys nothing for 35 flops.
- ``-keepdc`` on every ``opt`` stays, because rtl-1 found that plain ``opt`` merges or ties off ``host_reset_seen``, ``sata_status_core`` and ``sq_doorbell_value``.

A ``flow/synth.tcl`` that writes out D rebuilt, by ``make synth``, a netlist equal byte for byte to the one that was checked. The flow takes it from ``873e016`` (pass-16 was synthesized as A), and the pending row ``nsb:rtl:*`` goes with it, since the check fails a row under which nothing fails.

Cost
----

A is the flow's synthesis before this change, taken from pass-16's synthesis log.

========================  ==========  ==========  ================
figure                    A           D           change
========================  ==========  ==========  ================
cells                     184,989     187,123     +2,134 (+1.2%)
flops                     51,767      52,501      +734 (+1.4%)
cell area (um2)           27,829.1    28,181.6    +352.5 (+1.3%)
========================  ==========  ==========  ================

Nearly all of the difference comes from ``-keepdc``, since rtl-1's B, which only leaves out ``fsm``, was 141 cells smaller than A. Against C, D has 188 more cells and 21 fewer flops. The 734 flops add about 46 to each of the 16 scan chains.

Before any repair, the worst clk_core setup slack at global placement is -220.5 ps in D against -89.4 ps in pass-16. It lies on the path from the last flop of chain 15 to ``scan_out[15]``, on which the timing repair of the placement stage then works. The worst functional path is the doorbell queue to ``u_arbiter.not_empty`` in both (-33.5 ps in D, -89.4 ps in A). E has the same logic on that path as D and reads -157.9 ps there, so one placement each does not show a timing cost.

The change reaches ``equiv`` only through a new ``files.synth``. equiv compares the final netlist with that netlist, and flops keep their names as before. The gate-level runs (``gatesim``) start both netlists from random states and judge nothing before reset has acted. D has the RTL's registers and no copies, and the registers that it ties to constants were already tied off in A.

Not checked
-----------

- The check on D past global placement. The flow after global placement (repair, clock tree, routing, timing and power) was not run on D.
- ``equiv``, ``gatesim``, ``structure``, ``crossings``, ``size`` and the rest of the sign-off were not run on any variant.
- Why our C pairs differently from rtl-1's, and why nothing in Yosys merges the copies with the index registers.
- The check on F, which was stopped. F keeps the read-index copies, so we expect C's result, but that is not shown.
- The check's own process reached 6.6 GB on C at ``-j 2``.
