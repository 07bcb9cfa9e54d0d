Catboat-RTMR specification
==========================

Catboat-RTMR is the logical datapath of a USB4 Gen 4 board retimer. The
block `rtmr` receives four PAM3 lanes from the PHY wrapper on its west
edge, corrects each 128-byte FEC block, realigns the lanes of each link
direction, computes new check symbols and hands four lanes back to the PHY
wrapper on its east edge. An AXI4-Lite port on the north edge carries the
lane map, the error counters and the error log. The block is one flat
level in ASAP7, timed at 1.0625 GHz at the SS corner (0.63 V, 100 C), with
eight two-port 128x64 register-file macros.

Receive port N always feeds transmit port N. Which PHY pair feeds which
lane is decided outside this block, by the PHY wrapper.

This document is the plan of record. Ports and registers, as seen from
outside, are in the interface description (Catboat-RTMR interface,
all sections). The floorplan, clocking and the derivation of the main
sizes are in Catboat-RTMR physical design.

Line format
-----------

Trits and words
~~~~~~~~~~~~~~~

A PHY word is 56 trits, each carried on two bits.

========  =======
Bits      Trit
========  =======
``00``    0
``01``    +1
``11``    -1
``10``    invalid
========  =======

Trit ``t`` (0 to 55) of a word is on bits ``[2t+1:2t]`` of ``rx_dataN`` or
``tx_dataN``. A word carries eight symbols of seven trits. Symbol ``s``
(0 to 7) is trits ``7s`` to ``7s+6``, and trit ``7s+k`` is trit ``k`` of
the symbol. Symbol 0 is sent first.

Symbol code
~~~~~~~~~~~

A symbol carries 11 data bits ``d[10:0]`` or one control code. Its seven
trits are read as three pairs ``P0 = (t0, t1)``, ``P1 = (t2, t3)``,
``P2 = (t4, t5)`` and a seventh trit ``t6``. A pair carries three bits by
this table. The pair ``(0, 0)`` is the spare state ``S``.

=====  ========  =====  ========
Value  Pair      Value  Pair
=====  ========  =====  ========
0      (-1, -1)  4      (0, +1)
1      (-1, 0)   5      (+1, -1)
2      (-1, +1)  6      (+1, 0)
3      (0, -1)   7      (+1, +1)
=====  ========  =====  ========

With ``g0 = d[2:0]``, ``g1 = d[5:3]``, ``g2 = d[8:6]`` and ``e = d[10:9]``:

* For ``e`` of 0, 1 or 2, ``P0``, ``P1`` and ``P2`` carry ``g0``, ``g1``
  and ``g2``, and ``t6`` is 0, +1 or -1.
* For ``e = 3``, exactly one pair is ``S``. Its position ``p`` and ``t6``
  carry ``g2``: values 0 to 7 give ``(p, t6)`` = (0, 0), (0, +1), (0, -1),
  (1, 0), (1, +1), (1, -1), (2, 0), (2, +1). The other two pairs carry
  ``g0`` and ``g1``, ``g0`` in the lower position.

The mapping is a bijection between the 2,048 data values and 2,048 of the
2,187 trit patterns, and needs no division by three in logic. Three of the
remaining patterns are control codes, chosen so that any two differ in five
trits. A single trit error therefore never turns one control code into
another.

=========  ======================  ============================
Code       Trits ``t0`` to ``t6``  Pairs
=========  ======================  ============================
IDLE       0 0 +1 -1 0 0 0         ``S``, value 5, ``S``, 0
START      +1 +1 0 0 0 0 +1        value 7, ``S``, ``S``, +1
ALIGN      0 0 0 0 -1 -1 -1        ``S``, ``S``, value 0, -1
=========  ======================  ============================

Every other pattern, and every symbol with an invalid trit, decodes as
INVALID.

Inside the block a decoded symbol is 12 bits, ``{ctrl, value[10:0]}``. With
``ctrl`` at 0 the value is data. With ``ctrl`` at 1 the value is the code:
0 for IDLE, 1 for START, 2 for ALIGN and 3 for INVALID.

Blocks and idle words
~~~~~~~~~~~~~~~~~~~~~

A block occupies exactly 12 consecutive PHY words, 96 symbols. Symbol 0 is
START, or ALIGN on every 64th block of a group. Symbols 1 to 94 carry the
1,024 block bits ``b[1023:0]``: data bit ``i`` of symbol ``s`` is
``b[11(s-1)+i]``, and the ten bits past ``b[1023]`` (bits 1 to 10 of symbol
94) are 0. Symbol 95 is IDLE. The receiver ignores the padding bits and
symbol 95; the transmitter always sends them as 0 and IDLE. A symbol in
positions 1 to 94 that does not decode as data contributes 11 zero bits.

Byte ``k`` of the block is ``b[8k+7:8k]``. Inside the block a block is 16
words of 64 bits, and word ``w`` is ``b[64w+63:64w]``, so byte ``8w+j`` is
bits ``[8j+7:8j]`` of word ``w``.

An idle word is eight IDLE symbols. Idle words may appear only between
blocks. They are the elastic buffer's unit of rate matching:

* The link source must send at least two idle words after at most 13
  blocks.
* The transmitter of this block sends at least one idle word after at most
  13 blocks, and sends idle words whenever the next block of its group is
  not yet due.

At equal clocks the input then brings at most 13 blocks in 158 words and
the output can carry 13 blocks in 157 words, so the block can delete one
idle word in every 158, which covers 6,300 ppm against the 5,600 ppm
worst case (300 ppm at each end and 5,000 ppm of down-spread at one end).
The densest line that the source may send, 13 blocks and two idle words,
is the full-rate line: 158 words in 208 core cycles, one block every 16
core cycles, with ``rx_clkN`` at 1.239 ns. The full-rate throughput run
sends it with ``tx_readyN`` held high, so the transmit side is not the
limit there.

FEC block code
~~~~~~~~~~~~~~

The 128-byte block is four interleaved RS(32,28) codewords over GF(2^8)
with the field polynomial x^8 + x^4 + x^3 + x^2 + 1 and alpha = 2. Byte
``4m+j`` belongs to interleave ``j`` (0 to 3) and is the coefficient of
x^(31-m) of that codeword. Bytes 0 to 111 are data and bytes 112 to 127
are the check symbols. The generator polynomial is
g(x) = (x - alpha^0)(x - alpha^1)(x - alpha^2)(x - alpha^3), and the
syndromes are ``S_i = r(alpha^i)`` for i = 0 to 3.

Bytes 108 to 111 hold a CRC-32 of bytes 0 to 107, least significant byte
first. The CRC is the one of IEEE 802.3 (polynomial 0x04C11DB7, reflected,
initial value and final XOR 0xFFFFFFFF), as computed by zlib's ``crc32``.

Decoding
~~~~~~~~

Each interleave is decoded on its own:

1. If all four syndromes are zero, the interleave has no error.
2. Otherwise the Berlekamp-Massey algorithm gives the error locator
   Lambda(x) and its length L. The interleave is correctable only if L is
   at most 2, the degree of Lambda equals L, and Lambda has exactly L
   distinct roots alpha^(-(31-m)) with m in 0 to 31.
3. The error value at position m, with X = alpha^(31-m), is
   X * Omega(1/X) / Lambda'(1/X), with Omega(x) = S(x) Lambda(x) mod x^4.
   For t = 2, Lambda'(x) is the constant lambda1.

A block is uncorrectable when any of its interleaves is. An uncorrectable
block is forwarded exactly as received, with no correction in any
interleave. A correctable block is forwarded with every correction
applied, and its corrected symbol count is the sum of L over the four
interleaves (0 to 8).

The CRC is checked on every correctable block after correction. It is not
checked on an uncorrectable block.

On transmit, bytes 0 to 111 are sent as forwarded and bytes 112 to 127 are
new check symbols computed from them. The new check symbols of an
uncorrectable block are inverted (every bit), so that the far receiver
flags the block too. A block with a CRC error is sent with correct check
symbols. Its CRC field is passed on unchanged, so the far end sees the
error.

Receive path
------------

Capture and decode
~~~~~~~~~~~~~~~~~~

``rtmr_rx_capture`` samples ``rx_dataN`` on the falling edge of
``rx_clkN``, in the middle of the data eye, and retimes it to the rising
edge. Eight ``rtmr_trit_decode`` instances turn the word into eight
12-bit symbols, registered. ``rtmr_rx_fifo`` carries the 96-bit words into
``core_clk``. It has eight entries, Gray-coded pointers that cross through
``rtmr_sync``, and writes one word on every ``rx_clkN`` cycle. When the
FIFO is full, the incoming word is lost, the lane's FIFO overflow event is
set, and block align drops lock.

Block align
~~~~~~~~~~~

``rtmr_block_align`` reads decoded words from the FIFO, finds blocks and
packs each into 16 words of 64 bits. It has two states.

* Hunt. Every word is dropped until one whose symbol 0 is START or ALIGN.
  That word starts a block, and the lane is locked.
* Locked. The word after the 12th word of a block is a boundary word. A
  boundary word with five or more IDLE symbols is an idle word and is
  dropped; the next word is again a boundary word. Any other boundary word
  starts a block. Its kind is ALIGN if symbol 0 is ALIGN, START if symbol 0
  is START, and otherwise ALIGN if it is the 64th block after the last
  ALIGN block and START if not, counted from the last ALIGN block since
  the lane locked; with none, START. A boundary word whose symbol 0 is
  neither START nor ALIGN, and which is not an idle word, is a mismatch.
  Four mismatches in a row drop lock. Idle words between them do not break
  the row.

Lock is also dropped on a receive FIFO overflow, on a receive reset, on a
core reset and on every lane map write of 0, 1 or 2. Losing lock flushes
the lane: the block in progress in block align, every block in the FEC
pipeline and the correction buffer, and the lane's deskew buffer are
discarded in the same cycle, and the lane's group returns to hunt. Blocks
already handed to the transmit gearbox are still sent whole.

An overflow while the lane hunts leaves it in hunt, but the word is still
lost and the FIFO keeps the words written ahead of it. Block align can
therefore lock on a START or ALIGN word that was sent before the lost word.
The block it builds from there spans the gap, and the boundary words after
it are misplaced by the number of words lost. After the last lost word,
block align therefore hands the FEC at most four spliced blocks: the block
across the gap and one block for each of up to three mismatches.
It then either meets a true boundary (a misplaced boundary can move onto one
across an idle word) or drops lock on the fourth mismatch and hunts again.
A spliced block is decoded, counted and logged like any other block, with
the next block number of the lane. Most spliced blocks fail decoding (a
block of random symbols is correctable with a probability of about 3 in
10^9) and count as uncorrectable. Two kinds can decode as correctable. A
mismatch block that block align starts on a block's last word after an
overflow in hunt and fills with idle words lies within two bytes per
interleave of the all-zero block, so it is corrected and fails its CRC. A
block that lost only its last word differs from the sent block in bytes
119 to 127, and is corrected to that block when byte 119 happens to match,
about one case in eight. While the lane's group hunts, a spliced block of
kind START is dropped from the deskew buffer. A spliced block of kind
ALIGN can align the group and is then sent, and so are the spliced blocks
behind it in its lane, each with inverted check symbols if it is
uncorrectable.

Block align drops idle words at a boundary in the same cycles as it emits
block words, two idle words in one cycle when both are staged, so that it
keeps up with the full-rate line: 13 blocks and two idle words every 208
core cycles, 16 cycles a block. It stages four words ahead of the
accumulator, which holds two emits, so the start word after a pair of
idle words is taken while the accumulator still emits.

FEC decode and correction buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each word from block align is written into the correction buffer,
``rtmr_corr_buffer``, and added into the 16 syndromes (4 interleaves x 4)
by ``rtmr_fec_syndrome``. The buffer is one two-port 128x64 macro that
holds eight blocks, a block in each 16-word slot.

``rtmr_fec_solver`` runs the inversionless Berlekamp-Massey algorithm, one
iteration per cycle and four iterations per interleave, with the
interleaves in turn. One solver takes 16 cycles for a block, exactly the
time in which block align can deliver the next one, so it loads each
interleave's syndromes in the interleave's first iteration and starts the
next interleave with no idle cycle. ``SOLVERS_PER_LANE`` in ``rtmr_pkg``
selects one or two solvers per lane. With two, each solver takes two
interleaves.

``rtmr_fec_correct`` searches all 32 positions of an interleave for roots
of Lambda in the cycle after the solver finishes it, and computes the two
scaled evaluator terms, so that the error value at a flagged position is
one constant multiplication and one addition. It therefore knows whether
the block is correctable before the block's first word is read. It then
reads the 16 words of the block, one a cycle, and adds the error values.
The syndrome snapshot and each interleave's locator, evaluator terms and
root mask are kept in two banks, selected by a bank bit that travels with
the block, because the corrections of block k are still read out while the
solver works on block k+1.

``rtmr_crc_check`` checks the CRC of each corrected block and reports the
block's status, with its corrected symbol count, to the registers.

The correction latency is counted from the cycle in which a block's last
word is written into the correction buffer to the cycle in which its first
corrected word leaves ``rtmr_fec_correct``.

=======================================================  =====
Step                                                     Cycle
=======================================================  =====
Last word written, syndromes updated                     0
Final syndromes registered                               1
Solver, four interleaves of four iterations              2-17
Root search and evaluator of the last interleave         18-19
First word read from the buffer (read issued at 18)      19
Read data registered, correction added                   20-21
First corrected word out                                 22
=======================================================  =====

The bound is 24 cycles. An assertion in ``rtmr_fec_correct`` holds it, and
the latency script prints the worst figure over the full-rate run.

Transmit path
-------------

Deskew and group control
~~~~~~~~~~~~~~~~~~~~~~~~

``rtmr_deskew`` writes each corrected block into its lane's deskew buffer,
a second 128x64 macro with eight block slots, with the block's kind and
its uncorrectable flag. A block becomes available at the head once all 16
words are written. If a block arrives while all eight slots are in use,
it is dropped, the lane's deskew overflow event is set and the lane's
group returns to hunt.

``rtmr_deskew_ctrl``, one for the block, runs each group of lanes. The
lane map sets the groups: 2+2 is {0,1} and {2,3}, 3+1 is {0,1,2} and {3},
and 1+3 is {0} and {1,2,3}. A group has two states.

* Hunt. On entry the transmit word counts of the group's lanes are held at
  zero. Once every lane of the group has finished sending the blocks
  released before the hunt and has had a word accepted by its PHY, group
  control waits for a cycle in which no lane of the group has a word
  accepted, and then starts each lane's count at that lane's next accepted
  word. The lanes therefore count from the same PHY word even when their
  ready patterns are a cycle apart. If no such cycle comes within 63
  cycles (``tx_readyN`` held high), every count starts in the same cycle. Each lane drops head blocks that
  are not ALIGN. A lane with an ALIGN block at its head keeps it, unless all
  eight slots fill behind it, in which case the ALIGN block is dropped too.
  Once the counts run and every lane of the group has an ALIGN block at its
  head, the group is aligned.
* Aligned. Whenever every lane of the group has a block at its head, the
  heads are released together with one start word number ``W``, and each
  lane's gearbox starts its block at transmit word ``W``. The first ``W``
  is the largest count of the group plus 8. Each later ``W`` is the
  previous one plus 12, plus one for an idle word after the 13th block in
  a row, and at least the largest count plus 8. If the heads of a group do
  not agree on ALIGN, the group returns to hunt.

A group also returns to hunt when any of its lanes drops lock, on a deskew
overflow in any of its lanes, and on every lane map write of 0, 1 or 2.
While a group hunts, its lanes send idle words.

Deskew absorbs up to 60 words of skew between the lanes of a group with
the worst rate offset counted (the transmit side 6,300 ppm slower than the
source's 13 blocks and two idle words), and up to 72 words at equal rates.
More skew can keep a group from aligning, or overflow the deskew buffer
again and again.

Transmit gearbox and port
~~~~~~~~~~~~~~~~~~~~~~~~~

``rtmr_rs_encode`` streams each released block, computes the four
interleaves' check symbols from words 0 to 13 and replaces words 14 and
15 with them, inverted for an uncorrectable block.

``rtmr_tx_gearbox`` packs the 16 words into 12 PHY words of eight 11-bit
symbols, with START or ALIGN first and IDLE last, and counts every word
that it issues. It issues idle words until its count reaches the block's
start word, and never inserts an idle word inside a block.
``rtmr_trit_encode`` maps each symbol to seven trits.

``rtmr_tx_port`` holds the 112-bit word with ``tx_validN`` and a small
buffer, so that ``tx_readyN``, which arrives late in the cycle, drives only
register enables. The gearbox issues a word only against a free buffer
entry (credit). With ``tx_readyN`` held high the path gives one word a
cycle, except that a block may wait until 16 cycles after the start of the
block before it, because the deskew buffer is read one word a cycle;
blocks sent back to back therefore leave at 12 words in 16 cycles.

``tx_readyN`` arrives 424 ps after the ``core_clk`` edge. To keep it off
the queue's control, the port writes every arriving word into its
three-entry queue, a word that goes straight to the output register
included, and retires the entry that the output register took one cycle
later, marked by the registered flag ``moved``. The queue's pointers and
count therefore depend only on registered state and ``in_valid``. On each
data bit ``tx_readyN`` selects between two words prepared from registers,
the next word and the held word, and otherwise drives only ``tx_validN``,
``moved`` and ``accepted``. In synthesis it reaches 115 flip-flops through
at most three gates.

Management
----------

``rtmr_axi_slave`` (``axi_clk``) registers every AXI input and output and
handles one access at a time. It raises a ready from the registered valids
and takes the access only on an edge at which the port's valids are high
with that ready, so a ready raised under a manager that has dropped its
valids (in an AXI reset) takes nothing. It raises no ready from the second
stage of the core reset synchronizer until the core domain has left
reset, because a ready raised on one ``axi_clk`` edge is taken on the next,
two core cycles later. ``rtmr_regs`` (``core_clk``) holds the lane
map, the counters and the error log. Because ``axi_clk`` is ``core_clk``
divided by two and edge-aligned, a request from the slave is visible to
the core domain for two core cycles. ``rtmr_regs`` follows the
``axi_clk`` phase and applies each access in exactly one core cycle, and
holds its response until the next ``axi_clk`` edge.

The request toggle from ``rtmr_axi_slave`` (``axi_clk``) reaches
``core_clk`` registers within one core period. To keep that path short,
the slave decodes each access when it takes it and registers one-hot
selects beside the address (``request_map_write``,
``request_events_write``, ``request_log_status_write``,
``request_counter_write[15:0]`` and ``request_log_pop``), so ``rtmr_regs``
only ANDs a select with the access strobe. The error log keeps its 16
entries in 17 slots, so a new entry is written into the free slot before
the pop is decided, and only the pointers, the count and the overflow flag
wait for the pop. The toggle reaches 546 registers, none of them log
entries.

A lane map write of 3 is refused with SLVERR. It stores nothing and is no
mode change. Release 1.0 refused it in the same way but answered OKAY.

``rtmr_regs`` also holds the events. Each lane sets its receive FIFO
overflow, deskew overflow and lock lost events, and each group sets its
realigned event on the rise of its aligned status, which ``rtmr_regs``
finds by comparing the status with its value one core cycle before. The
events, their exact cycle and the clearing rule are given in
Catboat-RTMR interface, section Registers. Release 1.0 had no realigned
events.

Clocks, resets and modes
------------------------

============  ===========  ============  =====================================
Clock         Port         Period        Relation
============  ===========  ============  =====================================
core_clk      core_clk     0.941176 ns   Reference
axi_clk       axi_clk      1.882353 ns   Core/2, edge-aligned, timed with core
rx_clkN       rx_clkN      2.1875 ns     Asynchronous to every other clock
scan_clk      all six      10 ns         Shift mode only
============  ===========  ============  =====================================

Each domain has its own reset port: ``core_rst_n``, ``axi_rst_n`` and
``rx_rst_n0`` to ``rx_rst_n3``, all active low and asynchronous.
``rtmr_reset_sync`` samples a reset port through two flip-flops and then
passes it through two more, so that both edges of the domain's reset are
synchronous to its clock and timed. Every other flip-flop takes this reset
through its D logic, because no ASAP7 scan flip-flop has an asynchronous
reset. A domain therefore enters reset four clock cycles after its port
falls, and needs a running clock to do so.

What a reset of one domain alone does:

* ``core_rst_n``: the whole core domain returns to its reset state. The
  lane map returns to 2+2, counters, events and the error log clear, every
  lane drops lock and every ``tx_validN`` is low. A core reset also empties
  every receive FIFO. The AXI slave holds ``s_axi_awready``,
  ``s_axi_wready`` and ``s_axi_arready`` low from the second synchronizer
  stage until the core domain has left reset, and completes an access it
  had already accepted with SLVERR (read data 0).
* ``axi_rst_n``: the slave drops the access in progress without a
  response and returns to idle. The configuration, counters and log, which
  live in the core domain, are kept. No access reaches the core domain from
  the reset.
* ``rx_rst_nN``: both sides of the lane's receive FIFO are held in reset
  until both have left it, so that the pointers restart together. The lane
  drops lock and flushes, and the other lanes of its group send idle words
  until the group realigns. The lane's lock lost event is set if the lane
  was locked, and its receive FIFO overflow event is not, however short the
  reset. The group's
  realigned event is set when the group aligns again.

The modes are ``func`` and ``shift``. In ``shift`` ``scan_en`` is 1 by
case analysis, every reset port is held inactive and one 100 MHz test
clock drives all six clock ports. In ``func`` ``scan_en`` is 0, which also
removes the scan ports, since each ``scan_in`` and ``scan_out`` is ANDed
with ``scan_en``.

Crossings
~~~~~~~~~

=====================  ===================================================
Crossing               Scheme
=====================  ===================================================
Receive FIFO pointers  Gray code, two-flop ``rtmr_sync`` on each bit
Receive FIFO words     Read after the synchronized write pointer passes
                       them (qualified data)
Receive reset, both    Each side's reset state crosses through
sides                  ``rtmr_sync``
Reset ports            ``rtmr_reset_sync``
core_clk and axi_clk   Timed together with single-period paths, no
                       multicycle path
=====================  ===================================================

Scan
----

Scan flip-flops (SDFH, and SDFL for the falling-edge capture registers)
are swapped in by the flow. There are 16 chains, ``scan_in[15:0]`` to
``scan_out[15:0]``, and no chain crosses a clock domain: 11 in
``core_clk``, one in ``axi_clk`` and one in each ``rx_clkN``, with lengths
balanced within a domain. Falling-edge flip-flops head their domain's
chain, and no chain ends on a synchronizer's first stage. Clock gates take
``scan_en`` on their test enable. In the RTL the scan inputs are unread and
the scan outputs are 0.

Clock gating
------------

Every register group that idles in a fair share of cycles on the line-rate
workload sits behind a clock gate of its own, in its own lane. A gate is an
``rtmr_clock_gate`` (an ICG) and replaces the group's hold multiplexer, so
the registers behind it load on every gated edge and have no enable of
their own. Each enable is a registered valid or start, ORed with the
domain's registered synchronous reset ``rst`` (the one exception is listed
below), because a register with a synchronous reset behind a closed gate
would never see its reset. The reset term comes from a copy of the core
reset register (``gate_rst``), which takes the same value in every cycle
and drives the gate enables alone, because an enable must settle ahead of
the gate's early clock and the core reset's own net reaches some 19,000
registers through eight buffer levels. The RTL writes a copy in each lane
and one in the register block; synthesis keeps one for the whole block. The test
enable of every gate is ``scan_en``,
so every gated register shifts in the shift mode. No enable comes from an
input port.

Gates of each lane (``core_clk``), with the enable duty measured on the
bench's workload run at the line rate:

==========================  ======================================  =====  ====  =========
Unit, group                 Enable (ORed with ``rst``)              Gates  Bits  Duty
==========================  ======================================  =====  ====  =========
Block align, input slots    FIFO pop into slot k, without ``rst``   4      384   11% each
Block align, apply stage    ``staged_valid``                        1      90    43%
Block align, output word    ``apply_emit``                          1      69    54%
Syndromes                   ``word_valid``                          1      128   54%
Solver and its queue        ``start_errors | errors``               1      195   9 to 30%
Chien search stage          ``pick_valid & pick_errors``            1      59    2 to 7%
Solver banks                ``bank_write[e]`` (bank, interleave)    8      216   under 1%
Forney step                 ``data_valid & out_errors``             1      32    8 to 28%
Corrector output            ``data_valid``                          1      74    54%
CRC check                   ``corr_valid`` (DR-12)                  1      32    54%
RS encode, read word        ``in_valid``                            1      70    54%
RS encode, remainders       ``word_divide``                         1      128   47%
Gearbox input entries       ``in_valid & write_select[k]``          9      585   6% each
Gearbox output word         ``credits != 0 | credit_return``        1      96    43%
Trit encode pipeline        ``issue_valid``                         1      112   43%
Correction buffer file      ``read_enable``, ``word_valid``         2      --    54%, 54%
Deskew buffer file          ``fetch``, ``write_enable``             2      --    54%, 54%
==========================  ======================================  =====  ====  =========

The register block has three gates for the whole block: the 16 counters
with their block numbers (576 bits, enable ``status_valid != 0`` or a
pending access, 15%), the error log (323 bits, enable ``pending != 0``,
1%) and the response registers (33 bits, enable a pending access, 2%). The
receive FIFO keeps its eight entry gates per lane in ``rx_clkN``, enabled
by the write of each entry. With them the block has 183 clock gates.

Blocks with errors
~~~~~~~~~~~~~~~~~~

The syndrome unit registers whether any syndrome of a block is nonzero
(``syndrome_errors``). The flag opens the solver's gate for the whole
block, so a block with any nonzero syndrome is solved in all four
interleaves and a clean interleave still leaves lambda = 1 and a zero
evaluator in its bank (DR-15). The flag travels with the block through the
corrector (``pick_errors``, ``search_errors``, ``out_errors``) and opens
the Chien and Forney gates. A clean block opens neither, and the error mask
that the corrector XORs into the read data is forced to zero unless
``out_errors`` is set, because a closed gate leaves the last errored
block's mask in its registers (DR-16). The corrected data registers stay on
the word valid.

Transmit side
~~~~~~~~~~~~~

The gearbox keeps the words of a block in a ring of nine entries with
one-hot write and read selects. Each entry has its own gate and loads only
when it is written, so no gearbox register loads on both the input and the
output side (DR-13). The output word's enable comes from the gearbox
credits and the port's registered ``accepted``, never from ``tx_readyN``;
it is a superset of the issue cycles, which is harmless because the trit
registers load only on ``issue_valid``. The transmit port register and its
queue stay ungated with release 1.0's enables, so ``tx_readyN`` drives only
the port's own selects (DR-14).

Ungated registers
~~~~~~~~~~~~~~~~~

=====================================  =====================================================
Registers                              Reason
=====================================  =====================================================
Counters, state machines, valids       Change in nearly every cycle or steer the gates
Receive capture and trit decode        ``rx_clkN`` registers that load every receive cycle
Block align accumulator (152 bits)     Loads on an emit and on an insert; the OR of both is
                                       high in 86% of cycles
Block align ``apply_index``,           Eight bits, too few to pay for a gate
``apply_align`` and staged flags
Deskew read side                       Its output index, kind and flag registers were
                                       removed; they follow from the read word and slot,
                                       and what is left are counters
Gearbox ``queue_word`` (8 x 16 bits)   Loads on a release and on a pop decided in the same
                                       cycle, so no registered enable covers it
Deskew ``read_slot``, ``queued_slot``  Load on a fetch or a release decided in the same cycle
Transmit port register and queue       ``tx_readyN`` must drive only the port's own selects
Register block events, lane map,       An enable would be the OR of 14 event inputs, or the
``pending``, ``ahead``                 group is too small to pay for a gate
Syndrome ``syndrome_align``,           One bit each, or part of the sequencing
``complete``, ``complete_errors``
CRC ``status_*`` and ``crc_match``     Load once a block
=====================================  =====================================================

Enable timing
~~~~~~~~~~~~~

An enable must settle before the gate's clock pin, which lies earlier in
the tree than the gate's registers by its subtree, and the ICG's enable
setup at SS is about twice a flip-flop's. The enables therefore come from
registers through at most two gates, with two exceptions. The block align
slot enables compare the synchronized write pointer, about four gates
deep, because a slot must load exactly when the FIFO pops; the receive
FIFO's own entry gates have the same depth. They also leave out ``rst``:
the slots have no reset, and ``rst`` would let them sample FIFO words that
the write pointer has not qualified. The deskew buffer file's read gate
takes ``fetch``, which group control decides in the same cycle. The sign-off
clock gating checks time every enable in both modes, with no exception.

Power
-----

The power target is 121 mW or less on the line-rate workload at TT, with
the register files counted as the sign-off command counts them (their
Liberty power plus 3.5 mW each). Release 1.0 draws 134.9 mW on that
workload (run power-breakdown, release 1.0 build of the release 1.1 run):

=====================  ==========  =====
Category               Power (mW)  Share
=====================  ==========  =====
Clock tree             11.12       8%
Register clock pins    23.07       17%
Other register power   5.87        4%
Combinational logic    19.86       15%
Register files         74.96       56%
Total                  134.89
=====================  ==========  =====

Of the register files' 74.96 mW, 28 mW is the fixed 3.5 mW each and
46.96 mW is Liberty internal power, which the model charges at 1.345 pJ on
every edge of ``rclk`` and ``wclk``, with or without an access.

The expected saving of a gate is the part of its registers' clock pin
power and of their leaf buffers' power that falls in the cycles when the
gate is closed, (1 - duty) x (clock pins + leaf buffers), from the
breakdown of release 1.0 with the duty of the existing register that
stands in for each enable:

===================================  ======  ===========  ===========
Group, all lanes                     Duty    Clock power  Saving (mW)
===================================  ======  ===========  ===========
Block align input                    0.43    4.85         2.77
Block align output                   0.54    0.55         0.25
Syndromes, buffer write side         0.54    1.06         0.49
Solver and banks                     0.50    3.50         1.74
Chien search                         0.13    0.55         0.48
Forney, corrected word               0.54    0.90         0.42
CRC check                            0.54    0.33         0.15
Deskew read side, RS encode          0.54    1.64         0.76
Gearbox input                        0.96    4.70         0.17
Gearbox output, trit encode          0.43    1.63         0.93
Register block counters              0.13    1.21         1.05
Register block log                   0.01    0.62         0.61
Total                                                     9.83
===================================  ======  ===========  ===========

The plan's groups alone bring release 1.0 to about 125.1 mW, 4.1 mW above
the target. The gearbox input row assumes one gate over a shifting queue
that loads in 96% of cycles; the ring of nine entries loads each entry in
about 6% of cycles, which raises that row to about 4.4 mW and brings the
estimate to about 120.9 mW, too close to the target to rely on. The
breakdown points at the register files, which are clocked on every edge:
gating ``rclk`` on the read enable and ``wclk`` on the write enable saves
about 21.2 mW at a duty of 0.54, so release 2.0 gates them too, for an
expected total of about 100 mW. Hold multiplexers behind the gates are
worth at most 0.6 mW, and the 11,955 SLVT cells draw 5.4 mW, 0.13 mW of
it leakage, so neither closes the gap alone.

Units
-----

Every unit is one module in one file under ``rtl/``. Library cells are
used only through these wrappers.

====================  ====================================================
Wrapper               Contents
====================  ====================================================
``rtmr_sram_2p``      ``fakeregfile_128x64``, write mask tied high,
                      each port clock behind its own clock gate
``rtmr_clock_gate``   ``ICGx2_ASAP7_75t_R``, ``SE`` on ``scan_en``
``rtmr_sync``         Two flip-flops, one bit
``rtmr_reset_sync``   Four flip-flops, as described under resets
====================  ====================================================

``rtmr_pkg`` holds ``SOLVERS_PER_LANE`` and the code constants. No module
takes a parameter override at its instance.

Size
~~~~

``SOLVERS_PER_LANE`` is chosen at the first synthesis so that the block
comes nearest 50,000 cells. The count and the choice are recorded in
Catboat-RTMR physical design, section Size.
