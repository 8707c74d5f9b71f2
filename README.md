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
`scripts/layout_picture.py` in run 009): samples enter on the west edge, the
nine bank SRAMs stand in the east band against the north and south edges,
and the M9 supply straps run the full height.

## Targets and results

`signoff run signoff/rsmp.toml --record` gave **SIGNOFF PASS** in run 009, a
whole run on commit `efd3e82` (the fixed outline, with the RTL of the freeze
at `a499aef`). Its figures are recorded in `runs/signoff.csv`, and the
release run of run 010 on commit `b3a5c1b` gave the same figures. The rows
marked "own check" come from the project's own scripts on the same layout,
which the sign-off command does not measure.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, func (sclk 904.22 ps, hclk 4 ns) | >= 0 | +34.5 ps | run 009 |
| Hold at FF / SS, func | >= 0 | +6.7 ps / +21.5 ps | run 009 |
| Setup at SS, scan shift (5.0 ns) | >= 0 | +503.3 ps | run 009 |
| Clock insertion at SS, mean (sclk / hclk) | 250 to 350 ps | 293.1 / 296.4 ps | run 009 |
| Clock skew / port register skew | 80 ps / 45 ps | 29.2 / 15.4 ps | run 009 |
| Throughput | >= 2.21 GS/s | 2.2119 GS/s | run 009 (testbench) |
| Latency, closing input to output | <= 18, equal in every run | 12, spread 0 | run 009 (testbench) |
| Cells (estimate 50,000, ceiling 100,000) | TAPS nearest | 51,156 logic cells at TAPS 9 | run 009 |
| Die area | 20,200 to 20,212 um2 | 20,211.9 um2 (210.870 x 95.850 um) | run 009 |
| Die ratio, long edges N/S | 2.19 to 2.21 | 2.200 | run 009, own check (`make check-floorplan`) |
| Utilization at placement | 53% | 52.88% | own check (`make check-size`) on the run 009 layout |
| SLVT share | <= 28% | 0% | own check |
| Static IR drop at SS, 2 mW per SRAM | <= 2% per rail | 1.37% VDD, 1.55% VSS | run 009 |
| Routing layers | signal M1 to M7, power M8/M9 | signal M2 to M7, pins on M9 | run 009 |
| DRC (44 of the die's 220 windows), LVS, router violations | none | none | run 009 |
| Coverage (lines / branches) | 90% | 99.5% / 98.5% | run 009 |
| Mutants (all / control) | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | run 009 |
| Liberty views against the extracted block | within 5 ps | 0.71 ps worst, SS, TT and FF | own check (`make check-views`) |
| Two-copy timing bus, setup at SS (views / flat) | >= 0 | +421.1 / +422.4 ps | own check (`make pair-timing`) |
| Two-copy timing bus, hold at SS (views / flat) | >= 0 | +194.4 / +194.0 ps | own check |
| Two-copy timing bus, setup at FF (views / flat) | >= 0 | +642.6 / +643.5 ps | own check |
| Two-copy timing bus, hold at FF (views / flat) | >= 0 | +95.4 / +94.9 ps | own check |
| Power at SS (workload) | | 106.6 mW | run 009 |

Run numbers refer to the records in `runs/`. The own checks ran on the
layout of run 009, built from commit `efd3e82`.

## Closed and open

The block is signed off at its targets on the layout of run 009, with the
outline goals of the limits. The pending list is empty. The points of the
layout review (R3-1 to R3-7 in `doc/design_review.rst`) are fixed: the
outline is fixed in the settings, the SRAMs stand on the row and M4 track
grids, `scan_en` is timed against both clocks with no exception, every own
check has a planted fault, the scan check proves the chain order against
the chain view, and hold has 6.7 ps of margin at FF.

Open points that no check fails:

- The SRAM's Liberty view is typical only, so slack through the SRAMs is an
  estimate (derated by 10%), and so are its power and the IR drop at the
  SRAMs. The sign-off command counts each SRAM at its Liberty power
  (6.1 mW) plus the specification's 2 mW.
- The DRC deck of an ordinary sign-off run covers 44 of the die's 220
  windows.
- One mutant survives: a clock gate's test enable held at 1, which changes
  power only and no value at the ports.
- The testbench cannot see on which `sclk` edge an AHB-Lite write lands,
  so its "meet" cases check outcomes, not edges.
- The four-state reset check passes with the reset of `CTRL.SYNC_DELAY`
  removed, because it reads no writable register back after reset
  (`tests/README.rst`).
- The scan check reads each flip-flop's QN, so it cannot see an inverter
  between the last flip-flop of a chain and `scan_out`.
- The three SPEF files of the hand-off are identical, because the kit has
  one set of RC rules for every corner.

## Release 1.0

Release 1.0 is commit `b3a5c1b`, tagged `rsmp-1.0`. The release run
`signoff run signoff/rsmp.toml --release` on it gave **SIGNOFF PASS** with
nothing pending (run 010): 30 checks passed, among them all eight planted
faults of the own checks and the record check against the figures of run
009. Its figures are those of the table above. The block is signed off at
every target of the limits, on the layout of run 009, with the RTL of the
freeze.

`make handoff` collects the set that chip integration takes in
`build/rsmp/handoff/`, with a `MANIFEST` of sizes and SHA-256 checksums:

| File | Contents |
|---|---|
| `rsmp.gds`, `rsmp.def` | Routed block |
| `rsmp.lef` | Abstract for placement and routing at the top |
| `rsmp_SS.lib`, `rsmp_TT.lib`, `rsmp_FF.lib` | Timing models, within 0.71 ps of the extracted block |
| `rsmp.v` | Routed netlist |
| `rsmp_SS.spef`, `rsmp_TT.spef`, `rsmp_FF.spef` | Extracted parasitics (one set of RC rules serves every corner) |
| `rsmp_func.sdc`, `rsmp_shift.sdc` | Constraints of both modes as timed on the routed block |
| `rsmp.scan` | Scan chains in shift order, with clock and length |

`doc/integration.rst` tells a chip team how to place, power, clock, test and
time the column. The open points and known weaknesses are those listed
under "Closed and open". To rebuild, run `make signoff` and then
`make handoff` from a clean checkout. A fresh clone did so in about an hour
in run 010 and gave the same figures and the same files, apart from the
time stamps in the GDS and SPEF.

## RTL freeze

The RTL is frozen at commit `a499aef`, the last change that a sign-off run
called for (the registered fabric reset of run 007). The outline of
210.870 x 95.850 um was sized in run 004 (52.81% at placement) and is fixed
in `flow/settings.tcl`. The signed-off layout of run 009 places at 52.88%
in it. A later RTL change needs a reason from a report, a review or a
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
| `make cts`, `route`, `final` | Clock trees, routing, final database, GDS, layout picture and chain view |
| `make signoff` | The whole sign-off run and the own checks (clock report, size, views, two-copy timing, reset, scan) |
| `make extract`, `views` | Sign-off extraction of the routed block, and its LEF and Liberty views at SS, TT and FF |
| `make handoff` | The hand-off set in `build/rsmp/handoff/`: GDS, LEF, Liberty, routed netlist and DEF, SPEF, SDC of both modes, chain view, and `MANIFEST` with sizes and checksums |
| `make xprop`, `scan` | Four-state reset check, scan shift and chain order check (`tests/README.rst`) |
| `make function-checks` | Testbench, mutants and limits through the sign-off command |

Each stage saves its database under `build/rsmp/` and runs again only when
the content of its inputs changes. Each own check `X` also has a target
`X-only` that checks the files in `build/` as they stand, which the planted
faults of `signoff/rsmp.toml` use.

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
