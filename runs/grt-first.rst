First global route
==================

The first global route of the tree-built block ran on M2 to M7 for signals
and M5 to M7 for clocks, with the stock layer adjustment of 0.25. It
finished in 34 s without overflow. From ``build/rtmr/logs/grt.log``::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              809480        390616           48.26%             0 /  0 /  0
    M3             1152832        407456           35.34%             0 /  0 /  0
    M4              885499        161920           18.29%             0 /  0 /  0
    M5              874073         30552            3.50%             0 /  0 /  0
    M6              579937         42601            7.35%             0 /  0 /  0
    M7              586055           543            0.09%             0 /  0 /  0

The congestion map (``build/rtmr/reports/grt_congestion.png``) shows a
few warm patches inside the lane bands and none at the register-file pin
edges or between the columns, so detailed routing was started.

An earlier try on a placement whose ``scan_en`` still drove 19,400 loads
on one net did not finish its first rip-up iteration in 12 minutes. Case
analysis holds ``scan_en`` constant in both SDCs, so ``repair_design``
never buffered it. Placement now buffers it, and ``flow/cts.tcl`` stops on
any signal net of more than 1,000 loads.

=====================  ==============  ==============  ==============
Figure                 After the tree  Global route    After repair
=====================  ==============  ==============  ==============
Setup WNS, SS          +0.6 ps         -16.6 ps        -9.1 ps
Setup TNS, SS          0               -261.9 ps       -9.1 ps
Hold WNS, FF           -177.5 ps       -177.1 ps       -177.1 ps
Design area            not reported    20,933 um2      20,933 um2
=====================  ==============  ==============  ==============

Repair after global route took 537 s, most of it in hold repair that could
not succeed. Every hold miss left is on a port path. For example
``tx_dataN`` needs about 180 ps more at FF, but the same path has too
little setup margin at SS to take it, because with the functional SDC as
read by OpenSTA the outputs keep no reference pin. The east and north
ports have a budget against the mean clock arrival (``-reference_pin``) and
a second one against the neighbour's 350 ps tree, given with
``-add_delay`` on the same clock. OpenSTA keeps one delay per port and
clock edge, so the second call replaces the reference pin and keeps the
wider of the two values. A copy of the SDC without the neighbour checks
restored the reference pin on ``s_axi_arvalid`` (its input delay then
started at the 272 ps clock arrival of the reference register in place of
0). This was not checked in sign-off.
