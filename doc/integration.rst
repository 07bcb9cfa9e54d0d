Catboat-RTMR integration notes
==============================

``rtmr`` is one flat hard block. You connect its west edge to the receive
side of the PHY wrapper, its east edge to the transmit side, and its north
edge to the management controller, the chip clock unit and the scan
controller. The ports are listed in Catboat-RTMR interface, section Ports,
the pin order on each edge in Catboat-RTMR physical design, section Pin
order, and the layer and centre of every pin in Catboat-RTMR pin order,
which is generated from the routed block.

Clocks
------

``core_clk`` comes from the chip PLL at 1.0625 GHz. ``axi_clk`` must be
``core_clk`` divided by two and edge-aligned with it, because the block
times the paths between the two as synchronous single-cycle paths. Each
``rx_clkN`` is the recovered clock of the PHY pair that the wrapper steers
onto lane N and is asynchronous to everything else. In scan shift mode all
six clock ports must be driven from the one test clock.

The block's trees are built for an insertion delay of at most 350 ps. The
PHY wrapper and the controller capture on trees of 350 ps at SS, and this
block's registers sit at about 300 ps, so its port budgets on the east and
north edges count from 100 ps after its own mean register arrival (output
hold and input setup). The offset is kept at every corner, which is
pessimistic at FF, where both trees are shorter. The receive inputs are
captured on the falling edge of ``rx_clkN`` and are budgeted from the edge
at the pin (875 ps setup, 120 ps hold), with no neighbour offset.

These are the insertion delays and skews of the routed, extracted block of
release 2.0, as ``make clock-report`` gives them in the run signoff-gated.

============  ======  =========  =============  ===========  ==================
Clock         Corner  Mean (ps)  Earliest (ps)  Latest (ps)  Register skew (ps)
============  ======  =========  =============  ===========  ==================
``core_clk``  SS      297.7      274.8          333.9        59.1
``core_clk``  TT      220.7      203.2          251.8        48.6
``core_clk``  FF      178.5      161.3          207.2        45.9
``axi_clk``   SS      285.0      281.7          288.7        7.0
``axi_clk``   TT      206.3      203.5          209.4        5.9
``axi_clk``   FF      160.5      158.0          163.4        5.4
``rx_clk0``   SS      289.4      276.2          304.2        28.0
``rx_clk0``   TT      209.4      200.7          215.9        15.2
``rx_clk0``   FF      163.8      157.3          168.0        10.7
``rx_clk1``   SS      287.9      275.1          303.2        28.1
``rx_clk1``   TT      208.5      200.1          215.2        15.2
``rx_clk1``   FF      163.3      156.9          168.3        11.3
``rx_clk2``   SS      287.9      275.5          310.3        34.8
``rx_clk2``   TT      209.1      201.1          222.9        21.8
``rx_clk2``   FF      164.5      158.8          175.7        16.9
``rx_clk3``   SS      287.0      275.6          305.9        30.3
``rx_clk3``   TT      208.1      200.8          218.3        17.5
``rx_clk3``   FF      163.2      158.0          171.0        13.0
============  ======  =========  =============  ===========  ==================

The six tree means lie within 12.7 ps of each other at SS, 14.5 ps at TT
and 18.0 ps at FF. The ``core_clk`` figures are for its registers,
behind their clock gates or not, and its register skew of 59.1 ps at SS is
over the plan's 50 ps, inside the 80 ps limit (Catboat-RTMR physical
design, section Clock trees).

Note that ``axi_clk`` and each ``rx_clkN`` are delayed at their port by a
chain of BUFx2 cells, so that all six trees land within 30 ps of each
other.

Alignment of ``core_clk`` and ``axi_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The paths between ``axi_clk`` and ``core_clk`` lie inside the block, so no
timing view carries them and your chip timing cannot check them. The block
is signed off with the two edges aligned at its pins, which is what the
requirement gives: you deliver ``axi_clk`` as ``core_clk`` divided by two
with its rising edges aligned to those of ``core_clk`` at the two pins,
within the clocks' uncertainty (28.2 ps of setup and 8 ps of hold on
``core_clk``). The block asks for no lag of one clock behind the other.

The constraints drive both pins through a BUFx2, and the block loads each
pin with one BUFx2 next to it, so the driver's delay is the same on both
pins at every corner. ``make clock-report`` gives the two edges at those
buffers and fails an offset over 2 ps.

On the release 2.0 block (run signoff-gated, the worst endpoints of the
sign-off run's timing tables) the paths between the two clocks keep this
much margin. Taking the skew as the ``core_clk`` edge at its pin minus the
``axi_clk`` edge at its pin, the block tolerates a skew within:

======  ==========  ==========
Corner  Lower (ps)  Upper (ps)
======  ==========  ==========
SS      -29.7       +79.8
TT      -20.9       +49.0
FF      -15.3       +26.2
======  ==========  ==========

The lower limits are the hold of ``regs.response_data`` into
``axi_slave.s_axi_rdata``, and the upper limits the hold of
``axi_slave.request_counter_write`` into the counters of ``rtmr_regs``.
The setup of ``axi_slave.request_toggle`` into ``rtmr_regs`` keeps 76.6 ps
at SS. Every window holds 0, the aligned edges that the requirement gives.

Resets
------

Every reset port is active low and may be asserted and released at any
time. Each domain needs its clock running to enter reset: the domain is in
reset four of its own clock cycles after the port falls. Hold a reset port
low for at least eight cycles of the slowest clock it serves. Resets of
separate domains may be applied alone, and what each does is given in
Catboat-RTMR interface, section Resets as seen at the ports.

=================  =========================================================
Reset alone        Effect
=================  =========================================================
``core_rst_n``     Every ``tx_validN`` and the AXI ready outputs go low, and
                   the registers return to their reset values. An AXI access
                   already accepted completes with SLVERR.
``axi_rst_n``      The slave goes idle with no response pending. The
                   registers keep their values.
``rx_rst_nN``      Lane N drops lock and its group hunts again. The other
                   group carries on.
=================  =========================================================

No port accepts a transfer while the logic behind it is in reset. An AXI
access may be offered in the first ``axi_clk`` cycle after a reset ends.

Line side
---------

The block regenerates the line format, with new check symbols, and keeps
each block's position within its group. Two rules concern the devices on
either side:

* The link source must send at least two idle words after at most 13
  blocks. The block deletes idle words to absorb up to 6,300 ppm of
  difference between its receive and transmit rates.
* The block's own output sends at least one idle word after at most 13
  blocks. A second device of this kind downstream therefore has no rate
  margin left, and must not follow this block without a device that
  restores the two-word rule.

``tx_readyN`` is sampled late in the cycle (424 ps after the edge), and the
block registers it before use, so the PHY may drive it from a deep path.
``tx_dataN`` and ``tx_validN`` come straight from flip-flops.

Management
----------

Every AXI input and output is registered on ``axi_clk`` inside the block.
The slave takes one access at a time and answers an unmapped address with
SLVERR. From release 1.1 a write of 3 to ``LANE_MAP`` also answers SLVERR
and changes nothing (release 1.0 answered it with OKAY).

Lane map changes are mode changes: every lane drops lock and both groups
realign on their next ALIGN blocks. Write ``LANE_MAP`` only during link
retraining, when the far ends send ALIGN blocks. From release 1.1,
``EVENTS[13:12]`` record each realignment of group 0 and group 1, so
firmware that polls ``STATUS`` slowly still sees that a group realigned.

Scan
----

The block holds 16 scan chains of SDFH and SDFL flip-flops, stitched by
domain so that no chain crosses a clock tree. In shift mode
(``scan_en`` high) you must drive all six clock ports from the one test
clock (``scan_clk`` in ``constraints/shift.sdc``, 10 ns) and hold every
reset port high. Each ``scan_in`` and ``scan_out`` is gated by
``scan_en`` inside the block, so the scan ports are constant in
functional mode.

=============  ==========  ===========================  =================
Chains         Domain      Ports                        Flip-flops each
=============  ==========  ===========================  =================
0 to 10        core_clk    ``scan_in[0:10]``,           1,312 or 1,313
                           ``scan_out[0:10]``
11             axi_clk     ``scan_in[11]``,             95
                           ``scan_out[11]``
12 to 15       rx_clk0 to  ``scan_in[12:15]``,          1,234
               rx_clk3     ``scan_out[12:15]``
=============  ==========  ===========================  =================

The falling-edge capture registers of each receive lane head their chain.
The chains invert at every stage, because the scan flip-flops have a QN
output only, so a pattern shifts out inverted after an odd number of
stages.

Power
-----

The supply pins are the VDD and VSS straps on M9 (1.6 um wide at a
21.6 um pitch), which run over the whole block. Straps on M8 cross them at
the same pitch, and the grid steps down through M7, M6 and M5 to the M1 and
M2 rails. Connect the chip grid to every M9 strap. The block's own static
drop, with ideal supplies at its M9 pins, is 1.78% on VDD and 1.90% on VSS of the 0.63 V
supply, at 134.9 mW at TT on the workload run (run signoff-third). The chip's own grid down to the M9
pins adds to it, so the chip must keep its share of the IR-drop budget
below the rest of the 2% limit, or sign off the two drops together.

Register files
--------------

The eight register files are ``fakeregfile_128x64`` macros of the ASAP7
platform. Their Liberty view is typical only and carries no power, so
the block times them with a 10% derate each way and counts 3.5 mW in each
for IR drop. Their simulation model (``sim/fakeregfile_128x64.v``) writes
under the bit mask on ``wclk`` and returns the old word when a read and a
write meet on one address. It has no timing checks and no power. Every
figure that rests on the register files, the power and IR drop above and
the timing of their pins, is therefore an estimate.

Hand-off views
--------------

``make views`` writes the views from the routed database into
``build/rtmr/views``. The views of release 1.1 are those of its ECO block,
which ``make signoff`` at commit ``f5f60ea`` writes into
``build/eco/rtmr/views`` with the same stages. The list below holds for
both, and for the views of any later ECO (Catboat-RTMR functional ECO).

================================  ======================  ====================
View                              Corner and mode         Leaves out
================================  ======================  ====================
``rtmr.gds``                      layout                  nothing
``rtmr.lef``                      abstract                the inside of the
                                                          block, except
                                                          obstructions by
                                                          layer
``rtmr.v``                        netlist                 fill, tap and decap
                                                          cells
``rtmr_SS.lib``, ``rtmr_TT.lib``  SS, TT and FF, func     shift mode, and the
``rtmr_FF.lib``                                           register files'
                                                          power
``rtmr_SS.spef`` and the others   one extraction, named   corners, because
                                  for each corner         ASAP7 has one set of
                                                          extraction rules
``rtmr_func.sdc``,                func and shift, TT      ``set_driving_cell``
``rtmr_shift.sdc``
================================  ======================  ====================

Each Liberty view is written in a session of its own, because with several
corners loaded the fast view takes the slow clock-to-output. The views'
constraints leave ``set_driving_cell`` out, so every view assumes an ideal
transition at the clock ports. ``write_timing_model`` would otherwise count
the clock port's driving cell into every arc, and your chip timing would
add its own clock tree's transition a second time. On release 2.1 the
views' sessions give hold of +28.9 ps at SS, +16.8 ps at TT and +7.2 ps at
FF inside the block in the functional mode, within 0.4 ps of the sign-off
constraints' at each corner, and setup of +11.7 ps at SS, where the
sign-off constraints, with the driving cell at ``tx_ready2`` and the clock
ports, give +1.6 ps (run release-2.1, ``make views-timing``). Under the
views' constraints ``make hold-report`` finds at least +7.2 ps at FF and
+16.8 ps at TT in both modes. A chip that times the block flat with its
own clock tree typically sees a few ps less hold than the block alone.

