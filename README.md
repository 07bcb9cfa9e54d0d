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

The block is **not signed off**. In the last whole sign-off run of the
routed block ([signoff-second](runs/signoff-second.rst)) 27 groups pass,
timing in both modes at SS, TT and FF, DRC, LVS, routing and IR drop among
them. One item fails: no port has a buffer of its own. It stands in
`signoff/pending`, which that run read before the row was added, so its
verdict was SIGNOFF FAIL. A later `signoff run --only electrical` with the
row in place reports the item as open.

**RTL freeze** is declared on the RTL of commit `abd178e`, unchanged since.
A later RTL change needs a reason from a report, a review finding or a
failing test, given in its commit message.

## Targets and results

Figures come from the runs named. Run records are in `runs/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup and hold, func and shift, SS, TT and FF, extracted | met | func setup +29.5 ps at SS, hold +1.1 ps at FF; shift hold +1.1 ps at FF | sign-off slack ([signoff-second](runs/signoff-second.rst)) |
| Hold at TT | met | func +4.4 ps, shift +4.4 ps | same |
| Insertion delay, every clock | 350 ps or less | 251.3 ps core_clk mean, 264.9 ps latest sink, at SS | `make clock-report` ([rebuild-neighbour](runs/rebuild-neighbour.rst)) |
| Skew within a domain | 80 ps or less | core_clk registers 27.1 ps, all sinks 40.3 ps at SS | same |
| Trees balanced to a common insertion | within 30 ps | 8.5 ps at SS, 11.3 ps at TT, 14.2 ps at FF | same |
| Hold-buffer area | 8% of standard-cell area or less | 2.28% (5,880 buffers, 428.7 um2) | `make block-figures` ([signoff-second](runs/signoff-second.rst)) |
| SLVT share | 28% of cells or less | 9.28% | same |
| Starting utilization | 54% | 53.9% (62.0% routed) | same |
| Static IR drop | 2% per rail | VDD 1.78%, VSS 1.90%, at 134.5 mW (TT, workload run) | sign-off ir, power |
| Correction latency | 24 cycles or less | 20 cycles | `make latency` |
| Lane throughput, full rate | 16 cycles a block or less | 16.00 | `make bench`, run `fullrate` |
| Bench runs | all pass | 9 of 9, also on the synthesized and final netlists | `make bench`, sign-off gatesim |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | `make mutants` |
| Coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | `make coverage` |
| Cells | about 50,000 (size check: 150,000) | 119,844 synthesized | `make synth` ([synth-first](runs/synth-first.rst)) |
| Die aspect | 1.5 : 1 | 230.85 x 153.90 um | `make floorplan` |
| Routing layers | signals M1 to M7, power M8 and M9 | as required | sign-off routing |
| Global route overflow | none | 0 | [rebuild-neighbour](runs/rebuild-neighbour.rst) |
| Router violations | none | 0 after 81 minutes | [rebuild-neighbour](runs/rebuild-neighbour.rst) |
| DRC of the GDS | no class beyond a stock block's | passes, 77 of 384 windows | sign-off drc |
| LVS of the GDS | clean | passes (metal traced to pins; the kit has no LVS deck) | sign-off lvs |
| Scan shift, 16 chains | every bit | 19,326 flip-flops, every bit right | `make scan-shift` |
| Control outputs after reset, four-state | none unknown | 0 of 504 samples | `make reset-xcheck` |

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
| `make signoff` | Rebuild to GDS, run the whole sign-off and the project's own checks |

`make ci` takes about 50 minutes on 15 cores, most of it in synthesis,
placement and mutants. `make signoff` from a clean checkout takes about
four hours: two and a half to GDS, one for the sign-off command and the
rest for the project's checks.

## Documents

- `doc/spec.rst`: the specification, with the line format, the FEC code and
  the behaviour of every unit.
- `doc/interface.rst`: ports and registers, with the outcome of every access.
- `doc/units.rst`: the signals between units.
- `doc/physical.rst`: floorplan, power grid, clocking, constraints and pin order.
- `doc/integration.rst`: what the surrounding chip must provide.
- `doc/test.rst`: the scan shift, four-state reset and shift-cut checks.
- `doc/design_review.rst`: the review findings and what covers each.

## Open items

Unmet checks stand in `signoff/pending` with their figures. Beyond those:

- No port has a buffer of its own: 486 ports meet logic directly (sign-off
  electrical). Adding the buffers on the routed block stopped the detailed
  router ([eco-ports](runs/eco-ports.rst)). They belong in placement, ahead
  of global placement, which needs a new run from placement.
- The cell count is about 2.4 times the 50,000 estimate: 119,844 cells at
  synthesis. The largest units per lane are block align (about 3,100
  cells), the transmit gearbox (about 6,300), the FEC corrector (about
  3,600) and the transmit port (about 2,000).
- Three mutants survive: a carry into bit 28 of a counter, which no test
  can reach without presetting it, a deskew pending entry written only with
  eight blocks pending and the last free slot not 7, and a drop condition
  that group control never exercises. Counter saturation at all ones is
  the one branch never covered.
- The ECO stage's repair branch has not yet run on a real miss, because the
  routed block needed none.
- The hold margins are thin: +1.1 ps at FF in both modes. The FF Liberty
  view, written from the SDC without `set_driving_cell`, shows -3.2 ps of
  hold inside the block, which sign-off with the driving cells does not
  show.
- DRC ran on 77 of the die's 384 windows, as the sign-off command samples
  them; the other windows were not checked.
- The receive trees are 244 to 253 ps at SS, a few ps under the 250 ps
  lower end of the plan's range; the cap of 350 ps is met.
