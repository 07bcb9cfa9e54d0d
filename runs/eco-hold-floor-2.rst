Timing ECO with a hold floor, second and third attempts
=======================================================

The first hold-floor run (`eco-hold-floor`_) lifted every hold class at FF
except one path, lane 0's ``rs_encode.out_align`` to the SI pin of
``remainder[119]``, which stayed at +2.42 ps. These attempts ran on the
routed block of this session's clean build of commit ``31411fd`` (run
`release-2.0-repeat`_), whose ``8_route.odb`` gives the same slacks as
release 2.0.

Why the worst path stayed
-------------------------

A scratch session repeated the ECO's repair on ``8_route.odb`` with the
extracted wires and reported the path before and after each step. Net
``_018918_`` (the launching flip-flop's QN, the SI pin and one inverter)
kept its three pins through the hold repair, yet its load in the session
rose from 6.07 to 9.98 fF. The slower QN edge and the smaller hold time of
the SI pin at the slower slew then read +13.50 ps, so the repair stopped
without a cell on the path. The net's extracted parasitics had been
replaced by the session's estimate. Detailed routing and extraction then
gave back the old load and +2.42 ps.

``flow/eco.tcl`` now notes every endpoint under the floor before the
repair. After the repair it follows each one's worst path, and where no
cell on it is new, it puts one ``BUFx2_ASAP7_75t_R`` in front of the pin
(``insert_buffer -load_pins``).

Second attempt: repair to the flow's 12 ps margin
-------------------------------------------------

With ``ECO_HOLD_FLOOR_PS=6`` the func repair worked on 186 endpoints under
12 ps, added 171 hold buffers and one buffer by hand, on the SI pin above.
The shift repair found one endpoint under 6 ps. ``signoff run --only
timing`` on the finished block (scratch output):

=================================  ==================  ==================
Figure                             Release 2.0         Second attempt
=================================  ==================  ==================
Worst hold at FF, func and shift   +2.4 ps             +9.3 ps
Setup, func SS                     +1.6 ps             -12.5 ps, 19
                                                       endpoints
Output setup, func SS              met                 -26.8 ps, 4
                                                       endpoints
Hold buffers                       6,512, 2.67%        6,699, 2.75%
=================================  ==================  ==================

Both setup misses are on lane 2's transmit port. The worst output path,
``tx_port.tx_data[58]`` to ``tx_data2[58]``, gained six hold buffers for
the output hold budget at FF, and ``tx_ready2`` to ``tx_data[66]`` lost its
margin where the rerouted nets of moved cells lie. The repair checks setup
on the session's estimates, which did not show either loss::

    fail setup/func/SS: -0.012484 ns (at least 0), tx_ready2 to gen_lane[2].lane_pipe.tx_port.tx_data[66]$_DFFE_PP_/D; 19 of 40523 endpoints miss, by 0.1007 ns in all
    fail output_setup/func/SS: -0.026817 ns (at least 0), gen_lane[2].lane_pipe.tx_port.tx_data[58]$_DFFE_PP_/QN to tx_data2[58]; 4 of 491 endpoints miss, by 0.05765 ns in all

Third attempt: repair to the floor only
---------------------------------------

A hold slack that is met but under the floor is now repaired to the floor
(6 ps), not to 12 ps, and the setup repair runs only on a setup or hold
miss.

In the func repair two endpoints were under the floor: the SI pin above,
which got the buffer by hand, and a register file input of lane 1, which
got one hold buffer. Both detailed routes ended with 0 violations; the
func route stopped once on DRT-1231 at the SE pin of
``block_align.accumulator[128]``, as in the runs before, and the retry
routed in 1,236 s. The shift session then read +4.8 ps at FF at
``rs_encode.word_data[6]``'s SI pin and added one hold buffer (1,155 s of
routing). ``signoff run --only timing`` on the finished block (scratch
output):

=================================  ==================  ==================
Figure                             Release 2.0         Third attempt
=================================  ==================  ==================
Setup, func SS                     +1.6 ps             +1.6 ps
Setup, shift SS                    +3,444.4 ps         +3,444.4 ps
Worst hold at FF, func and shift   +2.4 ps             +7.2 ps
Worst hold at TT, func and shift   +13.4 ps            +16.8 ps
Slack items                        36 of 36            36 of 36
Routed cells                       115,431             115,434
Hold buffers                       6,512, 2.67%        6,514, 2.68%
=================================  ==================  ==================

The worst hold path at FF is now lane 1's ``block_align.word_data[54]``
into its correction buffer's register file, +7.2 ps. The register file's
model is typical only, so that figure is an estimate. The flow now keeps
``ECO_HOLD_FLOOR_PS`` at 6 ps, which makes release 2.1 (run
`release-2.1`_).

One line of the func log reads ``4 nets touched, 0 wires removed``: the
nets of the two new buffers had no wire left to remove when the script
looked. The detailed router connected them with 0 violations, and the
sign-off's routing and LVS groups judge the routed block.

.. _eco-hold-floor: eco-hold-floor.rst
.. _release-2.0-repeat: release-2.0-repeat.rst
.. _release-2.1: release-2.1.rst
