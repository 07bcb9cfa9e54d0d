Catboat-RTMR verification
=========================

The flow replaces every flip-flop of ``rtmr`` with an ASAP7 scan flip-flop,
SDFH for the rising-edge registers and SDFL for the falling-edge capture
registers. These cells have SI, SE and QN but no Q, so a chain inverts at
every stage. After global placement the flow stitches 16 chains, each in
one clock domain: chains 0 to 10 in ``core_clk``, chain 11 in ``axi_clk``
and chains 12 to 15 in ``rx_clk0`` to ``rx_clk3``, with the falling-edge
flip-flops at the head of their chain. The first SI of chain ``i`` is
driven by an AND2 of ``scan_in[i]`` and ``scan_en`` (instance
``scan_in_gate_i``), and ``scan_out[i]`` by an AND2 of the last QN and
``scan_en`` (instance ``scan_out_gate_i``). In shift mode ``scan_en`` is 1,
every reset port is held high and one test clock drives all six clock
ports, as described in Catboat-RTMR specification, section Scan.

No scan flip-flop has an asynchronous reset. Each domain's reset passes
through ``rtmr_reset_sync`` and reaches the other flip-flops through their D
logic, so a domain enters reset only while its clock runs.

Three scripts check this scheme on the gate-level netlists.

================================  ========  ====================================
Script                            Tool      What must hold
================================  ========  ====================================
``scripts/scan_shift.py``         Icarus    Every chain shifts a pattern in and
                                            out unchanged
``scripts/reset_xcheck.py``       Icarus    No control output is unknown once
                                            every reset has been applied
``scripts/check_shift_cuts.tcl``  OpenROAD  The shift-mode hold cuts end only on
                                            the D pins of scan flip-flops whose
                                            SE comes from ``scan_en``
================================  ========  ====================================

Each script prints its progress with the elapsed time, then its figures,
and exits with status 1 on any failure, including a file that is missing or
a tool that cannot run.

Running the checks
------------------

You need Icarus Verilog 13, OpenROAD, Python 3 and ``FLOW_HOME`` pointing at
OpenROAD-flow-scripts with the ASAP7 platform. Run the scripts from the
project's root.

.. code-block:: sh

   scripts/scan_shift.py                     # build/rtmr/final.odb
   scripts/scan_shift.py build/rtmr/5_place.odb
   scripts/reset_xcheck.py                   # synth.v and final.odb
   scripts/reset_xcheck.py build/rtmr/synth.v build/rtmr/5_place.odb
   openroad -no_init -no_splash -exit -threads 4 scripts/check_shift_cuts.tcl
   SHIFT_CUTS_DB=build/rtmr/5_place.odb openroad -no_init -no_splash -exit scripts/check_shift_cuts.tcl

=========================  ==================================  ======================
Option                     Meaning                             Default
=========================  ==================================  ======================
``scan_shift.py SOURCE``   Database (``.odb``) or netlist      ``build/rtmr/final.odb``
                           (``.v``) to check
``--jobs N``               Simulations run side by side        4
``--seed N``               Seed of the shifted pattern         1
``--work DIR``             Folder for the run's files          ``build/scan_shift``
``reset_xcheck.py``        Databases or netlists to check      ``build/rtmr/synth.v``
``SOURCE ...``                                                 and
                                                               ``build/rtmr/final.odb``
``--work DIR``             Folder for the run's files          ``build/reset_xcheck``
``SHIFT_CUTS_DB``          Database for the cut check          ``build/rtmr/final.odb``
``SHIFT_CUTS_SDC``         SDC whose cuts are checked          ``constraints/shift.sdc``
=========================  ==================================  ======================

A database is first written out as Verilog with OpenROAD's
``write_verilog``, into the work folder.

Cell models
~~~~~~~~~~~

Both simulations use the kit's four-state cell models. The kit ships them
for RVT only, so each run writes its own ``cells.v`` in which every RVT
model is also copied under its LVT (``_L``) and SLVT (``_SL``) name. Two
changes are made to the copies. Every flip-flop and latch output gets a
delay of 0.1 ns, because the clock trees and gates are zero-delay in
simulation and a flip-flop would otherwise race the data it clocks. The
timing checks are removed with the gates that compute their conditions,
because Icarus evaluates those gates on every input change, and the delayed
copies of the inputs are driven straight from the pins. Nothing in the
function of a cell is changed. The register files use
``sim/fakeregfile_128x64.v``.

Scan shift simulation
---------------------

``scan_shift.py`` traces each chain in the netlist, starting at the Y pin
of ``scan_in_gate_i``. From each link net it follows buffers, inverters and
port assignments to the next SI pin, and stops at the A or B pin of
``scan_out_gate_i``. A chain fails to trace if a link reaches no SI pin,
more than one SI pin, a flip-flop already on the chain, or another chain's
``scan_out`` gate. It also fails if either gate is not an AND2 with
``scan_en`` on its other input, or if any flip-flop or latch of the netlist
lies on no chain.
The inversions along each chain, one for each flip-flop and each inverter,
give the polarity that the bench expects at ``scan_out``.

The testbench ``sim/scan_shift_tb.sv`` holds ``scan_en`` at 1 and every
reset high, and drives all six clock ports from one 100 MHz test clock. In
each 10 ns cycle ``scan_in`` changes a quarter period after the rising edge
and ``scan_out`` is sampled three quarters after it. A chain of ``n``
rising-edge flip-flops therefore shows an input bit at ``scan_out`` ``n``
cycles later, and a chain with falling-edge flip-flops at its head one
cycle sooner. The script works this delay out from each chain's edges and
passes it to the bench with the length and the polarity.

Each chain takes a random pattern of its own length in the last cycles of
the load, so that every chain is full when the longest one is, and an
unknown bit (X) in every other cycle. The bench then unloads every chain and compares each bit. A chain
longer than traced shows an X, a shorter one a shifted pattern, and a
flip-flop that takes D instead of SI breaks the pattern from that point.
A chain passes only if every one of its bits comes out with the right value.

The 16 chains are dealt out round-robin over four simulations that run in
parallel. A chain that is not shifted in a run holds X, which never toggles,
so each run sees about a quarter of the activity of a single run. The runs
share one compiled image and take about 0.7 GB each on the placed
database. With ``--jobs 1`` the
same check of ``7_grt.odb`` took 13 min 22 s instead of 5 min 33 s.

The chains of this flow run hold 19,326 flip-flops in all. The eleven
``core_clk`` chains hold 1,301 or 1,302 each, the ``axi_clk`` chain 73, and
each ``rx_clkN`` chain 1,234, with its 112 falling-edge capture flip-flops
at the head. The script also counts the buffers and inverters that the
back end put on the links, mostly hold buffers on the receive chains.

==================  ===================  ====================  ==============
Database            Link buffers and     Result                Time (4 runs)
                    inverters
==================  ===================  ====================  ==============
``5_place.odb``     0                    every bit right       5 min 22 s
``7_grt.odb``       1,498                every bit right       5 min 33 s
``final.odb``       1,498                every bit right       5 min 35 s
==================  ===================  ====================  ==============

Four-state reset simulation
---------------------------

``reset_xcheck.py`` runs the testbench ``sim/reset_xcheck_tb.sv`` on each
netlist. Every flip-flop starts unknown. The clocks run at their functional
rates, ``axi_clk`` edge-aligned with ``core_clk`` at half its rate and each
``rx_clkN`` at 2.1875 ns with its own phase. The receive lanes carry random
data, ``tx_readyN`` and ``scan_in`` take random values every core cycle,
``scan_en`` is 0 and the AXI manager is idle with its ready inputs high.

Times are given in cycles of the slowest clock, 2.1875 ns.

=========  ========  ==========================================================
Phase      Cycles    Action
=========  ========  ==========================================================
Idle       8         Clocks run, every reset port high
Reset      24        Every reset port low
Release    about 1   The six ports rise one at a time, out of step with every
                     clock
Run        200       Every reset port high
=========  ========  ==========================================================

The check starts 8 cycles into the reset, once the four synchronizer stages
of every domain have passed, and lasts to the end of the run. In that time
the 29 control outputs are sampled at every falling edge of ``core_clk``,
and every sample must be 0 or 1.

==========================================================  ====
Control output                                              Bits
==========================================================  ====
``tx_valid0`` to ``tx_valid3``                              4
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``      3
``s_axi_bvalid``, ``s_axi_bresp[1:0]``                      3
``s_axi_rvalid``, ``s_axi_rresp[1:0]``                      3
``scan_out[15:0]``, with ``scan_en`` at 0                   16
==========================================================  ====

The bench also prints how many control outputs are unknown before the
reset, which shows that the check starts from an unknown state, and how
many of the 480 data outputs (``tx_dataN`` and ``s_axi_rdata``) are still
unknown at the end. The data outputs are not checked.

==================  ================  ================  ==========  ========
Netlist             Unknown before    Unknown samples   Data bits   Time
                    reset             after reset       unknown
==================  ================  ================  ==========  ========
``synth.v``         8 of 29           0 of 504          32 of 480   42 s
``5_place.odb``     8 of 29           0 of 504          32 of 480   73 s
``7_grt.odb``       8 of 29           0 of 504          32 of 480   91 s
``final.odb``       8 of 29           0 of 504          32 of 480   84 s
==================  ================  ================  ==========  ========

Shift-mode hold cuts
--------------------

The shift-mode SDC cuts the hold checks of two groups of paths: into the
first stages of the lane synchronizers, and from the receive FIFO words to
the D pins of the lanes. The reason is that ``scan_en`` selects SI on every
flip-flop in shift mode, so the functional D paths carry no data.
``check_shift_cuts.tcl`` proves this on a database. It reads the database
and the libraries, then reads the SDC itself with an execution trace on
``set_false_path``, so that every hold-only cut is checked with exactly the
objects that the SDC's own queries return. For each cut it requires that:

* the cut has only ``-from`` and ``-to`` lists, and none of them is empty,
* it matches at least one endpoint pin,
* every endpoint is the D pin of a scan flip-flop (SDFH or SDFL), and
* the SE pin of that flip-flop is driven from the ``scan_en`` port through
  buffers only.

An endpoint on SI or SE fails, because those pins do carry data in shift
mode. An inverter, any other gate or an open pin on the way to ``scan_en``
fails too.

==================  ===========================  ===============================
Database            Cut                          Endpoints
==================  ===========================  ===============================
``5_place.odb``     First synchronizer stages    48, all passing
``5_place.odb``     FIFO words to lane D pins    18,132 from 3,072 FIFO flip-flops,
                                                 all passing
``7_grt.odb``       Both                         Same counts, all passing
``final.odb``       Both                         Same counts, all passing
==================  ===========================  ===============================

The run takes 25 to 35 s, most of it in reading the libraries.

What the checks leave out
-------------------------

The simulations are zero-delay apart from the 0.1 ns on each flip-flop
output, so they find no hold or setup problem on the chains or the reset
paths. Timing in both modes is left to static timing analysis.

The scan trace follows buffers and inverters only. A chain link through any
other cell is reported as broken, even where it would shift correctly.

The reset bench applies every reset at once, with the AXI port idle and
one seed for the random inputs. Resets of one domain alone and resets
during traffic are exercised by the testbench's ``resets`` run, not by this
check. The four-state models can
also be pessimistic, so an X found by this check must be traced back in
the netlist before the design is changed.

The cut check proves the structure at the endpoint only. It does not look at
what the cut paths start from, and it relies on ``scan_en`` being held at 1
by case analysis in the shift SDC.

Function bench cases
--------------------

The function bench is ``rtmr_tb`` with its traffic and scoreboard package,
run nine times by the sign-off bench group (``make bench``). A tenth run,
``locked``, is declared as an extra bench in the sign-off configuration.
The coverage and mutant groups run it, but the bench and gate-level groups
do not, because they take their runs from the design's own list. This
section lists the cases that target single rules of Catboat-RTMR
specification and Catboat-RTMR interface, and the rules that the bench
cannot reach.

=====================  ===========  ==========================================
Case                   Run          What must hold
=====================  ===========  ==========================================
Idle words of a group  every run    Every lane of a group draws the same
                                    number of idle words after block g of a
                                    stream. The first lane to build the block
                                    records the count and any other lane that
                                    draws another count fails the run. Only
                                    ``workload`` draws short runs, so only
                                    there can the counts differ.
ALIGN held while       lineerrors   After the five receive resets that each
slots fill                          leave the partner lane holding its ALIGN
                                    block, ``EVENTS`` reads exactly 0xF00: lock
                                    lost on every lane and no deskew overflow.
                                    Lanes 2 and 3 each fill all eight slots
                                    behind the held block, which is then
                                    dropped.
ALIGN held in slot 7   lineerrors   The last two resets are of lane 2. Before
                                    each, the PHY of lanes 2 and 3 stalls for
                                    78 words, so lane 3's ALIGN block lands in
                                    slot 7 behind seven released blocks. Lane
                                    3's line then runs at 3.0 ns for 400 ns,
                                    and at 1.6 ns until the lost words are
                                    back and 30 ns more, which puts the
                                    second pass in the phase of the first.
                                    The released blocks leave faster than new
                                    blocks arrive, and the eighth pending
                                    block goes into slot 6. A slot that the
                                    first pass fails to free shows in the
                                    second as a lane 3 deskew overflow.
Receive FIFO overflow  lineerrors   The log is drained before the burst. After
while hunting                       it, every lane 2 entry is taken as a
                                    spliced block, which must be of kind 1
                                    (uncorrectable), at most four, with
                                    consecutive block numbers. ``UNCORR_BLK2``
                                    must equal the scoreboard's count plus the
                                    spliced blocks, and every other counter the
                                    scoreboard's count. No counter is cleared.
Clear in the cycle of  locked       A clear of ``CORR_SYM2`` keeps an
an increment                        increment of 2 exactly where a read at
                                    the same offset misses it. The trials
                                    cover both sides of the increment's
                                    cycle, one core cycle apart.
Set and clear of       locked       A write of 1 to ``LOG_STATUS[8]`` leaves
``LOG_STATUS[8]``                   the bit set exactly where a read at the
                                    same offset misses the dropped entry,
                                    with the log held full from lane 0.
Log order within four  locked       One uncorrectable block on each lane,
cycles                              with group 0 delayed by 0 to 4 core
                                    cycles. The four entries must come out
                                    by due cycle and then by lane: 0, 1, 2, 3
                                    with no delay, else 2, 3, 0, 1.
=====================  ===========  ==========================================

Locked line clocks
~~~~~~~~~~~~~~~~~~

In the ``locked`` run every ``rx_clkN`` runs at exactly two ``core_clk``
periods (1.882352 ns), with its rising edge a quarter of a core period after
a ``core_clk`` edge. The lanes start together without skew, draw no short
runs and are damaged only where a case asks for it, and every ``tx_readyN``
is held high. Every block of every lane then ends on the same phase of
``core_clk``, and the latency from its last line word to the registers is
the same for every block.

Each trial queues three clean blocks and one damaged block on a lane. Once
the damaged block's last word has been sent, the bench waits some
``axi_clk`` cycles and offers a read or a write. The offset of a trial is
the number of core cycles from the last word to the offer. A read and a
write offered at the same offset reach the registers in the same core
cycle, because the slave passes both through one request path. A read
returns the value held before that cycle, so it misses an event of the
same cycle and of every later one. The write keeps the event if it comes
in the same cycle or later, by the interface's rule. At every offset the
write must therefore keep the event exactly when the read misses it. A
register that let the write win in the same cycle would fail at the
largest offset at which the read misses.

Offers leave on ``axi_clk`` edges, so one pass of trials covers offsets two
core cycles apart. After the first pass every line clock is stretched once
by one core period, which moves the line by one core cycle against
``axi_clk``, and the second pass covers the offsets in between. In each
pass the bench finds the first delay at which a read sees the event, then
offers a read and a write at each of the two delays before it, at that
delay and at the one after. The run fails unless:

* every write keeps the event exactly where the read at its offset misses
  it,
* a read and a write at the same delay have the same offset,
* the reads see the event from one offset on and never before it,
* both passes are in the trials, with odd and even offsets, and
* a trial lies one core cycle after the last offset at which a read misses.

The trial at that last offset is the one in the cycle of the event. With
core_clk at 0.941176 ns the run gives these offsets.

======================  ===========  ====================  =================
Race                    Trials       Same-cycle offset     Write at that
                                                           offset
======================  ===========  ====================  =================
``CORR_SYM2`` clear     8 reads and  44 core cycles        Increment kept
                        8 writes
``LOG_STATUS[8]``       8 reads and  45 core cycles        Bit left set
clear                   8 writes
======================  ===========  ====================  =================

For the log order, the bench stretches the clocks of lanes 0 and 1 once by
one core period after each round, so that group 0 falls one more core cycle
behind group 1. The due cycle of an entry is taken as the core cycle of its
block's last word plus a latency that is the same for all four lanes,
because their pipelines are identical and each group is deskewed from its
own lanes alone. The bench checks that the four last words lie in the
expected cycles before it compares the popped lanes.

The run simulates 17 us in about 3 s.

Spliced blocks
~~~~~~~~~~~~~~

The rule for blocks spliced across lost words is given in Catboat-RTMR
specification, section Block align. The reference model checks it in its
self-test "receive FIFO gap while hunting" with a word-level model of block
align. For a stream of 40 blocks with two idle words after every 13, it
removes 1 to 16 words after word 1 to 11 of a block and locks on that
block's START. All 176 cases give one to four spliced blocks, every one of
them uncorrectable, followed by every later block of the stream in order,
with at most six blocks lost. 55 cases find a true boundary across an idle
word and 121 drop lock on the fourth mismatch.

The bench's ``lineerrors`` run did not produce a spliced block. Its burst
runs the line at 0.6 ns, faster than ``core_clk``, which no link within
the specified ppm range can do. The FIFO's write side sees the read pointer
two write cycles late, so words are lost for about two line words after
the burst ends, and block align has by then locked on the START that was
ahead of the gap. That lock is dropped by the next overflow, and the next
START comes after the last lost word. About 120 burst lengths and end
points were tried in scratch runs, with none spliced. Two lost words within
one ``core_clk`` cycle can also cancel in the overflow toggle and show no
event, which again needs a line faster than ``core_clk``. The bench's checks
of spliced blocks therefore guard the rule but are not exercised by the
present run.

Rules that the bench does not reach
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counter saturation. No register presets a counter (a write clears it), so
the hold at 0xFFFFFFFF takes 2^32 counted events. The fastest counter,
``CORR_SYMn``, adds at most 8 per block and a lane delivers a block at most
every 16 cycles, which is 8.6 x 10^9 core cycles (8.1 s at 1.0625 GHz).
The bench simulates about 6 to 7 us of traffic per second, so this would
take about two weeks. The saturating branch of the counter stays uncovered.

Gate-level runs of the locked-clock cases. The ``locked`` run is an extra
bench, so the gate-level group does not run it on the netlists. It was run
once outside the group with that group's builds of ``synth.v`` and the final
netlist, from one random start and from all ones, and gave the offsets
above on both. It can join the design's own runs, where it would add about
3 s to the 32 s that the nine runs take together. That list is part of the
synthesis stage's inputs, so the run joins it with the next change that
rebuilds the block anyway.

Events other than those raced. The locked-clock run races a clear against
``CORR_SYM2`` of lane 2 and against ``LOG_STATUS[8]`` only. The other
counters share the same logic. A clear of ``EVENTS`` in the cycle of its
event and a pop in the cycle of a push into the full log are not raced.

Due cycles. The log order case takes the latency from line to log as the
same for every lane and does not measure it lane by lane.

Mutant survivors
~~~~~~~~~~~~~~~~

The mutants group catches 28 of 30 drawn mutants and 20 of 20 in control
logic. Two survive.

====  ==========================================  ===========================
No.   Change                                      Why no bench catches it
====  ==========================================  ===========================
6     The carry into bit 28 of ``UNCORR_BLK0``    Only a counter with bits 4
      reads bits 27 to 4 of ``UNCORR_BLK1``       to 27 all set shows it, on
      instead of its own (address bit 2 of the    lane 0 or lane 1. That is
      read at ``ones[27]`` inverted, counter 2    2^28 - 16 uncorrectable
      becomes counter 6)                          blocks with no clearing
                                                  write, 4.3 x 10^9 core
                                                  cycles, out of reach as for
                                                  saturation.
27    ``take_drop`` no longer excludes            Unreachable. Group control
      ``head_release``                            registers ``head_drop`` from
                                                  a term that contains
                                                  ``!release_group`` of the
                                                  lane's group, and
                                                  ``head_release`` from
                                                  ``release_group`` in the same
                                                  cycle, so the two are never
                                                  high together after reset.
                                                  The prover gave up within its
                                                  minute, so the tool lists it
                                                  as a survivor.
====  ==========================================  ===========================

Mutant 26 leaves entry 7 of lane 3's pending list at its start value of
7. It is caught by the case "ALIGN held in slot 7" in ``lineerrors``. The
eighth pending block goes into slot 6, but the mutant drops slot 7 in its
place and slot 6 stays in use. The second pass then finds only seven free
slots, and lane 3's deskew buffer overflows. The slot of every pending
block was read in a scratch build with a probe bound to ``rtmr_deskew``,
because no port shows it. A PHY stall alone cannot reach this state. Slot
7 is taken only when slots 0 to 6 are in use, and with the line and the
PHY at the same rate a slot is freed no faster than a block arrives, so
the buffer fills and the held ALIGN block is dropped before the eighth
pending block. Lane 3's line is therefore slowed for 400 ns.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each new check was run once on a deliberately bad input in a scratch copy
of the bench, model or RTL outside the repository.

==============================  ==============================================
Check                           Bad input and result
==============================  ==============================================
Idle words of a group           Lane 3's draw seeded differently. The
                                ``workload`` run fails: "lane 3 drew 2 idle
                                words after block g 6 of stream 2, another
                                lane of its group 0". ``lineerrors`` passes,
                                because it draws no short runs.
ALIGN held while slots fill     0x700 expected instead of 0xF00. The run
                                fails: "EVENTS after receive resets behind
                                ALIGN blocks reads 00000f00, expected
                                00000700".
ALIGN held in slot 7            Entry 7 of lane 3's pending list never
                                written (mutant 26). The second pass
                                overflows lane 3's deskew buffer and the run
                                fails: "EVENTS after receive resets behind
                                ALIGN blocks reads 00000f80, expected
                                00000f00".
Spliced block kind              A lane 2 entry of kind 2 fed to the log check
                                while spliced blocks are counted. The run
                                fails: "log entry 800a0005: a block spliced
                                across lost words must be uncorrectable".
Spliced block count             ``UNCORR_BLK2`` expected one higher. The run
                                fails: "UNCORR_BLK2 reads 2, expected 3 to
                                2".
Model gap self-test             Block align never drops lock on mismatches.
                                The self-test fails with up to 28 spliced
                                blocks after one gap.
Clear in the cycle of an        A clear that wins over the increment of the
increment                       same cycle. The run fails: "CORR_SYM2 clear
                                against its increment, 44 core cycles after
                                the line: the read missed the event and the
                                write cleared it".
Set and clear of                A clear of ``LOG_STATUS[8]`` that wins over
``LOG_STATUS[8]``               the set. The run fails: "LOG_STATUS[8] clear
                                against its set, 45 core cycles after the
                                line: the read missed the event and the
                                write cleared it".
Both axi_clk phases             Line clocks stretched by two core periods
                                between the passes. The run fails:
                                "CORR_SYM2 clear against its increment:
                                every trial was offered in the same axi_clk
                                phase".
Same offset for read and write  Write offset counted one core cycle late. The
                                run fails: "race 0: a read and a write at
                                delay 20 were offered 42 and 43 core cycles
                                after the line".
Reads see from one offset on    The first read trial of a pass taken as
                                seeing the event and its write as clearing
                                it. The run fails: "CORR_SYM2 clear against
                                its increment: a read at offset 42 saw the
                                event and one at 44 missed it".
Trial after the same cycle      Trials from the first seeing delay on left
                                out. The run fails: "CORR_SYM2 clear against
                                its increment: no trial one core cycle after
                                offset 44".
Log order within four cycles    Ties ordered from lane 3 down. The run fails:
                                "log order, group 0 0 cycles behind: entry 0
                                is from lane 0, expected lane 3".
Group delay of the log order    One core cycle more delay expected. The run
                                fails: "log order: the last words of lanes 0
                                to 3 are in core cycles 15995, 15995, 15995
                                and 15995, expected group 0 0 behind".
==============================  ==============================================
