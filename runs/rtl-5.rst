Class credits of the fast grant (rtl-5)
=======================================

A grant on the idle path (the fast grant, which fills the grant stage from the doorbell when no class has a candidate) moved its class's round robin since ``3c1d3a0`` but spent no class credit. After an idle period the next normal grant then found no ready class with credit, began a round and gave it to the fast-granted class again, ahead of a lower class whose entry was waiting. The interface's rule is that each class gets weight plus one grants a round, and a fast grant fetches an entry like any other grant, so it is one of them.

The mend
--------

The fast grant now counts for the credits as a normal grant of its class does: it spends a credit of its class if the class has one, and otherwise begins a round in which it is that class's first grant. An urgent fast grant changes no credit (``0f2f5e0``).

With that change alone, the ``queues`` run failed at seeds 1 to 3 in its priority classes case, which counts the grants of one high, one medium and one low SQ over seven rounds at weights 3, 2 and 1:

.. code-block:: text

    grants high 30, medium 23, low 10 in 63 fetches, expected 28, 21 and 14

A trace of the arbiter's grants (a ``$display`` in a scratch copy of the RTL, not committed) showed that every round gave the low class one grant instead of two. Fetches are paced by the return slots here, so the next grant is made in the cycle the waiting grant advances out of the stage, and in that cycle the waiting grant's queue is not eligible. When the high and medium credits ran out first, the low SQ's second grant of the round fell in such a cycle, no ready class had credit, and a new round began:

.. code-block:: text

    time (ns)  grant    credits high, medium, low before   ready classes
    57477      low      0 0 2                              medium, low
    57497      high     0 0 1                              high, medium (new round)

The RTL before ``0f2f5e0`` had the same fault, but the extra fast grant at the start of the case put the low grants at other places in the rounds, so the case passed within its slack of three grants. The round now waits one cycle for a class that still has credit and whose queue's grant is the one in the stage, and the grant stage keeps the class of its grant for that (``47ac454``). The cost is one grant cycle at the end of such a round.

Cases
-----

==================================  =========  =======================================================  ==================================
case                                run        RTL before the mends                                     after
==================================  =========  =======================================================  ==================================
``test_fast_grant_class_credit``    queues     36 of 36 repeats out of order at seeds 1 to 3            0 of 36 at seeds 1 to 3
``test_class_shares_paced``         queues     weights 0, 0, 1: high 10, medium 11, low 11 in 8         8, 8 and 16; 8, 24 and 8
                                               rounds (8, 8, 16 due); weights 0, 2, 0: 10, 20, 10
                                               (8, 24, 8 due); seeds 1 to 3 alike
priority classes                    queues     passes (within its slack)                                passes
==================================  =========  =======================================================  ==================================

The first case sets every weight to 0, so that a round is one grant per class, rings a high or medium SQ after 300 idle cycles and an SQ of a lower class in the next cycle, and judges the order of the three SQE reads on AR by address: the first SQ's first entry, the lower SQ's entry, then the first SQ's second entry. It runs twelve repeats for each of the pairs high and medium, high and low, and medium and low (``927cd89``).

The second case gives one SQ per class 48 entries each, twice, with weights 0, 0 and 1 and then 0, 2 and 0, and answers the SQE reads 40 to 48 clk_host cycles after AR, so that a grant waits in its stage for a return slot. After the first 16 fetches of each setting, eight rounds must each hold exactly weight plus one fetches of each class. It also fails on the RTL with ``0f2f5e0`` alone, so it catches the fault that ``47ac454`` mends and not the fast grant's (``c723a94``).

Every run of ``design.json`` passes on the mended RTL at seeds 1 to 3 (36 runs). The sustained workload gives a command interval of 16, 15 and 15 cycles and the doorbell latency is 10 cycles.

Open
----

- The credit of a fast grant is judged only with every weight 0. A fast grant in a class of higher weight, and an urgent fast grant, are not judged on their own.
- The ports do not show whether a grant took the fast path, so the case rests on the idle period before each doorbell.
- Nor do they show a grant waiting in its stage. The paced case takes a fetch that goes out with five other SQE reads outstanding as the sign of it, and asks for one in eight of the judged fetches (24 to 39 of 72 at seeds 1 to 3).
- The rule that the round under way keeps the old weights is not judged, since the fetches just after a change of weights are skipped.
