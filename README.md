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
`scripts/layout_picture.py` in run 007): samples enter on the west edge, the
nine bank SRAMs stand in the east band against the north and south edges,
and the M9 supply straps run the full height.

## Targets and results

The design is **not signed off**. The figures below come from the runs named
beside them, on the commit given there, and `signoff/pending` lists every
open item.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sample clock at SS, setup (func) | 904.22 ps, WNS >= 0 | +40.8 ps | 007 |
| Hold at FF / SS (func) | >= 0 | +2.5 ps / +19.6 ps | 007 |
| Scan shift, setup at SS | 5.0 ns | +605.8 ps | 007 |
| Clock insertion at SS (sclk / hclk mean) | 250 to 350 ps | 302.6 / 298.4 ps | 007 |
| Clock skew | 80 ps | 29.0 ps | 007 |
| Port register skew | 45 ps | 14.4 ps | 007 |
| Throughput | >= 2.21 GS/s | 2.2119 GS/s | 007 (bench) |
| Latency, closing input to output | <= 18, same in every run | 12, spread 0 | 007 (bench) |
| Cells (estimate 50,000, ceiling 100,000) | nearest by TAPS | 51,156 logic cells at TAPS 9 | 007 |
| Outline | 2.2:1, long edges N/S | 210.870 x 95.850 um (2.200) | 004, 007 |
| Utilization at placement | 53% | 52.81% | 004 |
| SLVT share | <= 28% | 0% | 007 |
| Routing layers | signal M1 to M7, power M8/M9 | M2 to M7 used, power pins on M9 | 007 |
| Router violations, DRC, LVS | 0 | 0, 0, pass | 007 |
| Static IR drop at SS, 2 mW per SRAM | <= 2% per rail | **5.07% VDD, 3.85% VSS (open)** | 007 |
| Liberty views against extracted block | within 5 ps | 0.7 ps | views check, run 006 layout |
| Two-copy timing bus (flat) | setup at SS, hold at FF | +472.6 ps, +86.4 ps | pair check, run 006 layout |
| Coverage (lines / branches) | 90% | 99.5% / 98.5% | 007 |
| Mutants (all / control) | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 007 |

Run numbers refer to the records in `runs/`. Runs 006 and 007 are whole
`signoff run signoff/rsmp.toml` runs; run 007 was made on commit `a499aef`.

## Closed and open

Closed: the specification, reference model and testbench; the RTL at
TAPS 9; synthesis, floorplan, placement, scan (16 chains), clock trees,
routing and a GDS; every sign-off check but two, in both modes at SS, TT and
FF with extracted parasitics.

Open, and listed in `signoff/pending`:

- Static IR drop. The worst drop is at the SRAMs (5.07% on VDD, 3.85% on
  VSS, at bank 8) and 2.0% at the worst cell beside them, against the 2%
  limit. The sign-off command adds the specification's 2 mW to each SRAM's
  own Liberty power (6.1 mW), so each SRAM draws 8.1 mW there. The power
  grid over the SRAMs is being strengthened.
- The record row in `runs/signoff.csv`, written once the IR drop is closed.

The block is therefore not signed off.

## RTL freeze

The RTL is frozen at commit `a499aef`, the last change that a sign-off run
called for (the registered fabric reset of run 007). The outline that
gives 53% utilization at placement at 2.2:1 is 210.870 x 95.850 um, from
that RTL. A later RTL change needs a reason from a report, a review or a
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
