Catboat-RTMR interface
======================

This is what you see at the ports and registers of ``rtmr``. The line
format, the FEC code and the behaviour of the datapath are in
Catboat-RTMR specification.

Ports
-----

West edge, receive, for N = 0 to 3, lane 0 in the south.

====================  ===  =====================================================
Port                  Dir  Meaning
====================  ===  =====================================================
``rx_dataN[111:0]``   in   56 trits, trit ``t`` on bits ``[2t+1:2t]``
``rx_clkN``           in   Recovered clock, 2.1875 ns nominal. Data is valid
                           875 ps after the rising edge at the pin and holds
                           120 ps after the next one. 1.239 ns at the
                           fastest, see below
``rx_rst_nN``         in   Receive domain reset, active low, asynchronous
====================  ===  =====================================================

East edge, transmit, for N = 0 to 3, lane 0 in the south.

====================  ===  =====================================================
Port                  Dir  Meaning
====================  ===  =====================================================
``tx_dataN[111:0]``   out  56 trits, as on the receive side
``tx_validN``         out  A word is offered
``tx_readyN``         in   The PHY takes the word on this ``core_clk`` edge
====================  ===  =====================================================

The receive path takes the densest line that the source may send, 13
blocks and two idle words, one block every 16 ``core_clk`` cycles, with
``rx_clkN`` as fast as 1.239 ns. A faster line overflows the receive FIFO,
which sets the lane's receive FIFO overflow event and drops lock.

A word is transferred on each rising ``core_clk`` edge at which both
``tx_validN`` and ``tx_readyN`` are high. ``tx_validN`` and ``tx_dataN`` hold
until the word is taken. ``tx_readyN`` may be low for any number of cycles.
The PHY takes words on all lanes of a group at one long-term rate; their
``tx_readyN`` patterns may differ in phase. A stall of one lane alone leaves
its words behind its group's by the stall until the group hunts again.

North edge.

=========================  ===  ================================================
Port                       Dir  Meaning
=========================  ===  ================================================
``core_clk``               in   1.0625 GHz
``axi_clk``                in   ``core_clk`` divided by two, edge-aligned
``core_rst_n``             in   Core domain reset, active low, asynchronous
``axi_rst_n``              in   AXI domain reset, active low, asynchronous
``scan_en``                in   Scan shift enable, 0 in functional mode
``scan_in[15:0]``          in   Scan chain inputs
``scan_out[15:0]``         out  Scan chain outputs, 0 while ``scan_en`` is 0
``s_axi_awvalid``          in   AXI4-Lite write address
``s_axi_awready``          out
``s_axi_awaddr[11:0]``     in
``s_axi_wvalid``           in   Write data
``s_axi_wready``           out
``s_axi_wdata[31:0]``      in   Bits ``[31:14]`` unread (``[31:12]`` in
                                release 1.0)
``s_axi_wstrb[3:0]``       in   Ignored: every write writes all 32 bits
``s_axi_bvalid``           out  Write response
``s_axi_bready``           in
``s_axi_bresp[1:0]``       out
``s_axi_arvalid``          in   Read address
``s_axi_arready``          out
``s_axi_araddr[11:0]``     in
``s_axi_rvalid``           out  Read data
``s_axi_rready``           in
``s_axi_rdata[31:0]``      out
``s_axi_rresp[1:0]``       out
=========================  ===  ================================================

AXI access
----------

The slave handles one access at a time. It accepts a write when both
``s_axi_awvalid`` and ``s_axi_wvalid`` are high, taking address and data on
the same edge, and a read when ``s_axi_arvalid`` is high. If a write and a
read are both offered while the slave is idle, the write is taken first.
The response comes a few ``axi_clk`` cycles later and is held until the
manager takes it. Addresses are byte addresses of 32-bit registers; the two
low address bits are ignored.

A mapped address answers OKAY (``2'b00``). An unmapped address answers
SLVERR (``2'b10``); a read then returns 0 and a write changes nothing. A
write of 3 to ``LANE_MAP`` also answers SLVERR, as described under
Registers.

Registers
---------

=======  ===============  ======  =================================================
Offset   Name             Access  Contents
=======  ===============  ======  =================================================
0x000    ``ID``           RO      0x52544D52
0x004    ``LANE_MAP``     RW      ``[1:0]`` groups: 0 is 2+2, 1 is 3+1, 2 is 1+3,
                                  3 is refused with SLVERR
0x008    ``STATUS``       RO      ``[3:0]`` lane N locked, ``[5:4]`` group 0 and
                                  group 1 aligned
0x00C    ``EVENTS``       RW1C    ``[3:0]`` receive FIFO overflow, ``[7:4]`` deskew
                                  overflow, ``[11:8]`` lock lost, for lane N,
                                  ``[13:12]`` group 0 and group 1 realigned
0x100    ``CORR_SYM0``    RC      Lane 0 corrected symbols
0x104    ``CORR_BLK0``    RC      Lane 0 corrected blocks
0x108    ``UNCORR_BLK0``  RC      Lane 0 uncorrectable blocks
0x10C    ``CRC_ERR0``     RC      Lane 0 blocks with a CRC error
0x110    ...              RC      Lanes 1 to 3 at 0x110, 0x120 and 0x130
0x200    ``LOG_POP``      RO      Oldest error log entry, removed by the read
0x204    ``LOG_STATUS``   RW1C    ``[4:0]`` entries held, ``[8]`` overflow
=======  ===============  ======  =================================================

Bits not listed read 0. Writes ignore bits that are not listed. Writes to
RO registers answer OKAY and change nothing.

``LANE_MAP``. Reset value 0. A write of 0, 1 or 2 stores the value and is a
mode change, even if the value is unchanged: every lane drops lock and
flushes, both groups hunt, and the transmit side sends idle words until the
groups realign on their next ALIGN blocks. A write of 3 is refused. It
answers SLVERR, stores nothing and is no mode change, so no lane drops lock
and no group realigns. Release 1.0 refused it in the same way but answered
OKAY.

``STATUS``. Lane N is locked while its block align has lock. A group is
aligned from the cycle that it releases its first ALIGN blocks until it
returns to hunt.

``EVENTS``. Each bit is set by its event and cleared by writing 1 to it.
``[11:8]`` is set when a locked lane drops lock.
Writing 0 leaves a bit as it is. A bit whose event occurs in the same cycle
as a write of 1 stays set. Core reset clears every bit.

Bit 12+g is set when group g becomes aligned, that is when ``STATUS[4+g]``
rises. This happens whenever the group aligns again after a return to hunt
(for example after a mode change, a lane's loss of lock or a receive reset)
and at the first alignment after core reset. The bit is set at the end of
the first core cycle in which ``STATUS[4+g]`` reads 1. An ``EVENTS`` read
that the core domain carries out in that same cycle still returns it clear,
and a read carried out in any later cycle returns it set. While
``STATUS[4+g]`` stays at 1 the bit is not set again. You can therefore see
every realignment even when you poll ``STATUS`` too slowly to catch the
drop. Release 1.0 had no bits above 11 in ``EVENTS`` (they read 0) and
ignored write data bits above 11.

Counters (RC: cleared by any write). Each counter is 32 bits and holds at
0xFFFFFFFF. ``CORR_SYMn`` adds the corrected symbol count of every
correctable block. ``CORR_BLKn`` counts correctable blocks with at least one
correction, ``UNCORR_BLKn`` uncorrectable blocks and ``CRC_ERRn`` correctable
blocks whose CRC fails after correction. A write clears the counter, and an
increment in the same core cycle as the clearing write is kept: the counter
then holds that increment alone.

Error log. A FIFO of 16 entries. An uncorrectable block, or a correctable
block with a CRC error, adds one entry.

===========  ===========================================================
Bits         Entry field
===========  ===========================================================
``[15:0]``   Block number: the count of blocks that the lane's FEC has
             delivered since core reset, before this block, modulo 65,536
``[17:16]``  Lane
``[19:18]``  Kind: 1 uncorrectable, 2 CRC error
``[31]``     Valid: 1 for an entry, 0 for a read of an empty log
===========  ===========================================================

Entries of different lanes that are due in the same cycle are added in lane
order, lane 0 first, within four core cycles. A read of ``LOG_POP`` returns
the oldest entry and removes it; a read of an empty log returns 0. If an
entry is added in the same cycle as a pop, both happen: a pop of an empty
log still returns 0 and the new entry stays. When the log holds 16 entries,
a new entry is dropped and ``LOG_STATUS[8]`` is set, unless a pop happens in
the same cycle, in which case the entry is kept. ``LOG_STATUS[8]`` is
cleared by writing 1 to it; set and clear in the same cycle leave it set.

Resets as seen at the ports
---------------------------

=================  =========================================================
Reset              Seen at the ports
=================  =========================================================
``core_rst_n``     Within four ``core_clk`` cycles the AXI ready outputs are
                   low, and within five every ``tx_validN`` is low.
                   Registers return to their reset values. An access
                   already accepted completes with SLVERR and read data 0.
``axi_rst_n``      Within four ``axi_clk`` cycles the slave is idle, with
                   no response pending and its ready outputs low. The access
                   in progress gets no response. An access that the slave
                   has already taken may or may not take effect. Registers
                   keep their values.
``rx_rst_nN``      About five ``rx_clkN`` cycles and three to four
                   ``core_clk`` cycles after the port falls, lane N drops
                   lock and flushes, and its group hunts. The other group
                   carries on.
=================  =========================================================

The slave raises a ready output only after it has seen the matching valid
input, as AXI allows, so a manager must not wait for ready before offering
valid. It takes an access only on an edge at which the valid is high with
the ready. An access may be offered in the first ``axi_clk`` cycle after a reset
ends, and is then taken. No port accepts a transfer while the logic behind
it is in reset.
