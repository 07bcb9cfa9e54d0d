First complete placements
=========================

The first run to reach the end of placement (an earlier RTL, 119,793 cells)
used ``repair_design`` only. It reported::

    place: worst setup slack at SS -121.9 ps, total negative slack -8489.9 ps
    Design area 19860 um^2 59% utilization.

Every failing path started at ``core_reset_sync.stage[3]``, the last stage
of the core-domain reset synchronizer, and ran through 8 to 10 buffers to
the reset logic of the transmit ports, block align and the register file::

    Startpoint: core_reset_sync.stage[3]$_DFF_P_
    Endpoint: gen_lane[3].lane_pipe.tx_port.read_slot[1]$_SDFFE_PP0P_
     10   37.2  209.1   89.1  149.2 ^ _122879_/Y (BUFx2_ASAP7_75t_SL)
     ...
     10   33.7  271.8  167.6  883.0 ^ _210880_/Y (BUFx2_ASAP7_75t_R)
                            -121.9   slack (VIOLATED)

These buffers come from synthesis and sit where global placement left them.
The timing-driven placement did not rebuffer the reset, because with no
wire load its slack was far above the 250 ps threshold. A trial
``repair_timing -setup`` on that database took 41 s and ended at -5.1 ps
after legalization.

The flow now reports timing after the first detailed placement, then runs
``repair_timing -setup`` and legalizes again. The run on the current RTL
(119,844 cells) gave::

    place: before timing repair, worst setup slack at SS -57.3 ps, total negative slack -2099.6 ps
    place: timing repair took 40 s
    place: worst setup slack at SS 8.4 ps, total negative slack 0.0 ps

On that RTL the worst path was no longer the reset but a counter in
``rtmr_regs``, fed by ``block_align.flush`` of lane 2 through 16 gates.
The repair fixed it by sizing five cells (three of them to SLVT) and
removing one buffer.

===================================  ==============  ==============
Figure                               Before repair   After repair
===================================  ==============  ==============
WNS at SS                            -57.3 ps        +8.4 ps
TNS at SS                            -2,099.6 ps     0 ps
Failing endpoints                    85              0
Design area                          20,308 um2      20,308 um2
SLVT share                                           9.8%
===================================  ==============  ==============

``make place`` in a fresh copy of the tree, with no build folder, took
24 min 17 s from synthesis to the placed database and gave the same
figures.

Hold, routing overflow and DRC were not measured, since there is no clock
tree or routing yet. The placement target of -47 ps is met after the
repair, but not before it on this RTL. The reset tree and the counter path
are reported to the RTL owners in Catboat-RTMR physical design, section
Placement.
