Second whole sign-off run
=========================

The routed block of `rebuild-neighbour`_ was finished again with the
router's patches kept (commit ``43b45ef``), and
``signoff run signoff/rtmr.toml -j 14 --record`` ran on it in both modes
and at every corner. It took 59 minutes. ``runs/signoff.csv`` holds the
figures that this run recorded (written by ``--record``).

The run ended in SIGNOFF FAIL, with 27 groups passing and ``electrical``
failing on one item, ``port_buffers``. The row for that item was added to
``signoff/pending`` while the run was going, after the command had read the
list, so the run did not count it as open. A later
``signoff run --only electrical`` with the row in place ended with
``OPEN  electrical   12 of 13 items passed`` and the row's reason attached.

=============  ============  =============  ======================================
Group          First run     This run       Figure
=============  ============  =============  ======================================
drc            FAIL          PASS           no class beyond a stock block's, 77
                                            of 384 windows
lvs            FAIL          PASS           every pin and port on its net
routing        FAIL          PASS           no router marker, no open or short
electrical     FAIL          FAIL           486 ports with no buffer
slack          PASS          PASS           func setup +29.5 ps at SS, hold
                                            +1.1 ps at FF, +4.4 ps at TT;
                                            shift hold +1.1 ps at FF
ir             PASS          PASS           VDD 1.78%, VSS 1.90%
power          PASS          PASS           134.5 mW at TT on the workload run
record         ERROR         N/A            15 figures written, not compared
=============  ============  =============  ======================================

Every other group passed in both runs: lock, design, size, structure,
bench, coverage, mutants, gatesim, equiv, rtl, crossings, placement,
macros, grid, parasitics, corners, clocks, sdc, constrained, exceptions and
goals. Antenna, frozen, rebuilt, levels and faults have nothing to judge.

With the patches kept, the four DRC rule classes of the first run are gone,
and the GDS step found no wire of the database missing from the stream.
From the run's log::

    PASS  lvs          7 of 7 items passed, 845 s
    PASS  drc          3 of 3 items passed, 1402 s
            note: 40628 markers lie in 14 rules that stock blocks break too, and are not judged
    FAIL  electrical   12 of 13 items passed, 1272 s
            fail port_buffers: 486 ports meet logic with no buffer or pad between: rx_data0[0], ...

The port buffers stay open in ``signoff/pending`` (see `eco-ports`_).

The project's own checks ran on the same database (``make block-figures
shift-cuts reset-xcheck clock-report latency scan-shift``), and each
passed:

=========================  ===============================================
Check                      Figure
=========================  ===============================================
Hold-buffer area           2.28% of standard-cell area (limit 8%)
SLVT share                 9.28% of cells (limit 28%)
Starting utilization       53.91%, 62.01% routed
Insertion delay            core_clk 251.3 ps mean, 264.9 ps latest, at SS
Skew                       core_clk 27.1 ps registers, 40.3 ps all sinks
Tree spread                8.5 ps at SS, 11.3 ps at TT, 14.2 ps at FF
Correction latency         20 cycles (limit 24)
Scan shift                 16 chains, 19,326 flip-flops, every bit right
Four-state reset           no unknown control output on synth.v and
                           final.odb
Shift-mode hold cuts       48 and 18,132 endpoints, all on scan
                           flip-flops whose SE comes from scan_en
=========================  ===============================================

.. _rebuild-neighbour: rebuild-neighbour.rst
.. _eco-ports: eco-ports.rst
