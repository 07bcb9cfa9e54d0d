# Catboat-RTMR

Catboat-RTMR is the logical datapath of a USB4 Gen 4 board retimer. The
block `rtmr` takes four PAM3 lanes from the PHY wrapper on its west edge,
corrects each 128-byte FEC block (four interleaved RS(32,28) codewords and a
CRC-32), realigns the lanes of each link direction in a deskew and elastic
buffer, computes new check symbols and hands four lanes back on its east
edge. An AXI4-Lite port carries the lane map, the error counters and the
error log. It is one flat block in ASAP7, timed at 1.0625 GHz at SS
(0.63 V, 100 C), with eight two-port 128x64 register files.

![Placed block: four lane bands, lane 0 in the south, and the register file columns](doc/img/placement.png)

The block is **not signed off**. The RTL, the testbench and the flow through
placement are complete, and a first routed database with a GDS exists, but
no whole sign-off run has been made yet.

## Targets and results

Figures come from the runs named, on the commit that adds this table
(see `git log -1 -- README.md`). Run records are in `runs/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Lane throughput, full rate | 16 cycles a block or less | 16.00 | `signoff --only lock,design,bench`, run `fullrate` |
| Line-rate block spacing | none (recorded) | 28.66 cycles | same, run `workload` |
| Bench runs | all pass | 9 of 9 pass | same |
| Mutants caught | 26 of 30, 14 of 20 in control | 25 of 30; control passes | `signoff --only mutants` |
| Correction latency | 24 cycles or less | 20 cycles | `make latency` |
| Cells | about 50,000 (size check: 150,000) | 129,338 at first synthesis, 119,844 now | `make synth` ([synth-first](runs/synth-first.rst)) |
| Setup at SS after placement, ideal clocks | -47 ps or better | +8.4 ps | `make place` ([place-first](runs/place-first.rst)) |
| Die aspect | 1.5 : 1 | 230.85 x 153.90 um | `make floorplan` |
| Starting utilization | 54% | 53.9% (59.9% placed) | `make floorplan`, `make place` |
| SLVT share | 28% of cells or less | 9.8% placed | `make place` |
| Early sign-off of the placed database | nothing failing | PARTIAL, nothing failing | `make early` |
| Insertion delay, every clock | 350 ps or less | 255.9 ps (core_clk mean) to 290 ps at SS, routed and extracted | `scripts/clock_report.tcl` ([route-first](runs/route-first.rst)) |
| Skew within a domain | 80 ps or less | core_clk registers 30.3 ps, all sinks 37.7 ps at SS | same |
| Trees balanced to a common insertion | within 30 ps | 34.5 ps at SS, 19 ps at TT, 9 ps at FF | same |
| Hold-buffer area | 8% of cell area or less | 1.09% (2,783 buffers, 202.9 um2) | [route-first](runs/route-first.rst) |
| SLVT share, routed | 28% of cells or less | 11.3% | same |
| Global route overflow | none | 0 | [grt-first](runs/grt-first.rst) |
| Detailed route | no violation | 0 router violations | [route-first](runs/route-first.rst) |
| Setup at SS after global route repair | met | -9.1 ps, one endpoint | [grt-first](runs/grt-first.rst) |
| Hold at FF, functional | met | -177.1 ps on port paths, from a constraint since removed | [grt-first](runs/grt-first.rst) |
| Hold at FF, shift | met | +5.0 ps | [route-first](runs/route-first.rst) |
| Setup and hold, both modes, every corner, by sign-off | met | not yet run | |
| Static IR drop | 2% per rail | not yet run | |
| DRC and LVS of the GDS | clean | not yet run | |

The routed database was built from an earlier placement of the same flow,
before the last changes to group control, the testbench and the functional
SDC, and its SDC still held the neighbour checks described under open
items. It has not been rebuilt from this commit.

## Using the project

You need the tools of this machine: OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator,
Python 3, and the installed `signoff` command, which is the project's sign-off
and is required. Only `SIGNOFF PASS` from `signoff run signoff/rtmr.toml`
counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command: everything that CI runs, ending in a count of passed and failed steps |
| `make model-test` | Self-checks of the Python reference model |
| `make cases` | Regenerates `tests/cases` from the model |
| `make lint` | Verilator lint of the RTL |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants` | `signoff run --only mutants` |
| `make latency` | Worst correction latency over the full-rate run |
| `make place` | Synthesis, floorplan, power grid, scan, placement |
| `make early` | `signoff run --early` on the placed database |
| `make floorplan-check` | Floorplan and scan targets on the placed database |
| `make route`, `make finish` | Clock trees, routing, fill and GDS |
| `make signoff` | Rebuild to GDS and run the whole sign-off (not yet run) |

`make ci` takes about 45 minutes on 15 cores, most of it in synthesis and
placement.

## Documents

- `doc/spec.rst`: the specification, with the line format, the FEC code and
  the behaviour of every unit.
- `doc/interface.rst`: ports and registers, with the outcome of every access.
- `doc/units.rst`: the signals between units.
- `doc/physical.rst`: floorplan, power grid, clocking and pin order.
- `doc/integration.rst`: what the surrounding chip must provide.
- `doc/design_review.rst`: the review findings and what covers each.

## Open items

Unmet checks stand in `signoff/pending` with their figures. Beyond those:

- The outputs are timed only against this block's own mean register clock.
  The check against the neighbours' 350 ps trees (outputs must hold until
  380 ps after the source edge) is not in the SDC. A first form replaced
  the reference-pin budget in OpenSTA and was taken out.
- The shift-mode hold cuts in `constraints/shift.sdc` rest on the scan
  multiplexer selecting SI while `scan_en` is 1. No proof or assertion of
  that has been written yet, and the scan shift simulation does not exist
  yet.
- The six trees spread 34.5 ps at SS against the 30 ps target.
- The cell count is about 2.4 times the 50,000 estimate.
- No coverage run, four-state reset simulation, IR drop, DRC, LVS or whole
  sign-off run has been made.
