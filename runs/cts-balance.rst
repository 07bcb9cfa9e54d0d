Balancing the six clock trees
=============================

``clock_tree_synthesis`` builds each clock on its own and balances nothing
between them. With LVT buffers from BUFx4 to BUFx16f and the clock wires
estimated on M5, core_clk (14,300 registers) came out near the target and
the small trees far below it. From ``build/rtmr/logs/cts_tree.log``::

    cts: built slow core_clk insertion 291.3 ps, register skew 30.0 ps, all sinks 34.5 ps, register files 272.0 to 293.4 ps
    cts: built slow axi_clk  insertion 94.4 ps, register skew 4.4 ps
    cts: built slow rx_clk0  insertion 162.6 ps, register skew 17.8 ps

The flow now puts a chain of BUFx2_ASAP7_75t_L cells between each short
clock's port and its root buffer, at the port, so that each receive tree
keeps to its own lane band. It adds one buffer to every tree that is more
than 15 ps short of the longest, measures the gain, sizes the rest of the
chain from it and corrects by one buffer at most. Each buffer gave 18 to
19 ps at SS. Three rounds of legalization and measurement took about four
minutes.

========  ==========  =============  =============  ==========
Clock     Chain       Built (SS)     Balanced (SS)  Balanced
                                                    (FF)
========  ==========  =============  =============  ==========
core_clk  none        291 ps         291 ps         177 ps
axi_clk   11 buffers  94 ps          295 ps         165 ps
rx_clk0   7 buffers   163 ps         293 ps         167 ps
rx_clk1   7 buffers   163 ps         292 ps         165 ps
rx_clk2   7 buffers   168 ps         295 ps         168 ps
rx_clk3   7 buffers   168 ps         300 ps         169 ps
========  ==========  =============  =============  ==========

All six trees end within 9 ps of each other at SS and 12 ps at FF, against
the 30 ps allowed. The chains scale with the corner less than the
core_clk tree does, which is why axi_clk and the receive trees lead
core_clk by about 10 ps at FF.

The receive trees show 27 to 32 ps of register skew after balancing,
against 14 to 20 ps before. The chain delays a rising and a falling edge
differently, and the capture registers of ``rx_dataN`` take the falling
edge while the rest take the rising edge. No path joins the two sets within
a half cycle, so this spread costs no margin.

The tree builder's dummy loads are switched off (``-dont_use_dummy_load``),
because with the three Vt libraries loaded it stopped on CTS-0118 for
INVx13_ASAP7_75t_SL and CKINVDCx9p33_ASAP7_75t_R.
