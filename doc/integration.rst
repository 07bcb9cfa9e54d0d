Catboat-RTMR integration notes
==============================

``rtmr`` is one flat hard block. You connect its west edge to the receive
side of the PHY wrapper, its east edge to the transmit side, and its north
edge to the management controller, the chip clock unit and the scan
controller. The ports are listed in Catboat-RTMR interface, section Ports,
and the pin order on each edge in Catboat-RTMR physical design, section
Pins.

Clocks
------

``core_clk`` comes from the chip PLL at 1.0625 GHz. ``axi_clk`` must be
``core_clk`` divided by two and edge-aligned with it, because the block
times the paths between the two as synchronous single-cycle paths. Each
``rx_clkN`` is the recovered clock of the PHY pair that the wrapper steers
onto lane N and is asynchronous to everything else. In scan shift mode all
six clock ports must be driven from the one test clock.

The block's trees are built for an insertion delay of at most 350 ps, to
match the PHY wrapper and the controller, which capture on trees balanced
to that figure.

Resets
------

Every reset port is active low and may be asserted and released at any
time. Each domain needs its clock running to enter reset: the domain is in
reset four of its own clock cycles after the port falls. Hold a reset port
low for at least eight cycles of the slowest clock it serves. Resets of
separate domains may be applied alone, and what each does is given in
Catboat-RTMR interface, section Resets as seen at the ports.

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
SLVERR.

Lane map changes are mode changes: every lane drops lock and both groups
realign on their next ALIGN blocks. Write ``LANE_MAP`` only during link
retraining, when the far ends send ALIGN blocks.
