First synthesis (synth-1, synth-2)
==================================

The first synthesis of the whole RTL at the slow corner, LVT only, with
Yosys clock gating on the kit's ICG and the scan_mode net on every inserted
gate's SE pin. synth-2 is the same flow on a later RTL snapshot, with the
technology-independent ABC pass dropped (``synth -run fine:check -noabc``).

Results
-------

========================  ===========  ===========
figure                    synth-1      synth-2
========================  ===========  ===========
cells                     170,140      170,430
cell area (um2)           25,136       25,129
flops (DFFHQNx1)          45,673       45,574
clock gates inserted      533          (same flow)
Yosys run time            476 s        320 s
========================  ===========  ===========

The second row of the table is the reason for the flow change: dropping the
generic ABC pass cut a third of the run time and left the netlist the same
size.

Findings
--------

* The design is 3.4 times the plan's estimate of 50,000 cells, and above
  the 1.5 times of the specification's planned size (100,000) that the
  size check allows. Flops are 27% of the cells and 53% of the area, so
  the size follows the registers.
* The largest register groups in synth-1, by flop count:

  =============================================  =====
  register group                                 flops
  =============================================  =====
  ``port_lane[*].u_port`` (8 ports)              11,664
  ``u_host.u_prp``                               5,903
  ``u_arbiter``                                  4,689
  ``u_completion``                               4,134
  ``u_host.u_staging``                           3,829
  row handoffs (``u_tx_row_handoff``,            4,096
  ``u_rx_row_handoff``, row data registers)
  =============================================  =====

  Within these, the transmit gearbox rows (2,048), the port command shift
  registers (1,704), the per-port status of the completion poster (1,280),
  the AXI read buffer (1,048) and the PRP write data entries (1,036) are
  the largest single arrays. The SQ tail, head and last arrays of the
  arbiter hold 1,024 flops each at 64 queues, so ``NUM_QUEUES`` bears on
  3,072 flops there.

Not checked
-----------

Equivalence of the netlist with the RTL was not run.
