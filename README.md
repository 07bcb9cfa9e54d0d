# Catboat-RTMR

Catboat-RTMR is the logical datapath of a USB4 Gen 4 board retimer. The
block `rtmr` takes four PAM3 lanes from the PHY wrapper on its west edge,
corrects each 128-byte FEC block (four interleaved RS(32,28) codewords and a
CRC-32), realigns the lanes of each link direction in a deskew and elastic
buffer, computes new check symbols and hands four lanes back on its east
edge. An AXI4-Lite port carries the lane map, the error counters and the
error log. It is one flat block in ASAP7, timed at 1.0625 GHz at SS
(0.63 V, 100 C), with eight two-port 128x64 register files.

![Routed block: four lane bands, lane 0 in the south, and the register file columns](doc/img/layout.png)

**Release 1.0** (commit `3396f35`) is the block as signed off and handed
over. **Release 1.1** changes two registers, made as an ECO on the routed
database of release 1.0 (section Release 1.1 below). Release 1.1 is this
commit's ECO block, built by its release run
([release-1.1](runs/release-1.1.rst)), and **it is not signed off**: the
ECO configuration ended in `SIGNOFF OPEN rtmr-eco (not signed off): 28
passed; open: equiv`. One item is open, the
equivalence proof of the ECO netlist against the resynthesized patched
netlist (`rtmr-eco:equiv:registers` in `signoff/pending`, a `tool:` row):
the sign-off command leaves 21 of 19,332 registers undecided, all CRC-32
check registers, because its ABC run has a fixed limit of 50,000
conflicts. None differs. The project's own check `make eco-equiv` stands
in for it and proved all 21,025 compare points equal in that run (see
Open items). `--release` allows nothing open, so it was not run. In the same
run release 1.0 was rebuilt from a clean checkout and ended in
`SIGNOFF PASS rtmr: 29 passed`, figure for figure the build that release
1.0 names.

**Release 1.0** is commit `3396f35`. A clean-checkout `make signoff` (a
fresh clone with an empty `build/`, commit `e953aea`) built it to GDS and
the hand-off views and ended in `SIGNOFF PASS rtmr: 28 passed`, with
`signoff/pending` empty and every one of the project's own checks passing
([signoff-third](runs/signoff-third.rst)). On that build,
`signoff run signoff/rtmr.toml --release`, which allows nothing open and
compares the figures with the record, ended in
`SIGNOFF PASS rtmr: 29 passed` ([release-1.0](runs/release-1.0.rst)).
`make` still rebuilds release 1.0 from `rtl/`, `tb/`, `constraints/` and
`flow/`, which the ECO leaves as released.

**RTL freeze** is declared on the RTL of commit `abd178e`, unchanged since.
Release 1.1's register change lives in `eco/rtl.patch`, applied to a copy
under `build/eco/src`.

## Release 1.1

Release 1.1 changes two registers (Catboat-RTMR interface, section
Registers):

- `EVENTS[13:12]`, group realigned: bit 12+g is set in the core cycle in
  which group g becomes aligned (`STATUS[4+g]` rises) after a mode change,
  a lane's loss of lock or a receive reset. Write 1 to clear; an event in
  the cycle of the clearing write leaves the bit set. Release 1.0 read 0
  there.
- A write of 3 to `LANE_MAP` answers SLVERR and still changes nothing.
  Release 1.0 answered OKAY.

The change was made after block freeze as an ECO on the routed database of
release 1.0, which has no spare cells, so it is an all-layer ECO
([eco-1.1](runs/eco-1.1.rst)). `eco/rtl.patch` and `eco/tb.patch` are
applied to a copy of `rtl/` and `tb/` under `build/eco/src`, which is
synthesized with the settings of release 1.0. `eco/cone_diff.py` finds the
fan-in cones of the three changed registers and the six new ones by
comparing the two netlists, `eco/eco.tcl` copies them into the routed
database with every existing cell locked, sweeps the gates left without a
load, stitches the new flip-flops into the scan chains of their
neighbours, and `eco/eco_route.tcl` routes incrementally. The release 1.0
stages then run the timing ECO, fill, GDS and views on the ECO block.
`signoff/rtmr-eco.toml` is its sign-off configuration: it includes the
locked limits unchanged, freezes ports, pins, pin order, outline, clock
tree and placement against the release 1.0 database, and lists the six
added flip-flops and the 68 removed gates under `except`.

The bench changes travel in `eco/tb.patch` (Catboat-RTMR verification):
runs `realign` and `events` for the new register rules, a counter bench
that preloads the counters by deposit to count across the carry into bit
28 and into saturation, an assertion that the two terms of the deskew
buffer's drop condition are never high together, and a burst that
triggers the spliced-block checks. The locked-clock run is one of the
design's runs in both configurations, and synthesis depends on the RTL
file list only.

| ECO figure | Value |
|---|---|
| Cells added | 104 (96 copied gates, 6 flip-flops, 2 port buffers); goal at most 150 |
| Cells removed | 68 |
| Cells resized | 0 |
| Cells moved | 0 (goal 0) |
| Nets rerouted | 15,415 in the release run (15,578 in the clean build of signoff-1.1, on the other host group's database) |
| ECO stage time, 8 threads | 93 min 31 s from the cone copy to the GDS in the release run, with the release 1.0 sign-off run beside it for 73 minutes (detailed route 4,591 s); about 65 minutes in the clean build of [signoff-1.1](runs/signoff-1.1.rst) (53 min 56 s to route); the aim of one hour was missed both times |
| New flip-flops in scan chains | `s_axi_wdata[13:12]`'s request registers behind `axi_slave.s_axi_rdata[25]` in the `axi_clk` chain 11 (73 to 75 flip-flops); `EVENTS[13:12]` behind a lane 3 correction register and the two group aligned registers behind two lane 2 encoder registers, in the `core_clk` chains 4 and 5 (1,301 to 1,303 and 1,302 to 1,304); `make eco-scan-shift` shifts every bit of all 16 chains |

## Targets and results

Release 1.0's figures come from the build that release 1.0 names: a fresh
clone with an empty `build/`, built to GDS and the views on commit
`f77a1a9`, then moved to commit `e953aea` (which changes no flow input)
for `make signoff` ([rebuild-port-buffers](runs/rebuild-port-buffers.rst),
[signoff-third](runs/signoff-third.rst)); the release run of release 1.1
rebuilt the same figures. The ECO block's come from that release run
([release-1.1](runs/release-1.1.rst)), in which the ECO configuration's
only failing group was equiv (Open items); every other figure below
passed there.

| Target | Limit | Release 1.0 | Release 1.1 (ECO block, not signed off) | Source |
|---|---|---|---|---|
| Setup, func and shift, SS, TT and FF, extracted | met | func +8.6 ps at SS (clean builds give +8.6 or +6.0 ps by host, see below) | func +3.8 ps at SS | sign-off slack |
| Hold, func and shift, SS, TT and FF, extracted | met | func +6.0 ps at FF, +13.9 ps at TT; shift +4.1 ps at FF | func +7.0 ps at FF, +15.3 ps at TT; shift +5.3 ps at FF | sign-off slack |
| Hold inside the block under the views' constraints | no miss at any corner | at least +6.0 ps at FF, +8.9 ps at TT, both modes | at least +5.5 ps at FF (`s_axi_wdata[12]` into its new request register), +8.0 ps at TT, both modes | `make hold-report`, `make eco-hold-report` |
| Insertion delay, every clock | 350 ps or less | 252.6 ps core_clk mean, 271.3 ps latest sink (rx_clk0), at SS | 253.1 ps core_clk mean, 272.8 ps latest sink (rx_clk0), at SS | `make clock-report`, `make eco-clock-report` |
| Skew within a domain | 80 ps or less | core_clk registers 26.6 ps, all sinks 35.9 ps at SS; rx_clk2 36.4 ps | core_clk registers 26.5 ps, all sinks 35.5 ps at SS; rx_clk2 36.2 ps | same |
| Trees balanced to a common insertion | within 30 ps | 6.4 ps at SS, 10.6 ps at TT, 15.3 ps at FF | 6.8 ps at SS, 11.0 ps at TT, 15.2 ps at FF | same |
| Hold-buffer area | 8% of standard-cell area or less | 3.55% (9,137 buffers, 666.1 um2) | 3.55% (9,137 buffers, 666.1 um2) | `make block-figures`, `make eco-block-figures` |
| SLVT share | 28% of cells or less | 9.07% | 9.07% | same |
| Starting utilization | 54% | 53.91% (62.0% routed) | 53.91% (62.02% routed) | same |
| Die outline | 35,528 um2 or less | 35,528 um2 (230.85 x 153.90 um, 1.5 : 1) | unchanged (frozen) | sign-off goals, frozen |
| Port buffers | one at every port that switches | 1,021 buffers, each within 3.9 um of its pin after placement | 1,023: two more for `s_axi_wdata[13:12]`, 2.2 um from their pins | sign-off electrical |
| Static IR drop | 2% per rail | VDD 1.78%, VSS 1.90%, at 134.9 mW (TT, workload run) | VDD 1.78%, VSS 1.90%, at 134.9 mW (TT, workload run) | sign-off ir, power |
| Correction latency | 24 cycles or less | 20 cycles | 20 cycles | `make latency` |
| Lane throughput, full rate | 16 cycles a block or less | 16 | 16 | sign-off goals, bench run `fullrate` |
| Bench runs | all pass | 9 of 9, also on the synthesized and final netlists (18 of 18) | 12 of 12 on the patched copy, also on its synthesized and final netlists (24 of 24) | sign-off bench, gatesim |
| Mutants caught | 85% of all, 70% in control | 28 of 30 (93%), 20 of 20 | 29 of 30 (97%) with the counter bench, one proved equivalent; 28 of 30 (93%) by the design's own runs (signoff-1.1); control 20 of 20 | sign-off mutants |
| Coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | 100% of lines (1,091), 100% of branches (505) | sign-off coverage |
| Cells | about 50,000 (size check: 150,000) | 119,844 synthesized, 131,830 routed without fill | 120,528 synthesized from the patched RTL, 131,866 routed without fill | sign-off size, `make unit-cells` |
| Routing layers | signals M1 to M7, power M8 and M9 | as required | as required | sign-off routing |
| Global route overflow, router violations | none | 0 and 0, detailed route in 80 minutes | 0 router violations, ECO detailed route in 77 minutes (4,591 s) | [release-1.1](runs/release-1.1.rst) |
| DRC of the GDS | no class beyond a stock block's | passes on 77 of 384 windows | passes on 77 of 384 windows | sign-off drc |
| LVS of the GDS | clean | passes (metal traced to pins; the kit has no LVS deck) | passes (metal traced to pins) | sign-off lvs |
| Scan shift, 16 chains | every bit | 19,326 flip-flops, every bit right | 19,332 flip-flops, every bit right | `make scan-shift`, `make eco-scan-shift` |
| Control outputs after reset, four-state | none unknown | 0 of 504 samples, on synth.v and final.odb | 0 of 504 samples, on the ECO's synth.v and final.odb | `make reset-xcheck`, `make eco-reset-xcheck` |

Slack by mode and corner on the two blocks, worst of all path groups from
the sign-off command's figures, both from the release run
([release-1.1](runs/release-1.1.rst)), whose release 1.0 rebuild sits under
the ECO:

| Check | Mode | Corner | Release 1.0, rebuilt | Release 1.1 (ECO) |
|---|---|---|---:|---:|
| Setup | func | SS | +8.6 ps | +3.8 ps |
| Setup | func | TT | +127.0 ps | +124.6 ps |
| Setup | func | FF | +191.8 ps | +191.5 ps |
| Setup | shift | SS | +3,458.5 ps | +3,454.3 ps |
| Setup | shift | TT | +3,522.7 ps | +3,518.1 ps |
| Setup | shift | FF | +3,560.6 ps | +3,557.7 ps |
| Hold | func | SS | +24.6 ps | +24.9 ps |
| Hold | func | TT | +13.9 ps | +15.3 ps |
| Hold | func | FF | +6.0 ps | +7.0 ps |
| Hold | shift | SS | +24.6 ps | +24.9 ps |
| Hold | shift | TT | +13.9 ps | +14.6 ps |
| Hold | shift | FF | +4.1 ps | +5.3 ps |

### Spread between clean builds of release 1.0

Four clean builds of release 1.0 are known: the one that release 1.0
names, a clean-checkout `make signoff` of commit `07af79b` on another
machine, the rebuild of release 1.0 in the clean build of
[signoff-1.1](runs/signoff-1.1.rst), and the rebuild in the release run
of release 1.1 ([release-1.1](runs/release-1.1.rst)), each on a machine
of its own. Placement repeated exactly in all four. The tree stage
repeats bit for bit on one machine at the pinned thread count
([tree-repeat](runs/tree-repeat.rst)), so the spread comes from the host:
the builds fall into two groups, and within a group every figure below is
equal.

| Figure | Build that release 1.0 names, and the release 1.1 run | Clean run of `07af79b`, and the rebuild in [signoff-1.1](runs/signoff-1.1.rst) |
|---|---|---|
| Hold TNS at FF before tree repair | -36,196.0 ps | -36,193.0 ps |
| Hold buffers | 9,137 | 9,138 |
| Setup at SS, ECO stage extraction | +9.7 ps | +6.8 ps |
| Sign-off setup, func SS | +8.6 ps | +6.0 ps |
| Sign-off hold, shift FF | +4.1 ps | +4.0 ps |
| Views' hold FF / TT / SS | +6.0 / +10.5 / +6.3 ps | +6.9 / +10.3 / +6.5 ps |

A clean build gives +8.6 ps or +6.0 ps of sign-off setup at SS, by the
host it runs on; release 1.0 names +8.6 ps, the release 1.1 run rebuilt
exactly that, and the spread seen between clean builds is 2.6 ps.

The cell count is 2.4 times the estimate of 50,000, below the size check of
150,000. `make unit-cells` splits it by unit, counting each unnamed gate
with the registers it feeds, so these figures are estimates.

| Unit | Cells per lane | Cells, all lanes | Area, all lanes (um2) |
|---|---:|---:|---:|
| Transmit gearbox (`tx_gearbox`) | 6,628 | 26,511 | 3,294.8 |
| FEC corrector (`fec_correct`) | 4,552 | 18,208 | 2,340.3 |
| Block align (`block_align`) | 4,380 | 17,521 | 2,305.9 |
| Deskew buffer (register file included) (`deskew`) | 862 | 3,448 | 1,506.3 |
| Transmit port (`tx_port`) | 2,250 | 9,002 | 1,192.1 |
| Correction buffer (register file included) (`corr_buffer`) | 120 | 481 | 1,133.5 |
| Error solver (`solver`) | 2,267 | 9,069 | 1,117.2 |
| Receive FIFO (`rx_fifo`) | 1,078 | 4,314 | 1,035.3 |
| RS encoder (`rs_encode`) | 1,506 | 6,025 | 904.3 |
| Syndrome unit (`fec_syndrome`) | 1,128 | 4,511 | 594.9 |
| Trit decoders (`decode`) | 1,136 | 4,546 | 592.1 |
| CRC check (`crc_check`) | 958 | 3,832 | 565.7 |
| Trit encoders (`encode`) | 823 | 3,291 | 398.8 |
| Receive capture (`rx_capture`) | 336 | 1,344 | 280.9 |
| Receive reset synchronizer (`rx_reset_sync`) | 8 | 32 | 5.4 |
| Lane pipeline glue (`lane_pipe`) | 2 | 8 | 1.5 |
| Registers and counters (`regs`) |  | 6,191 | 760.7 |
| Group deskew control (`deskew_ctrl`) |  | 1,213 | 150.8 |
| AXI slave (`axi_slave`) |  | 264 | 37.7 |
| AXI reset synchronizer (`axi_reset_sync`) |  | 8 | 1.3 |
| Core reset synchronizer (`core_reset_sync`) |  | 8 | 1.3 |
| Top level (scan_out ties) (`top`) |  | 17 | 1.2 |
| Total | | 119,844 | 18,222.2 |

## Using the project

You need the tools of this machine: OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3, and the installed `signoff` command,
which is the project's sign-off and is required. Only `SIGNOFF PASS` from
`signoff run signoff/rtmr.toml` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command: everything that CI runs, ending in a count of passed and failed steps |
| `make model-test` | Self-checks of the Python reference model |
| `make cases` | Regenerates `tests/cases` from the model |
| `make lint` | Verilator lint of the RTL |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants`, `make coverage` | `signoff run --only mutants`, `--only coverage` |
| `make latency` | Worst correction latency over the full-rate run |
| `make place` | Synthesis, floorplan, power grid, scan, placement |
| `make early` | `signoff run --early` on the placed database |
| `make floorplan-check` | Floorplan and scan targets on the placed database |
| `make finish` | Clock trees, routing, timing ECO, fill and GDS |
| `make views` | Hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes |
| `make clock-report` | Insertion delay, skew and tree spread at SS, TT and FF on the extracted block |
| `make block-figures` | Hold-buffer area, SLVT share and utilization of the routed block |
| `make scan-shift`, `make reset-xcheck`, `make shift-cuts` | Scan chains, four-state reset and the shift-mode hold cuts on the netlists |
| `make port-report` | Setup and hold of every port group at SS, TT and FF |
| `make hold-report` | Hold buffers, and hold slack by path class at FF and TT in both modes, under the sign-off and the views' constraints |
| `make pin-order` | Regenerates the PHY-side pin tables (`doc/pin_order.rst`) from the routed block |
| `make unit-cells` | Cells and area per unit of the synthesized netlist |
| `make eco-src`, `make eco-synth` | Patched copy of the RTL and bench under `build/eco/src`, and its synthesis |
| `make eco-route` | Cone copy, sweep, placement, scan stitching and routing on the release 1.0 database |
| `make eco-finish`, `make eco-views` | Timing ECO, fill, GDS and hand-off views of the ECO block, with the release 1.0 stages |
| `make eco-bench`, `make eco-mutants`, `make eco-coverage` | The function checks of the release 1.1 configuration on the patched copy |
| `make eco-scripts` | The project's own checks on the ECO block (`eco-clock-report`, `eco-block-figures`, `eco-scan-shift`, `eco-reset-xcheck`, `eco-shift-cuts`, `eco-port-report`, `eco-hold-report`, `eco-pin-order`, `eco-unit-cells`, `latency`, and `eco-equiv`, the stand-in equivalence proof of the ECO netlist) |
| `make signoff` | Rebuilds release 1.0 to GDS and views, starts its sign-off run, builds the ECO block and its views, runs the ECO's sign-off and, beside it, the project's checks on the ECO block |

`make ci` runs the function checks, the release 1.1 bench included, and
the flow through placement in two lanes side by side. Run one after
another they took 40 minutes (2,378 s, the CI run of commit `3ddc0ca`);
the last CI run in two lanes, of commit `f367a14` with the release 1.1
bench, took 1,725 s.

`make signoff` from a clean checkout of release 1.0 (`07af79b`) took
4 hours 07 minutes on 15 cores, not the three and a half hours this
README gave before. In the clean build of signoff-1.1, release 1.0 took
2 hours 17 minutes to GDS and the views (70 minutes of it in detailed
routing), the ECO about 65 minutes to its GDS, and the rest of `make
signoff` 70 minutes, in which the ECO's sign-off run was killed for memory;
run again alone at 14 jobs it took 58 minutes ([signoff-1.1](runs/signoff-1.1.rst)).
The release run of release 1.1, `make signoff` from a clean checkout,
took 5 hours 47 minutes (5 h 46 min 46 s) on 15 cores: release 1.0 2
hours 26 minutes to GDS and the views (82 minutes of detailed routing),
the ECO 1 hour 34 minutes from the cone copy to its GDS beside the
release 1.0 sign-off run, the ECO's views 19 minutes, and its sign-off
run 78 minutes with the project's steps beside it
([release-1.1](runs/release-1.1.rst)).

## Documents

- `doc/spec.rst`: the specification, with the line format, the FEC code and
  the behaviour of every unit.
- `doc/interface.rst`: ports and registers, with the outcome of every access.
- `doc/units.rst`: the signals between units.
- `doc/physical.rst`: floorplan, power grid, clocking, constraints and pin order.
- `doc/pin_order.rst`: every pin of the routed block, generated.
- `doc/integration.rst`: what the surrounding chip must provide, and the hand-off views.
- `doc/test.rst`: the bench cases, the scan shift, four-state reset and shift-cut checks, and what the bench cannot reach.
- `doc/design_review.rst`: the review findings and what covers each.

## Open items

`signoff/pending` holds one row, for the ECO configuration:

- **equiv of the ECO block is undecided** (`rtmr-eco:equiv:registers`,
  reason `tool:`). In the release run ([release-1.1](runs/release-1.1.rst)),
  with `patience = 3`, the sign-off command's equiv left 21 of 19,332
  registers undecided: bits of `crc_check.crc` in all four lanes. None
  differs. The check hands the cones that its own matching does not settle
  to ABC with a fixed limit of 50,000 conflicts (`abc.log.cmd` in its
  folder), which patience does not raise. The resynthesis of the patched
  RTL restructured the XOR networks (12,309 of 19,366 register cones differ
  in structure from release 1.0), and those cones need more than that.
  On the same `abc.aig`, ABC with SAT sweeps at 100 and 10,000 conflicts a
  node and then up to 2,000,000 conflicts an output proved all 19,332
  outputs equal in 6 min 50 s. Three attempts were made
  ([signoff-1.1](runs/signoff-1.1.rst)): as built, 134 registers differed
  (unnamed clone flip-flops not paired) and 324 were undecided; with the
  clones named as in release 1.0 none differed and 323 were undecided;
  with patience 3, 21 were undecided. The stand-in is `make eco-equiv`
  (`eco/equiv_check.py`): it reads the resynthesized netlist and the ECO
  block's netlist with the cells' Liberty functions into one AIG, pairs
  the registers by name, and has ABC prove every register's next state,
  clock gate enable, register file input and output port equal (scan_en
  held 0, scan_out not compared). In the release run it proved all 21,025
  compare points equal (19,332 registers paired; 104 outputs left after
  the sweeps, all unsatisfiable, 378 s of SAT), in 8 min 27 s. It is seen to fail on three
  bad inputs ([checks-bad-inputs](runs/checks-bad-inputs.rst)). It is the
  project's own check, not the sign-off command's, so release 1.1 is not
  signed off.

These items are not failures of a check, but are open:

- Setup at SS has +3.8 ps of margin on the ECO block in the release run (release 1.0
  rebuilt in the same run: +8.6 ps; the ECO of [signoff-1.1](runs/signoff-1.1.rst), on
  the other host group's release 1.0 database: +1.5 ps). The new cones
  load the write-request decode of the register block, which the path
  from `axi_slave.request_toggle` (axi_clk) to `regs.log_uncorrectable[11]`
  (core_clk) crosses; in signoff-1.1 that path lost about 50 ps and was
  the worst. Under the views' constraints, whose clock ports have no
  driving cell, the views stage reports setup WNS -26.0 ps at SS on the
  ECO block (`views: SS setup WNS -26.0 ps`; release 1.0 rebuilt +11.7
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
  ([eco-1.1](runs/eco-1.1.rst)).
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
  (`signoff_select`) as well as through `rtmr_regs`; a change of that name
  in the command would leave the deposit without a target, and the bench
  then fails rather than pass silently.
- The reset value of `group_aligned_last` cannot be seen at any port: a
  fault there changes no output, so no test targets it.
- The reference model's self-check of a receive FIFO gap while hunting
  fails at seeds other than the default one. `make model-test` runs the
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
