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

The chains of this flow run of release 1.0 hold 19,326 flip-flops in all
(release 2.0: 19,466, with 1,312 or 1,313 in each ``core_clk`` chain and
95 in the ``axi_clk`` chain). The eleven ``core_clk`` chains hold 1,301 or
1,302 each, the ``axi_clk`` chain 73, and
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

The function bench is ``rtmr_tb`` with its traffic and scoreboard package.
It runs twelve times from ``design.json`` (``make bench``), ``locked``
included, so the bench and gate-level groups run every case. Release 1.0
ran the first ten. Release 1.1 added ``realign`` and ``events``, first on a
patched copy of the RTL and bench for its ECO and now in ``rtl/`` and
``tb/``. Two more benches, ``rtmr_counter_tb`` and, from release 2.0,
``rtmr_gating_tb``, are declared as extra benches in ``signoff/rtmr.toml``.
Only the coverage and mutant groups run them, and they do not count at a
release. This section lists the cases
that target single rules of Catboat-RTMR specification and Catboat-RTMR
interface, and the rules that the benches cannot reach.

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
                                    (uncorrectable). There must be one to
                                    four of them, with consecutive block
                                    numbers. ``UNCORR_BLK2`` must equal the
                                    scoreboard's count plus the spliced
                                    blocks, and every other counter the
                                    scoreboard's count. No counter is
                                    cleared.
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

Group realigned events
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds the group realigned bits ``EVENTS[13:12]`` and answers a
write of 3 to ``LANE_MAP`` with SLVERR. The runs ``realign`` and ``events``
check these rules, and the other runs check the new bits as well.

The bench's register read task compares bits 13:12 of every ``EVENTS`` read
with the scoreboard and hands bits 11:0 to the older expectations. A group
hunts at the start of a run and after a lane map write, a loss of lock, a
receive reset or a core reset. Its bit must read 1 once the group has sent
on a block that the far end built after the hunt began, and until then it
may read either way. A write of 1 to the bit in that window leaves it
unknown until the next hunt. The older runs never write 1 to bits 13:12, so
they find a bit that fails to set but not one that sets without a
realignment.

=====================  ===========  ==========================================
Case                   Run          What must hold
=====================  ===========  ==========================================
Realigned bit, exact   realign      With the line clocks locked as in
cycle                               ``locked``, each trial writes 0 to
                                    ``LANE_MAP`` at a fixed ``axi_clk`` edge
                                    after block 7 of lane 0's stream, which
                                    the previous write started, and offers
                                    one access some core cycles later (the
                                    offset). In each pass the bench finds the
                                    first offset at which ``STATUS[4+g]``
                                    reads 1, then reads ``EVENTS`` and writes
                                    0x3000 to it at that offset and one
                                    ``axi_clk`` cycle either side. The bit
                                    must read 0 before and 1 after, and a
                                    write must leave it set exactly where the
                                    read at its offset misses it.
Both sides of the      realign      The line is moved by one core cycle
rise                                against ``axi_clk`` between the two
                                    passes. At the first offset with
                                    ``STATUS[4+g]`` at 1 the bit must read 0
                                    in one pass (that offset is the cycle of
                                    the rise, and a write there leaves the
                                    bit set) and 1 in the other (the cycle
                                    after the rise).
Clear one bit, write   realign      After a rewrite ``EVENTS`` reads 0x3F00.
0                                   A write of 0 leaves it, a write of
                                    0x1000 leaves 0x2F00 and a write of
                                    0x2F00 leaves 0.
First access after a   events       A read of ``EVENTS`` offered before the
core reset                          slave is ready is taken in its first
                                    ready cycle after a core reset and
                                    answers OKAY with 0. After the first
                                    alignment ``EVENTS`` reads 0x3000.
Regroup in             events       After a write of 1 (3+1) the bench reads
mid-traffic                         ``STATUS`` and ``EVENTS`` in turn until
                                    both groups are aligned. A bit must read
                                    0 if a later ``STATUS`` read still shows
                                    its group hunting, and 1 if an earlier one
                                    showed it aligned, and each group needs a
                                    read of each kind.
Receive reset of one   events       Lane 1 (group 0 of 3+1) and then lane 3
lane                                (group 1) are reset for 20 ns, four
                                    blocks before an ALIGN block, and watched
                                    in the same way. The other group must read
                                    aligned with its bit at 0 in every read,
                                    and ``EVENTS`` must read exactly the
                                    lane's lock lost bit and its own group's
                                    bit, right after the realignment and four
                                    blocks later.
Write of 3             events,      The write answers SLVERR. In ``events``
                       lanemap      ``LANE_MAP`` still reads 1, eight
                                    ``STATUS`` reads give 0x3F, and after 20
                                    more blocks ``EVENTS`` reads 0 and every
                                    block has been sent on in order.
=====================  ===========  ==========================================

With ``core_clk`` at 0.941176 ns the groups align 96 core cycles after the
offered write in the first pass, where ``EVENTS[13:12]`` already reads 1,
and 94 cycles after it in the second, where it still reads 0. Each run
simulates about 6 us in about 1 s.

Counter bench
~~~~~~~~~~~~~

``rtmr_counter_tb`` (``tb/rtmr_counter_tb.sv``) checks the upper bits of the
16 event counters, which no line traffic reaches in simulation. A carry into
bit 28 takes 2^28 events and the hold at 0xFFFFFFFF takes 2^32. The bench
preloads the counters by deposit, counts real blocks from the line through
the ports, and reads every counter over AXI. Its one run, ``+test=counters``,
simulates 5.7 us in about 0.5 s.

The deposit is the only place where a bench reaches inside ``dut``, which is
why this is an extra bench and not one of the design's runs. The bench
writes an element of the counter array with a blocking assignment at a
falling edge of ``core_clk``, when no event is being counted. In the RTL
the array is ``dut.regs.counter``. The mutant group simulates the design as
Yosys flattens it, where the array is ``dut.\regs.counter`` and an instance
of ``signoff_select`` is added. The bench therefore binds one deposit module
to ``rtmr_regs`` and another to ``signoff_select``, and each build
elaborates only the one whose target it holds. A deposit that reaches
nothing fails the first check after it, so it cannot pass unnoticed.

The lanes run in 2+2 with no damage. Once both groups are aligned, every
counter must read 0. Each lane then counts across 2^28, and after that each
lane counts across 2^32. In each step the bench deposits the lane's four
counters just below the threshold and sends two uncorrectable blocks, two
blocks with a bad CRC and nothing to correct, and two blocks with two byte
errors in one interleave. It then reads all 16 counters and compares each
with its deposit plus the scoreboard's count, held at 0xFFFFFFFF.

=================  ======  ============  ============  ============  ============
Counter            Events  Deposit       Read          Deposit       Read
                           below 2^28                  below 2^32
=================  ======  ============  ============  ============  ============
``CORR_SYMn``      2, 2    0x0FFFFFFE    0x10000002    0xFFFFFFFE    0xFFFFFFFF
``CORR_BLKn``      1, 1    0x0FFFFFFF    0x10000001    0xFFFFFFFF    0xFFFFFFFF
``UNCORR_BLKn``    1, 1    0x0FFFFFFF    0x10000001    0xFFFFFFFF    0xFFFFFFFF
``CRC_ERRn``       1, 1    0x0FFFFFFF    0x10000001    0xFFFFFFFF    0xFFFFFFFF
=================  ======  ============  ============  ============  ============

After its 2^32 step, each lane's four counters are cleared by a write of
0xFFFFFFFF and must read 0. At the end lane 3 counts the six blocks again
and must read 4, 2, 2 and 2.

The lanes take their steps one at a time so that, while one lane counts,
every other counter holds 0 or 0x1000000x, with bits 27 to 4 clear. A
counter whose carry or saturation read another counter's bits would then go
wrong instead of carrying in step with it. Mutant 6 of the release 1.0 draw
is such a case: the carry into bit 28 of ``UNCORR_BLK0`` reads bits 27 to 4
of ``UNCORR_BLK1``. The bench fails on it at the first step of lane 0.

With the counter bench, the runs cover every line and branch of the RTL.
The design's own runs alone miss one branch, the saturating arm of the
counter update in ``rtmr_regs``.

Clock gating bench
~~~~~~~~~~~~~~~~~~

``rtmr_gating_tb`` (``tb/rtmr_gating_tb.sv``, with the checkers of
``tb/rtmr_gating_checks.sv``) covers the clock gating findings DR-12 to
DR-16 of Catboat-RTMR design review. It reuses the model and the traffic
package of the function bench and is an extra bench, because the design's
bench already has its twelve runs. Only the coverage and mutant groups run
it, on the RTL, and it does not count at a release or in the gate-level
group. Its eight runs take about 2.5 s together. The ``clean`` and
``clear`` runs are declared as a second extra bench of the same top.

==========================  ================================================
Run                         What it drives and what must hold
==========================  ================================================
``pipeline``                The line-rate workload on all four lanes, at
                            least 100 blocks each, with the ppm offsets,
                            spread, short runs, idle errors and damage of
                            ``workload``. Every block leaves equal to the
                            model and in order, the counters are exact (so no
                            clean block counts a CRC error), every log entry
                            is matched, and ``LOG_STATUS``, ``EVENTS`` and
                            ``STATUS`` end at 0, 0 and 0x3F. A checker bound
                            to ``rtmr_deskew`` holds each lane's deskew fill
                            to at most two complete blocks, never full.
``backpressure``            ``tx_readyN`` high, high, low for 40 blocks, then
                            random ready for 40 blocks. Every word is sent
                            once and in order, and ``tx_dataN`` holds while
                            ``tx_validN`` is high and ``tx_readyN`` low.
``banks`` (line, full)      On lane 1, block 0 with an error at byte 40
                            (interleave 0), block 1 clean, block 2 with one
                            error in interleave 1 only, and the same five
                            blocks later at the other bank parity. Every
                            block equals the model.
``mask`` (line, full)       On lane 2, a block with two errors in every
                            interleave followed by three clean blocks, then
                            another followed by two clean blocks, then one
                            with its errors in words 12 to 15. Every block
                            equals the model.
``clean``                   The line-rate traffic of ``pipeline`` with no
                            damage, at least 40 blocks on each lane. The
                            gates that serve blocks with errors must stay
                            shut.
``clear``                   Each of the 16 counters in turn is cleared by a
                            write. Its lane then sends uncorrectable blocks,
                            blocks with a bad CRC and blocks with two byte
                            errors until the counter has at least two
                            events, and the counter is read with no access
                            in between. It must read exactly the events
                            counted after the write.
==========================  ================================================

The bound on the deskew fill follows from group control: a group's heads
are released together and its lanes start less than one block apart, so a
lane holds at most the block that waits for the late lane and one more. The
line-rate runs reach two, so the bound has no block to spare.

The random backpressure allows at most two high cycles of ``tx_readyN`` in
a row. With longer runs of ready after a stall, the port of the ungated
release 1.1 RTL already leaves ``tx_validN`` low for a cycle while its
queue refills, which the traffic package counts as a word missing for the
PHY, although every block still arrives intact. The specification promises
one word a cycle only with ``tx_readyN`` held high, so the case keeps to
patterns that the gearbox can follow. In the mutant group's flattened
design the deskew fill checker finds no ``rtmr_deskew`` to bind to, and
the runs say so and go on without it.

Every run checks the duty of every clock gate. A monitor is bound to the
``ICGx2_ASAP7_75t_R`` cell, because the cell is the one module that both
the RTL and the flattened design keep. It counts the edges of the gate's
clock with ``ENA`` high, from the alignment of both groups to the end of
the drain. In the flattened design the instance names are escaped
(``\gen_lane[0].lane_pipe.encode_gate.gate``), so the monitor drops the
backslashes and spaces of its path and everything up to ``dut.``, and both
builds give the same gate names. A run fails if no monitor is bound, if a
gate matches no group of the table below, if a group does not have its
number of gates (183 in all) or if a gate sees no clock edge. The rules
are these:

* In ``pipeline`` and ``clean``, no gate may be open in more cycles than
  its duty in Catboat-RTMR specification, section Clock gating, plus six
  points.
* The encode gate of each lane opens once for each word that the lane
  transmits, to within four words (the three entries of the port queue and
  the trit register).
* The gates that serve blocks with errors open for at most a fixed number
  of cycles for each block with errors that the lane sent or lost, plus one
  block. The numbers are 18 for the solver (four cycles for each of the four
  interleaves, the start and the cycle in which the flag falls), 4 for the
  Chien search, 16 for the Forney step and 1 for each bank entry. In
  ``clean`` they must not open at all.

======================  =====  ==========  =====  ===================
Group                   Gates  Spec duty   Limit  ``pipeline``
======================  =====  ==========  =====  ===================
Block align slots       12     14%         20%    14.3 to 14.4%
Block align apply       4      43%         49%    42.9 to 43.1%
Block align word        4      54%         60%    52.8 to 53.8%
Syndromes               4      54%         60%    52.8 to 53.8%
Solver                  4      9 to 30%    36%    8.1 to 28.8%
Chien search            4      2 to 7%     13%    1.9 to 6.8%
Solver banks            32     under 1%    7%     0.2 to 0.9%
Forney step             4      8 to 28%    34%    7.6 to 27.1%
Corrector output        4      54%         60%    53.3 to 54.5%
CRC check               4      54%         60%    53.3 to 54.5%
RS encode, read word    4      54%         60%    54.3 to 55.0%
RS encode, remainders   4      47%         53%    47.5 to 48.1%
Gearbox input entries   36     6%          12%    6.0 to 6.1%
Gearbox output word     4      43%         49%    43.1%
Trit encode pipeline    4      43%         49%    43.0%
Correction buffer file  8      54%         60%    52.8 to 54.4%
Deskew buffer file      8      54%         60%    53.3 to 55.0%
Receive FIFO entries    32     12.5%       19%    12.4 to 12.6%
Counters                1      15%         21%    14.2%
Error log               1      1%          7%     0.9%
Register response       1      2%          8%     1.3%
======================  =====  ==========  =====  ===================

The specification gives no duty for the receive FIFO entries. Each of the
eight entries is written in every eighth ``rx_clkN`` cycle, which gives
12.5%.

The ``clear`` run covers a hazard of the register block. The one-hot
counter select of a write stays registered until the next access, so a
clear that acted in every cycle until then would lose the events counted
after the write. The function bench always reads soon after a clear, and
the counter bench clears at saturation only, so neither would see it.

The checks were seen to fail on scratch copies of the RTL or of the
checkers, each run through a scratch copy of the configuration whose
design bench is this bench with its eight runs.

==============================  ===============================================
Bad input                       Result
==============================  ===============================================
Enable of ``encode_gate`` tied  Six runs fail. ``pipeline`` and ``clean``: "open
to 1                            in 100.0% of cycles, limit 49%". ``clear``:
                                "opened in 8391 cycles for 3611 transmitted
                                words". The full-rate runs pass, because there
                                the gate is open in every cycle anyway.
Solver gate also opened by      All eight runs fail. ``clean``: "loop_gate.gate
``start``                       opened in 48 cycles of clean traffic".
                                ``pipeline``: "opened in 370 cycles for 16
                                blocks with errors, at most 18 each".
Counter clear without           ``clear`` fails: "CORR_SYM0 reads 0 after its
``access``                      clear, expected 2". The other runs pass.
Monitor not bound               All eight runs fail: "no clock gate monitor is
                                bound".
==============================  ===============================================

The checks on the number of gates in a group, on a gate that sees no
edge and on a gate outside the table were not seen to fail.

Block align and AXI reset benches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two more extra benches cover the block align and AXI slave rules of
Catboat-RTMR specification, sections Block align and Management. Like the
gating bench, only the coverage and mutant groups run them, and the
mutants of ``rtmr`` cannot reach the unit bench. Each run takes under a
second.

==================================  ==============================================
Run                                 What it drives and what must hold
==================================  ==============================================
``rtmr_block_align_tb``             ``rtmr_block_align`` alone, fed from a model
``+test=fullrate +idle=2``          FIFO at 158 words in 208 core cycles, 30 runs of
                                    13 blocks and two idle words after lock, some
                                    idle words with up to three damaged symbols and
                                    every 64th block ALIGN. Every emitted word and
                                    its index and kind are checked, lock is never
                                    lost, and at most four words ever wait
``+test=fullrate +idle=3``          The same with three idle words a run at the
                                    same word rate
``rtmr_axi_reset_tb``               A read of ``ID`` or a write of 1 to
``+test=core_reset +access=...``    ``LANE_MAP`` offered from 6 core cycles before
                                    to 19 after a core reset falls, on or between
                                    ``axi_clk`` edges. No ready is high from the
                                    fourth core edge of the reset until four edges
                                    after it ends, and exactly one transfer and one
                                    response take place
``+test=axi_reset +access=...``     With three log entries, a read of ``LOG_POP``
                                    or a write of 1 or 2 to ``LANE_MAP`` offered
                                    for one or two edges and then cut by an AXI
                                    reset, with the valids dropped. Nothing takes
                                    place: ``LOG_STATUS`` reads 3 and ``LANE_MAP``
                                    keeps its value
==================================  ==============================================

All six runs fail on the RTL before the mends of release 2.0, with the
lines given in run record checks-bad-inputs.

Spliced blocks
~~~~~~~~~~~~~~

The rule for blocks spliced across lost words is given in Catboat-RTMR
specification, section Block align. The reference model checks it in its
self-test "receive FIFO gap while hunting" with a word-level model of block
align. For a stream of 40 blocks with two idle words after every 13, it
removes 1 to 16 words after word 1 to 11 of a block and locks on that
block's START. All 176 cases give one to four spliced blocks, followed by
every later block of the stream in order, with at most six blocks lost.
Every spliced block of these cases fails decoding, and the self-test
checks that of its own stream. That is a property of the stream's data,
not a rule: the specification names two kinds of spliced block that can
decode as correctable, and a case that loses only a block's last word
gives one when byte 119 happens to match. 55 cases find a true boundary across an idle
word and 121 drop lock on the fourth mismatch.

In the ``lineerrors`` run the burst is placed so that block align is
hunting when the last word is lost, while a START sent before the lost
words is still in the FIFO. Eight blocks before an ALIGN block, once lane
2's source has sent word 10 of a block, the bench gives ``rx_clk2`` nine
edges 0.1 ns apart and then returns to 2.1875 ns. No link runs that fast,
but the rule holds whatever the cause of the lost words. The burst fills the
FIFO before the read side has seen its first word, so its last words are
lost. The two line words after it are lost too, because the write side
compares against a read pointer two write edges old. The first overflow
drops lock, and block align reaches the START only after the last overflow,
so it locks on that START and builds a block across the gap.

In the run, seven burst words are written with the START as the fifth,
four words are lost, and block align locks 3.8 ns after the last overflow.
It hands the FEC the block across the gap and three mismatch blocks, and
drops lock on the fourth mismatch. Two of them reach the registers, and the
flush at the loss of lock discards the others. The run's log shows the
checks at work:

.. code-block:: text

   [21974.6 ns] lineerrors: lane 2 line clock burst of 9 edges 0.1 ns apart after word 10 of a block
   [22369.9 ns] lineerrors: log entry 80060331 taken as a block spliced across lost words
   [22381.2 ns] lineerrors: log entry 80060332 taken as a block spliced across lost words
   [22392.5 ns] lineerrors: 2 blocks spliced across the lost words
   [22528.0 ns] lineerrors: lane 2 counters: 59 symbols, 18 corrected, 4 uncorrectable, 0 CRC errors

Both entries are of kind 1 with consecutive block numbers, and
``UNCORR_BLK2`` reads 4, the two uncorrectable blocks of the traffic and the
two spliced blocks. The run simulates 24 us, as before the change.

The run fails if no block is spliced, so a change that moves the burst off
the rule shows at once. Whether a START ends up behind the lost words
depends on where the burst starts and on the phase of ``rx_clk2`` against
``core_clk``. In scratch runs, starts after words 9, 10 and 11 each spliced
blocks at all 22 phases tried in a shortened run and at all four tried in
the whole run, while starts after words 2 to 7 spliced none at the four
phases tried. The 0.6 ns burst of release 1.0 splices two blocks in its
own run, but in scratch runs that varied its start and length it spliced
blocks in only about half.

Rules that the benches do not reach
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Long counts in the design's own runs. These carry counters into bits 4 and
5 only (``registers``). The carry into bit 28 and the hold at 0xFFFFFFFF are
checked by the counter bench from deposited values, which does not count at
a release. There, the saturating branch of the counter is uncovered again
and mutant 6 survives again.

Events other than those raced. The locked-clock run races a clear against
``CORR_SYM2`` of lane 2 and against ``LOG_STATUS[8]`` only. The other
counters share the same logic. A clear of ``EVENTS`` in the cycle of its
event and a pop in the cycle of a push into the full log are not raced.

Blocks planned with a bad CRC. Verilator warns (SIDEEFFECT) on the
compound XOR with random indices that the traffic package uses to damage a
block's CRC (``tb/rtmr_tb_traffic.sv``, line 427), and such a block
sometimes leaves with its CRC intact. The scoreboard takes its expectation
from the model of the block as sent, so no run fails on it, but a run may
count fewer CRC errors than it planned. The package is locked, so the
``clear`` run of the clock gating bench sends blocks until each counter has
seen at least two events.

Due cycles. The log order case takes the latency from line to log as the
same for every lane and does not measure it lane by lane.

Random start states. Every bench starts from Verilator's zero state, and
the mutant group from all ones. From some random states
(``+verilator+rand+reset+2``) the assertions in ``rtmr_tx_gearbox`` and
``rtmr_tx_port`` fail at the first edge, before the reset synchronizer has
filled; the clock gating bench's ``clean`` run fails so from seeds 1, 4,
6, 7, 8 and 11. The gate-level runs carry no assertions.

Idle runs longer than two. Block align drops at most two idle words a
cycle, so three idle words at a boundary take two cycles. The block align
bench shows that this line, at the full-rate word rate, still keeps up
(16.10 cycles a block); runs of four or more idle words were tried only
in scratch runs.

Mutant survivors
~~~~~~~~~~~~~~~~

The mutants group catches 29 of 30 drawn mutants and 20 of 20 in control
logic. One more of the 30 is proved equivalent and replaced. One survives.

====  ==========================================  ===========================
No.   Change                                      Why no bench catches it
====  ==========================================  ===========================
28    ``take_drop`` no longer excludes            Unreachable. Group control
      ``head_release`` (lane 2)                   registers ``head_drop`` from
                                                  a term that contains
                                                  ``!release_group`` of the
                                                  lane's group, and
                                                  ``head_release`` from
                                                  ``release_group`` in the same
                                                  cycle, so the two are never
                                                  high together after reset.
                                                  ``tb/rtmr_deskew_checks.sv``
                                                  asserts this. The prover gave
                                                  up within its minute, so the
                                                  tool lists it as a survivor.
====  ==========================================  ===========================

Three mutants of the same draw survived until the duty checks and the
``clear`` run of the clock gating bench were added. None of them changes
an output. Two waste power and one loses counts only while no access
follows a clear.

====  ===============================================  ======================  ==================================
No.   Change                                           Caught by               Message
====  ===============================================  ======================  ==================================
21    ``issue_valid`` stuck at 1 in the enable of      ``mask`` (line rate)    "clock gate gen_lane[0].lane_pipe.
      lane 0's ``encode_gate``                                                 encode_gate.gate opened in 643
                                                                               cycles for 277 transmitted words"
102   ``access`` stuck at 1 in the clear of            ``clear``               "CORR_BLK0 reads 0 after its
      ``CORR_BLK0``                                                            clear, expected 2"
107   The solver's ``errors`` flag of lane 1 stuck     ``banks`` (full rate)   "clock gate gen_lane[1].lane_pipe.
      at 1                                                                     fec_correct.g_entry[0].entry_gate.
                                                                               gate opened in 13 cycles for 4
                                                                               blocks with errors, at most 1 each"
====  ===============================================  ======================  ==================================

With mutant 107 every clean block is solved and written into its bank,
so the bank entry rule fails first. In a scratch build of the flattened
design, ``pipeline`` and ``clean`` fail on both mutants as well, on the
duty limit of the encode gate for mutant 21 and on the bank entry rule for
mutant 107.

A mutant of an earlier draw left entry 7 of lane 3's pending list at its
start value of 7. It was caught by the case "ALIGN held in slot 7" in
``lineerrors``. The eighth pending block goes into slot 6, but the mutant
drops slot 7 in its place and slot 6 stays in use. The second pass then finds only seven free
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
