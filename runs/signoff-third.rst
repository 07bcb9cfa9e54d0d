Third whole sign-off run, from a clean build
============================================

A fresh clone of the repository was built with an empty ``build/``: ``make
finish views`` on commit ``f77a1a9`` (`rebuild-port-buffers`_), then the
clone was moved to commit ``e953aea`` and ``make signoff SIGNOFF_JOBS=10``
ran there. The later commits change the testbench, the extra bench in the
sign-off configuration, the documents, the project's scripts and the ECO
recipe's time stamp, and no flow stage was rebuilt by them. ``make
signoff`` ran ``signoff run signoff/rtmr.toml -j 10 --record`` in the
background and the project's scripts beside it. It took 55 minutes for
the sign-off command and ended::

    SIGNOFF PASS rtmr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    11 passed, 0 failed

``runs/signoff.csv`` holds the figures this run recorded (written by
``--record``). ``signoff/pending`` was empty.

=============  =================  ============  =========================================
Group          `signoff-second`_  This run      Figure
=============  =================  ============  =========================================
electrical     FAIL               PASS          0 ports meet logic with no buffer (was
                                                486)
slack          PASS               PASS          func setup +8.6 ps at SS (was +29.5),
                                                func hold +6.0 ps at FF (was +1.1) and
                                                +13.9 ps at TT (was +4.4), shift hold
                                                +4.1 ps at FF (was +1.1)
ir             PASS               PASS          VDD 1.78%, VSS 1.90%, both at the lane
                                                2 and 3 deskew register files
power          PASS               PASS          134.9 mW at TT on the workload run
                                                (was 134.5)
mutants        PASS               PASS          28 of 30, control 20 of 20 (was 27 of
                                                30)
drc            PASS               PASS          no class beyond a stock block's, 77 of
                                                384 windows
goals          PASS               PASS          die 35,528 um2 (at most 35,528), 16
                                                cycles a block
=============  =================  ============  =========================================

Every other group passed in both runs: lock, design, size, structure,
bench, coverage, equiv, crossings, gatesim, lvs, grid, placement, macros,
parasitics, corners, rtl, clocks, sdc, constrained, exceptions and routing.
Antenna, frozen, rebuilt, levels and faults have nothing to judge, and the
record was written, not compared.

The worst sign-off slacks by mode and corner, from the run's report::

    setup/func/SS   +8.6 ps   tx_ready1 to gen_lane[1].lane_pipe.tx_port.tx_data[102]/D
    hold/func/FF    +6.0 ps   core_reset_sync.stage[3] to gen_lane[3].lane_pipe.fec_correct.corr_data[13]/SI
    hold/func/TT    +13.9 ps  the same path
    hold/shift/FF   +4.1 ps   tx_ready0 to gen_lane[0].lane_pipe.tx_port.credit_return/D
    output_hold/func/FF  +12.5 ps  gen_lane[0].lane_pipe.tx_port.tx_data[111] to tx_data0[111]

The shift-mode hold at FF is on the ``tx_ready0`` input, a port path that
``make hold-report`` puts at +9.4 ps with the flow's own extraction. The
sign-off command's figure binds.

The project's scripts ran in the same ``make signoff``, on the same
database, and each passed:

=========================  ===============================================
Check                      Figure
=========================  ===============================================
Hold-buffer area           3.55% of standard-cell area (limit 8%), 9,137
                           buffers
SLVT share                 9.07% of cells (limit 28%)
Starting utilization       53.91%, 62.00% routed
Insertion delay            core_clk 252.6 ps mean, 263.1 ps latest, at SS
Skew                       core_clk 26.6 ps registers, 35.9 ps all sinks
Tree spread                6.4 ps at SS, 10.6 ps at TT, 15.3 ps at FF
Correction latency         20 cycles (limit 24)
Scan shift                 16 chains, 19,326 flip-flops, every bit right
Four-state reset           no unknown control output on synth.v and
                           final.odb
Shift-mode hold cuts       48 and 18,132 endpoints, all on scan
                           flip-flops whose SE comes from scan_en
Port paths                 every group meets setup and hold at SS, TT and
                           FF. Worst setup +9.7 ps (tx_ready1 at SS)
Hold by class              at least +6.0 ps at FF and +13.9 ps at TT
                           (`hold-margin`_)
Pin order                  1,055 pins on their edges
=========================  ===============================================

What was not checked: DRC sampled 77 of the die's 384 windows, as the
command does. The register files' timing, power and IR drop rest on a
typical-only model without power, and the command marks those paths as
estimates.

.. _rebuild-port-buffers: rebuild-port-buffers.rst
.. _signoff-second: signoff-second.rst
.. _hold-margin: hold-margin.rst
