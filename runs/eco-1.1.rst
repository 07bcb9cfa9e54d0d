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

Attempt 6 (``eco/eco_route.tcl`` as committed) keeps the guides, and
removes the wires of every net with a pin that crosses a tile edge of the
first three passes, as well as the nets of the listed cell, before routing.
Those nets are routed from their guides like the nets of the change.
