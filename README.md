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

The block is **signed off**. A clean-checkout `make signoff` (a fresh
clone with an empty `build/`, commit `e953aea`) built it to GDS and the
hand-off views and ended in `SIGNOFF PASS rtmr: 28 passed`, with
`signoff/pending` empty and every one of the project's own checks passing
([signoff-third](runs/signoff-third.rst)).

**Release 1.0** is commit `3396f35`. On its clean build,
`signoff run signoff/rtmr.toml --release`, which allows nothing open and
compares the figures with `runs/signoff.csv`, ended in
`SIGNOFF PASS rtmr: 29 passed` ([release-1.0](runs/release-1.0.rst)).
The commits after it change only documents and run records.

**RTL freeze** is declared on the RTL of commit `abd178e`, unchanged since.
A later RTL change needs a reason from a report, a review finding or a
failing test, given in its commit message.

## Targets and results

The figures come from one clean build: a fresh clone with an empty
`build/`, built to GDS and the views on commit `f77a1a9`, then moved to
commit `e953aea` (which changes no flow input) for `make signoff`. The flow
stages are recorded in [rebuild-port-buffers](runs/rebuild-port-buffers.rst)
and the sign-off in [signoff-third](runs/signoff-third.rst).

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, func and shift, SS, TT and FF, extracted | met | func +8.6 ps at SS | sign-off slack |
| Hold, func and shift, SS, TT and FF, extracted | met | func +6.0 ps at FF, +13.9 ps at TT; shift +4.1 ps at FF | sign-off slack |
| Hold inside the block under the views' constraints | no miss at any corner | at least +6.0 ps at FF, +8.9 ps at TT, both modes | `make hold-report` ([hold-margin](runs/hold-margin.rst)) |
| Insertion delay, every clock | 350 ps or less | 252.6 ps core_clk mean, 271.3 ps latest sink (rx_clk0), at SS | `make clock-report` |
| Skew within a domain | 80 ps or less | core_clk registers 26.6 ps, all sinks 35.9 ps at SS; rx_clk2 36.4 ps | same |
| Trees balanced to a common insertion | within 30 ps | 6.4 ps at SS, 10.6 ps at TT, 15.3 ps at FF | same |
| Hold-buffer area | 8% of standard-cell area or less | 3.55% (9,137 buffers, 666.1 um2) | `make block-figures`, `make hold-report` |
| SLVT share | 28% of cells or less | 9.07% | `make block-figures` |
| Starting utilization | 54% | 53.91% (62.0% routed) | same |
| Die outline | 35,528 um2 or less | 35,528 um2 (230.85 x 153.90 um, 1.5 : 1) | sign-off goals |
| Port buffers | one at every port that switches | 1,021 buffers, each within 3.9 um of its pin after placement | sign-off electrical, `make floorplan-check` |
| Static IR drop | 2% per rail | VDD 1.78%, VSS 1.90%, at 134.9 mW (TT, workload run) | sign-off ir, power |
| Correction latency | 24 cycles or less | 20 cycles | `make latency` |
| Lane throughput, full rate | 16 cycles a block or less | 16 | sign-off goals, bench run `fullrate` |
| Bench runs | all pass | 9 of 9, also on the synthesized and final netlists (18 of 18) | sign-off bench, gatesim |
| Mutants caught | 85% of all, 70% in control | 28 of 30 (93%), 20 of 20 | sign-off mutants |
| Coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | sign-off coverage |
| Cells | about 50,000 (size check: 150,000) | 119,844 synthesized, 131,830 routed without fill | sign-off size, `make unit-cells` |
| Routing layers | signals M1 to M7, power M8 and M9 | as required | sign-off routing |
| Global route overflow, router violations | none | 0 and 0, detailed route in 80 minutes | [rebuild-port-buffers](runs/rebuild-port-buffers.rst) |
| DRC of the GDS | no class beyond a stock block's | passes on 77 of 384 windows | sign-off drc |
| LVS of the GDS | clean | passes (metal traced to pins; the kit has no LVS deck) | sign-off lvs |
| Scan shift, 16 chains | every bit | 19,326 flip-flops, every bit right | `make scan-shift` |
| Control outputs after reset, four-state | none unknown | 0 of 504 samples, on synth.v and final.odb | `make reset-xcheck` |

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
| `make signoff` | Rebuild to GDS, run the whole sign-off and, beside it, the project's own checks |

`make ci` runs the function checks and the flow through placement in two
lanes side by side. Run one after another they took 40 minutes (2,378 s,
the CI run of commit `3ddc0ca`). `make signoff` from a clean checkout takes
about three and a half hours on 15 cores: two hours and 40 minutes to GDS
and the views (80 minutes of it in detailed routing), and 55 minutes for the
sign-off command with the project's checks beside it.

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

`signoff/pending` is empty. These items are not failures of a check, but
are open:

- Two mutants survive. One changes only the carry into bit 28 of a lane 0
  error counter, which needs 2^28 counted blocks without a clear (4.3 x 10^9
  core cycles). The other changes a drop condition that group control
  never produces, because the two terms are never high together. Counter
  saturation at all ones, the one branch never covered, needs 2^32 events.
- The locked-clock bench run, which covers a clear in the cycle of an
  increment, `LOG_STATUS[8]` set and cleared in one cycle and the log order
  within four cycles, runs in coverage and mutants but not in the bench
  and gate-level groups (Catboat-RTMR verification, section Rules that the
  bench does not reach).
- The ECO stage's repair branch has still not run on a real miss, because
  the routed block needed none.
- Setup at SS has +8.6 ps of margin, down from 29.5 ps, because the
  extra hold buffers sit on paths that also bound setup.
- DRC ran on 77 of 384 of the die's windows, as the sign-off command
  samples them. The other windows were not checked.
- The register files' figures (power, IR drop and their pin timing) rest on
  a typical-only model without power, and are estimates.
- Some receive trees are a few ps under the 250 ps lower end of the plan's
  range at SS (rx_clk1 246.3 ps mean). The cap of 350 ps is met.
- CI now runs in two lanes. Its time is measured only by the next CI run.
