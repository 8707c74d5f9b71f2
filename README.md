# Galop-RSMP

Galop-RSMP is the multichannel fractional decimating resampler of a radio
unit's RF-sampling receive path, hardened as an arrayable ASAP7 macro
(`rsmp`) at 1.10592 GHz. Each copy converts up to 32 time-interleaved
sub-band channels from the converter-locked rate to their baseband rates
with a transposed, decimating Farrow structure: quadratic polynomials over
nine-tap constant subfilters, a scatter into nine two-port SRAM banks that
hold each channel's open output bins, and rounding and saturation at the
output. It takes two complex 16-bit samples every cycle with no
backpressure and gives zero to two tagged samples a cycle, 12 cycles after
the input that closes each bin. Eight copies stack in a column and share a
registered timing bus for aligned rate changes. Configuration is AHB-Lite on
a 250 MHz fabric clock.

![Routed rsmp, 210.9 x 95.9 um](doc/layout.png)

The routed block (`doc/layout.png`, drawn from the final GDS by
`scripts/layout_picture.py` in run 008): samples enter on the west edge, the
nine bank SRAMs stand in the east band against the north and south edges,
and the M9 supply straps run the full height.

## Targets and results

`signoff run signoff/rsmp.toml` gave **SIGNOFF PASS** in run 008, a whole
run on commit `fbfd1cf` (the layout with the SRAM power grid; the RTL is
that of the freeze at `a499aef`). Its figures are recorded in
`runs/signoff.csv`. The rows marked "own check" come from the project's own
scripts on the same layout, which the sign-off command does not measure.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, func (sclk 904.22 ps, hclk 4 ns) | >= 0 | +34.4 ps | run 008 |
| Hold at FF / SS, func | >= 0 | +3.4 ps / +17.7 ps | run 008 |
| Setup at SS, scan shift (5.0 ns) | >= 0 | +618.1 ps | run 008 |
| Clock insertion at SS, mean (sclk / hclk) | 250 to 350 ps | 287.1 / 298.0 ps | run 008 |
| Clock skew / port register skew | 80 ps / 45 ps | 27.4 / 13.0 ps | run 008 |
| Throughput | >= 2.21 GS/s | 2.2119 GS/s | run 008 (testbench) |
| Latency, closing input to output | <= 18, equal in every run | 12, spread 0 | run 008 (testbench) |
| Cells (estimate 50,000, ceiling 100,000) | TAPS nearest | 51,156 logic cells at TAPS 9 | run 008 |
| Outline | 2.2:1, long edges N/S | 210.870 x 95.850 um | run 008, own check |
| Utilization at placement | 53% | 52.30% | own check (`make check-size`) on the run 008 layout |
| SLVT share | <= 28% | 0% | own check |
| Static IR drop at SS, 2 mW per SRAM | <= 2% per rail | 1.37% VDD, 1.58% VSS | run 008 |
| Routing layers | signal M1 to M7, power M8/M9 | signal M2 to M7, pins on M9 | run 008 |
| DRC, LVS, router violations | none | none | run 008 |
| Coverage (lines / branches) | 90% | 99.5% / 98.5% | run 008 |
| Mutants (all / control) | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | run 008 |
| Liberty views against the extracted block | within 5 ps | 0.73 ps worst, SS, TT and FF | own check (`make check-views`) |
| Two-copy timing bus, flat (setup SS / hold FF) | >= 0 | +449.0 ps / +82.9 ps (views: +447.7 / +83.0 ps) | own check (`make pair-timing`) |
| Power at SS (workload) | | 106.8 mW | run 008 |

Run numbers refer to the records in `runs/`.

## Closed and open

The block is signed off at its targets on the layout of run 008. The
pending list is empty.

Open points that no check fails:

- The SRAM's Liberty view is typical only, so slack through the SRAMs is an
  estimate (derated by 10%), and so are its power and the IR drop at the
  SRAMs. The sign-off command counts each SRAM at its Liberty power
  (6.1 mW) plus the specification's 2 mW.
- The SRAMs sit half an M4 track off the track grid, and the route stage
  adds M4 tracks through their pins so that the router reaches them.
  Snapping the SRAMs to the grid in `flow/macros.tcl` would remove that step.
- The route stages carry a setup false path from `scan_en` into the `hclk`
  registers, with its reason, because the flow's own constraints time that
  static input from the `sclk` tree. Sign-off holds `scan_en` constant.
- `tests/scan` checks the chains' lengths and data, not the order of
  flip-flops within a chain.

## RTL freeze

The RTL is frozen at commit `a499aef`, the last change that a sign-off run
called for (the registered fabric reset of run 007). The outline that
gives 53% utilization at placement at 2.2:1 is 210.870 x 95.850 um. It was
sized in run 004 (52.81%), and the signed-off layout of run 008 places at
52.30% in it. A later RTL change needs a reason from a report, a review or a
failing test, and the testbench's coverage runs in CI from this point on.

## Building and testing

The test command, which `.ci/run` calls on every landing, is:

    make ci

It runs the testbench with coverage and mutants and the locked limits, the flow through
global placement, the equivalence of the placed netlist with the RTL, the
early sign-off of the placed design, the floorplan and scan check, the
four-state reset check and the scan shift check, and ends with a count of
passed and failed checks.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place` | Synthesis, floorplan with power grid and scan flip-flops, placement with scan chains |
| `make equivalence`, `early`, `check-floorplan` | Flow checks of the placed design |
| `make cts`, `route`, `final` | Clock trees, routing, final database, GDS and layout picture |
| `make signoff` | The whole sign-off run and the own checks (clock report, size, views, two-copy timing, reset, scan) |
| `make views`, `handoff` | LEF and Liberty views at SS, TT and FF, and the hand-off set (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make xprop`, `scan` | Four-state reset check, scan shift check (`tests/README.rst`) |
| `make function-checks` | Testbench, mutants and limits through the sign-off command |

Each stage saves its database under `build/rsmp/` and runs again only when
the content of its inputs changes.

The project needs the sign-off command `signoff`, which judges every build
against `signoff/rsmp.limits.toml`, and the synthesis, layout, simulation and
equivalence tools that `tools/README.rst` lists with their versions. Only a
`SIGNOFF PASS` of `signoff run signoff/rsmp.toml` is a sign-off.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | Specification (`plan.rst`), interface and registers (`interface.rst`), floorplan, coefficients, integration notes, review findings |
| `rtl/`, `macros/` | RTL, one module per file, and the bank SRAM's simulation model |
| `model/`, `tb/` | Bit-exact reference model and the self-checking testbench |
| `tests/`, `sim/` | Own checks (four-state reset, scan shift) and the kit cell models they use |
| `constraints/` | Constraints by mode |
| `flow/`, `scripts/` | Layout scripts and settings, own checks of the layout |
| `tools/` | Everything that names a particular tool |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `runs/` | Table of runs and a record of each run that decided something |
