Clean build of release 1.1 and its whole sign-off
=================================================

A fresh clone of the repository, with an empty ``build/``, on a new machine
of the kind that built release 1.0 (15 cores, 47 GB), built release 1.0 and
then the ECO of release 1.1:

=====================  =========  ==============  ====================================
Command                Commit     Time            What it did
=====================  =========  ==============  ====================================
``make finish views``  fa2cdcb    06:03 to 08:20  Release 1.0 from synthesis to GDS
                                                  and views (detailed route 4,185 s)
``make eco-synth``     fa2cdcb    beside it       Patched copy and its synthesis
``make eco-route``     0ca04d5    08:06 to 09:00  Cone copy, edit and ECO route
                                                  (`eco-1.1`_, attempt 6)
``make signoff``       0ca04d5    09:01 to 10:11  The rest, see below
=====================  =========  ==============  ====================================

The commits between ``fa2cdcb`` and ``0ca04d5`` change ``eco/``, the ECO's
sign-off configuration, the Makefile's ``signoff`` target and documents;
none is an input of a release 1.0 stage, and ``make signoff`` rebuilt none
of them. ``make signoff`` found release 1.0 built, started ``signoff run
signoff/rtmr.toml -j 6`` in the background, ran the release 1.0 timing
ECO, fill, GDS and views on the ECO block (09:01 to 09:29), started
``signoff run signoff/rtmr-eco.toml -j 6 --record`` in the background, and
ran the project's scripts on the ECO block one after another. It ended
after 70 min 18 s with::

    signoff: failed: eco-pin-order signoff-rtmr-eco
    10 passed, 2 failed

The two failures and one step that ran nothing are described below.

Release 1.0 configuration
-------------------------

From ``build/rtmr/reports/signoff_run.log``::

    PASS  record       17 of 17 items passed, 0 s
    figures: ... setup_slack_ns=0.005965 hold_slack_ns=0.00398 ...
    SIGNOFF PASS rtmr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The locked-clock run is now one of the design's runs, so bench passed on
its 18 items (nine runs on the RTL) and gatesim on 20. The record group
compared the figures with those that release 1.0 recorded and passed;
setup at SS is +6.0 ps against the +8.6 ps of the build that release 1.0
names, the host spread described in `tree-repeat`_.

Release 1.1 configuration
-------------------------

The first run, in ``make signoff``, passed every group it reached (lock,
size, structure, placement, design, bench, coverage, frozen, grid and lvs)
and then stopped without a verdict: at 09:54 the kernel's OOM killer
ended its main process (12.7 GB resident), when the release 1.0 run, this
run and the four sessions of ``eco-hold-report`` together filled the
47 GB. ``make signoff`` counted it as failed. The Makefile now starts the
ECO's run only after the release 1.0 run has ended (commit ``aed2bce``).

The run was repeated alone on the same build, ``signoff run
signoff/rtmr-eco.toml -j 14 --record`` at 10:31, and ended::

    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=134.89 period_ns=0.94118 setup_slack_ns=0.001493 hold_slack_ns=0.004734 ...
    SIGNOFF FAIL rtmr-eco (not signed off): 28 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults, record

It took 58 min 15 s. Every group but equiv passed, among them frozen
(cells added 104, removed 68, resized 0, moved 0, nets rerouted 15,578),
goals (cells_moved 0, cells_added at most 150, the die and the block
rate), slack (the figures of `eco-1.1`_), bench (the twelve runs of the
patched copy), gatesim (24 of 24: the twelve runs on the resynthesized and
the final netlist), mutants (29 of 30 with the counter bench, 28 of 30 by
the design's own runs, control 20 of 20), coverage, rtl, lvs, drc (77 of
384 windows, no judged violation), ir (1.90% on the worse rail) and power
(134.9 mW). equiv failed::

    FAIL  equiv        5 of 6 items passed, 3103 s
            fail registers: 134 of 19344 registers' next states differ from the synthesised netlist: gen_lane[1].lane_pipe.tx_port.tx_data[0], gen_lane[1].lane_pipe.tx_port.tx_data[100], ... and 129 more

``points.txt`` of the check lists the 134 registers that differ: the 112
bits of lane 1's ``tx_port.tx_data``, ``regs.response_data[0]`` to
``[17]``, and four registers that synthesis left unnamed, ``_217705_``,
``_217707_``, ``_217709_`` and ``_217711_``. It also lists 324 registers
left undecided, which rest on random cycles. The synthesized netlist of
release 1.0 has 16 such unnamed flip-flops, ``_217697_`` to ``_217712_``;
the resynthesis has 16 as well, ``_219075_`` to ``_219090_``, and in it the
16 old names are gates. The ECO database keeps release 1.0's names, so the
check has to pair these flip-flops without their names, and for four of
them it did not. That is the likely cause, not a proved one: the value
comparison of ``eco/cone_diff.py`` found no change outside the listed
registers, the rtl check of the same netlist against the patched RTL
passed, and gate-level simulation passed. The failure stands in
``signoff/pending`` as ``rtmr-eco:equiv:registers``, so release 1.1 is not
signed off and ``--release`` was not run. The record that this run wrote
to ``runs/signoff.csv`` is that of a failing run.

Second and third equiv attempts
-------------------------------

Attempt 2 (commit ``f367a14``). ``eco/name_clones.py`` now gives the
resynthesis's unnamed flip-flops the names that release 1.0 gave the same
registers, pairing each unnamed copy with the one of release 1.0 that
copies the same named register (shares its D net), before the ECO and
the check read that netlist. The edit list that ``eco/cone_diff.py``
derived from the renamed netlist was identical to the old one, so the ECO
route was not run again. ``signoff run signoff/rtmr-eco.toml --only equiv
--out build/signoff-eco-equiv`` on the same ECO database took 767 s. The
134 registers that differed are gone; 323 of 19,332 registers are left
undecided, and equiv stays open::

    fail registers: 323 of 19332 registers undecided ...

The undecided registers are all in XOR networks: ``crc_check.crc``,
``fec_solver`` (``correction``, ``result_locator``, ``gamma``,
``result_length``), ``fec_correct`` (``search_root_flags``,
``evaluator``) and ``rs_encode.remainder``, in all four lanes. The check
hands the cones that its own matching did not settle to ``yosys-abc``
(``abc.aig`` in its work folder: 39,804 AND nodes, 19,332 outputs) with
the command in its ``abc.log.cmd``::

    &r abc.aig; &st; &fraig -x -C 50000; &sat -a -z -C 50000; ...

and stops that process after about 600 s. That command, replayed alone
on the same ``abc.aig``, took 15 min 16 s and left 20 outputs undecided
(the rest has 4,481 AND nodes; no counterexample). ``&sat -a -z -C
2000000`` on that rest proved all 20 unsatisfiable, that is equal, in
60 s (about 114,000 conflicts each), and ``iprove`` agreed in 166 s. The
resynthesis differs in structure from release 1.0 in 12,309 of 19,366
register cones, because ABC runs once over the whole flat module; the
patched RTL cannot be synthesized so that only the changed cones differ.

Attempt 3 (commit ``4222d1f``) gives the check more time, ``patience =
3`` in the ECO configuration. The conflict limit of 50,000 is written in
the check's command and does not change with patience, so on the replay
above about 20 registers are expected to stay undecided however long it
runs. The run of attempt 3 is the equiv group of the release run in
`release-1.1`_. There the check's ABC run ended, after about 22 minutes,
and left 21 registers undecided, all bits of ``crc_check.crc``, and none
differing; the staged command of ``eco/equiv_check.py`` proved the same
``abc.aig`` equal in full in 6 min 50 s. The item is listed as a
``tool:`` row.

The project's scripts on the ECO block
--------------------------------------

=========================  ===============================================
Check                      Figure
=========================  ===============================================
``eco-clock-report``       every figure within its cap: core_clk 253.3 ps
                           mean, 264.3 ps latest, 26.9 ps register skew at
                           SS; tree means within 8.5, 12.0 and 15.5 ps at
                           SS, TT and FF
``eco-block-figures``      hold buffers 3.55% (9,138, 666.2 um2), SLVT
                           9.07%, starting utilization 53.91%, routed
                           62.02%
``latency``                20 cycles (limit 24)
``eco-scan-shift``         16 chains, 19,332 flip-flops, every bit right;
                           chain 11 (axi_clk) 73 to 75, chains 4 and 5
                           (core_clk) 1,301 to 1,303 and 1,302 to 1,304
``eco-reset-xcheck``       0 of 504 samples with an unknown control output,
                           on the ECO's synth.v and final.odb
``eco-shift-cuts``         48 and 18,132 endpoints, all D of scan
                           flip-flops whose SE comes from scan_en
``eco-port-report``        did nothing in this run, and counted as passed
                           (below); run on its own afterwards: every port group meets setup and hold at SS, TT and FF; worst setup +7.3 ps (``tx_ready1`` at SS), worst hold +8.3 ps at FF (``s_axi_wdata[13]`` into its new request register)
``eco-hold-report``        hold under the views' constraints at least
                           +6.9 ps at FF (``s_axi_wdata[13]`` into its new
                           request register) and +9.0 ps at TT
``eco-pin-order``          failed in this run, passed on rerun (below)
``eco-unit-cells``         written
=========================  ===============================================

``eco-pin-order`` regenerates the pin tables from the ECO block and
compares them with ``doc/pin_order.rst``. In this run it failed on the two
header lines of the generated page that name the database it was read
from (``build/eco/rtmr/final.odb`` against ``build/rtmr/final.odb``); every
pin line was equal. The comparison now maps that path first (commit
``88a1d4f``), and ``make eco-pin-order`` on the same build then passed::

    pin_order: wrote build/eco/pin_order.rst with 456 west, 456 east and 143 north pins
    eco: pin order equals doc/pin_order.rst

The same comparison fails when one pin name is changed in the regenerated
page.

``eco-port-report`` printed ``Nothing to be done`` and counted as passed:
its rule took its corners from ``PORT_CORNERS``, which the Makefile sets
only after it includes ``eco/eco.mk``, so it had no corner to run. The ECO
file now names SS, TT and FF itself (commit ``68e616d``), and ``make
eco-port-report`` then ran the three corners on the same build.

So ``make signoff`` of this run ended with one failed step and one step
that ran nothing; both passed on their own afterwards, and the whole
command was not run again.

Runs beside it
--------------

While the ECO routed, ``signoff run signoff/rtmr.toml -j 6 --out
build/signoff-base-early`` ran on the release 1.0 database by hand and was
stopped when ``make signoff`` started its own run of the same
configuration; the groups it had finished (lock, size, design, structure,
placement, bench, coverage, crossings, equiv, lvs, grid, macros) had
passed. When the ECO block's GDS existed, ``signoff run
signoff/rtmr-eco.toml --only frozen,slack --out build/signoff-eco-pre``
passed both groups (`eco-1.1`_).

.. _eco-1.1: eco-1.1.rst
.. _release-1.1: release-1.1.rst
.. _tree-repeat: tree-repeat.rst
