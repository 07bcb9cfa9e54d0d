Release run of release 1.1: clean checkout, ``make signoff``
============================================================

A fresh clone of the repository, with ``build/`` a link to an empty
folder, on a new machine (15 cores, 47 GB), ran ``make signoff`` once,
from 13:20:27. The clone was made at commit ``4222d1f``. While release
1.0 was routing, the clone was moved to commit ``826acdc`` (at about
14:25, before any ECO stage had started); the commits between change
``eco/equiv_check.py``, a comment in ``eco/eco.mk`` and documents, none
of them an input of a stage. Later commits change documents and
records only.

=====================================  ==============  =======================================
Step                                   Time            What it did
=====================================  ==============  =======================================
Release 1.0, synthesis to views        13:20 to 15:46  detailed route 4,916 s, 0 violations
``signoff run signoff/rtmr.toml``      15:46 to 17:09  in the background, 6 jobs
ECO synthesis and cone comparison      15:46 to 15:56  ``build/eco/logs``
ECO cone copy, edit and route          15:56 to 17:16  detailed route 4,591 s, 0 violations
Timing ECO, fill, GDS                  17:16 to 17:30  release 1.0 stages on ``build/eco/rtmr``
ECO block views                        17:30 to 17:49  five view steps at 8 threads
``signoff run signoff/rtmr-eco.toml``  17:49 to 19:07  ``--record``, 6 jobs, after the first
The project's steps on the ECO block   17:49 to 18:54  beside it, one after another
=====================================  ==============  =======================================

``make signoff`` ended after 5 h 46 min 46 s (exit 0) with::

    13 passed, 0 failed

The 13 are the two sign-off runs, counted by their exit code, and the
project's 11 steps on the ECO block. The release 1.0 run ended in
``SIGNOFF PASS``; the ECO run ended in ``SIGNOFF OPEN``, which exits 0
because its one failing item, equiv, is on the pending list. So the
count of 13 does not mean that release 1.1 is signed off: it is not.

Release 1.0 configuration
-------------------------

From ``build/rtmr/reports/signoff_run.log``::

    PASS  slack        36 of 36 items passed, 1952 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... setup_slack_ns=0.008573 hold_slack_ns=0.004096 ...
    SIGNOFF PASS rtmr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This machine rebuilt the database that release 1.0 names figure for
figure: hold TNS at FF before tree repair -36,196.0 ps, 9,137 hold
buffers, setup +9.7 ps at SS in the timing ECO stage's extraction,
sign-off setup +8.6 ps at SS and hold +4.1 ps (shift, FF), and the views'
hold +6.0, +10.5 and +6.3 ps at FF, TT and SS. The clean build of
`signoff-1.1`_ and the clean run of ``07af79b`` gave -36,193.0 ps, 9,138,
+6.8, +6.0, +4.0 and +6.9, +10.3, +6.5 ps on their machines. The spread
between hosts (`tree-repeat`_) thus falls into two groups, each repeated
exactly on two machines.

The ECO on this database
------------------------

The ECO started from this run's release 1.0 database, which equals the
one that release 1.0 names, where the ECO of `eco-1.1`_ (attempt 6) had
started from the other group's. The edit list was the same; from
``build/eco/logs/cone_diff.log``, ``build/eco/rtmr/logs/eco_edit.log``,
``eco_route.log`` and ``make signoff``'s output::

    cone_diff: 9 listed registers, 3 with changed inputs, 6 added
    eco: created 102 cells, 6 of them flip-flops
    eco: port buffer eco_input_s_axi_wdata_12_ at 2.21 um from s_axi_wdata[12]
    eco: port buffer eco_input_s_axi_wdata_13_ at 2.20 um from s_axi_wdata[13]
    eco: 553 cells abut the new cells
    eco: 1435 nets touched, 1329 wires removed
    eco: wrote build/eco/rtmr/8_0_eco_grt.odb in 157 s
    eco: detailed route, attempt 1, full reroute 0
    eco: 20746 pins cross a tile edge by less than 20 nm, wires removed from 18127 more nets
    eco: removed the wires of 3 more nets on cells listed for rerouting
    eco: 19565 nets to route in detail
    eco: detailed route took 4591 s
    eco: 0 router violations

The release 1.0 timing ECO stage found nothing to repair; release 1.0's
figures from the same stage in this run are beside the ECO block's::

    release 1.0: eco: func routed slow setup WNS 9.7 ps TNS 0.0 ps, hold WNS 24.6 ps TNS 0.0 ps
    release 1.0: eco: func routed fast setup WNS 193.1 ps TNS 0.0 ps, hold WNS 6.0 ps TNS 0.0 ps
    release 1.0: eco: shift routed fast setup WNS 3553.3 ps TNS 0.0 ps, hold WNS 6.0 ps TNS 0.0 ps
    ECO:         eco: func routed slow setup WNS 3.8 ps TNS 0.0 ps, hold WNS 24.9 ps TNS 0.0 ps
    ECO:         eco: func routed fast setup WNS 192.4 ps TNS 0.0 ps, hold WNS 7.0 ps TNS 0.0 ps
    ECO:         eco: shift routed fast setup WNS 3550.0 ps TNS 0.0 ps, hold WNS 7.6 ps TNS 0.0 ps
    ECO:         eco: func nothing to repair
    ECO:         eco: shift nothing to repair
    finish: 131866 cells, 18766.2 um2, and 406939 fillers
    finish: SLVT cells 11962, 9.1%
    finish: hold buffers 9137, 666.1 um2, 3.55% of standard-cell area

The ECO stage took 93 min 31 s from the cone copy (after
``cone_diff.py``, 15:56:24) to the GDS (17:29:55), at 8 threads, with the
release 1.0 sign-off run (6 jobs, each tool at up to 4 threads) beside it
until 17:09. The detailed route took 4,591 s here against 3,110 s in
`eco-1.1`_, where a release 1.0 sign-off run of six jobs also ran beside
it; the cause of the difference was not measured. The aim of under one
hour is missed.

.. image:: ../doc/img/layout-eco.png
   :alt: The routed ECO block of this run (build/eco/rtmr/reports/final_layout.png)

Release 1.1 configuration
-------------------------

From ``build/eco/rtmr/reports/signoff_run.log`` (``signoff run
signoff/rtmr-eco.toml -j 6 --record``, started by ``make signoff`` once
the release 1.0 run had ended)::

    PASS  frozen       7 of 7 items passed, 849 s
    PASS  slack        36 of 36 items passed, 1655 s
    OPEN  equiv        5 of 6 items passed, 1902 s
            error registers: 21 of 19332 registers' next states are undecided: gen_lane[0].lane_pipe.crc_check.crc[18], ...
    PASS  mutants      2 of 2 items passed, 4141 s
    PASS  rtl          7 of 7 items passed, 4651 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=1.2053e+05 ... power_mw=134.88 period_ns=0.94118 setup_slack_ns=0.003815 hold_slack_ns=0.0053 ...
    SIGNOFF OPEN rtmr-eco (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

Every other group passed: among them frozen (ports, pins, pin order,
outline, clock tree and placement unchanged outside the listed
exceptions; cells added 104, removed 68, resized 0, moved 0, nets
rerouted 15,415), goals (cells_moved 0, cells_added 104 of at most 150,
the die and the lane rate), slack (36 items; worst setup +3.8 ps func SS,
worst hold +5.3 ps shift FF and +7.0 ps func FF), bench (20 items),
gatesim (24 of 24: the twelve runs on the resynthesized and on the final
netlist), mutants (29 of 30, 96.7%, one proved equivalent; control 20 of
20), coverage (1,091 of 1,091 lines, 505 of 505 branches), lvs, drc (77
windows sampled, no judged violation), ir (VDD 1.78%, VSS 1.90%) and power
(134.9 mW at TT). ``runs/signoff.csv`` holds the figures that this run
recorded. Slack by mode and corner, release 1.0 from its run above:

======  =====  ======  ===========  ===========
Check   Mode   Corner  Release 1.0  ECO block
======  =====  ======  ===========  ===========
Setup   func   SS      +8.6 ps      +3.8 ps
Setup   func   TT      +127.0 ps    +124.6 ps
Setup   func   FF      +191.8 ps    +191.5 ps
Setup   shift  SS      +3,458.5 ps  +3,454.3 ps
Setup   shift  TT      +3,522.7 ps  +3,518.1 ps
Setup   shift  FF      +3,560.6 ps  +3,557.7 ps
Hold    func   SS      +24.6 ps     +24.9 ps
Hold    func   TT      +13.9 ps     +15.3 ps
Hold    func   FF      +6.0 ps      +7.0 ps
Hold    shift  SS      +24.6 ps     +24.9 ps
Hold    shift  TT      +13.9 ps     +14.6 ps
Hold    shift  FF      +4.1 ps      +5.3 ps
======  =====  ======  ===========  ===========

Each figure is the worst of the register and output path items of the
slack group for that mode and corner, from each run's ``report.json``.
``--release`` was not run: it allows nothing open.

The equiv group ran with ``patience = 3``. Its ABC run (``abc.log.cmd``:
``&r abc.aig; &st; &fraig -x -C 50000; &sat -a -z -C 50000; ...``) on
``abc.aig`` (39,784 AND nodes, 19,332 outputs) started at 18:00 and ended
about 22 minutes later, under the load of the other groups, and
``points.txt`` lists 21 registers as undecided and none as differing:
bits of ``crc_check.crc`` of lane 0 (7), lane 1 (2), lane 2 (5) and lane
3 (7). A copy of that ``abc.aig`` was solved beside it with the staged
command of ``eco/equiv_check.py``::

    yosys-abc -c "&r abc.aig; &st; &fraig -x -C 100; &fraig -x -C 10000; &ps; &sat -a -z -C 2000000 -v; &ps; &w rest.aig"
    Unsat calls    103  (100.00 %)   Ave conf =  41021.7   Time =   238.78 sec ( 99.99 %)
    Sat   calls      0  (  0.00 %)   Ave conf =      0.0   Time =     0.00 sec (  0.00 %)
    Undef calls      0  (  0.00 %)   Ave conf =      0.0   Time =     0.00 sec (  0.00 %)
    abc : i/o =  20320/  19332  and =       0  ...

that is, every one of the 19,332 outputs proved equal, in 6 min 50 s.
This is the third attempt at this item (`signoff-1.1`_); the item stands
in ``signoff/pending`` as a ``tool:`` row, with ``make eco-equiv`` as the
stand-in.

The project's steps on the ECO block
------------------------------------

=========================  ===============================================
Step                       Result
=========================  ===============================================
``eco-clock-report``       every figure within its cap: core_clk 253.1 ps
                           mean, rx_clk0 272.8 ps latest sink, core_clk
                           register skew 26.5 ps (35.5 ps all sinks) at
                           SS; tree means within 6.8, 11.0 and 15.2 ps at
                           SS, TT and FF
``eco-block-figures``      hold buffers 3.55% (9,137, 666.1 um2), SLVT
                           9.07%, starting utilization 53.91%, routed
                           62.02%
``latency``                20 cycles (limit 24)
``eco-scan-shift``         16 chains, 19,332 flip-flops, every bit right
``eco-reset-xcheck``       0 of 504 samples with an unknown control
                           output, on the ECO's synth.v and final.odb
``eco-shift-cuts``         48 and 18,132 endpoints, all D of scan
                           flip-flops whose SE comes from scan_en
``eco-port-report``        every port group meets setup and hold at SS,
                           TT and FF; worst setup +5.6 ps (``tx_ready1``
                           at SS), worst hold +10.7 ps at FF
                           (``tx_ready0``)
``eco-hold-report``        sign-off constraints: at least +6.98 ps at FF
                           (``s_axi_wdata[12]`` into its new
                           request register), +15.3 ps at TT; views'
                           constraints: at least +5.49 ps at FF
                           (``s_axi_wdata[12]`` into
                           ``eco_axi_slave_request_data_12___DFFE_PP``),
                           +7.97 ps at TT (``scan_in[11]``, shift)
``eco-pin-order``          pin order equals ``doc/pin_order.rst``
``eco-unit-cells``         written
``eco-equiv``              PASS: 21,025 of 21,025 compare points proved
                           equal, 19,332 registers paired; ABC solved the
                           104 outputs left after the sweeps, all
                           unsatisfiable (56,444 conflicts on average,
                           378 s); 8 min 27 s in all
=========================  ===============================================

The views of the ECO block (``build/eco/rtmr/views``) were written by the
release 1.0 views stage; it reported ``views: SS setup WNS -26.0 ps``
under the views' constraints, which leave the clock ports without a
driving cell (release 1.0 in this run: +11.7 ps), and hold +5.5, +11.0
and +6.8 ps at FF, TT and SS. The path behind the setup figure was not
reported in this run (README, Open items).

.. _signoff-1.1: signoff-1.1.rst
.. _eco-1.1: eco-1.1.rst
.. _tree-repeat: tree-repeat.rst
