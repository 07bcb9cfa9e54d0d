Register-file clock pins on the core_clk tree
=============================================

The tree builder would give the eight register files a macro tree of their
own, so ``flow/cts.tcl`` takes their ``rclk`` and ``wclk`` pins off
``core_clk`` before ``clock_tree_synthesis`` and hangs them on the register
tree afterwards. Where they are hung decided both the register skew and the
register-file arrival. Each pin loads its net with 25 fF, so a register
file adds 50 fF wherever it goes.

The first tries connected the pins straight to a tree net. On a leaf net the
extra load made that leaf and its register file late. On the input net of
the nearest leaf buffer it slowed the whole branch instead, and every leaf
under it arrived late. From ``build/rtmr/logs/cts_tree.log`` of that run::

    cts: built slow core_clk insertion 291.4 ps, register skew 64.1 ps, all sinks 64.1 ps, register files 286.2 to 302.8 ps

The 5% of registers past 315 ps all sat under the eight loaded branches.

Each register file now gets a BUFx8 of its own (``clkbuf_sram_*``), placed
at its clock pins, so that the tree sees one buffer input. Fed from the
input net of the nearest leaf, the register files were 31 to 48 ps late,
because the buffer drives 50 fF and is slower than a leaf buffer. The flow
therefore measures the buffer delay once and moves each buffer up the tree
to the net that brings its register file closest to 10 ps ahead of the mean
register arrival at SS. Seven went up one level and one went up three.

=================================  ========  ========  ==============  =============
Register files hung on (SS)        Register  All-sink  Register files  Register mean
                                   skew      skew      vs mean
=================================  ========  ========  ==============  =============
Leaf net, standin placement        41 ps     45 ps     +16 to +27 ps   288 ps
Leaf input net                     64 ps     64 ps     -5 to +12 ps    291 ps
Own buffer on the leaf input net   24 ps     61 ps     +31 to +48 ps   290 ps
Own buffer, moved up the tree      30 ps     35 ps     -19 to +2 ps    291 ps
=================================  ========  ========  ==============  =============

At FF the last run gives 21 ps of register skew, 25 ps over all sinks, and
register files 2 to 16 ps ahead of the registers. The first row comes from
a legalized copy of an earlier global placement, and the others from two
successive versions of ``build/rtmr/5_place.odb`` (the last row from the
second). All figures are at placement, with the clock wires estimated on
M5. The routed figures will come from ``scripts/clock_report.tcl``.
