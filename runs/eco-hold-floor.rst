Timing ECO with a hold floor on release 2.0's routed block
===========================================================

Release 2.0 keeps 2.4 ps of hold at FF in both modes (`release-2.0`_). The
ECO stage repairs only a negative slack, so it left the routed block as
it was. This run asked whether an ECO hold repair on the extracted wires
lifts that margin. ``flow/eco.tcl`` gained ``ECO_HOLD_FLOOR_PS``: the
stage repairs hold, to the flow's 12 ps margin, when the worst hold slack
falls under it. Its default of 0 keeps the flow as it was.

The ECO stage ran on a copy of release 2.0's build (the same
``8_route.odb``) with ``ECO_HOLD_FLOOR_PS=6``, at 8 threads, through the
make recipe's loop of ``eco.tcl`` steps. The project's hold report
(``scripts/hold_report.tcl``, one session a mode at FF) then timed the
result, ``8_1_eco_shift.odb``.

=========================  ==============================================
Step                       Result
=========================  ==============================================
func repair                186 endpoints under 12 ps at FF; 171 hold
                           buffers; in the session the worst hold went
                           from +2.374 to +12.009 ps; 35 s
func detailed route        stopped once on DRT-1231 at
                           ``block_align.accumulator[128]``'s SE pin, as
                           in `signoff-gated`_; the retry routed in 805 s
                           with 0 violations
shift repair               6 endpoints, 3 hold buffers; route 701 s, 0
                           violations
=========================  ==============================================

Worst hold at FF by class on the extracted wires:

=====  ====================  ===============  ==============
Mode   Class                 Release 2.0      Hold floor 6
=====  ====================  ===============  ==============
func   Port                  +8.88 ps         +11.70 ps
func   Register file         +3.38 ps         +9.33 ps
func   Register to register  +2.37 ps         +2.42 ps
shift  Port                  +4.52 ps         +13.81 ps
shift  Scan                  +2.37 ps         +2.42 ps
shift  Register to register  +9.69 ps         +12.10 ps
=====  ====================  ===============  ==============

Hold buffers rose from 6,512 to 6,700 (2.75% of the standard-cell area).
Every class rose except the worst path, which stays at +2.42 ps:
``gen_lane[0].lane_pipe.rs_encode.out_align`` to the SI pin of
``remainder[119]``, a direct connection from the launching flip-flop's QN
to the next flip-flop's SI (net ``_018918_``, three pins). The capture
flip-flop sits behind the encoder's divide gate and is clocked 40.1 ps
after the launching one, behind the word gate, at FF. The repair session
reported the endpoint fixed, yet the repaired database has no new cell on
that net, so the repair's own estimate changed rather than the path. Why
it did was not found in this run. Setup at SS and the other checks were
not run on this database.

The flow keeps ``ECO_HOLD_FLOOR_PS`` at 0. A hold buffer placed on that
pin by hand (``insert_buffer -load_pins``), or a chain that does not step
from the word gate's registers to the divide gate's, would be the next
attempts.

.. _release-2.0: release-2.0.rst
.. _signoff-gated: signoff-gated.rst
