# Catboat-RTMR

Catboat-RTMR is the logical datapath of a USB4 Gen 4 board retimer. The
block `rtmr` takes four PAM3 lanes from the PHY wrapper on its west edge,
corrects each 128-byte FEC block (four interleaved RS(32,28) codewords and a
CRC-32), realigns the lanes of each link direction in a deskew and elastic
buffer, computes new check symbols and hands four lanes back on its east
edge. An AXI4-Lite port carries the lane map, the error counters and the
error log. It is one flat block in ASAP7, timed at 1.0625 GHz at SS
(0.63 V, 100 C), with eight two-port 128x64 register files.

![Routed block of release 2.0: four lane bands, lane 0 in the south, and the register file columns](doc/img/layout-2.0.png)

## Status

| Release | Commit | State | Rebuild |
|---|---|---|---|
| 2.1 | `4229799` | Release 2.0 with a timing ECO that raises hold at FF from +2.4 to +7.2 ps. Signed off: `SIGNOFF PASS rtmr: 29 passed` with `--release` ([release-2.1](runs/release-2.1.rst)) | `make signoff` at that commit |
| 2.0 | `2efc9d3` | Clock gating for power, with release 1.1's register change in the RTL. Signed off: `SIGNOFF PASS rtmr: 29 passed` with `--release` ([release-2.0](runs/release-2.0.rst)) | `make signoff` at that commit |
| 1.1 | `f5f60ea` | ECO on the routed database of 1.0. **Not signed off**: `SIGNOFF OPEN rtmr-eco: 28 passed; open: equiv` (a `tool:` row) | `make signoff` at that commit |
| 1.0 | `3396f35` | Signed off: `SIGNOFF PASS rtmr: 29 passed` with `--release` | `make signoff` at that commit |

Release 2.0 gates the core-domain registers of every lane in groups, each
behind its own clock gate, and the clocks of the eight register files.
The workload power at TT falls from 134.9 mW to 94.56 mW, below the
121 mW goal ([power-breakdown](runs/power-breakdown.rst) for release 1.0,
[release-2.0](runs/release-2.0.rst) for 2.0). Before layout, three
RTL defects were mended: block align now keeps up with the densest legal
line (13 blocks and two idle words in 208 core cycles), and the AXI slave
takes no access in a core reset or across an AXI reset
([defects-2.0](runs/defects-2.0.rst)). `core_clk` and `axi_clk` are
signed off with their edges aligned at the pins, each pin loaded by one
buffer next to it. The ECO scripts in `eco/` made release 1.1 at
`f5f60ea` and are not part of this build or of CI (`doc/eco.rst`).
Release 2.1 keeps all of release 2.0 up to the routed database. Its
timing ECO raises every hold slack under 6 ps at FF to that floor, with
three buffers, and keeps setup at SS at +1.6 ps
([eco-hold-floor-2](runs/eco-hold-floor-2.rst)).
`doc/releases.rst` holds the history and the full figures of releases 1.0,
1.1, 2.0 and 2.1.

## Targets and results

Release 2.1's figures come from its release run
([release-2.1](runs/release-2.1.rst)): `make signoff` and then
`signoff run signoff/rtmr.toml --release` on the build of a clean
checkout. Release 2.0 ([release-2.0](runs/release-2.0.rst)) differs only
in hold (+2.4 ps at FF) and hold buffers (6,512, 2.67%). Release 1.0's and
1.1's come from the release run of release 1.1
([release-1.1](runs/release-1.1.rst)).

| Target | Limit | Release 2.1 | Release 1.1 (ECO block) | Release 1.0 |
|---|---|---|---|---|
| Setup, func and shift, SS, TT and FF | met | +1.6 ps (func SS) | +3.8 ps (func SS) | +8.6 ps (func SS) |
| Hold, func and shift, SS, TT and FF | met | +7.2 ps (func and shift FF) | +5.3 ps (shift FF) | +4.1 ps (shift FF) |
| Workload power at TT | 121 mW or less from 2.0 on | 94.56 mW | 134.9 mW | 134.9 mW |
| Static IR drop | 2% per rail | 1.34% worst rail | VDD 1.78%, VSS 1.90% | VDD 1.78%, VSS 1.90% |
| Insertion delay | 350 ps or less | 333.9 ps latest sink, 297.7 ps core_clk mean at SS | 272.8 ps latest sink at SS | 271.3 ps latest sink at SS |
| Skew within a domain | 80 ps or less | 59.1 ps core_clk registers at SS (plan 50 ps, pending) | 35.5 ps core_clk, all sinks at SS | 35.9 ps core_clk, all sinks at SS |
| core_clk to axi_clk at the pins | aligned | 0.4 ps at SS, 0.3 at TT, 0.2 at FF | 29.7 ps at SS | not measured |
| Hold-buffer area | 8% or less | 2.68% | 3.55% | 3.55% |
| SLVT share | 28% or less | 9.68% | 9.07% | 9.07% |
| Starting utilization, die outline | 54%, 35,528 um2 | 50.79% (pending), 35,528 um2 | 53.91%, frozen | 53.91%, 35,528 um2 |
| Correction latency | 24 cycles or less | 20 cycles | 20 cycles | 20 cycles |
| Lane throughput, full rate | 16 cycles a block | 16.00 on 13 blocks and two idle words | 16, on 14 blocks and one idle word | 16, on 14 blocks and one idle word |
| Mutants caught | 85% of all, 70% in control | 30 of 30, one equivalent; control 20 of 20; by the design's own bench alone 90% and 95% | 29 of 30 | 28 of 30 |
| Coverage, lines and branches | 90% | 100%, 100% (99.4% of branches by the design's own bench alone) | 100%, 100% | 100%, 99.8% |
| Cells (synthesis), clock gates | about 50,000 (size check 150,000) | 105,432, 183 gates | 120,528, 32 gates | 119,844, 32 gates |
| DRC, LVS | clean | pass (DRC on 77 of 384 windows) | pass (DRC on 77 of 384 windows) | pass (DRC on 77 of 384 windows) |

## Open items

- `make signoff` ends with 13 of its 14 project steps passed in the
  release run; `block-figures` fails on the starting utilization below.
- Starting utilization is 50.79% against 54% (`signoff/pending`,
  `starting_utilization`): release 2.0 keeps release 1.0's outline and
  pins, and the gated RTL is 6% smaller, so 54% would need a smaller die
  that moves every pin.
- The `core_clk` register skew is 59.1 ps at SS against the plan's 50 ps,
  inside the 80 ps limit, after three tree attempts (`signoff/pending`,
  `register_skew`). The gated branches land later than the ungated
  registers.
- The hold margin at FF is 7.2 ps in both modes on release 2.1, up from
  2.4 ps on release 2.0, and setup at SS keeps 1.6 ps. The worst hold path
  ends at a register file input, whose model is typical only. The ECO
  stage raises a met hold slack under 6 ps to that floor; a repair to the
  12 ps margin at that stage cost 26.8 ps of setup on lane 2's transmit
  port ([eco-hold-floor-2](runs/eco-hold-floor-2.rst)). The tree step and
  the global route stage read the SDC before their parasitic estimates, so
  their repairs pick the port budgets' reference register without wires;
  that touches port paths only and was not changed.
- The hold-buffer counts take the cells named `hold<N>` and leave out the
  one buffer that the ECO places by hand (`eco_hold_0`).
- Release 1.1 is not signed off: the sign-off command's equivalence check
  leaves 21 CRC registers undecided under its fixed conflict limit, and the
  project's own proof (`eco/equiv_check.py` at `f5f60ea`) stands in for it
  (`doc/releases.rst`, Open items of releases 1.0 and 1.1). The row was not
  tried again with this version of the command: that needs a rebuild of
  release 1.0 and its ECO at `f5f60ea`, about six hours.
- DRC runs on 77 of 384 windows of the die, as the sign-off command
  samples them. The other windows are not checked.
- The register files' figures (power, IR drop, pin timing) rest on a
  typical-only model and are estimates. Its Liberty charges 1.345 pJ on
  every clock edge, and the sign-off command adds 3.5 mW for each file.
- The bench weaknesses in `doc/test.rst` (Rules that the benches do not
  reach) stand: among them, assertions in `rtmr_tx_gearbox` and
  `rtmr_tx_port` that fail from some random start states before reset
  fills, and blocks planned with a bad CRC that sometimes leave intact.

## Using the project

You need the tools of this machine: OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3, and the installed `signoff` command,
which is the project's sign-off and is required. Only `SIGNOFF PASS` from
`signoff run signoff/rtmr.toml` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command: everything that CI runs, ending in a count of passed and failed steps |
| `make model-test`, `make lint` | Reference model self-checks, Verilator lint of the RTL |
| `make bench`, `make mutants`, `make coverage` | `signoff run --only lock,design,bench`, `--only mutants`, `--only coverage` |
| `make latency` | Worst correction latency over the full-rate run |
| `make place`, `make early`, `make floorplan-check` | Synthesis to placement, `signoff run --early`, floorplan and scan targets |
| `make finish`, `make views` | Clock trees, routing, timing ECO, fill and GDS; hand-off views |
| `make signoff` | The whole build from a clean checkout, the sign-off run and the project's own checks |

The project's own checks on the routed block are `make clock-report`,
`block-figures`, `scan-shift`, `reset-xcheck`, `shift-cuts`,
`port-report`, `hold-report`, `pin-order-check` and `unit-cells`, and,
once the sign-off run has ended, `gate-report` (clock gates, gated share
by domain, enable duty), `power-breakdown` and `views-timing` (the views'
worst paths beside sign-off's). `make ci` runs the function checks and
the flow through placement in two lanes side by side; `.ci/run` on a clean
clone of commit `b0d589b`, with an empty `HOME` and the ECO's build beside
it, passed 10 of 10 steps in 12.6 minutes.

## Documents

- `doc/spec.rst`: the specification, with the line format, the FEC code and
  the behaviour of every unit.
- `doc/interface.rst`: ports and registers, with the outcome of every access.
- `doc/units.rst`: the signals between units.
- `doc/physical.rst`: floorplan, power grid, clocking, constraints and pin order.
- `doc/pin_order.rst`: every pin of the routed block, generated.
- `doc/integration.rst`: what the surrounding chip must provide, and the hand-off views.
- `doc/test.rst`: the bench cases and the project's own checks.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/releases.rst`: releases 1.0, 1.1 and 2.0, their figures and build times.
- `doc/eco.rst`: how to make a functional ECO on a released build.
- `runs/`: a record of each run that a figure comes from.
