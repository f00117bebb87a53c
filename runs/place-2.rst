Placement on the revised RTL (place-2)
======================================

``make place`` (8 threads) on commit 721d50b: the one-hot arbiter pick, the translator's narrow range check, the poster's two-cycle status read, per-port command registers and flush batching at the ports. ``NUM_QUEUES`` is 32 from here on. Clocks are ideal, setup is repaired at the slow corner with the fast corner loaded, and hold is not repaired before the tree.

Results
-------

==========================  ==============  ==============  ==============
figure (slow corner)        place-1         place-2 global  place-2 placed
==========================  ==============  ==============  ==============
clk_core WNS (ps)           -153            -279            +0.1
clk_core TNS (ps)           -14,783         -23,989         0
clk_host WNS (ps)           194             10              105
clk_sata WNS (ps)           204             -24             176
hold WNS, fast (ps)         -12             -15             -15
synthesized cells           170,430         170,078         170,078
placed cells                186,717         181,835         181,908
cell area (um2)             30,299          30,152          30,165
utilization                 55.0%           54.3%           54.3%
SLVT share of cells         not measured    0.0%            0.1%
==========================  ==============  ==============  ==============

Repair at the placed stage found 167 failing endpoints and closed them with 36 buffers, 21 upsizes and 175 threshold swaps. The worst paths now start at the doorbell copy in the intake and end at the arbiter's not-empty flags, with 0.1 ps to spare::

  Startpoint: cq_doorbell_queue[1]_reg
  Endpoint: u_arbiter.not_empty[19]_reg
                                 0.1   slack (MET)

The placed clk_core slack is thin, and routing will take some of it back. The arbiter's doorbell lookup is the first place to look for margin.

Tie fanout
----------

The electrical report of this placement shows one tie cell driving 263 pins across the core, with an 18.7 ns slew at its far loads::

  _279822_/A                            320.00 18740.66 -18420.66 (VIOLATED)
  fetch_config_queue[5]_reg/D           320.00 18693.97 -18373.97 (VIOLATED)

Yosys's ``hilomap -singleton`` leaves one tie cell for each constant value. The floorplan stage now runs ``repair_tie_fanout``, which in a trial on this floorplan gave 278 low and 78 high ties, one beside each load. Timing of a constant pin does not depend on that slew, so the slack figures above stand, but the electrical check would fail on it.

Not run
-------

Clock tree, routing and the shift mode were not run on this placement, and the idle power ratio was not estimated.
