Project checks on bad inputs
============================

Each of the project's own checks was run once on an input broken on
purpose, to show that it fails. The broken copies were made in scratch
folders under ``build/`` and are not kept.

=============================  ========================================  ================================================
Check                          Bad input                                 Result
=============================  ========================================  ================================================
``scripts/block_figures.tcl``  ``final.odb`` with 40,000 cells swapped   hold-buffer area 11.13%, SLVT 40.36%, starting
                               to SLVT and 13,294 buffers renamed as     utilization 59.50%: three FAIL lines, exit 1
                               hold buffers; ``5_place.odb`` as the
                               floorplan
``scripts/clock_report.tcl``   ``final.odb`` with the nine axi_clk root  axi_clk insertion 687.2 ps at SS, tree spread
                               buffers swapped to HB4xp67                438.9 ps at SS: six figures OVER, exit 1
``scripts/corr_latency.py``    An RTL copy whose corrector passes each   28 cycles against 24, exit 1 (the full-rate run
                               solver result on 8 cycles later           still passed); the unchanged copy gave 20
``scripts/scan_shift.py``      A netlist with one chain link cut, one    chain 5 not traced; "chain 2 ends at
                               with chains 2 and 9 crossed, one with an  scan_out_gate_9"; chain 6 with 1,301 of 1,301
                               SE tied to 0                              bits unknown; exit 1 each
``scripts/reset_xcheck.py``    ``synth.v`` with lane 0's tx_valid flop   ``tx_valid0`` unknown in 504 of 504 samples,
                               fed from its own output                   exit 1
``check_shift_cuts.tcl``       A database with an inverter on one first  two FAIL lines naming both pins; an SDC copy
                               stage's SE and another SE left open       whose cut matches nothing fails as empty
``eco/equiv_check.py``         A copy of the resynthesized patched       ``trit_encode.trits[12]`` of lane 3 disproved, 1 of
                               netlist with one XOR2 (``_119827_``)      21,025 points; exit 1
                               made an XNOR2, against the netlist
``eco/equiv_check.py``         A copy with the flip-flop of lane 0's     2 unpaired registers, 2 points in one netlist
                               ``crc_check.crc[5]`` renamed              only, 19 points disproved (the CRC bits it
                                                                         feeds); exit 1
``eco/equiv_check.py``         Release 1.0's synthesized netlist, which  6 unpaired registers (the ECO's new ones), 3
                               lacks the ECO's change                    points disproved (``response_data[13:12]``,
                                                                         ``response_error``), 109 proved at up to
                                                                         2,000,000 conflicts; exit 1 after 6 min
=============================  ========================================  ================================================

The equivalence check's bad inputs were compared with the resynthesized
patched netlist (``build/eco/synth.v``) as the reference: two copies of it
with one change each, and release 1.0's own synthesized netlist, whose
differences are exactly the ECO's register change. The ECO database's
netlist was not yet built again on this machine. The three runs used the
check's staged ABC command (SAT sweeps at 100 and 10,000 conflicts a node,
then up to 2,000,000 an output). The first command, one sweep at
2,000,000 conflicts a node, ran for 48 minutes on the third input without
an answer and was stopped; the staged one answered in 6 minutes, and on
the two copies in under 30 s each, with the results above.

Checks added for release 2.0
----------------------------

The gating bench cases were each run on a copy of the ungated RTL of
release 1.1 with one fault that imitates a gating mistake, through a copy
of the configuration that names the copy. The scripts were run on release
1.0's build of the release 1.1 run.

The block align and AXI reset bench cases (``rtmr_block_align_tb`` and
``rtmr_axi_reset_tb``) were run on a copy of the RTL from before the mend
of block align, the AXI slave and the core reset synchronizer, built with
Verilator as the sign-off bench builds them. Each run stops at its first
failure, and each took under 0.1 s. On the mended RTL all six runs pass,
in under a second together.

=================================  ========================================  ================================================
Check                              Bad input                                 Result
=================================  ========================================  ================================================
Bench run ``pipeline`` (DR-12)     CRC register also loaded on the           FAIL: a CRC log entry on lane 0 where none was
                                   write-side word valid                     due
Bench run ``pipeline`` (DR-13)     Block align accumulator loaded on the     FAIL: lane 0 block 0, word 1 wrong
                                   input side only
Bench run ``backpressure``         Port output register selected by ready    FAIL at 281.5 ns, in the first high, high, low
(DR-14)                            one cycle late                            cycles: a word the PHY had not taken changed
Bench runs ``banks`` (DR-15)       A clean interleave keeps its bank, so     FAIL at both rates: byte 40 of the third block
                                   the old locator stays                     of the first triplet
Bench runs ``mask`` (DR-16)        Banks written only for blocks with a      FAIL at both rates: the second clean block
                                   nonzero syndrome, mask not forced to      after an errored block
                                   zero
Block align ``fullrate +idle=2``   RTL before the mend, whose block align    FAIL: "block align falls behind the line: 5
                                   drops the idle words of a run one a       words wait in the receive FIFO at cycle 786,
                                   cycle                                     limit 4, after 47 blocks"
Block align ``fullrate +idle=3``   The same RTL, three idle words a run at   FAIL: "block align falls behind the line: 5
                                   the same word rate                        words wait in the receive FIFO at cycle 837,
                                                                             limit 4, after 50 blocks"
AXI ``core_reset +access=read``    The same RTL, whose AXI slave holds its   FAIL: "s_axi_arready is high after core edge N+4
                                   readies off from the last core reset      of a core reset (read of ID offered after core
                                   stage only                                edge N+0, fall after an axi_clk edge)"
AXI ``core_reset +access=write``   The same RTL                              FAIL: "s_axi_awready is high after core edge N+4
                                                                             of a core reset (write of LANE_MAP offered after
                                                                             core edge N+0, fall after an axi_clk edge)"
AXI ``axi_reset +access=read``     The same RTL, whose AXI slave takes an    FAIL: "LOG_STATUS reads 00000002 after an AXI
                                   access on a ready raised from its         reset, 00000003 before (read of LOG_POP offered
                                   registered valids, whatever the valids    for 1 axi_clk edge, reset after the last)"
                                   at the port
AXI ``axi_reset +access=write``    The same RTL                              FAIL: "LANE_MAP reads 00000001 after an AXI
                                                                             reset, 00000000 before (write of 1 to LANE_MAP
                                                                             offered for 1 axi_clk edge, reset after the
                                                                             last)"
``scripts/power_breakdown.py``     No ``TT.spef``; a non-numeric field in    "missing file", "cannot parse" (line 1000),
                                   ``instances.tsv``; +0.2 mW on one         "instances sum to 107.09 mW ... the tool's total
                                   instance; +0.2 mW in the session's        is 134.89 mW", "the OpenSTA session does not
                                   table; a malformed activity line          reproduce the tool's instance power",
                                                                             "cannot parse" (line 5000); exit 1 each
``scripts/gate_report.py``         Four ENA pins missing from the activity;  "4 clock gate enable pins have no activity",
                                   a one-flip-flop netlist with one gate     "0 clock gates found, at least 1 expected",
                                   expected; a missing netlist               "missing file"; exit 1 each
``scripts/check_floorplan.tcl``    The gated placement with its die cut to    "FAIL outline 33078.4 um2, die height 148.50 um
(outline)                          222.75 x 148.50 um                        (frozen 153.9 um ...)", with the pin side lines
``scripts/views_timing.py``        The release 1.1 ECO block against the     "the sign-off run judged another database",
                                   sign-off run of release 1.0; the ECO      exit 1 in 6 s; "5 differences over 2 ps
                                   block with no stated cause                without a stated cause", exit 1
``scripts/clock_report.tcl``       The release 2.0 tree database with the    "core_clk to axi_clk offset at the pins 59.9 ps
(pin offset)                       ``core_clk`` pin buffer moved 60 um into  (cap 2) OVER" at SS, 43.1 at TT, 33.8 at FF,
                                   the die, placement parasitics             exit 1. The same database as built: 0.6, 0.4
                                                                             and 0.3 ps
=================================  ========================================  ================================================

The floorplan and scan check was shown failing in `floorplan-check-r0`_.

On the routed block of `rebuild-neighbour`_ every one of these checks
passes: hold-buffer area 2.28%, SLVT 9.28%, starting utilization 53.91%,
trees within 8.5 ps of each other at SS, correction latency 20 cycles, all
16 chains shift, no control output unknown after reset, and both shift cuts
end only on scan flip-flops whose SE comes from ``scan_en``.

.. _floorplan-check-r0: floorplan-check-r0.rst
.. _rebuild-neighbour: rebuild-neighbour.rst
