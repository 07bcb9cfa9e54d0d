Release 1.1 functional ECO on the released block
=================================================

Release 1.1 adds ``EVENTS[13:12]`` (group realigned) and answers a
``LANE_MAP`` write of 3 with SLVERR. The change was made as an ECO on the
routed database of release 1.0 (``build/rtmr/final.odb`` of the clean build
that release 1.0 names), with ``rtl/``, ``tb/``, ``constraints/`` and
``flow/`` as released. Release 1.0 has no spare cells, so this is an
all-layer ECO: new cells go into free sites and every metal layer may be
rerouted.

How the change is made
----------------------

``make eco-src`` copies ``rtl/`` and ``tb/`` to ``build/eco/src`` and applies
``eco/rtl.patch`` and ``eco/tb.patch``. ``make eco-synth`` synthesizes the
patched RTL with the settings of release 1.0. ``eco/cone_diff.py`` then
compares the two netlists. Register names match between them, but gate and
net names do not, and ABC maps untouched logic a little differently in each
run, so the script matches nets by value: it simulates both netlists on the
same 4,096 random patterns with every register output and input port as a
free variable. Registers named in ``eco/registers.txt`` get their new input
cones copied. A net of the new cone is taken from the old netlist only where
an old net, still present in the routed database, has the same value and an
exhaustive comparison over the joint inputs of both cones (22 inputs at
most) proves them equal. Any other register whose inputs differ stops the
script. ``eco/eco.tcl`` creates the copied cells and the new flip-flops as
their scan twins, moves the changed flip-flop inputs, sweeps the gates left
without a load, places each new cell at the middle of the cells it connects
to and legalizes it with every other cell locked, clocks each new
flip-flop from the leaf net of the nearest flip-flop on the same tree and
stitches it into that flip-flop's scan chain right behind it, buffers the
two write data ports that were unread in 1.0, removes the wires of every
touched net and of the cells that abut a new cell, and reroutes them
globally. ``eco/eco_route.tcl`` routes them in detail. The timing ECO, fill,
GDS and views are the stages of release 1.0 (``flow/eco.tcl``,
``flow/finish.tcl`` and ``flow/views.tcl``) run on ``build/eco/rtmr``.

Attempts
--------

The edit list and the placement were the same in every attempt: 102 cells
added (96 copied gates, six flip-flops), three flip-flop inputs moved and
68 gates swept (``build/eco/logs/cone_diff.log``, ``eco_edit.log``)::

    cone_diff: 9 listed registers, 3 with changed inputs, 6 added
    cone_diff: 96 cells to copy, 0 nets not reused because their cones have over 22 inputs
    eco: created 102 cells, 6 of them flip-flops
    eco: removed 68 cells that drive nothing

A register list without ``regs.events[13]*`` was run once to see the check
fail::

    cone_diff: not listed but changed: regs.events[13]$_SDFF_PP0_ (added)
    cone_diff: 1 changes outside the register list

Attempt 1 placed each new cell at the middle of all the pins of its nets.
The core reset net and the group aligned nets have hundreds of pins, so the
new event and group registers landed in lanes 2 and 3, 60 to 100 um from
the register file logic. Detailed routing stopped after 30 minutes on a pin
far from any change::

    [ERROR DRT-1231] Pin gen_lane\[3\].lane_pipe.rx_fifo.g_entry\[4\].stored\[51\]$_DFF_P_/D does not have access point

Attempt 2 counted only the driver of a net with more than 12 pins, and
also removed the wires of the nets of the 553 cells that abut a new cell.
Detailed routing stopped on the same pin after 25 minutes. That pin's net
and every other net of its cell kept their wires, so the failure does not
come from the change.

Attempt 3 took the guides off every net that kept its wires (131,463
nets), on the idea that the router checked every pin's access points
against the wires already drawn. It stopped on the same pin, at about the
same time. Attempt 4 also cleared the access points that release 1.0 had
stored in the database, and stopped on the same pin again. Attempt 5
removed the wires of the five nets of that pin's cell
(``eco/reroute_cells.txt``); the machine was shut down while it ran, so
its outcome is not known. Attempts 1 to 5 ran at 8 threads on the
release 1.0 database of the clean build that release 1.0 names; their
databases were lost with that machine.

Cause
-----

The detailed router's source (``FlexDR::main`` and
``FlexDRWorker::initNet_term_helper``) shows what stops it. On a database
that has wires, the router's first three passes (tiles of seven
global-route cells, offset by 0, -2 and -5 cells) run in incremental mode:
every wire is kept, and a pin joins a tile's work when a kept wire of its
net ends on it inside the tile. The pin's access points are computed
afresh in each run, and only those inside the tile are offered. If none
is, the router stops with DRT-1231. So the failing pin is one that crosses
a tile edge, whose old wire lands on one side and whose new access points
all lie on the other. Guides and stored access points do not enter into
it, which is why attempts 3 and 4 changed nothing.

Attempt 6
---------

On the globally routed release 1.0 database, 92,337 pins on 56,617 nets
cross an edge of those three tilings, too many to reroute in an ECO. The
pin that stopped attempts 1 to 4 reached 4 nm across its edge: its old via
stood at the very end of the pin, where an access point can be valid in
one run and not in the next. ``eco/eco_route.tcl`` now removes the wires of
every net with a pin that crosses an edge by less than ``ECO_EDGE_NM``
(20 nm) on one side, keeps all guides, and routes those nets from their
guides with the nets of the change. The rule assumes that a pin reaching
further across keeps access points on both sides; the make recipe would
add a cell that still stopped the router to its list and try again, and
route the whole block again on its third attempt.

This attempt ran in a fresh clone (``build/`` empty) on a new machine of
the same kind, as part of the clean build of release 1.1: ``make finish
views`` on commit ``fa2cdcb``, then ``make eco-route`` on commit
``0ca04d5`` (the commits between change only ``eco/``, the sign-off
configuration of the ECO, the Makefile's ``signoff`` target and
documents, none an input of a release 1.0 stage). The ECO's start is
therefore the release 1.0 database as ``make`` rebuilt it on that machine.
It differs from the database of the build that release 1.0 names by the
spread between hosts (`tree-repeat`_): 9,138 hold buffers against 9,137,
and +6.0 ps of sign-off setup at SS against +8.6 ps. From
``build/eco/logs/cone_diff.log``, ``build/eco/rtmr/logs/eco_edit.log`` and
``eco_route.log``::

    cone_diff: 9 listed registers, 3 with changed inputs, 6 added
    cone_diff: 96 cells to copy, 0 nets not reused because their cones have over 22 inputs
    eco: created 102 cells, 6 of them flip-flops
    eco: port buffer eco_input_s_axi_wdata_12_ at 2.21 um from s_axi_wdata[12]
    eco: port buffer eco_input_s_axi_wdata_13_ at 2.20 um from s_axi_wdata[13]
    eco: 553 cells abut the new cells
    eco: 1435 nets touched, 1329 wires removed
    eco: wrote build/eco/rtmr/8_0_eco_grt.odb in 81 s
    eco: detailed route, attempt 1, full reroute 0
    eco: 173 tile edges across x, 115 across y
    eco: 20744 pins cross a tile edge by less than 20 nm, wires removed from 18127 more nets
    eco: removed the wires of 3 more nets on cells listed for rerouting
    eco: 19565 nets to route in detail
    eco: detailed route took 3110 s
    eco: 0 router violations

The first attempt routed clean, so the retry and the full reroute did not
run. The release 1.0 timing ECO stage then found nothing to repair on the
extracted ECO block (``build/eco/rtmr/logs/eco_func.log``,
``eco_shift.log``); release 1.0's own figures from the same stage on this
machine are beside them::

    release 1.0: eco: func routed slow setup WNS 6.8 ps TNS 0.0 ps, hold WNS 25.5 ps TNS 0.0 ps
    release 1.0: eco: func routed fast setup WNS 192.9 ps TNS 0.0 ps, hold WNS 6.0 ps TNS 0.0 ps
    release 1.0: eco: shift routed fast setup WNS 3548.6 ps TNS 0.0 ps, hold WNS 6.9 ps TNS 0.0 ps
    ECO:         eco: func routed slow setup WNS 1.5 ps TNS 0.0 ps, hold WNS 26.0 ps TNS 0.0 ps
    ECO:         eco: func routed fast setup WNS 193.4 ps TNS 0.0 ps, hold WNS 6.7 ps TNS 0.0 ps
    ECO:         eco: shift routed fast setup WNS 3542.8 ps TNS 0.0 ps, hold WNS 7.5 ps TNS 0.0 ps
    ECO:         eco: func nothing to repair
    ECO:         eco: shift nothing to repair

The worst setup path of the ECO block runs from
``axi_slave.request_toggle`` (axi_clk) through the register write decode
to ``regs.log_uncorrectable[11]`` (core_clk), +1.5 ps at SS. The new cones
load the decode nets of the write request, which this path crosses; in
release 1.0 the worst path was ``tx_data[102]`` of lane 1 (+7.3 ps on the
ECO block).

ECO figures
-----------

.. image:: ../doc/img/layout-eco.png
   :alt: The routed ECO block of the release run (release-1.1), written by the release 1.0 fill stage (build/eco/rtmr/reports/final_layout.png)


==================================  =====================================
Figure                              Value
==================================  =====================================
Cells added                         104 (96 copied gates, 6 flip-flops, 2
                                    port buffers)
Cells removed                       68
Cells resized                       0
Cells moved                         0
Nets rerouted                       15,578 (sign-off ``frozen``); 19,565
                                    nets had their wires removed
Time, ``make eco-route``            53 min 56 s at 8 threads (detailed
                                    route 3,110 s), from the release 1.0
                                    database to the routed ECO database
Time, release 1.0 database to GDS   about 65 min of stage time: the
                                    route above, then about 11 min for
                                    the timing ECO, fill and GDS
                                    (09:01 to 09:12 in ``make signoff``)
==================================  =====================================

The sign-off configuration's own goals are cells_moved 0 and cells_added
at most 150. The aim of under one hour from the release 1.0 database to
the GDS was missed by about five minutes: the routing of the 18,127 nets
on pins near tile edges took most of it, and the release 1.0 sign-off run
used six of the fifteen cores beside it. A sign-off run of the frozen and
slack groups on the ECO block (``--only frozen,slack``) passed both::

    PASS  frozen       7 of 7 items passed, 424 s
            note: clock_tree: frozen.except allows 6 changes
            note: placement: frozen.except allows 68 changes
    PASS  slack        36 of 36 items passed, 1424 s

Sign-off slack by mode and corner, worst of all path groups, from the
sign-off command's figures: release 1.0 from the whole sign-off run of its
rebuild in the same clean build (`signoff-1.1`_), which is the database the
ECO started from, and the ECO block from the ``--only frozen,slack`` run
above (the whole run of `signoff-1.1`_ gave the same figures)::

    ==========  =====  ======  ====================  ==================
    Check       Mode   Corner  Release 1.0, rebuilt  Release 1.1 (ECO)
    ==========  =====  ======  ====================  ==================
    Setup       func   SS      +6.0 ps               +1.5 ps
    Setup       func   TT      +125.3 ps             +126.0 ps
    Setup       func   FF      +191.6 ps             +192.0 ps
    Setup       shift  SS      +3,453.1 ps           +3,445.6 ps
    Setup       shift  TT      +3,517.3 ps           +3,511.3 ps
    Setup       shift  FF      +3,556.1 ps           +3,550.9 ps
    Hold        func   SS      +25.5 ps              +26.0 ps
    Hold        func   TT      +15.8 ps              +15.4 ps
    Hold        func   FF      +6.9 ps               +7.4 ps
    Hold        shift  SS      +25.5 ps              +26.0 ps
    Hold        shift  TT      +13.6 ps              +14.6 ps
    Hold        shift  FF      +4.0 ps               +4.7 ps
    ==========  =====  ======  ====================  ==================

.. _signoff-1.1: signoff-1.1.rst
.. _tree-repeat: tree-repeat.rst

