Rebuild with the neighbour budgets and lower root chains
=========================================================

The whole flow was rebuilt from a clean ``build/`` on commit ``eb88f67``,
the first to carry the neighbour offsets in the port budgets and the lower
balance target of the root chains. Each stage ran from ``make finish``.

Neighbour budgets
-----------------

The PHY wrapper and the controller capture on 350 ps trees, so output hold
and input setup at the east and north edges now count from 100 ps after the
block's own mean register arrival. The offset sits in the one delay of each
port. The first attempt, a second delay with ``-add_delay`` on the same
clock, had replaced the reference pin in OpenSTA and left -177 ps of port
hold at FF (`grt-first`_).

After the tree, before repair, hold at FF was -91.1 ps, on the transmit
outputs. ``repair_timing -hold`` closed it in 80 s with room to spare on
setup. From ``build/rtmr/logs/cts_repair.log``::

    cts: before repair slow setup WNS -34.6 ps TNS -410.0 ps, hold WNS -48.3 ps TNS -17137.7 ps
    cts: before repair fast setup WNS 201.9 ps TNS 0.0 ps, hold WNS -91.1 ps TNS -40309.0 ps
    cts: repaired slow setup WNS 1.0 ps TNS 0.0 ps, hold WNS 15.5 ps TNS 0.0 ps
    cts: repaired fast setup WNS 202.5 ps TNS 0.0 ps, hold WNS 5.0 ps TNS 0.0 ps
    cts: hold buffers 5661, 412.7 um2, 2.20% of standard-cell area

Tree balance
------------

In `route-first`_ the routed core_clk tree came out 35 ps below its
placement estimate and the root chains of the other trees about 7 ps below,
which left the six trees 34.5 ps apart at SS. The chains are now aimed
28 ps below the core_clk estimate (``CTS_ROUTED_OFFSET_PS``). From
``build/rtmr/logs/cts_tree.log``::

    cts: balancing every tree to 261.1 ps at SS
    cts: axi_clk root delay of 9 buffers, 18.3 ps each
    cts: rx_clk0 root delay of 5 buffers, 18.5 ps each
    cts: balanced slow core_clk insertion 289.1 ps, register skew 32.1 ps, all sinks 39.9 ps
    cts: balanced slow axi_clk  insertion 261.3 ps, register skew 6.4 ps
    cts: balanced slow rx_clk0  insertion 255.8 ps, register skew 24.0 ps

Stages
------

=============================  ==============  ==================
Figure                         This run        `grt-first`_
=============================  ==============  ==================
Cells after synthesis          119,844         119,844
Setup WNS at SS, placed        +7.1 ps         +8.4 ps
Setup WNS at SS, tree          +1.0 ps         +0.6 ps
Hold WNS at FF, tree           +5.0 ps         -177.5 ps
Shift hold WNS, tree           +5.1 ps         +5.0 ps
Setup WNS at SS, global route  +4.5 ps         -9.1 ps
Hold WNS at FF, global route   +5.0 ps         -177.1 ps
Global route overflow          0               0
Design area, global route      21,158 um2      20,933 um2
=============================  ==============  ==================

Global route used 49% of M2, 36% of M3, 19% of M4 and under 8% above.
Repair after global route took 270 s, against 537 s before, because no hold
miss was left that it could not fix.

.. _grt-first: grt-first.rst
.. _route-first: route-first.rst
