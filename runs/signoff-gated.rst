Release 2.0, first full pass and sign-off
=========================================

The gated RTL with the mends of `defects-2.0`_ was built from an empty
``build/`` to GDS on this machine and signed off with ``make signoff``
(15 cores, ``BACKEND_THREADS=8``). The synthesis, placement, tree and
global route figures are in `defects-2.0`_ and below. The ECO stage
stopped twice and the first sign-off run failed on setup, and both causes
were fixed in the flow before the second run.

Flow
----

=======================  ================================================
Stage                    Result
=======================  ================================================
Synthesis                105,432 cells, 183 clock gates, 2 min 47 s
Placement                +1.4 ps setup at SS, ideal clocks, 56.2% placed
Tree step                core_clk 330.6 ps at SS estimated, register skew
                         59.8 ps; -10.9 ps setup at SS after repair, hold
                         +12.0 ps at FF; 6,339 hold buffers, 2.61%
Global route             -1.7 ps setup at SS (TNS -2.5 ps), hold +11.7 ps
                         at FF, no overflow, 21.9% of routing resources
Detailed route           2,014 s, 0 violations
=======================  ================================================

The timing ECO
--------------

On the routed wires the ECO first saw -0.2 ps of setup at SS on one
endpoint and hold +2.4 ps at FF, under the flow's 12 ps margin. It
resized one cell and added 173 hold buffers, and the detailed router then
stopped with DRT-1231 on a kept pin::

    [ERROR DRT-1231] Pin gen_lane\[0\].lane_pipe.block_align.accumulator\[128\]$_DFF_P_/SE does not have access point

The ECO now saves its repair and routes in a session of its own, and the
make recipe lists the cell of a pin that stops the router and routes
again (``e4f4146``). The first retry named the cell without its escapes
and stopped on "no cell ... to reroute". With the escaped name the route
took 931 s with no violation.

The first sign-off run on that database failed on setup at SS::

    fail setup/func/SS: -0.006748 ns (at least 0), tx_ready2 to gen_lane[2].lane_pipe.tx_port.tx_data[66]$_DFFE_PP_/D; 1 of 40523 endpoints miss
    fail output_setup/func/SS: -0.020424 ns (at least 0), gen_lane[2].lane_pipe.tx_port.tx_data[58]$_DFFE_PP_/QN to tx_data2[58]; 4 of 491 endpoints miss

The ``tx_data2[58]`` path carried nine hold buffers, six of them added by
the ECO, and its output hold at FF kept +68.0 ps. The port budgets take
their reference register from the clock arrivals when the SDC is read,
and the ECO read the SDC before the extracted wires, so it padded hold
against another reference than sign-off's. With the SDC read after the
wires (``fa27c95``) the routed database times at +1.6 ps of setup at SS
and +2.4 ps of hold at FF, and the ECO has nothing to repair in either
mode. Every other check of that first run that had ended passed (lock,
size, structure, design, placement, equiv, bench, coverage, lvs,
crossings, grid, gatesim, macros, electrical, parasitics, corners, power,
drc, ir, mutants, rtl); it was stopped before its routing, clocks and
constraint checks, to start the second run on the corrected database.

The tree step, global route and detailed route stages read the SDC before
their parasitic estimates too. Their repairs therefore also use a
reference register picked without wires, and some of the hold buffers on
the ``tx_data`` outputs come from them. They were not run again in this
pass.

Second sign-off run
-------------------

``make signoff`` on commit ``fa27c95`` rebuilt the ECO stage (nothing to
repair), the fill, the GDS and the views, and ran the sign-off command
with the project's steps beside it. From
``build/rtmr/reports/signoff_run.log``::

    PASS  slack        36 of 36 items passed, 760 s
    PASS  power        8 of 8 items passed, 875 s
    PASS  ir           2 of 2 items passed, 1072 s
    PASS  drc          3 of 3 items passed, 1151 s
    PASS  mutants      2 of 2 items passed, 1276 s
    PASS  clocks       25 of 25 items passed, 1820 s
    PASS  routing      6 of 6 items passed, 2005 s
    figures: ... power_mw=94.56 period_ns=0.94118 setup_slack_ns=0.001614 hold_slack_ns=0.002374 ...
    SIGNOFF PASS rtmr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ==================  ========================
Figure                                 Release 1.0         This run
=====================================  ==================  ========================
Setup, func SS / TT / FF (ps)          +8.6 at SS          +1.6 / +114.1 / +172.2
Hold at FF, func and shift (ps)        +4.1 (shift)        +2.4 and +2.4
Workload power at TT (mW)              134.9               94.56
Register files (mW)                    75.0                53.83
Clock tree and clock pins (mW)         34.2                20.29
Static IR drop, worst rail             1.90%               1.34%
core_clk mean at SS (ps)               252.6               297.7
core_clk latest sink at SS (ps)        263.1               333.9
core_clk register skew, SS (ps)        26.6                59.1
Spread of the tree means, SS (ps)      6.4                 12.7
core_clk after axi_clk at pins (ps)    29.7 at SS (1.1)    0.4 / 0.3 / 0.2
Hold buffers                           3.55%               2.67%
SLVT share                             9.07%               9.68%
Routed utilization                     62.0%               59.0%
Starting utilization                   53.91%              50.79%
Correction latency (cycles)            20                  20
Mutants caught, all and control        28 of 30            30 of 30, 20 of 20
=====================================  ==================  ========================

The power breakdown (``make power-breakdown``) splits the 94.56 mW into
8.05 mW of clock tree, 12.24 mW of register clock pins, 5.73 mW of other
register power, 14.71 mW of combinational logic and 53.83 mW of register
files, against 11.12, 23.07, 5.87, 19.86 and 74.96 mW on release 1.0.
The gate report (``make gate-report``) finds 183 clock gates with 65.8% of
the flip-flops behind one (67.4% of core_clk, 62.2% of each rx_clkN).

Of the project's 14 steps, 11 passed and three failed:

* ``block-figures``: starting utilization 50.79% against 54%, the pending
  row ``starting_utilization``.
* ``hold-report``: in shift mode at TT and FF it finds no constrained hold
  path into or out of the register files ("FAIL no constrained hold path in
  the register_file class"). On release 1.0 it found them. Every register
  file sits behind its own clock gate in release 2.0, and why the
  queries return no path in shift mode was not found in this run. The
  sign-off command's slack check, which times both modes at every
  corner, passes.
* ``views-timing``: three setup differences of 10.1, 7.0 and 5.1 ps at SS,
  TT and FF on ``tx_ready2`` into ``tx_port.tx_data[105]``, with no stated
  cause. The views' SDC leaves the driving cell off every input, so the
  views see an ideal edge at ``tx_ready2`` and their budget's reference
  register 5.3 ps earlier at SS. The causes were added to
  ``scripts/views_timing.causes`` after the run, and ``make views-timing``
  on the same build then passed.

The ``core_clk`` register skew of 59.1 ps at SS is over the plan's 50 ps
and inside the 80 ps limit, and is the pending row ``register_skew``. The
hold margin at FF is 2.4 ps in both modes, against 4.1 ps on release 1.0.
This build is not a clean-checkout release run: its earlier stages ran
at commits before ``fa27c95`` with the same inputs.


.. _defects-2.0: defects-2.0.rst
