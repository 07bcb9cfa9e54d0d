Release 2.0 defects: block align, AXI slave and clock alignment
===============================================================

Three defects of the gated RTL and one of the constraints were mended
before release 2.0 was routed, so that the block is laid out once with
them. Each defect has a bench case that fails on the RTL before the mend
and passes after it. The bench runs were built with Verilator 5.046 from
commit ``8bee7f0`` (before) and ``1d66c04`` (after), the constraint change
is in ``96a68fc``.

Block align at the densest line
-------------------------------

The source may send 13 blocks and two idle words in a row, 158 words, and
each lane must take a block every 16 core cycles, so the full-rate line is
158 words in 208 core cycles (``rx_clkN`` at 1.239 ns). Block align took
one staged word a cycle, idle words included, and its accumulator holds two
emits. At the end of each run the two idle words were dropped in two
cycles, the next START word was taken with the accumulator empty, and each
run took 209 cycles. The receive FIFO of every lane overflowed after about
880 cycles.

Block align now stages four words and drops a pair of idle words at a
boundary in one cycle, so the START word is taken while the accumulator
still emits. The four slots add 96 flip-flops and one clock gate a lane.

=================================  ==========================================  =========================
Run                                Before the mend                             After
=================================  ==========================================  =========================
Locked bench ``fullrate``          "log entry 80050031: block number 49 for    PASS, 16.00 cycles a
                                   lane 1 block 60 ... expected 60"            block
``rtmr_block_align_tb``            "block align falls behind the line: 5       PASS, 16.00, FIFO peak 2
``fullrate +idle=2``               words wait in the receive FIFO at cycle
                                   786, limit 4, after 47 blocks"
``rtmr_block_align_tb``            "... 5 words wait ... at cycle 837, limit   PASS, 16.10, FIFO peak 2
``fullrate +idle=3``               4, after 50 blocks"
=================================  ==========================================  =========================

Outside the configured runs, the unit bench passed 60 seeds each with two,
three and four idle words a run and with random run lengths of 1 to 13
blocks. Three idle words at a boundary take two cycles, since block align
looks one word behind the head, and that line still keeps up because it
brings one more word per run. The gating bench's full-rate runs used the
forbidden line of 14 blocks and one idle word and now use the densest
legal one. All eight gating runs pass, and the slot gates are open in
10.7% of cycles on the line-rate pipeline.

AXI slave in a core reset
-------------------------

The slave held off a new access with the core domain's own reset, the last
synchronizer stage. A ready raised on one ``axi_clk`` edge is taken on the
next, two core cycles later, so a read offered as the core reset began was
taken two core cycles into the reset and answered SLVERR. The slave now
holds its readies off from the second synchronizer stage until the last
one clears (``rst_hold`` of ``rtmr_reset_sync``).

AXI slave across an AXI reset
-----------------------------

The slave raised its readies from registered valids and took the access
on the ready alone. A manager that dropped its valids with the AXI reset
still had its read of ``LOG_POP`` or write of ``LANE_MAP`` carried out. The
slave now takes an access only on an edge at which the port's valids are
high with its ready, and otherwise returns to idle.

=================================  ==========================================  =========================
Run                                Before the mend                             After
=================================  ==========================================  =========================
Locked bench ``resets``,           "AXI ready is high 4 core cycles into a     PASS
``events``                         core reset"
``rtmr_axi_reset_tb``              "s_axi_arready is high after core edge      PASS
``core_reset +access=read``        N+4 of a core reset (read of ID offered
                                   after core edge N+0, fall after an
                                   axi_clk edge)"
``rtmr_axi_reset_tb``              "s_axi_awready is high after core edge      PASS
``core_reset +access=write``       N+4 ..."
``rtmr_axi_reset_tb``              "LOG_STATUS reads 00000002 after an AXI     PASS
``axi_reset +access=read``         reset, 00000003 before"
``rtmr_axi_reset_tb``              "LANE_MAP reads 00000001 after an AXI       PASS
``axi_reset +access=write``        reset, 00000000 before"
=================================  ==========================================  =========================

The design bench passes 20 of 20 items on the mended RTL (``make bench``),
and coverage with the new benches reaches 100% of lines and branches
(99.4% of branches by the design's own bench alone).

Edge alignment of core_clk and axi_clk
--------------------------------------

The functional constraints drive every input through a BUFx2, the clock
ports included. On release 1.1's block the ``core_clk`` pin loaded its
driver with the root buffer of its tree (10.5 fF) and the ``axi_clk`` pin
with the first cell of its delay chain (0.9 fF), so ``core_clk`` reached
its pin 29.7 ps after ``axi_clk`` at SS. That lag was setup margin on every
``axi_clk`` to ``core_clk`` path that edge-aligned clocks do not give, and
the views stage, which leaves the drivers out, showed -26.0 ps where
sign-off showed +3.8 ps.

The tree step now puts one BUFx2 next to every clock pin as the port's
only load, before the trees are balanced. ``make clock-report`` gives the
edges at the first cell behind each pin and fails an offset over 2 ps. On
the tree database of this build, with placement parasitics:

.. code-block:: text

   SS  core_clk_pin_buffer1510/A          2.6 axi_clk_delay_91529/A              3.2      -0.6
   TT  core_clk_pin_buffer1510/A          1.9 axi_clk_delay_91529/A              2.3      -0.4
   FF  core_clk_pin_buffer1510/A          1.4 axi_clk_delay_91529/A              1.7      -0.3

The pin buffer adds about 18 ps to ``core_clk``: its tree was 312.6 ps at
SS before balancing and 330.6 ps after, estimated, with a register skew of
59.8 ps.

Synthesis and placement
-----------------------

=========================  ================  ================
Figure                     Before (synth-    After (this
                           gated)            build)
=========================  ================  ================
Cells (synthesis)          103,715           105,432
Registers                  19,465            19,858
Clock gates                179               183
Chip area (Yosys, um2)     16,937            17,163
Setup at SS, placed        +13.7 ps          +1.4 ps
Placed utilization         55.4%             56.2%
=========================  ================  ================

Synthesis took 2 min 47 s. The flow's floorplan and scan check passes on
the placement, with every one of the 19,858 flip-flops on a chain.
