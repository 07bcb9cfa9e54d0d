Release run of release 2.0: clean checkout, ``make signoff``, ``--release``
==========================================================================

A fresh clone of the repository at commit ``a2e92be``, with an empty
``build/``, ran ``make signoff`` once on this machine (15 cores, 47 GB,
``BACKEND_THREADS=8``), from 23:34:23. While the tree stage ran, the clone
was moved to commit ``2efc9d3``; the two commits between change
``doc/spec.rst`` and the hold report's scripts, none of them an input of a
stage. ``signoff run signoff/rtmr.toml --release`` then ran on that build
from a second clone of ``2efc9d3`` whose ``build/`` is a link to the
first's, next to the locked limits, so that the lock check compares them.

Flow
----

=====================================  ==================  ==========================================
Step                                   Time                What it did
=====================================  ==================  ==========================================
Synthesis                              23:34 to 23:38      105,432 cells, 183 clock gates
Floorplan, grid, scan swap, placement  23:38 to 23:44
Tree stage                             23:44 to 23:57
Global route                           23:57 to 00:01
Detailed route                         00:01 to 00:37      30 min 56 s in the router, 0 violations
Timing ECO, fill, GDS                  00:37 to 00:43      nothing to repair in either mode
Views                                  00:43 to 00:51      one session a corner
``signoff run ... --record``           00:51 to 01:24      8 jobs, the project's steps beside it
The project's steps after the run      01:24 to 01:31      gate report, power breakdown, views timing
=====================================  ==================  ==========================================

``make signoff`` took 1 h 57 min 19 s. Every database from the floorplan to
``final.odb`` has the same checksum as the database of the same stage in
the build of `signoff-gated`_, so this build is that block bit for bit,
and its figures are equal. The sign-off run rewrote ``runs/signoff.csv``
with the figures already committed.

``make signoff`` ended with::

    SIGNOFF PASS rtmr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    signoff: failed: block-figures
    13 passed, 1 failed

In this clone the sign-off run found no locked limits beside the project,
so it compared nothing (lock not applicable); the release run below
compares them. ``block-figures`` fails only on the starting utilization,
50.79% against 54%, the pending row ``starting_utilization``::

      ok    hold-buffer area 2.67% of standard-cell area (at most 8%)
      ok    SLVT 9.68% of cells (at most 28%)
      FAIL  starting utilization 50.79% (54% within 0.5 points)
      info  routed utilization 59.02%, cells and register files over the core

``hold-report``, which failed in `signoff-gated`_, passes. It had held
``scan_en`` at the port in shift mode, and OpenSTA passes no rising edge
through a clock gate whose SE is held at 1, so every register behind a
gate went untimed. It now holds ``scan_en`` at the scan flip-flops' SE
pins, as the flow's shift constraints do, and reads the SDC after the
extracted wires (``2efc9d3``). Worst hold by class at FF, from
``build/rtmr/reports/hold/hold_report.rst``:

=====  ====================  ================  ===================
Mode   Class                 Sign-off SDC      Views' SDC
=====  ====================  ================  ===================
func   Port                  +8.88 ps          +8.88 ps
func   Register file         +3.38 ps          +3.38 ps
func   Register to register  +2.37 ps          +2.37 ps
shift  Port                  +4.52 ps          +3.03 ps
shift  Register file         +3.38 ps          +3.38 ps
shift  Scan                  +2.37 ps          +2.37 ps
=====  ====================  ================  ===================

The other steps' figures:

=======================  ==================================================
Step                     Figures
=======================  ==================================================
``clock-report``         core_clk 297.7 ps mean and 333.9 ps latest sink at
                         SS, register skew 59.1 ps; tree means spread
                         12.7, 14.5 and 18.0 ps at SS, TT and FF; core_clk
                         to axi_clk at the pins 0.4, 0.3 and 0.2 ps
``latency``              20 cycles on every lane, 2,336 blocks
``scan-shift``           16 chains, 19,858 flip-flops, every bit right
``reset-xcheck``         0 of 504 samples of 29 control outputs unknown,
                         on ``synth.v`` and ``final.odb``
``shift-cuts``           48 and 18,633 endpoints, all scan flip-flop D pins
``power-breakdown``      94.56 mW: clock tree 8.05, register clock pins
                         12.24, other register 5.73, combinational 14.71,
                         register files 53.83
``views-timing``         hold equal at every corner; setup 10.1, 7.0 and
                         5.1 ps apart on ``tx_ready2``, by the stated cause
=======================  ==================================================

Sign-off figures, from ``build/signoff/rtmr/report.json``: setup +1.6 ps
(func SS), +114.1 ps (TT), +172.2 ps (FF); hold +2.4 ps at FF in both
modes; power 94.56 mW at TT; IR drop 1.27% on VDD and 1.34% on VSS; 1,057
ports, none meeting logic without a buffer; coverage 1,127 of 1,127 lines
and 497 of 497 branches; mutants 30 of 30, control 20 of 20; twelve bench
runs, also on the synthesized and final netlists.

Release run
-----------

In the second clone, ``signoff run
signoff/rtmr.toml --release -j 14 --out build/signoff/rtmr-release`` ran
from 01:32 to 02:01 (1,769 s to its last group). A release run allows no
open item, counts the design's own bench runs alone for coverage and
mutants (the block align and AXI reset benches do not count there), and
compares the main figures with ``runs/signoff.csv``. From its log::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  coverage     8 of 8 items passed, 152 s
    PASS  mutants      2 of 2 items passed, 759 s
    PASS  slack        36 of 36 items passed, 761 s
    PASS  ir           2 of 2 items passed, 973 s
    PASS  routing      6 of 6 items passed, 1712 s
    PASS  clocks       25 of 25 items passed, 1768 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=94.56 period_ns=0.94118 setup_slack_ns=0.001614 hold_slack_ns=0.002374 ...
    SIGNOFF PASS rtmr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals the run above and `signoff-gated`_, and all 17 record
items match. By the design's own runs, coverage is 1,127 of 1,127 lines and
494 of 497 branches (99.4%; the two AXI slave state branches and the
counter's saturating branch are the three left), and mutants are 27 of 30
caught (90%, one more proved equivalent) and 19 of 20 in control (95%),
against bars of 90%, 85% and 70%. Release 2.0 is commit ``2efc9d3``.

.. _signoff-gated: signoff-gated.rst
