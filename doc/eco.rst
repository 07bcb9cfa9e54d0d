Catboat-RTMR functional ECO
===========================

A functional ECO changes a few registers of a released block on its routed
database, without running the flow again. The working RTL is synthesized,
and the fan-in cones of the registers that the change touches are copied
from that netlist into the released database. The new cells are placed in
free sites with every released cell locked, the gates left without a load
are removed, and only the nets that the change touches are routed again.
The block has no spare cells, so an ECO may use every metal layer. Ports,
pins, pin order, outline, clock tree and the placement of every released
cell stay as released.

The targets are in ``eco/eco.mk``. They are not part of the block's build
or of CI, and you add them to a run of the top Makefile by hand, for
example ``make -f Makefile -f eco/eco.mk eco-route``. They made release
1.1 at commit ``f5f60ea``, where the top Makefile still included them, and
release 2.0 is built without an ECO. The targets below are named without
the ``-f`` options.

Inputs
------

=================  ======================  ====================================
Variable           Default                 Contents
=================  ======================  ====================================
``ECO_BASE``       ``build/eco/base``      ``synth.v`` and ``final.odb`` of the
                                           released build
``ECO_REGISTERS``  none, must be set       File that lists the registers the
                                           change adds or changes, one glob a
                                           line
``ECO_SYNTH``      ``build/rtmr/synth.v``  New netlist, by default the main
                                           flow's synthesis of the working RTL
``ECO_DIR``        ``build/eco``           Work folder of the ECO
``ECO_OUT``        ``$(ECO_DIR)/rtmr``     Folder of the ECO block
``ECO_EDGE_NM``    20                      Reach across a router tile edge
                                           under which a pin's nets are
                                           rerouted (nm)
=================  ======================  ====================================

Build the release commit in a checkout of its own with ``make finish``, and
copy its ``build/rtmr/synth.v`` and ``build/rtmr/final.odb`` into
``build/eco/base``. Both files must come from the same build, because the
edit list names cells and nets of that netlist and the database must hold
them. Then make the RTL and bench change in ``rtl/`` and ``tb/`` of your
working checkout and check it with ``make bench`` as for any change.

The register list is matched against the flip-flop names of the new
netlist, where ``*`` stands for any text and ``#`` starts a comment.
Synthesis appends the cell type to each name
(``regs.events[12]$_SDFF_PP0_``), so end each glob with ``*``. Every
register that the change adds, and every register whose next state
changes, must match a line. Release 1.1 used this list:

.. code-block:: text

   regs.response_error*
   regs.response_data[12]*
   regs.response_data[13]*
   regs.events[12]*
   regs.events[13]*
   regs.group_aligned_last*
   axi_slave.request_data[12]*
   axi_slave.request_data[13]*

Running the ECO
---------------

Give the register list on every call, for example::

   make ECO_REGISTERS=build/eco/registers.txt eco-views

Each of the first five targets runs the ones above it that are out of
date. As in the main flow, the inputs of each stage are compared by their
checksums (``$(ECO_DIR)/stamps``), so a stage runs again only when its
inputs change. The checks read the finished ECO block, so run ``make
eco-views`` before ``make eco-scripts``.

==================  ===========================================================
Target              Work
==================  ===========================================================
``eco-synth``       Synthesis of the working RTL if needed, then the release's
                    names for the register copies (``$(ECO_DIR)/synth.v``)
``eco-edits``       Netlist comparison and edit list (``$(ECO_DIR)/edits.txt``)
``eco-route``       Cone copy, sweep, placement, scan stitching and routing on
                    ``$(ECO_BASE)/final.odb``
``eco-finish``      Timing ECO, fill and GDS with the main flow's stages
``eco-views``       Hand-off views of the ECO block
``eco-scripts``     The project's own checks on the ECO block
==================  ===========================================================

``eco/cone_diff.py`` compares the released and the new netlist. Registers
keep their names, but gates do not, and ABC maps even untouched logic a
little differently in each run, so nets are matched by value. Both
netlists are simulated on the same 4,096 random patterns with every
register output and input port as a free variable. The listed registers
get the cones of the new netlist. A net of a new cone is taken from the
released database only where an old net has the same value and an
exhaustive comparison over the inputs of both cones, 22 at most, proves
them equal. Everything else in the cone is copied. The script stops on any
register outside the list whose inputs differ, on a changed output port
and on a removed register, because an ECO cannot remove a register.

``eco/eco.tcl`` then edits the database:

* creates the copied gates, and the new flip-flops as their scan twins, as
  the scan stage does;
* moves the D pins of the changed flip-flops to their new cones and removes
  the gates left without a load;
* places each new cell at the middle of the cells it connects to (only the
  driver of a net with more than 12 pins counts) and legalizes the new
  cells with every other cell locked, then proves that no released cell
  moved;
* clocks each new flip-flop from the leaf net of the nearest flip-flop on
  the same tree, and stitches it into that flip-flop's scan chain right
  behind it, so that every chain keeps one clock domain;
* buffers an input port that the release left unread, with a BUFx2 next to
  the pin;
* removes the wires of every touched net and of every net on a cell that
  abuts a new cell, and routes them again globally.

``eco/eco_route.tcl`` routes those nets in detail, together with the nets
described under Pins at tile edges. A run that ends with router violations
stops. The timing ECO, fill, GDS and views are then the main flow's
stages, run with ``RTMR_OUT=$(ECO_OUT)``.

Outputs
-------

========================================  ====================================
File                                      Contents
========================================  ====================================
``$(ECO_DIR)/synth.v``                    New netlist with the release's clone
                                          names, the ``synth`` file of the ECO
                                          sign-off
``$(ECO_DIR)/edits.txt``                  Flip-flops and gates to create, and
                                          inputs to reconnect
``$(ECO_DIR)/logs/cone_diff.log``         Changed and added registers, copied
                                          cells by type
``$(ECO_OUT)/logs/eco_edit.log``          Cells created and removed, port
                                          buffers, nets touched
``$(ECO_OUT)/reports/eco_figures.txt``    Added and removed cells, for the
                                          ``[frozen]`` table
``$(ECO_OUT)/logs/eco_route.log``         Nets rerouted, route time,
                                          violations
``$(ECO_OUT)/reroute_cells.txt``          Cells added by the DRT-1231 retry
``$(ECO_OUT)/final.odb``, ``final.gds``   ECO block
``$(ECO_OUT)/views``                      Hand-off views, as listed in
                                          Catboat-RTMR integration notes,
                                          section Hand-off views
========================================  ====================================

Checks
------

``make eco-scripts`` runs the project's own checks on the ECO block and
names those that failed. Each is also a target of its own.

=====================  ====================================================
Target                 Check, as its main-flow target does on the block
=====================  ====================================================
``eco-clock-report``   Insertion delay and skew of every clock
``eco-block-figures``  Hold-buffer area, SLVT share, utilization
``eco-scan-shift``     Every bit of every scan chain, new flip-flops
                       included
``eco-reset-xcheck``   Control outputs after reset, four-state, on
                       ``$(ECO_DIR)/synth.v`` and the ECO database
``eco-shift-cuts``     Shift-mode hold cuts end on scan flip-flops
``eco-port-report``    Port paths at SS, TT and FF
``eco-hold-report``    Hold by path class under the sign-off and the views'
                       constraints
``eco-pin-order``      Pin order equals ``doc/pin_order.rst``
``eco-unit-cells``     Cells and area per unit of the new netlist
``eco-equiv``          Next-state equivalence of ``$(ECO_DIR)/synth.v`` and
                       the ECO netlist, proved by ABC
=====================  ====================================================

The function checks (``make bench``, ``make mutants``, ``make coverage``,
``make latency``) run on the working RTL as usual.

Sign-off configuration
----------------------

Each ECO has its own sign-off configuration, because the ``[frozen]``
table names the cells of that change. Copy ``signoff/rtmr.toml`` to a
file of its own (for example ``signoff/rtmr-eco.toml``) and change the
parts below. The ``except`` list holds the added flip-flops, which are new
clock tree sinks, and the removed gates, which ``placement`` counts, both
from ``eco_figures.txt``. The example follows release 1.1's
configuration, with its start at ``ECO_BASE`` and its lists cut short.

.. code-block:: toml

   include = "signoff/rtmr.limits.toml"
   name = "rtmr-eco"
   # equiv of a resynthesized netlist runs past the default time-out
   patience = 3

   [files]
   synth = "build/eco/synth.v"
   odb = "build/eco/rtmr/final.odb"
   gds = "build/eco/rtmr/final.gds"

   [frozen]
   start = "build/eco/base/final.odb"
   keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
   except = ["eco_regs_events_12___SDFF_PP0", "_174774_"]
   reason = "added flip-flops are new clock tree sinks, removed gates lost their loads"

   [[goal]]
   figure = "cells_moved"
   max = 0

   [[goal]]
   figure = "cells_added"
   max = 150

The other tables of ``signoff/rtmr.toml`` stay as they are. Run the
configuration with ``signoff run signoff/rtmr-eco.toml`` once ``make
eco-views`` has finished.

Lessons from release 1.1
------------------------

Register copies
~~~~~~~~~~~~~~~

Synthesis copies a few registers (a memory bank select, a registered read
address) and leaves each copy unnamed, with a number of its own
(``_217705_``). The ECO database keeps the release's numbers, while a
resynthesis numbers the copies anew and gives the old numbers to gates.
The equivalence check then found 134 registers different, and none once
the 16 copies carried the released names. ``eco/name_clones.py`` pairs
each unnamed copy with the released one that shares its D net and gives it
the released name, so ``$(ECO_DIR)/synth.v``, and not ``$(ECO_SYNTH)``, is
the netlist that every later step and the sign-off read. It stops when the
two netlists copy different registers.

Pins at tile edges
~~~~~~~~~~~~~~~~~~

On a database with wires the detailed router runs its first three passes,
on tiles of seven global-route cells offset by 0, -2 and -5 cells, in an
incremental mode. It keeps every wire and takes a pin into a tile when a
kept wire ends on it inside that tile. The pin's access points are found
afresh in each run, and if all of them lie in the next tile the router
stops (DRT-1231). Release 1.1 stopped four times on a pin far from the
change that reached 4 nm across an edge, with its old via at the pin's
very end.

``eco/eco_route.tcl`` therefore also removes the wires of every net with a
pin that crosses a tile edge by less than ``ECO_EDGE_NM`` on one side, and
routes them from their guides. Where a run still stops on a pin, the
recipe adds the pin's cell to ``$(ECO_OUT)/reroute_cells.txt`` and routes
again. The third attempt removes every wire and routes the whole block
from its guides. In the clean build of release 1.1 the first attempt
routed with no violation.

Equivalence stand-in
~~~~~~~~~~~~~~~~~~~~

The resynthesis restructured the XOR networks of the CRC and FEC logic
(12,309 of 19,366 register cones differ in structure), because ABC runs
once over the whole flat module. The sign-off command's equiv check passes
its leftover cones to ABC with a fixed limit of 50,000 conflicts, which
``patience`` does not raise, and left 21 CRC registers undecided with
none differing. ``make eco-equiv`` solves the same kind of problem in
stages (sweeps at 100 and 10,000 conflicts, then up to 2,000,000 conflicts
an output) and proved every register of release 1.1 equal. Where equiv
leaves registers undecided again, list the item in ``signoff/pending`` as a
``tool:`` row that names ``make eco-equiv`` as its stand-in.

Release 1.1 configuration
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's patches, register list and sign-off configuration are no
longer in the tree. Commit ``f5f60ea`` is the last that holds them, and
``make signoff`` at that commit rebuilds release 1.0 and the release 1.1
ECO. You can read a file of it with ``git show``, for example::

   git show f5f60ea:eco/rtl.patch
   git show f5f60ea:signoff/rtmr-eco.toml
