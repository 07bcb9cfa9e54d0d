Release run of release 2.1: ``make signoff``, ``--release``
===========================================================

The clone of `release-2.0-repeat`_ (``/work`` next to the locked limits,
``build/`` a link to an empty folder at 03:59) built release 2.0 from a
clean checkout of ``31411fd`` to its sign-off. The same clone then took
commit ``b0d589b``, which changes ``flow/eco.tcl`` and ``flow/backend.mk``
(``ECO_HOLD_FLOOR_PS`` 6, ``ECO_HOLD_BUFFER``), and ran ``make finish
views`` from 06:53 and ``make signoff`` from 07:56 on the same build
folder. Every stage up to the routed database kept its inputs and was not
run again. The sign-off run's ``--record`` rewrote ``runs/signoff.csv``,
committed as ``4229799``, and ``signoff run --release`` ran at that
commit.

=====================================  ==============  ==========================================
Step                                   Time            What it did
=====================================  ==============  ==========================================
Timing ECO, func                       06:53 to 07:31  1 hold buffer, 1 buffer by hand; route
                                                       stopped once on DRT-1231, retry 1,099 s,
                                                       0 violations
Timing ECO, shift                      07:31 to 07:48  1 hold buffer; route 880 s, 0 violations
Fill, GDS, views                       07:48 to 07:56  one session a corner
``signoff run ... --record``           07:56 to 08:28  the project's steps beside it
The project's steps after the run      08:28 to 08:32  gate report, power breakdown, views timing
``signoff run ... --release``          08:28 to 08:57  14 jobs, at ``4229799``
=====================================  ==============  ==========================================

``make signoff`` ended with::

    SIGNOFF PASS rtmr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: failed: block-figures
    13 passed, 1 failed

``block-figures`` fails only on the pending starting utilization::

      ok    hold-buffer area 2.68% of standard-cell area (at most 8%)
      ok    SLVT 9.68% of cells (at most 28%)
      FAIL  starting utilization 50.79% (54% within 0.5 points)
      info  routed utilization 59.02%, cells and register files over the core

Worst hold by class at FF, from ``build/rtmr/reports/hold/hold_report.rst``
and ``build/rtmr/reports/hold_views/hold_report.rst``:

=====  ====================  ================  ===================
Mode   Class                 Sign-off SDC      Views' SDC
=====  ====================  ================  ===================
func   Port                  +8.88 ps          +8.88 ps
func   Register file         +7.25 ps          +7.25 ps
func   Register to register  +8.57 ps          +8.57 ps
shift  Port                  +13.83 ps         +10.72 ps
shift  Register file         +7.25 ps          +7.25 ps
shift  Scan                  +8.57 ps          +8.57 ps
=====  ====================  ================  ===================

Lane 0's ``rs_encode.out_align`` to the SI pin of ``remainder[119]``, the
worst path of release 2.0 at +2.37 ps, now passes the buffer placed by
hand and is no longer among the worst of its class. The other steps gave
release 2.0's figures: ``clock-report`` core_clk 297.7 ps mean and 333.9
ps latest sink at SS, register skew 59.1 ps, tree means spread 12.7, 14.5
and 18.0 ps; ``latency`` 20 cycles on 2,336 blocks; ``scan-shift`` 16
chains of 19,858 flip-flops; ``reset-xcheck`` 0 of 504 samples unknown;
``power-breakdown`` 94.56 mW with the same split; ``views-timing`` hold
within 0.4 ps of sign-off at every corner, setup 10.1, 7.0 and 5.2 ps apart
on ``tx_ready2`` by the stated cause.

Sign-off figures, from ``build/signoff/rtmr/report.json``: setup +1.58 ps
(func SS), +114.2 ps (TT), +172.5 ps (FF); shift setup +3,444.4,
+3,508.1 and +3,546.0 ps; hold +29.2, +16.8 and +7.2 ps at SS, TT and FF
in both modes; power 94.56 mW at TT; IR drop 1.27% on VDD and 1.34% on
VSS; routing, LVS and DRC (77 of 384 windows) clean; coverage 1,127 of
1,127 lines and 497 of 497 branches; mutants 30 of 30, control 20 of 20.

Release run
-----------

In the same clone at ``4229799``, ``signoff run signoff/rtmr.toml
--release -j 14 --out build/signoff/rtmr-release`` ran from 08:28 to 08:57
(28 min 51 s), its first minutes beside the last of the project's steps.
It allows no open item, counts the design's own bench runs alone for
coverage and mutants, and compares the main figures with
``runs/signoff.csv``. From its log::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  coverage     8 of 8 items passed, 150 s
    PASS  slack        36 of 36 items passed, 599 s
    PASS  mutants      2 of 2 items passed, 701 s
    PASS  ir           2 of 2 items passed, 831 s
    PASS  clocks       25 of 25 items passed, 1653 s
    PASS  routing      6 of 6 items passed, 1717 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=94.56 period_ns=0.94118 setup_slack_ns=0.00158 hold_slack_ns=0.007247 ...
    SIGNOFF PASS rtmr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

By the design's own runs, coverage is 1,127 of 1,127 lines and 494 of 497
branches (99.4%), and mutants are 27 of 30 caught (90%, one more proved
equivalent) and 19 of 20 in control (95%), as at release 2.0. Release 2.1
is commit ``4229799``.

.. _release-2.0-repeat: release-2.0-repeat.rst
