Clean rebuild with port buffers and a 12 ps hold margin
========================================================

The whole flow was rebuilt in a fresh clone of commit ``f77a1a9`` with an
empty ``build/``, by ``make finish views``. That commit buffers every data
port at its pin before global placement and repairs hold to 12 ps in place
of 5 ps. The later commits up to ``ed5248d`` change only the testbench,
the documents, the sign-off configuration's extra bench and the project's
scripts, none of them an input of a flow stage. The clone was then moved to
``ed5248d`` and ``make signoff`` run there, which rebuilt no flow stage
(`signoff-third`_).

Port buffers
------------

In `signoff-second`_ the check ``electrical:port_buffers`` failed on 486
ports that met logic with no buffer. The buffers are now made in
``flow/port_buffers.tcl``, before global placement, and fixed in the free
sites nearest their pins while the placer packs the other cells around
them. From ``build/rtmr/logs/place.log``::

    place: 1021 port buffers, 34 ports without: axi_clk (clock), core_clk (clock), rx_clk0 (clock), ...
    place: port buffers placed at their pins, farthest 2.78 um from its pin
    place: global placement took 456 s
    place: before timing repair, worst setup slack at SS -65.3 ps, total negative slack -2829.2 ps
    place: worst setup slack at SS 7.0 ps, total negative slack 0.0 ps, target -47 ps

The ports without a buffer are the six clocks, whose root buffer is their
only load, and the 28 AXI inputs that nothing reads. After legalization
the farthest buffer stands 3.85 um from its pin, and ``make
floorplan-check`` passes on the placed database. The same check fails on
the placed database of `rebuild-neighbour`_, where 1,033 ports meet
something other than one buffer.

Hold margin
-----------

With a margin of 5 ps, the routed and extracted block kept 1.1 ps of hold
at FF, and the FF Liberty view, whose constraints leave the clock ports'
driving cell out, showed -3.2 ps inside the block. The margin is now 12 ps
at the tree, global-route and ECO stages. From
``build/rtmr/logs/cts_repair.log`` and ``grt.log``::

    cts: before repair fast setup WNS 177.9 ps TNS 0.0 ps, hold WNS -84.8 ps TNS -36196.0 ps
    cts: repaired slow setup WNS -10.6 ps TNS -45.5 ps, hold WNS 29.2 ps TNS 0.0 ps
    cts: repaired fast setup WNS 184.3 ps TNS 0.0 ps, hold WNS 12.0 ps TNS 0.0 ps
    cts: hold buffers 8908, 649.4 um2, 3.46% of standard-cell area
    route: repaired slow setup WNS -0.7 ps TNS -0.9 ps, hold WNS 30.6 ps TNS 0.0 ps
    route: repaired fast setup WNS 190.4 ps TNS 0.0 ps, hold WNS 12.0 ps TNS 0.0 ps

Hold repair after the tree left setup at -10.6 ps at SS, which global-route
repair brought back to -0.7 ps. Detailed routing then gave setup back, as in
earlier runs. From ``build/rtmr/logs/eco_func.log`` and ``eco_shift.log``::

    eco: func routed slow setup WNS 9.7 ps TNS 0.0 ps, hold WNS 24.6 ps TNS 0.0 ps
    eco: func routed fast setup WNS 193.1 ps TNS 0.0 ps, hold WNS 6.0 ps TNS 0.0 ps
    eco: shift routed fast setup WNS 3553.3 ps TNS 0.0 ps, hold WNS 6.0 ps TNS 0.0 ps

Nothing needed repair at the ECO stage, so its repair branch again did not
run. The views, written with their own constraints, give hold of +6.0 ps at
FF, +10.5 ps at TT and +6.3 ps at SS.

Stages
------

=============================  ==============  ======================
Figure                         This run        `rebuild-neighbour`_
=============================  ==============  ======================
Cells after synthesis          119,844         119,844
Port buffers                   1,021           none
Setup WNS at SS, placed        +7.0 ps         +7.1 ps
Hold WNS at FF, tree           +12.0 ps        +5.0 ps
Shift hold WNS at FF, tree     +11.0 ps        +5.1 ps
Hold buffers, tree             8,908, 3.46%    5,661, 2.20%
Setup WNS at SS, global route  -0.7 ps         +4.5 ps
Hold WNS at FF, global route   +12.0 ps        +5.0 ps
Global route overflow          0               0
Design area, global route      21,155 um2      21,158 um2
Detailed route                 80 min, 0       81 min, 0
Setup WNS at SS, routed        +9.7 ps         +29.4 ps
Hold WNS at FF, routed         +6.0 ps         +1.1 ps
Shift hold WNS at FF, routed   +6.0 ps         +2.6 ps
=============================  ==============  ======================

Routed figures are on the ECO stage's own extraction. The setup margin at
SS fell by 20 ps, because the extra hold buffers sit on paths that also
bound setup. It stays positive.

Note that the ECO stage ran a second time under ``make signoff``, with the
same result, because a database that the stage copies unchanged keeps the
date of the routed one. The recipe now touches it.

.. _signoff-second: signoff-second.rst
.. _signoff-third: signoff-third.rst
.. _rebuild-neighbour: rebuild-neighbour.rst
