Catboat-RTMR physical design
============================

``rtmr`` is placed as one flat block in ASAP7. Data enters on the west edge,
crosses the block in four horizontal lane bands and leaves on the east edge.
Lane 0 lies in the south, in the same order as its pins. The eight
register files (``fakeregfile_128x64``) stand in four columns in the middle
of the die, and the management logic sits under the north edge.

Running the flow
----------------

The flow is driven by ``flow/flow.mk``, which the top Makefile includes.
Each target writes its results into ``build/rtmr``.

===============  ===========================  ==========================================
Target           Database                     Contents
===============  ===========================  ==========================================
``synth``        ``synth.v``                  ORFS synthesis at the SS corner
``floorplan``    ``2_floorplan.odb``          Die, rows, register files, pins, taps
``pdn``          ``3_pdn.odb``                Power grid from M1 to M9
``scan``         ``4_scan.odb``               Every flip-flop swapped for its scan twin
``place``        ``5_place.odb``              Global placement, scan chains, repair,
                                              detailed placement, reports
``early``        none                         ``signoff run --early`` on ``5_place.odb``
===============  ===========================  ==========================================

``make place`` runs every stage that it needs from a clean checkout. The
inputs of each stage (its script, the settings, the SDC and the database of
the stage before) are compared by their checksums in ``build/rtmr/stamps``,
so a stage runs again only when one of its inputs has changed in content.
A new ``synth.v`` that is identical to the old one stops the chain there.

The settings are in ``flow/config.mk``, grouped by stage. Logs are in
``build/rtmr/logs`` and reports in ``build/rtmr/reports``. Flow runs use six
threads (``NUM_CORES``).

``make floorplan-check`` runs ``scripts/check_floorplan.tcl`` on the placed
database. It prints each figure and exits with an error if the die aspect,
the utilization, a register file (orientation, keep-out, channel), a pin
side, a routing layer or a scan chain misses its target. Set
``FLOORPLAN_DB`` to check another database.

Floorplan
---------

Die and core
~~~~~~~~~~~~

The core is sized for 54% utilization, counting standard cells and register
files over the core area, from the area of ``synth.v``. The die is 1.5 times
as wide as it is tall, with a margin of 2.16 um (eight rows) between die and
core on every side. The core height is rounded up to whole pairs of rows,
so that the power rails alternate cleanly.

For the netlist of the placement below the figures are:

=================================  ===================
Quantity                           Value
=================================  ===================
Standard cells after synthesis     16,021 um2
Register files, 8 x 8.36 x 33.6    2,247 um2
Core at 54% (target)               33,830 um2
Die                                230.85 x 153.90 um
Core                               226.53 x 149.58 um
Utilization after rounding         53.9%
Lane band (core height / 4)        37.40 um
=================================  ===================

The scan swap adds 0.073 um2 to each of the 19,326 flip-flops (SDFHx1 is
1.35 um wide against 1.08 um for DFFHQNx1), about 1,410 um2, and the 3,333
taps and end caps add about 100 um2. Placement therefore starts near 58% of
the core, and repair brings it to about 60%.

Register files
~~~~~~~~~~~~~~

Each register file is 33.6 um tall and has every pin on one edge, on M4. It
is placed in orientation MY, so that the pins face east, toward the logic
that takes its read data. The correction buffers of lanes 0 and 2 stand in
one column and those of lanes 1 and 3 in a second column, with the pair of
columns centred at 35% of the core width. The deskew buffers form two more
columns, centred at 60%. Each register file is centred on its own lane band
and clamped to the core, and its corner is snapped to a 0.432 by 2.16 um
grid, which keeps the M4 pins on their tracks and the edges on row
boundaries.

====================  =========  ================  ==========
Register file         Lane band  Corner (um)       Column
====================  =========  ================  ==========
Correction, lane 0    0          66.96, 2.16       35%, west
Correction, lane 1    1          87.26, 41.04      35%, east
Correction, lane 2    2          66.96, 77.76      35%, west
Correction, lane 3    3          87.26, 114.48     35%, east
Deskew, lane 0        0          123.55, 2.16      60%, west
Deskew, lane 1        1          144.29, 41.04     60%, east
Deskew, lane 2        2          123.55, 77.76     60%, west
Deskew, lane 3        3          144.29, 114.48    60%, east
====================  =========  ================  ==========

Lane 0 is clamped to the south edge of the core, and lane 3 ends 3.66 um
below the north edge. Every register file has a halo of 2 um, in which no
row is left. The two columns of a pair are 12 um apart, which leaves an 8 um strip of rows in
front of each pin edge. Each register-file input needs up to 50 ps of hold
at every corner, which is about five BUFx2 cells (0.073 um2 each). For the
80 inputs of one register file that is about 30 um2, against 270 um2 of rows
in the strip beside it.

The placement picture below shows the block after detailed placement. The
register files are dark blue. The flip-flops of lanes 0 to 3 are red,
green, blue and orange, those of the management units are purple, and the
gates, which synthesis leaves unnamed, are grey.

.. image:: img/placement.png
   :width: 100%

Pin order
~~~~~~~~~

Pins are placed by script in lane order. On the west and east edges each
lane has 114 pins at a pitch of 0.192 um (four M4 tracks), centred in its
band. On the north edge, 143 pins stand at a pitch of 0.384 um (eight M5
tracks), centred on the edge. The layer and centre of every pin of the
routed block are listed in Catboat-RTMR pin order, which ``make pin-order``
generates from the routed database.

=====  =====  ===============================================================
Edge   Layer  Order, south to north or west to east
=====  =====  ===============================================================
West   M4     For N = 0 to 3: ``rx_dataN[0:55]``, ``rx_clkN``,
              ``rx_dataN[56:111]``, ``rx_rst_nN``
East   M4     For N = 0 to 3: ``tx_dataN[0:55]``, ``tx_validN``,
              ``tx_readyN``, ``tx_dataN[56:111]``
North  M5     AXI write address, write data, write response, read address
              and read data channels, ``core_clk``, ``axi_clk``,
              ``core_rst_n``, ``axi_rst_n``, ``scan_en``, ``scan_in[0:15]``,
              ``scan_out[0:15]``
=====  =====  ===============================================================

Power grid
----------

The grid runs from the M1 and M2 rails up to M9 and is fed over its M9
straps, which are the block's supply pins.

=====  =========  ========  ======  =======================================
Layer  Width      Spacing   Pitch   Role
=====  =========  ========  ======  =======================================
M1     0.018 um             0.54    Rails, following the rows
M2     0.018 um             0.54    Rails, following the rows
M5     0.12 um    0.072 um  5.4     Straps over the cells
M5     0.12 um    0.072 um  2.16    Straps over each register file
M6     0.288 um   0.096 um  5.4     Straps
M7     0.544 um   0.544 um  10.8    Straps
M8     1.6 um     1.6 um    21.6    Straps
M9     1.6 um     1.6 um    21.6    Straps and supply pins
=====  =========  ========  ======  =======================================

Each register file brings VDD and VSS as horizontal M4 stripes across its
width. The M5 straps of its own grid cross them and are joined to the M6
straps. The vias between M6 and M7 are given a cut pitch of 0.08 um and
those between M8 and M9 a cut pitch of 0.114 um, because the default arrays
break the V6 spacing rule and the GDS check. The grid is sized for a static
drop of at most 2% per rail with 3.5 mW counted in each register file.

Clocking plan
-------------

==========  ===========  ===========  ==========================================
Clock       Period       Uncertainty  Relation
==========  ===========  ===========  ==========================================
core_clk    941.176 ps   28.24 ps     Reference, every register-file clock pin
axi_clk     1882.352 ps  56.48 ps     Core divided by two, on its own port,
                                      timed together with core_clk
rx_clk0..3  2187.5 ps    65.63 ps     Asynchronous to every other clock
scan_clk    10000 ps     300 ps       Shift mode, on all six clock ports
==========  ===========  ===========  ==========================================

Setup uncertainty is 3% of the period, rounded up to 0.01 ps, and hold
uncertainty is 8 ps on every clock. Derates are 5% early and late on cells
and nets, and 10% on the register files, which have a typical view only.

Each clock gets its own tree, built on M5 and above with LVT or SLVT
buffers. The targets are an insertion delay of 250 to 300 ps at SS (the
limit is 350 ps), register skew of at most 50 ps in each domain and at most
75 ps over all sinks of a domain, register-file pins included. All six trees
are balanced to a common insertion within 30 ps, because axi_clk paths are
timed against core_clk and because the six trees form one clock in shift
mode. The register-file clock pins are taken off the macro tree and hung on
the register tree, and may be scheduled up to 25 ps early. Each rx_clkN tree
stays inside its lane band.

Clock gates
~~~~~~~~~~~

Each clock gate is an ICGx2 cell (``rtl/rtmr_clock_gate.sv``) with ENA on
a registered enable and SE on ``scan_en``, and it drives one register
group of one unit in one lane. The receive FIFO has a gate for each entry,
eight in each rx_clkN domain, with 96 flip-flops behind each.

The registers behind a gate are sinks of their domain's tree like any
other, so the insertion, skew and balance targets above apply to them, and
the gate's own delay is part of their insertion. You should expect the
gate's clock pin to lead its registers by the gate and its subtree, about
90 ps at SS for a FIFO entry. An enable has to meet the gate's setup at
that earlier edge, so it must come from a register through at most two
gates of logic. The setup and hold checks at ENA are those of the cell's
Liberty model, and no exception applies to them.

The flow handles gates in four places:

* Placement moves every gate to the centroid of the registers it drives,
  right after global placement, so that its subtree stays shallow. A gate
  that drives a register-file clock pin is moved to that pin instead,
  3 um out from the macro edge that holds it (1 um past the halo). The
  macro's centre would be the wrong place, because the clock pins sit at
  one end of the macro's edge and the centre lies under the macro's
  blockage. The enable nets are then buffered, legalized and repaired with
  each gate where the tree will use it.
* The tree step checks that every gate is still within 5 um of that
  centroid (``CTS_GATE_DISTANCE_UM``) and moves it back if not. The gates
  are fixed while ``clock_tree_synthesis`` runs, because the builder would
  otherwise move each gate to the middle of its sinks' bounding box and
  clone a gate whose sinks lie far apart.
* The builder treats the gates as macro sinks of their clock, gives each
  gated net a subtree of its own, and then adds delay buffers in steps of
  a root buffer's delay to balance the subtrees' mean arrivals. The tree
  step then compares the mean SS arrival of the registers behind each gate
  with that of the domain's ungated registers. Where they differ by more
  than 10 ps (``CTS_GATE_BALANCE_PS``), a late gate's clock pin is moved
  to the net higher up the tree that best matches, and an early gate gets
  BUFx2 cells in front of its clock pin. A register file's gate is
  balanced in the same way, measured at the macro's clock pin, with a
  target 10 ps ahead of the ungated registers. Its macro pin stays on the
  gate's output throughout.
* Shift-mode timing in the flow reads ``constraints/shift_flow.sdc``
  instead of ``constraints/shift.sdc``. OpenSTA passes no rising edge
  through an ICG whose SE is held at 1, which would leave every register
  behind a gate untimed, and hold would not be repaired there. The flow's
  copy holds 1 on the SE pin of every scan flip-flop rather than on the
  ``scan_en`` port, so the gates pass the clock and their enable checks
  are timed as well. The sign-off command and the hand-off views keep
  ``constraints/shift.sdc``. Note that a scan chain that steps from one
  gate's registers to another's sees the skew and the derated delay of two
  separate subtrees. Stitched by location alone, the chains of release 1.0
  stepped between FIFO entries so often that the shift step added 4,695
  hold buffers instead of 1,727. The chains therefore keep each gate's
  registers together (see Scan).

``make clock-report`` counts the registers behind gates in each domain, and
lists each gate's clock pin arrival with the mean and the spread of its
registers at SS, TT and FF. It also gives, for each domain and corner, the
least and greatest offset of a gate's sinks from the ungated registers,
with register-file gates in a row of their own. It fails on a gate without
sinks and on a gate whose clock pin or registers have no arrival. To read
a database before routing, such as ``6_1_tree.odb``, set
``CLOCK_REPORT_ODB`` to it and ``CLOCK_REPORT_PARASITICS=placement``, and
the wires are estimated as in the tree step rather than extracted.

The shift and repair steps of ``make cts`` print the worst setup and hold
slack at the ENA pins of all gates, at SS and FF, before and after their
hold repair (``cts: ... gating checks``).

Constraints
-----------

There is one SDC for each mode, in ps and fF: ``constraints/func.sdc`` and
``constraints/shift.sdc``. Both source ``/opt/signoff/sdc.tcl`` and give port
budgets against the mean register clock arrival (``at_mean_arrival``), which
is the clock source before the tree is built. After clock tree synthesis,
set ``::clock_tree_built`` to 1 and source the SDC again before timing
repair, so that the budgets follow the tree.

=====================  =====  ==================  ====================================
Ports                  Mode   Delay (min, max)    Reference
=====================  =====  ==================  ====================================
``rx_dataN``           func   120, 875 ps in      ``rx_clkN`` at the pin
``tx_dataN``,          func   -130, 376 ps out    ``core_clk``, mean register arrival
``tx_validN``
``tx_readyN``          func   0, 524 ps in        ``core_clk``, mean register arrival
AXI and scan inputs    func   0, 1041 ps in       ``axi_clk``, mean register arrival
AXI and scan outputs   func   -100, 941 ps out    ``axi_clk``, mean register arrival
Reset ports            func   941 ps bound        Own domain clock, asynchronous,
                                                  no hold check
Every port             shift  0, 941 ps           ``scan_clk``, mean register arrival
=====================  =====  ==================  ====================================

Every input, clocks included, is driven by BUFx2_ASAP7_75t_L, and every
output drives 4 fF. In func, ``scan_en`` is 0 by case analysis, which also
removes the scan ports, since each of them is gated by ``scan_en``. In
shift, ``scan_en`` and every reset port are held at 1.

The receive FIFO crossings are bounded, not cut. Each path from ``rx_clkN``
to a synchronizer's first stage in core_clk, from core_clk to a first stage
in ``rx_clkN``, and from the FIFO words to core_clk has a
``set_max_delay -ignore_clock_latency`` of 941 ps and a false hold path. In
shift mode the same D paths carry no data, because ``scan_en`` selects SI on
every flip-flop, so their hold checks are cut to avoid hold buffers.

The PHY wrapper and the controller capture on trees balanced to 350 ps,
while this block's registers sit at 250 ps or more at SS. Output hold and
input setup at the east and north edges are therefore counted from 100 ps
after the block's own mean register arrival: ``tx_dataN`` and ``tx_validN``
take -130 ps as their minimum output delay, ``tx_readyN`` 524 ps as its
maximum input delay, the AXI outputs -100 ps and the AXI inputs 1,041 ps.
The offset is folded into the one delay of each port, because a second
delay with ``-add_delay`` on the same clock replaced the reference-pin
budget in OpenSTA after the tree. It is kept at every corner, which is
pessimistic at FF, where both trees are shorter.

Main sizes and margins
~~~~~~~~~~~~~~~~~~~~~~

* Receive capture. Data is valid 875 ps after ``rx_clkN`` rises and is
  sampled on the falling edge at 1093.75 ps, which leaves 218.75 ps before
  uncertainty and setup. The tree's insertion adds to this margin, since it
  delays the capture edge. The next word changes 120 ps after the next rising
  edge, 1213.75 ps after the falling edge, so about 900 ps of hold remain
  with a 300 ps tree.
* Transmit outputs. With 376 ps due before the next edge and 28.24 ps of
  uncertainty, 536.9 ps are left from the mean register clock for
  clock-to-output and the path to the pin.
* Transmit ready. It arrives 424 ps after the edge at the PHY, 524 ps
  after the mean register clock here, which leaves 389 ps, less setup, for
  the register enables that it drives.
* North ports. 941 ps outside in each direction leave 885 ps of the
  1882.35 ps axi_clk period inside, after uncertainty.

Scan
----

Every flip-flop is swapped for its scan twin after the power grid: DFFHQN
becomes SDFH and DFFLQN (the falling-edge capture registers) becomes SDFL,
of the same drive and Vt. The swap is done in the database, because
``scan_replace`` crashes on ASAP7. Both scan cells have a QN output only,
so the data inverts at every stage of a chain.

The chains are stitched after global placement, by location and by clock
gate. The flip-flops behind one gate form a group, placed at their
centroid, and every ungated flip-flop stands alone. Each domain's groups
and flip-flops are sorted by x and cut into vertical strips of equal
count, one for each chain, so a group is split only where a strip ends.
Each strip is walked in rows of 5 um, in alternating direction, and each
group is walked in the same way inside, starting at the end nearer the
previous flip-flop. A chain then crosses between two gates' subtrees only
at the ends of a group, which keeps the hold buffers of shift mode near
those of an ungated design. The falling-edge flip-flops head their chain,
and a synchronizer's first stage never ends one. The flip-flop moved to
the end in its place has the same edge and is an ungated one where the
chain has one. Each ``scan_in`` is ANDed with ``scan_en`` ahead of the
first SI, and each ``scan_out`` is the last QN ANDed with ``scan_en``.

``make floorplan-check`` counts the runs of consecutive flip-flops behind
each gate. It fails when a gate has more runs than the chains and clock
edges that its flip-flops share.

========  ==========  ======  ==========================================
Chains    Domain      Count   Flip-flops on each
========  ==========  ======  ==========================================
0 to 10   core_clk    11      1,312 or 1,313
11        axi_clk     1       95
12 to 15  rx_clk0 to  1 each  1,234, one chain for each lane in lane order
          rx_clk3
========  ==========  ======  ==========================================

Placement
---------

Global placement is timing-driven at both corners and routability-driven,
at a target density of 0.68. Inside its timing-driven iterations the
resizer changes are kept virtual, and the resizer is given only the nets
whose driver has less than 250 ps of slack before placement. Every other
net, and ``scan_en``, is marked dont_touch until global placement is done.
The scan chains are then stitched, ``repair_design`` fixes slew,
capacitance and fanout (it also builds the ``scan_en`` tree), and detailed
placement legalizes the cells. Timing is reported at this point, then
``repair_timing -setup`` runs and the cells are legalized again.

Port buffers
~~~~~~~~~~~~

Every port that carries data meets exactly one BUFx2 between its pin and
the logic, because the PHY wrapper and the controller drive and load the
block through their own wires. ``buffer_ports`` inserts the buffers before
global placement, with ``scan_en`` freed from its case analysis for that
step, because the resizer skips constant nets. The ``scan_in`` and
``scan_out`` buffers are made by hand, because the chains are stitched only
after global placement, and the stitch then connects to their far side.
Each buffer is put in the free site nearest its pin, within 4 um, and fixed
during global placement, so the placer packs the other cells around the
1,021 buffers. The west and east edges hold 114 pins a lane at 0.192 um, so
two columns of buffers line each edge. The clocks (their root buffer is
their only load) and the 28 AXI inputs that nothing reads are left
without one. ``make floorplan-check`` fails if a
buffered port meets anything else or its buffer stands more than 5 um from
its pin.

Before and after global placement the flow stops with an error on any of
these:

* a name in the SDC that matches nothing,
* an unconstrained endpoint, an unclocked register or a combinational loop
  (``check_setup``),
* a register file that is not fixed, lies outside the core or overlaps
  another,
* a cell with an unconnected supply pin, or a supply net that fails
  ``check_power_grid``,
* a cell that ``check_placement`` finds illegal.

Results
~~~~~~~

These are the figures of the run place-first, on the RTL as it stood when
it started. Timing is at SS with ideal clocks, 5% OCV and the setup
uncertainty, with wire parasitics estimated from the placement. On the
frozen RTL, with the port buffers, the clean build of the run
rebuild-port-buffers placed at -65.3 ps before ``repair_timing`` and
+7.0 ps after it, in 456 s of global placement.

====================================  ==============================
Figure                                Value
====================================  ==============================
Cells after synthesis                 119,844
Cells after placement, without taps   121,472
Flip-flops                            19,326
Standard-cell area after placement    17,915 um2
Utilization (cells, taps, SRAMs)      59.9%
SLVT share of cells                   9.8%
WNS before ``repair_timing``          -57.3 ps
TNS before ``repair_timing``          -2,099.6 ps
WNS after placement                   +8.4 ps
TNS after placement                   0 ps
Buffers added by ``repair_design``    1,621, in 57 nets
Run time, synthesis to placement      24 min (synthesis 7, global
                                      placement 8.5)
====================================  ==============================

Before ``repair_timing`` the failing endpoints were:

=================  =========  ========  =====================================
Endpoint unit      Endpoints  Worst     Worst path
=================  =========  ========  =====================================
regs               61         -57.3 ps  ``block_align.flush`` of lane 2 into
                                        the counters, 16 gates
tx_port and        14         -28.4 ps  ``core_reset_sync``, through the
tx_gearbox, lanes                       reset fan-out
0 to 3
Five unnamed       5          -28.4 ps  ``core_reset_sync``
flip-flops
deskew, lane 0     5          -7.1 ps   ``core_reset_sync``
=================  =========  ========  =====================================

Two causes remain for the RTL. The flush of a lane reaches the counters in
``rtmr_regs`` without a register on the way, since it gates
``status_valid`` in ``rtmr_crc_check``, and the counter update then adds
the increment and tests for saturation in the same cycle. This is the only
logic path that fails, and registering the FEC status at the input of
``rtmr_regs`` would remove it. The rest is the core-domain reset, which
leaves the last stage of ``core_reset_sync`` through 69 buffers and
inverters to 620 gates spread over all four lanes and the management units,
8 to 10 stages deep. The repair fixes both here, but the reset tree will
also need room once the clock tree is built. The detailed paths are in
``build/rtmr/reports`` (``place_paths_unrepaired.rpt`` and
``place_units_unrepaired.rpt``).

``make early`` on this database gave SIGNOFF PARTIAL, with the lock,
placement (taps), exceptions, constrained and sdc groups passing in every
mode and corner.

Clock trees
-----------

``make cts`` builds the six trees in three steps, each saved as its own
database. The tree step takes every register-file clock pin that is not
behind a clock gate off its clock net, runs ``clock_tree_synthesis`` with
LVT buffers from BUFx4 to BUFx16f and clock wires estimated on M5, and
hangs each such pin on a BUFx8 of its own, fed from the tree level that
lands it about 10 ps ahead of the registers. In release 2.0 every
register-file pin is behind its own gate, so none is taken off, and the
gate balancing lands them about 10 ps ahead instead. Every clock port then
gets one BUFx2 next to its pin as its only load. The constraints drive each
clock port through a BUFx2, whose delay follows the pin's load, so equal
loads keep ``core_clk`` and ``axi_clk`` edge-aligned at their pins at every
corner. ``make clock-report`` fails an offset over 2 ps between the two.
Short trees then get a chain of BUFx2 cells at their port. The chains aim 28 ps below the core_clk estimate (``CTS_ROUTED_OFFSET_PS``),
because routed and extracted wires take about 35 ps off the spread-out
core_clk tree and about 7 ps off a chain. Clock gates are placed and
balanced as described under Clock gates. The shift step repairs hold with
``constraints/shift_flow.sdc``. The repair step reads the functional SDC again,
so that the port budgets follow the built tree, and repairs setup and then
hold at SS and FF.

The builder also balances each tree's gated branches against its ungated
registers (``CTS_INSERTION_DELAY=1``). It builds a trunk of its own to the
gates' clock pins and pads every branch of the clock to its slowest gated
branch. On core_clk the slowest branches are the counter gate (576
registers) and the four loop gates (195 registers each), whose subtrees
take 80 to 95 ps below the gate. Left as built, that padding puts about
82 ps ahead of the ungated registers and about 57 ps ahead of the average
gate, and the registers land near 350 ps at SS. For every clock named in
``CTS_GATE_TRUNK`` (core_clk by default) the tree step therefore removes
the builder's delay buffers, so that the ungated registers come out at
about 290 ps at SS. It then adds BUFx2 cells at the register tree's root
until the registers meet the median gated branch, and the gate balancing
moves each late gate up the gate trunk. That trunk carries no register, so
the extra load does not slow the reference. On release 2.0 this puts
core_clk at about 312 ps at SS with about 51 ps of register skew, because
the gates that move to the trunk's second level share long nets and their
own delay grows. Set ``CTS_GATE_TRUNK`` empty to keep the builder's
padding.

With ``CTS_INSERTION_DELAY=0`` the gates are plain sinks of the register
tree, and the gate balancing has to move each gate's clock pin 60 to 120 ps
up that tree. The extra load on its upper levels slows the registers too,
and the branches that cannot move far enough leave a register skew of about
68 ps.

Hold is repaired to a margin of 12 ps (``HOLD_MARGIN_PS``) at the tree
and global-route stages, and for a miss at the ECO stage, in both modes.
With a margin of 5 ps the routed, extracted block kept only 1.1 ps at FF,
because detailed routing took about 4 ps off the estimate. The views' constraints, which leave the
clock ports' driving cell out, take another 4 ps, and a chip that times the
block flat with its own clock tree typically sees a few ps less than the
block alone. The hold buffers stay far under their 8% share of the cell
area at this margin.

Routing and ECO
---------------

Global routing uses M2 to M7 for signals and M5 to M7 for clocks, with
every layer's capacity reduced by 25%, and repairs setup and hold on the
routed estimate. Detailed routing runs up to 64 iterations with eight
threads. The ECO stage (``flow/eco.tcl``) extracts the routed wires and
times both corners in each mode. A negative slack is repaired to the
margins of the earlier stages. A hold slack that is met but under
``ECO_HOLD_FLOOR_PS`` (6 ps) is raised to that floor only, because a repair
to 12 ps at this stage puts hold buffers on the tight transmit port paths,
and their rerouted wires cost setup that the session's estimate does not
show (run eco-hold-floor-2). The repair can also read a path as mended on
an estimate alone, with no new cell on it. The stage therefore follows
each endpoint that was under the floor, and where its path gained no
cell, puts one ``BUFx2_ASAP7_75t_R`` (``ECO_HOLD_BUFFER``) in front of the
pin. It then legalizes, removes the wires of every touched net and routes
again. The routing runs in a session of its own on the saved repair. The detailed
router keeps every other wire, and a kept pin whose access points move
across a router tile edge can stop it with DRT-1231. The make recipe then
adds that pin's cell to the cells whose nets are routed again and repeats
the routing, up to four times. The
finish stage places fillers of all three Vt flavours, writes the database
and the DEF, and streams the GDS. KLayout's DEF reader drops the ends of a
few router jogs with no end extension, so every wire rectangle of the
database that the stream lacks is added to it (``flow/wires.tcl``,
``flow/add_wires.py``).

These are the figures of the routed block on extracted wires, from the
release runs of release 2.1 (run release-2.1) and release 2.0 (run
release-2.0), beside the clean build of release 1.0 (run signoff-third).

====================================  ====================  ====================  ==================
Figure                                Release 2.1           Release 2.0           Release 1.0
====================================  ====================  ====================  ==================
Setup WNS, func, SS                   +1.6 ps               +1.6 ps               +9.7 ps
Hold WNS, func, FF                    +7.2 ps               +2.4 ps               +6.0 ps
Hold WNS, shift, FF                   +7.2 ps               +2.4 ps               +6.0 ps
core_clk insertion at SS (mean)       297.7 ps              297.7 ps              252.6 ps
core_clk register skew at SS          59.1 ps               59.1 ps               26.6 ps
Spread of the six tree means, SS      12.7 ps               12.7 ps               6.4 ps
Hold buffers                          6,514, 2.68% of area  6,512, 2.67% of area  9,137, 3.55%
SLVT share                            9.68% of cells        9.68% of cells        9.07% of cells
Utilization, routed                   59.0%                 59.0%                 62.0%
Detailed route                        40 min, 0 violations  31 min, 0 violations  80 min, 0
                                                                                  violations
Timing ECO                            2 buffers in func, 1  nothing to repair     nothing to repair
                                      in shift
====================================  ====================  ====================  ==================

Release 2.1's detailed route ran on another machine than release 2.0's,
with the same result. Its ECO added two buffers in func mode (one by the
repair and one by hand) and one in shift mode, and each of its two
incremental routes took about 20 minutes.

Release 1.1 ECO
---------------

Release 1.1 changes two registers after block freeze (Catboat-RTMR
interface, section Registers). The change was made as an ECO on the routed
database of release 1.0, with the targets and scripts described in
Catboat-RTMR functional ECO. Release 1.0 has no spare cells, so the ECO
placed new cells in free sites and rerouted on every layer. The RTL and
bench changes, first kept as patches for the ECO, are now in ``rtl/`` and
``tb/``, so ``make`` runs the whole flow on the release 1.1 RTL. Commit
``f5f60ea`` is the last that holds the ECO's own inputs, and ``make
signoff`` at that commit rebuilds release 1.0 and the ECO block. You can
read its files with ``git show`` (``git show f5f60ea:eco/rtl.patch``,
``git show f5f60ea:eco/registers.txt``).

In the clean build of release 1.1 the ECO's first routing attempt had no
violation: 20,744 pins crossed a tile edge by less than 20 nm, their
18,127 nets and the change's nets, 19,565 in all, were routed in 3,110 s
at 8 threads, and the sign-off command counts 15,578 nets rerouted, 104
cells added, 68 removed and none moved or resized (run eco-1.1).

Hand-off views
--------------

``make views`` writes, under ``build/rtmr/views``, the GDS, an abstract
LEF, the netlist without physical cells, the SDC of both modes, and a
Liberty model and SPEF at SS, TT and FF. Each Liberty corner is written in
a session of its own, from an SDC without ``set_driving_cell``, because
with several corners loaded the fast model takes the slow clock-to-output,
and because ``write_timing_model`` counts the clock port's driving cell
into every arc.

Size
----

The first synthesis of the complete RTL gave 129,338 cells with
``SOLVERS_PER_LANE`` at 1, against the estimate of 50,000 and the locked
cap of 150,000. Its cell area, with the register files, was 19,163 um2.
``SOLVERS_PER_LANE`` stays at 1, because a second solver per lane can only
add cells. Later syntheses of the evolving RTL gave 119,793 to 124,663
cells. The floorplan follows the synthesized area, so the die grew from the
planned 165 x 110 um to about 231 x 154 um.
