First detailed route
====================

Detailed routing of ``build/rtmr/7_grt.odb`` (the `grt-first`_ run) started
at 08:31 with eight threads and the router's default of 64 iterations.
Pin access and track assignment took 17 minutes. The first iterations, from
``build/rtmr/logs/route.log``::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 36762.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 4889.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [INFO DRT-0199]   Number of violations = 3531.
    [INFO DRT-0195] Start 3rd optimization iteration.
    [INFO DRT-0199]   Number of violations = 129.
    [INFO DRT-0195] Start 4th optimization iteration.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.
    route: detailed route took 4022 s

=========  ==========  ============  ===========
Iteration  Violations  Elapsed       Peak memory
=========  ==========  ============  ===========
0          36,762      21 min        17 GB
1          4,889       17 min        18 GB
2          3,531       11 min        18 GB
3          129         6 min         18 GB
4 and on   8, then 0   under 1 min   18 GB
=========  ==========  ============  ===========

The route ended clean after 67 minutes, with 18.4 GB at its peak. Timing
on the routed wires was not read in this run's route step. It comes from
the extracted views and the clock report, which run after ``make finish``.

``make finish`` first stopped on DPL-0050, because ``filler_placement``
needs fillers of every Vt to match the implant beside each gap. With the
LVT, RVT and SLVT fillers it placed 414,435 of them, and the GDS was
streamed with the register files left empty (``GDS_ALLOW_EMPTY``). From
``build/rtmr/logs/finish.log``::

    finish: 125513 cells, 18540.0 um2, and 414435 fillers
    finish: SLVT cells 14230, 11.3%
    finish: hold buffers 2783, 202.9 um2, 1.09% of standard-cell area

Neither drc nor lvs has been run on ``build/rtmr/final.gds``.

.. _grt-first: grt-first.rst
