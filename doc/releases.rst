Releases
========

Each release is a commit from which a clean checkout builds the block and
its sign-off. Check out the commit into an empty folder, link or create an
empty ``build/`` and run ``make signoff``.

=======  ===========  ==============================================================
Release  Commit       State
=======  ===========  ==============================================================
1.0      ``3396f35``  Signed off: ``SIGNOFF PASS rtmr: 29 passed`` with ``--release``
1.1      ``f5f60ea``  ECO on the routed database of 1.0, not signed off (equiv
                      undecided, a ``tool:`` row)
2.0      ``2efc9d3``  Signed off: ``SIGNOFF PASS rtmr: 29 passed`` with ``--release``
2.1      ``4229799``  Signed off: ``SIGNOFF PASS rtmr: 29 passed`` with ``--release``
=======  ===========  ==============================================================

At ``f5f60ea``, ``make signoff`` rebuilds release 1.0, signs it off, applies
release 1.1's patches to a copy of the RTL and bench, makes the ECO on the
routed database and signs off the ECO block with ``signoff/rtmr-eco.toml``.
It took 5 hours 47 minutes on 15 cores in the release run of 1.1.

Release 1.0
-----------

Release 1.0 is commit ``3396f35``. A clean-checkout ``make signoff`` (a
fresh clone with an empty ``build/``, commit ``e953aea``) built it to GDS
and the hand-off views and ended in ``SIGNOFF PASS rtmr: 28 passed``, with
``signoff/pending`` empty and every one of the project's own checks passing
(run record signoff-third). On that build,
``signoff run signoff/rtmr.toml --release``, which allows nothing open and
compares the figures with the record, ended in
``SIGNOFF PASS rtmr: 29 passed`` (run record release-1.0). The RTL froze on
commit ``abd178e``.

Release 1.1
-----------

Release 1.1 changes two registers (Catboat-RTMR interface, section
Registers):

- ``EVENTS[13:12]``, group realigned: bit 12+g is set in the core cycle in
  which group g becomes aligned (``STATUS[4+g]`` rises) after a mode change,
  a lane's loss of lock or a receive reset. Write 1 to clear; an event in
  the cycle of the clearing write leaves the bit set. Release 1.0 read 0
  there.
- A write of 3 to ``LANE_MAP`` answers SLVERR and still changes nothing.
  Release 1.0 answered OKAY.

The change was made after block freeze as an ECO on the routed database of
release 1.0, which has no spare cells, so it is an all-layer ECO
(run record eco-1.1). At ``f5f60ea``, ``eco/rtl.patch`` and ``eco/tb.patch``
are applied to a copy of ``rtl/`` and ``tb/`` under ``build/eco/src``, which is
synthesized with the settings of release 1.0. Release 2.0 carries both
patches in ``rtl/`` and ``tb/``. ``eco/cone_diff.py`` finds the
fan-in cones of the three changed registers and the six new ones by
comparing the two netlists, ``eco/eco.tcl`` copies them into the routed
database with every existing cell locked, sweeps the gates left without a
load, stitches the new flip-flops into the scan chains of their
neighbours, and ``eco/eco_route.tcl`` routes incrementally. The release 1.0
stages then run the timing ECO, fill, GDS and views on the ECO block.
``signoff/rtmr-eco.toml`` is its sign-off configuration: it includes the
locked limits unchanged, freezes ports, pins, pin order, outline, clock
tree and placement against the release 1.0 database, and lists the six
added flip-flops and the 68 removed gates under ``except``.

The bench changes of 1.1 travelled in ``eco/tb.patch`` (Catboat-RTMR verification):
runs ``realign`` and ``events`` for the new register rules, a counter bench
that preloads the counters by deposit to count across the carry into bit
28 and into saturation, an assertion that the two terms of the deskew
buffer's drop condition are never high together, and a burst that
triggers the spliced-block checks. The locked-clock run is one of the
design's runs in both configurations, and synthesis depends on the RTL
file list only.

.. list-table::
   :header-rows: 1

   * - ECO figure
     - Value
   * - Cells added
     - 104 (96 copied gates, 6 flip-flops, 2 port buffers); goal at most 150
   * - Cells removed
     - 68
   * - Cells resized
     - 0
   * - Cells moved
     - 0 (goal 0)
   * - Nets rerouted
     - 15,415 in the release run (15,578 in the clean build of signoff-1.1, on the other host group's database)
   * - ECO stage time, 8 threads
     - 93 min 31 s from the cone copy to the GDS in the release run, with the release 1.0 sign-off run beside it for 73 minutes (detailed route 4,591 s); about 65 minutes in the clean build of run record signoff-1.1 (53 min 56 s to route); the aim of one hour was missed both times
   * - New flip-flops in scan chains
     - ``s_axi_wdata[13:12]``'s request registers behind ``axi_slave.s_axi_rdata[25]`` in the ``axi_clk`` chain 11 (73 to 75 flip-flops); ``EVENTS[13:12]`` behind a lane 3 correction register and the two group aligned registers behind two lane 2 encoder registers, in the ``core_clk`` chains 4 and 5 (1,301 to 1,303 and 1,302 to 1,304); ``make eco-scan-shift`` shifts every bit of all 16 chains


Release 2.0
-----------

Release 2.0 is commit ``2efc9d3``. It gates the core-domain registers of
every lane in groups, each group behind its own clock gate, and the clocks
of the eight register files, with 183 clock gates in all (Catboat-RTMR
physical design, section Clock gates). Release 1.1's register change is
in the RTL. Three RTL defects were mended before layout: block align keeps
up with the densest legal line (13 blocks and two idle words in 208 core
cycles), and the AXI slave takes no access in a core reset or across an
AXI reset (run record defects-2.0). ``core_clk`` and ``axi_clk`` are
edge-aligned at their pins, each pin loaded by one buffer next to it. The
outline, the pins and their order are those of release 1.0.

A clean-checkout ``make signoff`` (a fresh clone with an empty ``build/``)
built it to GDS and the views in 1 hour 17 minutes and ended in
``SIGNOFF PASS rtmr: 27 passed`` (the lock not applicable in that folder),
with 13 of the project's 14 steps passing; ``block-figures`` fails on the
starting utilization, a pending row (run record release-2.0). Every
database of that build equals the one of the first full pass (run record
signoff-gated) bit for bit. On that build,
``signoff run signoff/rtmr.toml --release``, which allows nothing open,
counts the design's own bench runs alone for coverage and mutants and
compares the figures with the record, ended in
``SIGNOFF PASS rtmr: 29 passed`` (run record release-2.0). The RTL froze
from the first full pass.

Release 2.1
-----------

Release 2.1 is commit ``4229799``. It is release 2.0 with a wider timing
ECO: the ECO stage raises a hold slack that is met but under 6 ps to that
floor, and buffers by hand an endpoint that its repair mended only on the
session's estimate (Catboat-RTMR physical design, section Routing and ECO).
The RTL, the netlist, the placement, the clock tree and the routing up to
the ECO are those of release 2.0. The ECO added one hold buffer and one
buffer by hand in func mode and one hold buffer in shift mode (run record
eco-hold-floor-2).

A clean clone of ``31411fd`` built release 2.0 to GDS and signed it off on
this machine (run record release-2.0-repeat). That clone then moved to
commit ``b0d589b``, which sets the floor, and ``make signoff`` redid the
ECO, the finish, the views and the sign-off on the same build folder. It
ended in ``SIGNOFF PASS rtmr: 28 passed`` with 13 of the project's 14
steps passing; ``block-figures`` fails on the pending starting
utilization. Its figures went into ``runs/signoff.csv`` (commit
``4229799``), and on that build ``signoff run signoff/rtmr.toml
--release`` ended in ``SIGNOFF PASS rtmr: 29 passed`` (run record
release-2.1).

Every figure of release 2.0 holds for release 2.1 except these, from the
release run of 2.1 (run record release-2.1):

====================================  ===================  ===================
Figure                                Release 2.0          Release 2.1
====================================  ===================  ===================
Hold, func and shift, FF              +2.4 ps              +7.2 ps
Hold, func and shift, TT              +13.4 ps             +16.8 ps
Hold, func and shift, SS              +27.4 and +25.3 ps   +29.2 ps
Hold under the views' constraints     +2.4 ps at FF        +7.2 ps at FF,
                                                           +16.8 ps at TT
Setup, func SS, TT and FF             +1.614, +114.1,      +1.580, +114.2,
                                      +172.2 ps            +172.5 ps
Routed cells                          115,431              115,434
Hold buffers                          6,512, 2.67%         6,514, 2.68%
====================================  ===================  ===================

The hold-buffer count takes the cells named ``hold<N>`` and leaves out the
one buffer that the ECO places by hand (``eco_hold_0``).

Targets and results
-------------------

Release 2.0's figures come from its release run (run record
release-2.0). Release 2.1 has the same figures except those in the table
of section Release 2.1. Release 1.0's figures come from the build that release 1.0 names: a fresh
clone with an empty ``build/``, built to GDS and the views on commit
``f77a1a9``, then moved to commit ``e953aea`` (which changes no flow input)
for ``make signoff`` (run record rebuild-port-buffers,
run record signoff-third); the release run of release 1.1
rebuilt the same figures. The ECO block's come from that release run
(run record release-1.1), in which the ECO configuration's
only failing group was equiv (Open items); every other figure below
passed there.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 2.0
     - Release 1.0
     - Release 1.1 (ECO block, not signed off)
     - Source
   * - Setup, func and shift, SS, TT and FF, extracted
     - met
     - func +1.6 ps at SS
     - func +8.6 ps at SS (clean builds give +8.6 or +6.0 ps by host, see below)
     - func +3.8 ps at SS
     - sign-off slack
   * - Hold, func and shift, SS, TT and FF, extracted
     - met
     - func and shift +2.4 ps at FF, +13.4 ps at TT
     - func +6.0 ps at FF, +13.9 ps at TT; shift +4.1 ps at FF
     - func +7.0 ps at FF, +15.3 ps at TT; shift +5.3 ps at FF
     - sign-off slack
   * - Hold inside the block under the views' constraints
     - no miss at any corner
     - at least +2.4 ps at FF and +7.6 ps at TT, both modes
     - at least +6.0 ps at FF, +8.9 ps at TT, both modes
     - at least +5.5 ps at FF (``s_axi_wdata[12]`` into its new request register), +8.0 ps at TT, both modes
     - ``make hold-report``, ``make eco-hold-report``
   * - Insertion delay, every clock
     - 350 ps or less
     - 297.7 ps core_clk mean, 333.9 ps latest sink (core_clk), at SS
     - 252.6 ps core_clk mean, 271.3 ps latest sink (rx_clk0), at SS
     - 253.1 ps core_clk mean, 272.8 ps latest sink (rx_clk0), at SS
     - ``make clock-report``, ``make eco-clock-report``
   * - Skew within a domain
     - 80 ps or less
     - core_clk registers 59.1 ps, all sinks 59.1 ps at SS (plan 50 ps, pending); rx_clk1 28.1 ps
     - core_clk registers 26.6 ps, all sinks 35.9 ps at SS; rx_clk2 36.4 ps
     - core_clk registers 26.5 ps, all sinks 35.5 ps at SS; rx_clk2 36.2 ps
     - same
   * - Trees balanced to a common insertion
     - within 30 ps
     - 12.7 ps at SS, 14.5 ps at TT, 18.0 ps at FF
     - 6.4 ps at SS, 10.6 ps at TT, 15.3 ps at FF
     - 6.8 ps at SS, 11.0 ps at TT, 15.2 ps at FF
     - same
   * - Hold-buffer area
     - 8% of standard-cell area or less
     - 2.67% (6,512 buffers, 474.7 um2)
     - 3.55% (9,137 buffers, 666.1 um2)
     - 3.55% (9,137 buffers, 666.1 um2)
     - ``make block-figures``, ``make eco-block-figures``
   * - SLVT share
     - 28% of cells or less
     - 9.68%
     - 9.07%
     - 9.07%
     - same
   * - Starting utilization
     - 54%
     - 50.79% (59.0% routed), pending
     - 53.91% (62.0% routed)
     - 53.91% (62.02% routed)
     - same
   * - Die outline
     - 35,528 um2 or less
     - 35,528 um2, release 1.0's outline and pins
     - 35,528 um2 (230.85 x 153.90 um, 1.5 : 1)
     - unchanged (frozen)
     - sign-off goals, frozen
   * - Port buffers
     - one at every port that switches
     - at every port that switches (sign-off electrical)
     - 1,021 buffers, each within 3.9 um of its pin after placement
     - 1,023: two more for ``s_axi_wdata[13:12]``, 2.2 um from their pins
     - sign-off electrical
   * - Workload power at TT
     - 121 mW or less from 2.0 on
     - 94.56 mW (clock gating)
     - 134.9 mW
     - 134.9 mW
     - sign-off power, goals
   * - Static IR drop
     - 2% per rail
     - VDD 1.27%, VSS 1.34%, at 94.56 mW (TT, workload run)
     - VDD 1.78%, VSS 1.90%, at 134.9 mW (TT, workload run)
     - VDD 1.78%, VSS 1.90%, at 134.9 mW (TT, workload run)
     - sign-off ir, power
   * - Correction latency
     - 24 cycles or less
     - 20 cycles
     - 20 cycles
     - 20 cycles
     - ``make latency``
   * - Lane throughput, full rate
     - 16 cycles a block or less
     - 16, on 13 blocks and two idle words
     - 16
     - 16
     - sign-off goals, bench run ``fullrate``
   * - Bench runs
     - all pass
     - 12 of 12, also on the synthesized and final netlists (24 of 24)
     - 9 of 9, also on the synthesized and final netlists (18 of 18)
     - 12 of 12 on the patched copy, also on its synthesized and final netlists (24 of 24)
     - sign-off bench, gatesim
   * - Mutants caught
     - 85% of all, 70% in control
     - 27 of 30 (90%) by the design's own runs, one proved equivalent, control 19 of 20 (95%); 30 of 30 and 20 of 20 with the block align and AXI reset benches
     - 28 of 30 (93%), 20 of 20
     - 29 of 30 (97%) with the counter bench, one proved equivalent; 28 of 30 (93%) by the design's own runs (signoff-1.1); control 20 of 20
     - sign-off mutants
   * - Coverage
     - 90% of lines and branches
     - 100% of lines (1,127), 99.4% of branches (494 of 497) by the design's own runs; 100% of both with the block align and AXI reset benches
     - 100% of lines, 99.8% of branches
     - 100% of lines (1,091), 100% of branches (505)
     - sign-off coverage
   * - Cells
     - about 50,000 (size check: 150,000)
     - 105,432 synthesized, 115,431 routed without fill
     - 119,844 synthesized, 131,830 routed without fill
     - 120,528 synthesized from the patched RTL, 131,866 routed without fill
     - sign-off size, ``make unit-cells``
   * - Routing layers
     - signals M1 to M7, power M8 and M9
     - as required
     - as required
     - as required
     - sign-off routing
   * - Global route overflow, router violations
     - none
     - 0 and 0, detailed route in 31 minutes
     - 0 and 0, detailed route in 80 minutes
     - 0 router violations, ECO detailed route in 77 minutes (4,591 s)
     - run record release-1.1
   * - DRC of the GDS
     - no class beyond a stock block's
     - passes on 77 of 384 windows
     - passes on 77 of 384 windows
     - passes on 77 of 384 windows
     - sign-off drc
   * - LVS of the GDS
     - clean
     - passes (metal traced to pins)
     - passes (metal traced to pins; the kit has no LVS deck)
     - passes (metal traced to pins)
     - sign-off lvs
   * - Scan shift, 16 chains
     - every bit
     - 19,858 flip-flops, every bit right
     - 19,326 flip-flops, every bit right
     - 19,332 flip-flops, every bit right
     - ``make scan-shift``, ``make eco-scan-shift``
   * - Control outputs after reset, four-state
     - none unknown
     - 0 of 504 samples, on synth.v and final.odb
     - 0 of 504 samples, on synth.v and final.odb
     - 0 of 504 samples, on the ECO's synth.v and final.odb
     - ``make reset-xcheck``, ``make eco-reset-xcheck``


Slack by mode and corner, worst of all path groups from the sign-off
command's figures: release 2.0 from its release run (run record
release-2.0), releases 1.0 and 1.1 from the release run of 1.1 (run record
release-1.1), whose release 1.0 rebuild sits under the ECO:

.. list-table::
   :header-rows: 1

   * - Check
     - Mode
     - Corner
     - Release 2.0
     - Release 1.0, rebuilt
     - Release 1.1 (ECO)
   * - Setup
     - func
     - SS
     - +1.6 ps
     - +8.6 ps
     - +3.8 ps
   * - Setup
     - func
     - TT
     - +114.1 ps
     - +127.0 ps
     - +124.6 ps
   * - Setup
     - func
     - FF
     - +172.2 ps
     - +191.8 ps
     - +191.5 ps
   * - Setup
     - shift
     - SS
     - +3,444.4 ps
     - +3,458.5 ps
     - +3,454.3 ps
   * - Setup
     - shift
     - TT
     - +3,508.1 ps
     - +3,522.7 ps
     - +3,518.1 ps
   * - Setup
     - shift
     - FF
     - +3,546.0 ps
     - +3,560.6 ps
     - +3,557.7 ps
   * - Hold
     - func
     - SS
     - +27.4 ps
     - +24.6 ps
     - +24.9 ps
   * - Hold
     - func
     - TT
     - +13.4 ps
     - +13.9 ps
     - +15.3 ps
   * - Hold
     - func
     - FF
     - +2.4 ps
     - +6.0 ps
     - +7.0 ps
   * - Hold
     - shift
     - SS
     - +25.3 ps
     - +24.6 ps
     - +24.9 ps
   * - Hold
     - shift
     - TT
     - +13.4 ps
     - +13.9 ps
     - +14.6 ps
   * - Hold
     - shift
     - FF
     - +2.4 ps
     - +4.1 ps
     - +5.3 ps


Spread between clean builds of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four clean builds of release 1.0 are known: the one that release 1.0
names, a clean-checkout ``make signoff`` of commit ``07af79b`` on another
machine, the rebuild of release 1.0 in the clean build of
run record signoff-1.1, and the rebuild in the release run
of release 1.1 (run record release-1.1), each on a machine
of its own. Placement repeated exactly in all four. The tree stage
repeats bit for bit on one machine at the pinned thread count
(run record tree-repeat), so the spread comes from the host:
the builds fall into two groups, and within a group every figure below is
equal.

.. list-table::
   :header-rows: 1

   * - Figure
     - Build that release 1.0 names, and the release 1.1 run
     - Clean run of ``07af79b``, and the rebuild in run record signoff-1.1
   * - Hold TNS at FF before tree repair
     - -36,196.0 ps
     - -36,193.0 ps
   * - Hold buffers
     - 9,137
     - 9,138
   * - Setup at SS, ECO stage extraction
     - +9.7 ps
     - +6.8 ps
   * - Sign-off setup, func SS
     - +8.6 ps
     - +6.0 ps
   * - Sign-off hold, shift FF
     - +4.1 ps
     - +4.0 ps
   * - Views' hold FF / TT / SS
     - +6.0 / +10.5 / +6.3 ps
     - +6.9 / +10.3 / +6.5 ps


A clean build gives +8.6 ps or +6.0 ps of sign-off setup at SS, by the
host it runs on; release 1.0 names +8.6 ps, the release 1.1 run rebuilt
exactly that, and the spread seen between clean builds is 2.6 ps.

The cell count is 2.4 times the estimate of 50,000, below the size check of
150,000. ``make unit-cells`` splits it by unit, counting each unnamed gate
with the registers it feeds, so these figures are estimates.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells per lane
     - Cells, all lanes
     - Area, all lanes (um2)
   * - Transmit gearbox (``tx_gearbox``)
     - 6,628
     - 26,511
     - 3,294.8
   * - FEC corrector (``fec_correct``)
     - 4,552
     - 18,208
     - 2,340.3
   * - Block align (``block_align``)
     - 4,380
     - 17,521
     - 2,305.9
   * - Deskew buffer (register file included) (``deskew``)
     - 862
     - 3,448
     - 1,506.3
   * - Transmit port (``tx_port``)
     - 2,250
     - 9,002
     - 1,192.1
   * - Correction buffer (register file included) (``corr_buffer``)
     - 120
     - 481
     - 1,133.5
   * - Error solver (``solver``)
     - 2,267
     - 9,069
     - 1,117.2
   * - Receive FIFO (``rx_fifo``)
     - 1,078
     - 4,314
     - 1,035.3
   * - RS encoder (``rs_encode``)
     - 1,506
     - 6,025
     - 904.3
   * - Syndrome unit (``fec_syndrome``)
     - 1,128
     - 4,511
     - 594.9
   * - Trit decoders (``decode``)
     - 1,136
     - 4,546
     - 592.1
   * - CRC check (``crc_check``)
     - 958
     - 3,832
     - 565.7
   * - Trit encoders (``encode``)
     - 823
     - 3,291
     - 398.8
   * - Receive capture (``rx_capture``)
     - 336
     - 1,344
     - 280.9
   * - Receive reset synchronizer (``rx_reset_sync``)
     - 8
     - 32
     - 5.4
   * - Lane pipeline glue (``lane_pipe``)
     - 2
     - 8
     - 1.5
   * - Registers and counters (``regs``)
     - 
     - 6,191
     - 760.7
   * - Group deskew control (``deskew_ctrl``)
     - 
     - 1,213
     - 150.8
   * - AXI slave (``axi_slave``)
     - 
     - 264
     - 37.7
   * - AXI reset synchronizer (``axi_reset_sync``)
     - 
     - 8
     - 1.3
   * - Core reset synchronizer (``core_reset_sync``)
     - 
     - 8
     - 1.3
   * - Top level (scan_out ties) (``top``)
     - 
     - 17
     - 1.2
   * - Total
     - 
     - 119,844
     - 18,222.2


Build times
-----------

``make signoff`` from a clean checkout of release 1.0 (``07af79b``) took
4 hours 07 minutes on 15 cores. In the clean build of signoff-1.1, release 1.0 took
2 hours 17 minutes to GDS and the views (70 minutes of it in detailed
routing), the ECO about 65 minutes to its GDS, and the rest of ``make
signoff`` 70 minutes, in which the ECO's sign-off run was killed for memory;
run again alone at 14 jobs it took 58 minutes (run record signoff-1.1).
The release run of release 1.1, ``make signoff`` from a clean checkout,
took 5 hours 47 minutes (5 h 46 min 46 s) on 15 cores: release 1.0 2
hours 26 minutes to GDS and the views (82 minutes of detailed routing),
the ECO 1 hour 34 minutes from the cone copy to its GDS beside the
release 1.0 sign-off run, the ECO's views 19 minutes, and its sign-off
run 78 minutes with the project's steps beside it
(run record release-1.1).

The release run of release 2.0, ``make signoff`` from a clean checkout,
took 1 hour 57 minutes on 15 cores: 1 hour 17 minutes to GDS and the views
(31 minutes of detailed routing), the sign-off run 33 minutes with the
project's steps beside it, and the steps that read its results 7 minutes.
``signoff run --release`` on that build took 29 minutes at 14 jobs (run record
release-2.0).

For release 2.1, the clean build of ``31411fd`` took 1 hour 58 minutes to
its sign-off (run record release-2.0-repeat). On that build the ECO, the
finish and the views at the release commit took 1 hour 3 minutes, each of
the ECO's two incremental routes about 20 minutes, and ``make signoff``
then took 36 minutes for the sign-off run and the project's steps.
``signoff run --release`` took 29 minutes at 14 jobs (run record
release-2.1).

Open items of releases 2.0 and 2.1
----------------------------------

``signoff/pending`` holds two rows, both the project's own figures:

- **Starting utilization** 50.79% against 54% (``starting_utilization``).
  Release 2.0 keeps release 1.0's outline of 230.85 x 153.90 um, sized at
  54% from release 1.0's first synthesis, so that every pin stays where the
  integration expects it. The gated RTL synthesizes to 6% less area
  (17,163 against 18,222 um2, mostly the gearbox's queue), and 54% in that
  outline would need logic added to reach a size.
- **Register skew of core_clk** 59.1 ps at SS against the plan's 50 ps,
  inside the 80 ps cap (``register_skew``). Three tree attempts (run records
  cts-gated, tree-gates, signoff-gated) reached 50.8 ps before routing at
  best. The gated branches, the register block's counter gate with 576
  flip-flops and the solver gates, land later than the ungated registers,
  and the tree builder balances them only in steps of a root buffer's
  delay.

Other items open at releases 2.0 and 2.1, none a failure of a check:

- The hold margin at FF is 7.2 ps in both modes on release 2.1, up from
  2.4 ps on release 2.0, and setup at SS keeps 1.6 ps. The worst hold path
  ends at a register file input (lane 1's ``block_align.word_data[54]``),
  whose model is typical only. The tree step and the global route stage
  read the SDC before their parasitic estimates, so their repairs pick the
  port budgets' reference register without wires, as the ECO stage did
  before ``fa27c95``. That touches port paths only and was not changed.
- The hold-buffer count of ``make block-figures`` and ``make hold-report``
  takes the cells named ``hold<N>`` and leaves out the one buffer that the
  ECO of release 2.1 places by hand (``eco_hold_0``).
- The helper benches of block align and of the AXI reset count in the
  coverage and mutant groups only and not at a release (Catboat-RTMR
  verification). The figures that count at the release are the design's
  own runs'.
- From some random start states the assertions in ``rtmr_tx_gearbox`` and
  ``rtmr_tx_port`` fail at the first edge, before the reset synchronizer
  has filled; every bench starts from the zero state. The locked traffic
  package's CRC damage sometimes leaves a block's CRC intact, so a run may
  count fewer CRC errors than it planned (Catboat-RTMR verification,
  section Rules that the benches do not reach).
- DRC ran on 77 of 384 of the die's windows, as the sign-off command
  samples them. The other windows were not checked.
- The register files' figures (power, IR drop and their pin timing) rest on
  a typical-only model, and are estimates.

Open items of releases 1.0 and 1.1
----------------------------------

At ``f5f60ea``, ``signoff/pending`` holds one row, for the ECO configuration:

- **equiv of the ECO block is undecided** (``rtmr-eco:equiv:registers``,
  reason ``tool:``). In the release run (run record release-1.1),
  with ``patience = 3``, the sign-off command's equiv left 21 of 19,332
  registers undecided: bits of ``crc_check.crc`` in all four lanes. None
  differs. The check hands the cones that its own matching does not settle
  to ABC with a fixed limit of 50,000 conflicts (``abc.log.cmd`` in its
  folder), which patience does not raise. The resynthesis of the patched
  RTL restructured the XOR networks (12,309 of 19,366 register cones differ
  in structure from release 1.0), and those cones need more than that.
  On the same ``abc.aig``, ABC with SAT sweeps at 100 and 10,000 conflicts a
  node and then up to 2,000,000 conflicts an output proved all 19,332
  outputs equal in 6 min 50 s. Three attempts were made
  (run record signoff-1.1): as built, 134 registers differed
  (unnamed clone flip-flops not paired) and 324 were undecided; with the
  clones named as in release 1.0 none differed and 323 were undecided;
  with patience 3, 21 were undecided. The stand-in is ``make eco-equiv``
  (``eco/equiv_check.py``): it reads the resynthesized netlist and the ECO
  block's netlist with the cells' Liberty functions into one AIG, pairs
  the registers by name, and has ABC prove every register's next state,
  clock gate enable, register file input and output port equal (scan_en
  held 0, scan_out not compared). In the release run it proved all 21,025
  compare points equal (19,332 registers paired; 104 outputs left after
  the sweeps, all unsatisfiable, 378 s of SAT), in 8 min 27 s. It is seen to fail on three
  bad inputs (run record checks-bad-inputs). It is the
  project's own check, not the sign-off command's, so release 1.1 is not
  signed off.

These items were open at release 1.1, none a failure of a check:

- Setup at SS has +3.8 ps of margin on the ECO block in the release run (release 1.0
  rebuilt in the same run: +8.6 ps; the ECO of run record signoff-1.1, on
  the other host group's release 1.0 database: +1.5 ps). The new cones
  load the write-request decode of the register block, which the path
  from ``axi_slave.request_toggle`` (axi_clk) to ``regs.log_uncorrectable[11]``
  (core_clk) crosses; in signoff-1.1 that path lost about 50 ps and was
  the worst. Under the views' constraints, whose clock ports have no
  driving cell, the views stage reports setup WNS -26.0 ps at SS on the
  ECO block (``views: SS setup WNS -26.0 ps``; release 1.0 rebuilt +11.7
  ps). In signoff-1.1 the path behind the same kind of miss (-28.5 ps) was
  that one, internal to the block, so the Liberty views do not carry it;
  the path was not reported again in the release run. A buffer between
  the decode and the new cones would recover it, at the cost of another
  ECO round.
- The ECO stage took 93 min 31 s from the cone copy to the GDS at 8
  threads in the release run, with the release 1.0 sign-off run beside it
  for most of that time, and about 65 minutes in the clean build of
  signoff-1.1; the aim is under one hour. Most of it is the detailed
  routing of 18,127 nets whose pins barely cross a router tile edge,
  rerouted so that the router does not stop on them
  (run record eco-1.1).
- One mutant of release 1.1 survives: it changes a drop condition in the
  deskew buffer whose two terms are never high together. The bench binds
  an assertion that they never are, which held over every bench run, and
  the mutant is listed as equivalent (Catboat-RTMR verification). The
  carry into bit 28 of a counter and saturation at all ones are checked
  by the counter bench from deposited values; that bench runs in the
  coverage and mutant groups only and does not count at a release, where
  the design's own runs catch 28 of 30 (93%), against the bar of 85%.
- The counter bench reaches the counters through the module name that
  the sign-off command gives its selected copy of the design
  (``signoff_select``) as well as through ``rtmr_regs``; a change of that name
  in the command would leave the deposit without a target, and the bench
  then fails rather than pass silently.
- The reset value of ``group_aligned_last`` cannot be seen at any port: a
  fault there changes no output, so no test targets it.
- The reference model's self-check of a receive FIFO gap while hunting
  fails at seeds other than the default one. ``make model-test`` runs the
  default seed only.
- The ECO stage's repair branch (release 1.0's timing ECO) has still not
  run on a real miss, because neither block needed it.
- DRC ran on 77 of 384 of the die's windows on each block, as the sign-off command
  samples them. The other windows were not checked.
- The register files' figures (power, IR drop and their pin timing) rest on
  a typical-only model without power, and are estimates.
- Some receive trees are a few ps under the 250 ps lower end of the plan's
  range at SS (rx_clk2 244.8 ps mean on the ECO block). The cap of 350 ps
  is met.
