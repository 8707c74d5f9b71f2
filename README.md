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
a 250 MHz fabric clock. Release 1.1 adds a sticky saturation status for
each channel, added to the routed layout of release 1.0 by a functional ECO.
Release 1.2 assembles two copies of release 1.1 at the seam (`rsmp_pair`)
and takes the seam through the sign-off command's layout and deck checks.
Release 1.3 is a metal-only change of release 1.1 on its spare cells: it
sets `CAPS.METAL_REV` to 1 and moves a status decode behind spares, with
every cell where it was, and the pair is rebuilt on it. Release 2.0 is a
second speed grade, `rsmp_fast`, at 1.2288 GHz: a new mask set with the
function, registers, pins, outline and latency of release 1.1, which drops
into the same column and pair (`doc/plan.rst`, section Faster speed grade).
Release 3.0 is the eight-tap derivative `rsmp8`: a new mask set at
`TAPS` = 8 with eight bank SRAMs on a smaller outline of its own, at
1.10592 GHz with the function, registers, ports and clocks of release 1.1
(`doc/plan.rst`, section Eight-tap derivative). It is signed off on its
fixed outline of 202.554 x 92.070 um and released with its hand-off set and
its pair `rsmp8_pair`. Release 4.0 is the low-power mask set `rsmp_lp`: the
function, registers, `CAPS` value, pins, outline and latency of release
1.1, with each bank SRAM's two clock pins gated by need, signed off at 87.66
mW over the workload's window against 90.0 mW (`doc/plan.rst`, section
Low-power mask set).

![Routed rsmp, 210.9 x 95.9 um](doc/layout.png)

The routed block of release 1.3 (`doc/layout.png`, drawn from the final GDS
by `scripts/layout_picture.py` in run 016): samples enter on the west edge, the
nine bank SRAMs stand in the east band against the north and south edges,
and the M9 supply straps run the full height.

![Routed rsmp_fast, 210.9 x 95.9 um](doc/layout_fast.png)

The routed block of the 1.2288 GHz grade (`doc/layout_fast.png`, drawn from
its final GDS by `scripts/layout_picture.py` in run 021) on the same
outline, pins, SRAM positions and supply straps as release 1.0.

![Routed rsmp8, 202.6 x 92.1 um](doc/layout_rsmp8.png)

The routed eight-tap derivative (`doc/layout_rsmp8.png`, drawn from its
final GDS by `scripts/layout_picture.py` in run 028, the layout that ships):
the eight SRAMs stand in four columns in the east band, and the bands, pin
groups and supply straps follow release 1.0.

![Two copies of rsmp8 abutted, 202.6 x 184.1 um](doc/pair_rsmp8.png)

The derivative's pair (`doc/pair_rsmp8.png`, drawn by
`scripts/pair_pictures.py` from the pair's GDS of run 030): two copies in
R0 with no gap. `doc/seam_rsmp8.png` shows the timing bus crossing the seam
at y = 92.070 um.

![Routed rsmp_lp, 210.9 x 95.9 um](doc/layout_lp.png)

The routed low-power mask set (`doc/layout_lp.png`, drawn from its final GDS
by `scripts/layout_picture.py` in run 033, the layout that ships) on release
1.0's outline, pins, SRAM positions and supply straps. Each SRAM's two clock
gates stand at the SRAM's west edge beside its clock pins.

![Two copies of rsmp_lp abutted, 210.9 x 191.7 um](doc/pair_lp.png)

The mask set's pair (`doc/pair_lp.png`, drawn by `scripts/pair_pictures.py`
from the pair's GDS of run 035): two copies in R0 with no gap.
`doc/seam_lp.png` shows the timing bus crossing the seam at y = 95.850 um.

![Metal change at spare_regs](doc/metal_spare_regs.png)

![Metal change at spare_output](doc/metal_spare_output.png)

The metal change of release 1.3 at the two spare clusters that it uses
(`doc/metal_spare_regs.png`, `doc/metal_spare_output.png`, drawn by
`scripts/metal_pictures.py` from the GDS of releases 1.1 and 1.3 in run
016): wires that 1.3 adds in red, wires that it removes in blue, over the
layout of 1.3.

![Two copies abutted, 210.9 x 191.7 um](doc/pair.png)

The pair (`doc/pair.png`, drawn by `scripts/pair_pictures.py` from the
pair's GDS of run 017, on the block of release 1.3): copy 0 south, copy 1
north, both in R0 with no gap. `doc/seam.png` shows the timing bus crossing
the seam.

## Targets and results

`signoff run signoff/rsmp_metal.toml --record` gave **SIGNOFF PASS** in run
016, a whole run of release 1.3 on the metal layout, on commit `3bba125`
(30 checks passed, the frozen check against release 1.1 among them). The
figures are recorded in `runs/signoff.csv` under `rsmp_metal`. The rows
marked "own check" come from the project's own scripts on the same layout,
which the sign-off command does not measure. The rows marked "pair" come
from the two-copy assembly rebuilt on the block of release 1.3 (run 017),
on which the command runs only its layout and deck checks. Releases 1.0 and
1.1 met the same targets with the figures of their run records (runs 009
and 014). The release run on the release commit of 1.3, `ee811bf`, gave
**SIGNOFF PASS** with nothing pending and repeated every recorded figure,
and a fresh clone's `make signoff` repeated every figure of the table
(run 018).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, func (sclk 904.22 ps, hclk 4 ns) | >= 0 | +34.3 ps | run 016 |
| Hold at FF / SS, func | >= 0 | +7.0 ps / +20.2 ps | run 016 |
| Setup at SS, scan shift (5.0 ns) | >= 0 | +487.1 ps | run 016 |
| Clock insertion at SS, mean (sclk / hclk) | 250 to 350 ps | 294.6 / 296.4 ps | run 016 |
| Clock skew / port register skew | 80 ps / 45 ps | 38.1 / 15.9 ps | run 016 |
| Clock slew at TT | <= 60 ps | 57.4 ps (at `u_regs.sat_status[7]`) | run 016 |
| Flip-flops of release 1.1, clock insertion at SS | 250 to 350 ps | 291.5 to 315.9 ps | own check (`make metal-clock-report-only`) |
| Throughput | >= 2.21 GS/s | 2.2119 GS/s | run 016 (testbench) |
| Latency, closing input to output | <= 18, equal in every run | 12, spread 0 | run 016 (testbench) |
| Cells (estimate 50,000, ceiling 100,000) | TAPS nearest | 51,402 logic cells at TAPS 9 | run 016 |
| Die area | 20,200 to 20,212 um2 | 20,211.9 um2 (210.870 x 95.850 um) | run 016 |
| Die ratio, long edges N/S | 2.19 to 2.21 | 2.200 | run 016, own check (`make metal-check-size-only`) |
| Utilization at placement | 53% | 52.88% (release 1.0's placement, which 1.1 and 1.3 keep) | own check |
| SLVT share | <= 28% | 0% | own check |
| Static IR drop at SS, 2 mW per SRAM | <= 2% per rail | 1.37% VDD, 1.55% VSS | run 016 |
| Routing layers | signal M1 to M7, power M8/M9 | signal M2 to M7, pins on M9 | run 016 |
| DRC (44 of the die's 220 windows), LVS, router violations | none | none | run 016 |
| Frozen against release 1.1 (ports, pins, pin order, outline, placement, base layers, V7 to M9) | no change | 0 cells added, 0 removed, 0 moved, 0 resized, 11 nets rerouted | run 016 |
| Windows with changed shapes, checked by the deck | every one, or listed | all 10 checked, in the whole run and five more draws (seeds 2 to 5 and 12) | own check (`make metal-windows-only`), run 016 |
| Mapping of the spares against the synthesized sources of 1.3 | proved | 45 endpoints proved, 13,113 equal in simulation | own check (`make metal-proof-only`), run 016 |
| Coverage (lines / branches) | 90% | 99.5% / 98.6% | run 016 |
| Mutants (all / control) | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | run 016 |
| Liberty views against the extracted block | within 5 ps | 4.47 ps worst (SS clock to output, `dout_tag1[1]`) | own check (`make metal-check-views-only`) |
| `CAPS` after reset, RTL and netlist of 1.3 | 0x0001_2009 | 0x0001_2009 (61 and 61 checks passed) | own check (`make metal-xprop-only`) |
| Two-copy timing bus on the assembled pair, setup at SS (views / flat) | >= 0 | +420.5 / +421.0 ps | own check (`make pair-timing`), run 017 |
| Two-copy timing bus, hold at SS (views / flat) | >= 0 | +195.0 / +195.0 ps | own check, run 017 |
| Two-copy timing bus, setup at FF (views / flat) | >= 0 | +642.4 / +642.6 ps | own check, run 017 |
| Two-copy timing bus, hold at FF (views / flat) | >= 0 | +95.6 / +95.7 ps | own check, run 017 |
| Pair outline, two copies with no gap | 40,423.0 to 40,424.5 um2, ratio 1.095 to 1.105 | 40,423.8 um2 (210.870 x 191.700 um), 1.100 | pair, run 017 |
| Pair LVS: each port to its copy's pin, each bus bit to its partner | pass | pass | pair, run 017 |
| Pair grid: VDD and VSS each one net through both copies | pass | pass | pair, run 017 |
| Pair routing, placement and macros (the block's LEF, GDS and Liberty) | pass | pass | pair, run 017 |
| Pair DRC, 88 of 440 windows a run | no marker | none in five draws; 29 of the 44 seam windows and both at the bus crossing checked | pair, run 017 |
| Two-copy testbench on the sources of 1.3, copies at SYNC_DELAY 1 and 0 | identical outputs, same latency | 36 passed, latency 12 and 12 (run 038) | own check (`make metal-pair-test`) |
| Power at SS (workload) | | 106.7 mW | run 016 |

Run numbers refer to the records in `runs/`. The own checks ran on the
layout of run 016, built from the same tree.

## Targets and results of the 1.2288 GHz grade

`signoff run signoff/rsmp_fast.toml --record` gave **SIGNOFF PASS** in run
021, a whole run of the grade at an `sclk` period of 813.80 ps on commit
`2ca612e`, with the frozen check against release 1.0's layout among its
checks. The figures are recorded in `runs/signoff.csv` under `rsmp_fast`.
The release run on the release commit `d4714c4` gave **SIGNOFF PASS** with
nothing pending and repeated every recorded figure, and a fresh clone's
`make signoff-fast` repeated every figure of the table (run 023).
Rows marked "own check" come from the project's scripts on the same layout,
and rows marked "pair" from the grade's pair `rsmp_fast_pair` (run 022).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, func (sclk 813.80 ps, hclk 4 ns) | >= 0 | +25.1 ps | run 021 |
| Hold at FF / SS, func | >= 0 | +6.1 ps / +15.4 ps | run 021 |
| Setup at SS, scan shift (5.0 ns) | >= 0 | +495.6 ps | run 021 |
| Clock insertion at SS, mean (sclk / hclk) | 250 to 350 ps | 308.8 / 296.6 ps | run 021 |
| Clock skew / port register skew | 80 ps / 40.7 ps | 27.5 / 13.2 ps | run 021 |
| Clock slew at TT | <= 60 ps | 26.5 ps | run 021 |
| Clock leaves, sinks and load of pins and wire | 20 sinks, 20 fF | 16 sinks on a tree leaf; 17.26 fF at most (a clock gate's net of 30 sinks, 22.9 ps at TT) | own check (`make fast-clock-report-only`) |
| Throughput | >= 2.45 GS/s | 2.4576 GS/s | run 021 (locked testbench of release 1.1) |
| Latency, closing input to output | <= 18, equal in every run | 12, spread 0 | run 021 |
| Cells (estimate 50,000, ceiling 100,000) | TAPS nearest | 51,676 logic cells at TAPS 9 | run 021 |
| Die area / ratio | 20,200 to 20,212 um2 / 2.19 to 2.21 | 20,211.9 um2 / 2.200 | run 021 |
| Frozen against release 1.0 (ports, pins, pin order, outline) | no change | 4 of 4 unchanged | run 021 |
| Utilization at placement | 53% within one point | 52.18% | own check (`make fast-check-size-only`) |
| SLVT share | <= 28% | 7.96% at placement, 20.92% routed | own check |
| Static IR drop at SS, 2 mW per SRAM | <= 2% per rail | 1.48% VDD, 1.67% VSS | run 021 |
| Power at SS (workload) | | 118.1 mW (leakage 2.7 mW) | run 021 |
| Supply current at SS (0.63 V), one copy / column of eight | | 187.5 mA / 1.50 A | from run 021 |
| DRC (44 of the die's 220 windows), LVS, router violations | none | none | run 021 |
| Coverage (lines / branches) | 90% | 99.5% / 98.6% | run 021 |
| Mutants (all / control) | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | run 021 |
| Liberty views against the extracted block (SS / TT / FF) | within 5 ps | 0.66 / 0.73 / 0.57 ps | own check (`make fast-check-views-only`) |
| Reset check at 0.8138 ns, RTL and netlist | pass | 60 and 60 passed | own check (`make fast-xprop-only`) |
| Scan shift and order through the grade's own chain view | pass | 69 passed, 16 chains | own check (`make fast-scan-only`) |
| Two-copy timing bus on the grade's pair, setup at SS (views / flat) | >= 0 | +343.4 / +344.0 ps | own check (`make fast-pair-timing-only`), run 022 |
| Two-copy timing bus, hold at SS (views / flat) | >= 0 | +174.4 / +174.6 ps | own check, run 022 |
| Two-copy timing bus, setup at FF (views / flat) | >= 0 | +553.1 / +553.5 ps | own check, run 022 |
| Two-copy timing bus, hold at FF (views / flat) | >= 0 | +91.2 / +91.3 ps | own check, run 022 |
| Two-copy testbench at 0.8138 ns | identical outputs, same latency | 36 passed (run 038) | own check (`make fast-pair-test`) |
| Pair outline, two copies of the grade with no gap | 40,423.0 to 40,424.5 um2, ratio 1.095 to 1.105 | 40,423.8 um2 (210.870 x 191.700 um), 1.100 | pair, run 022 |
| Pair LVS, grid, routing, placement and macros (the grade's LEF, GDS and Liberty) | pass | pass | pair, run 022 |
| Pair DRC, 88 of 440 windows a run | no marker | none in ten draws; all 44 windows that touch the seam checked, both at the bus crossing among them | pair, run 022 |

Worst setup paths by class at SS (`make fast-path-classes-only`): at
placement on estimated wires with ideal clocks (run 019), and on the routed
layout with the sign-off extraction and the built trees (run 021).

| Class | Placement | Sign-off |
|---|---|---|
| Output scaling (`select_rate` to `product_high`) | +50.1 ps | +41.3 ps |
| Bank accumulate loop | +185.6 ps | +163.8 ps |
| Slot table's read, add and write-back | +197.9 ps | +163.2 ps |
| Multipliers (offset powers, products, subfilters) | +47.8 ps | +30.4 ps |
| SRAM reads | +49.6 ps | +27.2 ps |
| SRAM writes | +549.6 ps | +430.2 ps |
| Input ports | +251.3 ps | +82.7 ps |
| Output ports | +79.5 ps | +87.9 ps |
| All paths | +47.8 ps | +25.1 ps (`u_slot_table.st_mu[21]` to `u_offset_powers.op_mu2[64]`) |

## Targets and results of the eight-tap derivative

`rsmp8` is signed off. The whole `signoff run signoff/rsmp8.toml --record`
under its full limits, the die-area goal of its fixed outline among them,
gave **SIGNOFF PASS** with 30 checks passed and all 14 planted faults
caught (run 029, commit `96a6d39`, on the layout of run 028). The release
run on the release commit `714b42c` gave **SIGNOFF PASS** with 31 checks passed, the lock and all 16 planted faults among them, and nothing pending (run 032). The table's
figures are those of run 029 and its own checks, recorded in
`runs/signoff.csv` under `rsmp8`, and the rows marked "pair" come from the
assembled pair `rsmp8_pair` (run 030). The rows marked "own check" ran on
the layout of runs 028 and 029 (commit `c1e0784` for the hold classes) and
again in the fresh clone of run 032, with the same figures. `make signoff` on a fresh clone of
`714b42c` with an empty `build/` rebuilt every level, the pairs included, to
final DEFs equal byte for byte to the working build's, passed every whole
run, and repeated the figures of this README (run 032). Its line of the
grade was stopped by the kernel for memory and passed when run again in
the same clone.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, func (sclk 904.22 ps, hclk 4 ns) | >= 0 | +35.6 ps | run 029 |
| Hold at FF / SS, func | >= 0 | +6.0 ps / +20.5 ps (worst at FF on a scan hop into `u_regs.sync_time_high_hold[10]/SI`) | run 029 |
| Hold at FF at the SRAM inputs | >= 0 | +28.8 ps (SRAM typical view) | own check (`make rsmp8-hold-classes-only`) |
| Setup at SS, scan shift (5.0 ns) | >= 0 | +616.8 ps | run 029 |
| Clock insertion at SS, mean (sclk / hclk) | 250 to 350 ps | 302.1 / 298.7 ps (sclk 288.3 to 317.9 ps) | run 029 |
| Clock skew / port register skew | 80 ps / 45.2 ps | 29.6 / 13.8 ps | run 029 |
| Clock slew at TT | <= 60 ps | 25.5 ps | run 029 |
| Clock leaves and clock gate nets, sinks and load of pins and wire | 20 sinks, 20 fF | 16 sinks and 12.48 fF at most | own check (`make rsmp8-clock-report-only`) |
| Throughput | >= 2.21 GS/s | 2.2119 GS/s | run 029 (testbench of release 1.1 at `TAPS` = 8) |
| Latency, closing input to output | <= 18, equal in every run | 12, spread 0 | run 029 |
| Cells (ceiling 100,000) | | 47,607 logic cells at `TAPS` = 8, cell area 9,357.9 um2 | run 029 |
| Die area | 18,648.5 to 18,650.0 um2 | 18,649.1 um2 (202.554 x 92.070 um) | run 029 |
| Die ratio, long edges N/S | 2.19 to 2.21 | 2.200 | run 029, own check (`make rsmp8-check-size-only`) |
| Frozen against release 1.0 (ports, pin order) | no change | 2 of 2 unchanged | run 029 |
| Utilization at placement | 53% within one point | 53.09% | own check |
| SLVT share | <= 28% | 0% | own check |
| Static IR drop at SS, 2 mW per SRAM | <= 2% per rail | 1.45% VDD, 1.51% VSS | run 029 |
| Power at SS (workload) | | 96.3 mW (leakage 1.7 mW), 152.8 mA a copy, 1.22 A a column of eight | run 029 |
| Routing layers | signal M1 to M7, power M8/M9 | signal M2 to M7, pins on M9 | run 029 |
| DRC over the whole die, LVS, router violations | no marker | none in 26 draws, which checked every one of the die's 210 windows | run 029 (`make rsmp8-die-windows-only`) |
| Coverage (lines / branches) | 90% | 99.5% / 98.6% | run 029 |
| Mutants (all / control) | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | run 029 |
| Liberty views against the extracted block (SS / TT / FF) | within 5 ps | 0.72 / 0.65 / 0.47 ps | own check (`make rsmp8-check-views-only`) |
| Hand-off set | built, with checksums | GDS, LEF, Liberty at SS, TT and FF, netlist, DEF, SPEF, SDC of both modes, chain view, `MANIFEST` | `make rsmp8-handoff` (commit `7cea825`, run 030; rebuilt in the fresh clone of run 032) |
| Reset check, RTL and netlist, `CAPS` 0x0000_2008 | pass | 61 and 61 passed | own check (`make rsmp8-xprop-only`) |
| Scan shift and order through the derivative's own chain view | pass | 69 passed, 16 chains | own check (`make rsmp8-scan-only`) |
| Two-copy timing bus on the assembled pair, setup / hold at SS (views / flat) | >= 0 | +437.7 / +438.2 ps, +177.2 / +177.2 ps | own check (`make rsmp8-pair-timing-only`), run 030 |
| Two-copy timing bus on the assembled pair, setup / hold at FF (views / flat) | >= 0 | +651.0 / +651.2 ps, +86.5 / +86.5 ps | own check, run 030 |
| Pair outline, two copies with no gap | 37,297.5 to 37,299.0 um2, ratio 1.095 to 1.105 | 37,298.3 um2 (202.554 x 184.140 um), 1.100 | pair, run 030 |
| Pair LVS, grid, routing, placement, macros | pass | pass | pair, run 030 |
| Pair DRC, 80 of 399 windows a run | no marker | none in seven draws, every one of the 21 windows at the seam checked (seeds 3, 6, 9, 10, 11 and 17 and the checks' own draw) | pair, run 030 (`make rsmp8-pair-seam-only`) |
| Two-copy testbench at `TAPS` = 8 | identical outputs, same latency | 36 passed (run 038) | own check (`make rsmp8-pair-test`) |

Worst setup paths by class at SS (`make rsmp8-path-classes-only`), at
placement on estimated wires with ideal clocks (run 025) and on the routed
layout with the sign-off extraction and the built trees (runs 028 and 029,
one layout), and the worst hold paths at FF on the routed layout
(`make rsmp8-hold-classes-only`, run 029):

| Class | Setup, placement | Setup, sign-off | Hold at FF |
|---|---|---|---|
| Output scaling | +62.8 ps | +46.7 ps | +48.5 ps |
| Bank accumulate loop | +211.5 ps | +193.0 ps | +59.8 ps |
| Slot table's read, add and write-back | +230.5 ps | +241.9 ps | +72.9 ps |
| Multipliers | +51.8 ps | +37.6 ps | +10.0 ps |
| SRAM reads | +60.7 ps | +38.9 ps | +198.1 ps |
| SRAM writes (SRAM inputs) | +639.9 ps | +508.7 ps | +28.8 ps |
| Input ports | +346.2 ps | +156.2 ps | +9.6 ps |
| Output ports | +94.6 ps | +142.4 ps | +43.4 ps |
| Scan hops | | | +6.0 ps |
| All paths | +44.5 ps | +35.6 ps (`u_output.select_rate[1]` to `product_low[28]` of lane 1) | +6.0 ps |

## Targets and results of the low-power mask set

`rsmp_lp` is signed off. The whole `signoff run signoff/rsmp_lp.toml
--record` under its full locked limits, the power goal of 90.0 mW over the
workload's throughput window among them, gave **SIGNOFF PASS** with 30
checks passed and all 16 planted faults caught (run 034, commit `259c754`,
on the layout of run 033). The table's figures are those of run 034 and its
own checks on the same layout, recorded in `runs/signoff.csv` under
`rsmp_lp`, and the rows marked "pair" come from `rsmp_lp_pair` (run 035).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, func (sclk 904.22 ps, hclk 4 ns) | >= 0 | +41.3 ps | run 034 |
| Hold at FF / SS, func | >= 0 | +6.4 ps / +19.0 ps (worst at FF on a scan hop into `u_slot_table.enable_active[10]/SI`) | run 034 |
| SRAM read data into the accumulator, setup at SS | >= 0 | +54.7 ps (release 1.1: +53.7 ps in run 009) | own check (`make lp-path-classes-only`) |
| SRAM inputs, hold at FF | >= 0 | +29.0 ps (release 1.1: +24.2 ps in run 009), SRAM typical view | own check |
| Setup at SS, scan shift (5.0 ns) | >= 0 | +544.0 ps | run 034 |
| SRAM clock pins against release 1.1's arrival at SS | within 10 ps | -9.7 to +5.6 ps, 18 of 18 pins | own check (`make lp-sram-clocks-only`) |
| SRAM clock slew at TT | < 60 ps | 56.5 ps at most | own check |
| Clock insertion at SS, every register and SRAM clock pin (sclk / hclk) | 250 to 350 ps | 275.4 to 318.5 ps, mean 296.1 ps (SRAM pins 280.4 to 299.8 ps) / 295.2 to 296.8 ps | own check (`make lp-clock-report-only`) |
| Clock skew, SRAM pins included / port register skew | 80 ps / 45.2 ps | 43.1 / 20.7 ps | own check / run 034 |
| Clock slew at TT | <= 60 ps | 25.3 ps | run 034 |
| Clock leaves and clock gate nets, sinks and load of pins and wire | 20 sinks, 20 fF | 16 sinks and 11.30 fF at most; the 18 SRAM gate nets hold one 25 fF pin each and are not capped | own check |
| Power over the workload's throughput window at SS | <= 90.0 mW | 87.66 mW (release 1.1: 111.45 mW over the same window) | run 034, power table (run 035) |
| Throughput | >= 2.21 GS/s | 2.2119 GS/s | run 034 (locked testbench of release 1.1) |
| Latency, closing input to output | <= 18, equal in every run | 12, spread 0 | run 034 |
| Cells (ceiling 100,000) | | 51,324 logic cells, cell area 10,035 um2 | run 034 |
| Die area, ratio | 20,200 to 20,212 um2, 2.19 to 2.21 | 20,212 um2 (210.870 x 95.850 um), 2.200 | run 034 |
| Frozen against release 1.0 (ports, pins, pin order, outline) | no change | 4 of 4 unchanged | run 034 |
| Utilization at placement | 53% within one point | 52.68% | own check (`make lp-check-size-only`) |
| SLVT share | <= 28% | 0% | own check |
| Static IR drop at SS, 2 mW per SRAM | <= 2% per rail | 0.92% VDD, 1.04% VSS | run 034 |
| Routing layers | signal M1 to M7, power M8/M9 | signal M2 to M7, pins on M9 | run 034 |
| DRC, LVS, router violations | no marker | none; LVS traced to the cells' pins | run 034 |
| Coverage (lines / branches) | 90% | 99.5% / 98.6% | run 034 |
| Mutants (all / control) | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | run 034 |
| SRAM clock pulses against each bank's needs, six runs of the locked testbench | no mismatch | none | own check (`make lp-gate-bench-only`) |
| Liberty views against the extracted block (SS / TT / FF) | within 5 ps | 0.56 / 0.41 / 0.35 ps | own check (`make lp-check-views-only`) |
| Reset check, RTL and netlist | pass | 60 and 60 passed | own check (`make lp-xprop-only`) |
| Scan shift and order through the mask set's own chain view | pass | 64 passed, 16 chains | own check (`make lp-scan-only`) |
| Two-copy timing bus on the assembled pair, setup / hold at SS (views / flat) | >= 0 | +433.9 / +434.4 ps, +180.2 / +180.2 ps | own check (`make lp-pair-timing-only`) |
| Two-copy timing bus on the assembled pair, setup / hold at FF (views / flat) | >= 0 | +651.3 / +651.5 ps, +89.0 / +89.0 ps | own check |
| Two-copy testbench | identical outputs, same latency | 36 passed (run 038) | own check (`make lp-pair-test`) |
| Pair outline, LVS, grid, routing, placement, macros | 40,423.0 to 40,424.5 um2, ratio 1.095 to 1.105, pass | 40,423.8 um2 (210.870 x 191.700 um), 1.100, pass | pair, run 035 |
| Pair DRC at the seam | no marker | none in ten draws, every one of the 44 windows at the seam checked | pair, run 035 (`make lp-pair-seam-only`) |
| DRC over the whole die | no marker | none in 22 draws, which checked 218 of the die's 220 windows (c15r0 and c7r9 never drawn) | run 035 (`make lp-die-windows-only`) |
| Hand-off set | built, with checksums | GDS, DEF, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes, chain view, `MANIFEST` | `make lp-handoff` |

Worst paths by class on the routed layout with the sign-off extraction
(`make lp-path-classes-only`, run 034): setup at SS and hold at FF.

| Class | Setup at SS | Hold at FF |
|---|---|---|
| Output scaling | +41.3 ps | +23.1 ps |
| Bank accumulate loop | +210.8 ps | +63.6 ps |
| Slot table loop | +207.7 ps | +52.3 ps |
| Multipliers | +43.8 ps | +10.8 ps |
| SRAM reads | +54.7 ps | +195.4 ps |
| SRAM writes (SRAM inputs) | +511.0 ps | +29.0 ps |
| Input ports | +167.1 ps | +7.7 ps |
| Output ports | +154.9 ps | +49.0 ps |
| Scan hops | | +6.4 ps |
| All paths | +41.3 ps | +6.4 ps |

Power of release 1.1 and of `rsmp_lp` over the same windows of the locked
testbench at SS, 2 mW for each SRAM included (`make lp-power-table-only`,
run 035, configurations of commit `259c754`, on the layout of run 033). Each SRAM draws the same in every bank to within 0.01 mW, and
every gate's open fraction is the same in every bank to within 0.003:

| Window (run, edges) | Release 1.1 | `rsmp_lp` | Change | SRAM, 1.1 / 4.0 | Read / write gate open |
|---|---|---|---|---|---|
| Workload's throughput window (workload, 1344 to 9344) | 111.45 mW | 87.66 mW | -21.3% | 6.09 / 3.41 mW | 0.551 / 0.552 |
| Round robin of 32 slots, channels 0 to 27 (schedules, 3244 to 4744) | 107.35 mW | 100.77 mW | -6.1% | 6.09 / 5.33 mW | 0.873 / 0.872 |
| Tone on three channels in turn (tone, 318 to 9338) | 106.17 mW | 106.40 mW | +0.21% (limit +1%) | 6.09 / 6.07 mW | 0.998 / 0.998 |
| One slot in four (schedules, 1244 to 3244) | 85.04 mW | 42.39 mW | -50.2% | 6.10 / 1.39 mW | 0.202 / 0.216 |

## Closed and open

`make signoff` on a clean checkout of `11a59ce`, alone on a machine of
47.2 GB, ran to its end in 381 minutes and exited 0 (run 039). Every block
level ends `SIGNOFF PASS`: release 1.0 (`rsmp`, 29 checks), 1.1
(`rsmp_eco`, 30), 1.3 (`rsmp_metal`, 30), 2.0 (`rsmp_fast`, 30), 3.0
(`rsmp8`, 30) and 4.0 (`rsmp_lp`, 30). The project's own scripts in its
four lines passed, and the machine's memory peaked at 27.4 GB of 47.2 GB (58.0%), under the
three quarters that the target allows.

No pair is signed off. The four pairs' whole runs in it end `SIGNOFF OPEN`
on these items of `signoff/pending` alone, and the `tool:` items gave the
same findings again with the command's version 1.6d (run 039):

| Item | Kind | Figure | What stands in |
|---|---|---|---|
| `electrical:port_buffers` | miss | 630 ports meet a copy's pin with no buffer at the pair | each copy's own buffer at every port (DR-12) |
| `parasitics` | `tool:` | 636 of 685 loaded nets without parasitics, port pins drawn on the copies' pins | `routing` and `lvs` pass them, `make pair-timing` on the pair's extraction |
| `crossings:reset/*` | `tool:` | the copies' reset synchronizers are not seen | each copy's own run |
| `sdc:input_delay/*`, `sdc:output_delay/*` | `tool:` | delays read against 0 ps, not the copies' mean arrival (287.03 ps sclk at SS on 1.3) | `make pair-budgets-only`: 630 and 628 delays in each corner, none short |
| `rtl` | `tool:` | elaboration stops on the kit's clock gate inside the copies | `make pair-netlist-only`: 734 pin bits in three netlists |

Each pair's own figures in that run, with each copy at its own run's power:

| Pair | Checks passed | Setup / hold, worst | Mutants (all / control) | Coverage (lines / branches) | Power at SS |
|---|---|---|---|---|---|
| `rsmp_pair` (1.3) | 24 | +128.8 / +14.4 ps | 26 of 30 / 19 of 20 | 99.5 / 98.6% | 213.5 mW |
| `rsmp_fast_pair` (2.0) | 24 | +57.1 / +13.7 ps | 26 of 30 / 19 of 20 | 99.5 / 98.6% | 236.2 mW |
| `rsmp8_pair` (3.0) | 24 | +107.3 / +14.1 ps | 27 of 30 / 19 of 20 | 99.5 / 98.6% | 192.6 mW |
| `rsmp_lp_pair` (4.0) | 24 | +123.0 / +12.3 ps | 26 of 30 / 19 of 20 | 99.5 / 98.6% | 175.3 mW |

The pairs of releases 1.3, 2.0 and 4.0 catch mutants exactly at the bar
of 26 of 30. Their survivors are the overflow detection bit 17 of
`rsmp_output.sv:170`, an inverted clock at a clock gate and at a bank's
write clock, a channel's phase not reset, and the timing bus's strobe shift
register not cleared in reset. The two-copy testbench does not yet kill
them. The reference model drops a strobe sampled on the last edge in reset,
which the plan, the interface document and the RTL make into an event; the
block's testbench follows the model there, so that edge is untested at the
block. Both are listed and not changed. The mask set's whole run held 21.5 GB at the
machine's peak, 1.5 GB over its memory share (run 039).

Release 4.0, the low-power mask set `rsmp_lp`, is signed off at every
target of its locked limits, the power goal of 90.0 mW over the workload's
window among them (run 034), and released at `34d8cbd` with a release run
on a fresh clone that gave `SIGNOFF PASS rsmp_lp: 31 passed`, the lock, all 18
planted faults and the record among them, with nothing pending (run 037). Its pair `rsmp_lp_pair`
passed the seven checks of the other pairs, the power table passed on both
judged windows (run 035), and its hand-off set is built. The figures of
the tables above come from runs 033 to 037 and the commits that they name.
Open on the mask set and the release:

- The fresh clone of the release commit ran the mask set's line, `make
  signoff-lp`, and the release run (90 and 36 minutes, every final DEF equal
  byte for byte to the working build's, run 037). `make signoff` itself is
  the subject of run 039.
- The deck's draws checked 218 of the mask set's 220 die windows with no
  marker: its whole run and 21 named seeds (`make lp-die-windows-only`, run
  035). Windows c15r0 and c7r9, which hold 11 cells and 1, came up in none
  of 152 started draws (seeds 1 to 152), and the listing fails while they
  stay unchecked. Started draws from seed 153 on, stopped once their window
  clips stand, are the way to look for them (run 035). At the pair's seam every one of the 44 windows was
  checked with no marker by the pair checks' draw and nine seeds (run 035).
- Bank 5's write clock pin arrives 9.7 ps before release 1.1's, inside the
  10 ps bound with little margin, and the SRAM clock slew reaches 56.5 ps
  at TT against the 60 ps bound (run 033).
- The sign-off mutant draw keeps "`!restart` stuck at 1" in the read gate as
  a survivor, since a gate that opens too often changes no output and the
  command can't build the gate monitor on its flattened copy. The monitor
  catches it as the project's own check (DR-39).
- The saving rests on the kit's placeholder view of the SRAM and is an
  estimate. The round robin of the schedules run leaves four of its 32
  slots idle, so only the tone holds the mask set to release 1.1's power
  (DR-40).
- The mask set's early sign-off is not in CI (`make lp-early`), and the
  surviving clock gate mutant of the other levels survives here too.

Held over from release 3.0, the whole dies of releases 1.3 and 2.0 stay
open in part (run 036). Named seeds took release 1.3's die from 146 to 201
of its 220 windows, every named seed drawn, and release 2.0's from 150 to
186; eight named seeds of 2.0, which would bring it to 202, were not drawn
for lack of time (`make fast-die-drc-only` draws them). The 19 and 18 windows that none of 38 started draws
reached, with few cells or none, stay open, and `make
metal-die-windows-only` and `make fast-die-windows-only` fail while they do.
No draw left a marker.

Release 3.0, the eight-tap derivative `rsmp8`, is signed off at every
target of its locked limits, the die-area goal of its fixed outline among
them (run 029), and released at `714b42c` with a release run that passed
with nothing pending (run 032). Its pair `rsmp8_pair` passed the seven
checks of the other pairs (run 030), and its hand-off set is built. The
figures of this README come from runs 029 to 032 and the commits that they
name. Open on the derivative:

- The deck's draw favours windows with many cells, so covering the
  derivative's die took a search over 533 started draws for 25 seeds. The
  last window, c20r2 at the east end of the SRAM band, first came up at
  seed 5024 (run 029).
- The locked testbench of release 1.1 fails its status run at `TAPS` = 8:
  its planner gives up after 400 tries on a stimulus that it finds in 0.81%
  of tries at `TAPS` = 8 (2.08% at 9). The derivative's copy of the
  testbench takes 1,200 tries (`rsmp8/taps8.patch`), and the derivative's
  bench, coverage and mutants pass with it. The same run can miss a
  kind-0 burst on channel 19 on 3 to 5% of seeds at either `TAPS` with 400
  tries, which the sign-off seed does not meet (`doc/plan.rst`, section
  Eight-tap derivative).
- The derivative's router keeps a fifth of each layer for detailed
  routing, where the base keeps a quarter, after two gcell edges overflowed
  by one to two tracks (run 026).
- The worst hold path at FF, +6.0 ps, is a scan hop, and the SRAM inputs
  hold with +28.8 ps on the SRAM's typical view (run 029).
- The clock stage splits clock gate nets over the cap after the tree is
  built, since the tree builder leaves them whole (run 028).
- The surviving mutant of the other levels (the clock gate's test enable
  stuck at 1) survives here too.

The released layouts stay as released. Counted as leaves of the tree, as
the derivative's clock report counts them, their clock gate nets over 20
sinks are these (`make released-gate-leaves`, TT Liberty on each layout's
sign-off extraction, run 031). Each stays under the 20 fF leaf load and the
60 ps clock slew:

| Release | Net | Clock gate | Sinks | Load | Slew at TT |
|---|---|---|---|---|---|
| 1.0 | `_012226_` | `u_subfilter.u_side_gate.u_icg` | 30 | 18.68 fF | 24.2 ps |
| 1.0 | `_012227_` | `u_tv_mult.u_final_side_gate.u_icg` | 30 | 18.11 fF | 21.6 ps |
| 1.0 | `_012228_` | `u_tv_mult.u_partial_side_gate.u_icg` | 30 | 17.56 fF | 24.2 ps |
| 1.1 and 1.3 | `_012226_` | `u_subfilter.u_side_gate.u_icg` | 30 | 18.74 fF | 24.3 ps |
| 1.1 and 1.3 | `_012227_` | `u_tv_mult.u_final_side_gate.u_icg` | 30 | 18.14 fF | 21.6 ps |
| 1.1 and 1.3 | `_012228_` | `u_tv_mult.u_partial_side_gate.u_icg` | 30 | 17.63 fF | 24.4 ps |
| 2.0 | `_012261_` | `u_tv_mult.u_final_side_gate.u_icg` | 30 | 18.14 fF | 21.9 ps |
| 2.0 | `_012262_` | `u_tv_mult.u_partial_side_gate.u_icg` | 30 | 17.62 fF | 22.0 ps |

Each released layout has 179 clock gate nets, and no other gate net
carries more than 20 sinks.

The deck covers a fifth of a die in a run. The whole dies of releases 1.3
and 2.0 are covered in part, as release 4.0's status above gives (run 036).
The base pair's seam is covered in full (below).

Release 2.0, the 1.2288 GHz grade `rsmp_fast`, is signed off at every
target of its limits on the layout of run 021, with an empty pending list.
It closed at 813.80 ps with threshold swaps in the flow's repairs (20.9% of
the routed cells in SLVT) and no RTL patch, retiming or upsizing beyond
that repair, and it passes the locked testbench of release 1.1 unchanged at
its period. Its pair `rsmp_fast_pair` passed the seven checks of the base's
pair (run 022). The cause of the views error of releases 1.1 and 1.3 is
found (run 021): the views give the tag ports a capacitance range, because
their nets also drive the status decode, and the early arc is read at the
range's low end while its table starts at the nominal value. The grade's
tag port nets drive only their output buffers, and its views agree within
0.73 ps.

Release 1.3 is signed off at every target on the metal layout of run 016.
The pending list is empty. The change request CR-2 (`doc/design_review.rst`)
is the only reason for the RTL change, which stands as `eco/metal_rev.patch`
after `eco/sat_status.patch` on a copy of the frozen sources. The metal
stage rebuilds the layout from the routed database of release 1.1, which
`make eco-final` rebuilds from the sources of 1.0 in this tree. The mapping
of the spares is proved against the synthesized sources of 1.3 and fails on
its planted fault, the reset check reads `CAPS` back after reset, and the
testbench, the reset check and the two-copy testbench all fail on release
1.1, whose `CAPS` reads `METAL_REV` 0 (planted fault
`metal_rev_of_release_1_1`, runs 016 and 017).

Release 1.2's pair is rebuilt on the block of release 1.3. Every check that
the command ran on it passed in run 017, the two-copy testbench passes on
the sources of 1.3, and the bus meets setup and hold at SS and FF. That
run took seven checks alone (`SIGNOFF PARTIAL`). `make signoff` now runs
the pair whole, and it stays open on the items of `signoff/pending` (run
038, `doc/design_review.rst` DR-11 and DR-12).

Open points that no check fails, for both grades unless a point names one:

- The grade places at 52.18%, 0.18 points above the floor of its
  utilization window (53% within one point). Synthesis at high effort placed
  at 51.61% and was not taken (run 019).
- The grade's clock report caps every register leaf at 20 fF of pins and
  wire, but counts sinks only on the leaves of tree buffers. Two nets behind
  clock gates in `u_tv_mult` carry 30 sinks each (18.14 and 17.62 fF, 21.9
  and 22.0 ps of clock slew at TT, run 031), because a gate's net keeps
  every register of its enable.
- The grade takes its outline, pins and SRAM positions from release 1.0's
  floorplan by query and checks them against it, but builds its power grid
  with release 1.0's script and settings rather than by query. The grid, IR
  drop and frozen checks of run 021 pass on it.
- CI builds the three placements on 8 threads, as `make signoff` does, and
  on a clean clone of `34ed22b` they equal the working build's placements
  of releases 1.0, 2.0 and 3.0 byte for byte (run 032).

- The clock repair of DR-17 is dropped. The timed trial took hold below 0
  for every candidate move (down to -31.5 ps at SS and -26.5 ps at FF on a
  scan hop), so no clock pin moved and 27 flip-flops of 1.1 stay on
  `clknet_leaf_76_sclk`. That leaf holds 34 sinks, the most of any leaf,
  its sinks arrive at up to 315.9 ps and set the `sclk` skew of 38.1 ps
  (80 ps bound), and `u_regs.sat_status[7]` sets the clock slew at TT,
  57.4 ps against 60 ps (57.1 ps in 1.1, run 016).
- The view repair of DR-18 is made but gives no margin back: the views
  check of release 1.3 reads 4.47 ps at `dout_tag1[1]` (4.45 ps at
  `dout_tag0[1]` in 1.1) against its 5 ps bar. The cause, found on the
  grade (run 021), is the decode's load on the tag port nets, which gives
  those pins a capacitance range in the views; the repair of 1.3 took the
  decode off the flip-flops' output nets, not off the port nets. The error
  lies on the safe side, since the view's hold slack at these ports is lower
  than the block's. A later metal change of 1.3 could join the decode's
  inputs to each output buffer's input net. The repair used the last
  inverters and the buffer of `spare_output`.
- The metal change cuts 13 masks (M1 to M7 and V1 to V6), because each
  changed net is routed again whole. `net14686` had an M7 segment in 1.1,
  and the M1 mask changes by one router patch at a pin (0.0002 um2).
- The reset check runs on the RTL and the synthesized netlist of 1.3, not on
  the netlist of the metal layout. The sign-off command's equivalence check
  proves that netlist equal to the synthesized one.
- `METAL_REV` stands as a literal in the RTL, the model, the testbench, the
  reset check and the two-copy testbench, and the reset check takes
  `TAPS` = 9 as a constant, since a netlist carries no parameter.
- The deck checks 88 of the pair's 440 windows in a run. Ten draws on the
  base's pair of release 1.3 (the checks' own and seeds 2 to 5, 8 to 11 and
  17) checked all 44 windows that touch the seam, among them both windows at
  the bus crossing (c2r9 and c2r10), with no marker (runs 017 and 031).
- The pair stands for the seams of a column, not for the column. It does
  not show the drop along the straps of eight copies fed only at their
  ends, nor the skew that the chip's clock trees leave between copies.
- The block's height is no whole number of M4 or M6 pitches, so the pins
  of every odd copy lie 42 nm off a track grid that runs on from copy 0.
  The pair repeats the tracks in each copy (`doc/integration.rst`).
- The pair's own wires (0.144 um of M5 for each bus bit, and the ports) are
  extracted with resistances estimated from their size, because the
  technology LEF gives none. They add under 1.3 ps to any path.
- The SRAM's Liberty view is typical only, so slack through the SRAMs is an
  estimate (derated by 10%), and so are its power and the IR drop at the
  SRAMs. The sign-off command counts each SRAM at its Liberty power
  (6.1 mW) plus the specification's 2 mW. The SRAM has no layout, and the
  GDS carries its LEF pins in its place (run 014).
- The DRC deck of an ordinary sign-off run covers 44 of the block's 220
  windows, and further draws have not covered the whole dies of releases
  1.3 and 2.0 (above).
- The command's check of the RTL against the netlist (`rtl`) rests 1,300
  of its 36,630 compare points (the direct taps of the cross-branch sum) on
  20,000 random cycles rather than a proof (a note of run 016). Its
  equivalence check (`equiv`) passes in full with `scan_en` at 0.
- One mutant survives: a clock gate's test enable held at 1, which changes
  power only and no value at the ports.
- The testbench cannot see on which `sclk` edge an AHB-Lite access lands,
  so its "meet" cases, and the set of `SAT_STATUS` meeting a clear or a
  read, check that each outcome matches an edge of the transfer's window,
  not the edge itself. A set on edge 12 or 14 instead of 13 would pass it.
- The two-copy testbench runs the RTL at the default `TAPS` only, and
  leaves out `ARM_TIME`, `SAT_STATUS`, strobes near a reset's edges and an
  access in flight when a reset asserts (`tests/README.rst`).
- The patch script of release 1.1 finds a changed register only where
  random vectors reach the change. The AHB-Lite slave's changed registers
  differ on about one input in 2^15 and were patched because
  `eco/changed.txt` names them; the equivalence check of sign-off is the
  proof.
- The scan check does not see two inverters in a row after a chain's last
  flip-flop, and it never captures (`tests/README.rst`).
- The three SPEF files of the hand-off are identical, because the kit has
  one set of RC rules for every corner.

## Release 4.0

Release 4.0 is the low-power mask set `rsmp_lp` (`doc/plan.rst`, section
Low-power mask set; review rows DR-33 to DR-40 in `doc/design_review.rst`).
The integrator's guide is `doc/integration.rst`, section Release 4.0. It
adds:

- `lp/sram_clock_gates.patch` and `make lp-sources`: the sources of release
  1.1 with a read and a write clock gate in each bank, opened only for an
  access that a slot needs, and an SRAM wrapper with a clock pin of each.
  The patch touches RTL files only, and `rtl/`, `tb/`, `tests/`, `model/`
  and the released patches are unchanged.
- `flow/lp/`: the mask set's settings and stage scripts beside the base's.
  The floorplan takes release 1.0's pins, SRAM positions and straps by
  query, placement stands each SRAM gate beside its SRAM pin, and the clock
  stage feeds each gate from the tree so that its pin keeps release 1.1's
  arrival (`lp/sram_clock_aims.tcl`, written by `make lp-sram-aims`).
- `signoff/rsmp_lp.toml` with a `[frozen]` table that keeps ports, pins,
  pin order and outline against release 1.0's routed layout, and 18 planted
  faults (16 outside a release run), among them a write gate whose compares
  leave out the valid bits.
- `lp/sram_gate_monitor.sv` and `make lp-gate-bench-only`: the locked
  testbench, unchanged, with a monitor that checks every SRAM clock pulse
  against its bank's needs.
- `signoff/power/` and `make lp-power-runs lp-power-table-only`: power of
  releases 1.1 and 4.0 over four windows of the locked testbench, with each
  SRAM's power and each gate's open fraction.
- `make lp-sram-clocks-only`: each SRAM clock pin against release 1.1's
  arrival at SS and its slew at TT.
- `make lp-handoff`, `make lp-pair` and `signoff/rsmp_lp_pair.toml`: the
  hand-off set and the pair, as for releases 2.0 and 3.0.
- `make signoff` runs the mask set in a fourth line, with the machine's
  memory sampled by `scripts/memory_watch.sh`.

Releases 1.0 to 3.0 keep their flows, settings, stage keys and layouts.

## Release 3.0

Release 3.0 is the eight-tap derivative `rsmp8` (`doc/plan.rst`, section
Eight-tap derivative; review rows DR-26 to DR-32 in `doc/design_review.rst`),
released at commit `714b42c`. The integrator's guide is
`doc/integration.rst`, section Release 3.0. It adds:

- `rsmp8/taps8.patch` and `make rsmp8-sources`: the sources of release 1.1
  with `TAPS` set to 8 in the RTL and in the copies of the testbench, the
  reset check and the two-copy testbench, each of which checks `CAPS` as
  0x0000_2008. `rtl/`, `tb/`, `tests/`, `model/` and the released patches
  are unchanged.
- `flow/rsmp8/`: the derivative's settings and stage scripts beside the
  base's. The floorplan sized the die for the first trial (run 024) and now
  holds the outline fixed from it (run 025). Placement adds the spare
  clusters of release 1.1 and repairs on LVT, and the clock trees cap their
  leaves as the grade's do and split clock gate nets over the cap.
- `signoff/rsmp8.toml` with a `[frozen]` table that keeps ports and pin
  order against release 1.0's routed layout, and 16 planted faults (14
  outside a release run), among them an SRAM out of its column, a `CAPS`
  that reads another `TAPS` and a clock gate net over the leaf cap.
- `make rsmp8-handoff`: the hand-off set in `build/rsmp8/handoff/` as for
  release 2.0, with a `MANIFEST` of sizes and checksums.
- `make rsmp8-pair` and `signoff/rsmp8_pair.toml`: two copies assembled
  from the hand-off set by the pair flow, with the seven checks of the other
  pairs, the two-copy timing on the assembly and the seam's deck draws.
- Own checks of the derivative (`make rsmp8-*-only`), the worst hold path
  by class at FF among them, and the derivative's lanes in CI.
- `scripts/drc_windows.py` and `make drc-coverage`: the windows that each
  deck draw takes in, and the further draws of every layout, run apart
  from `make signoff`.

Releases 1.0 to 2.0 keep their flows, settings, stage keys and layouts. Their
clock gate nets are listed above, the base pair's seam takes five more
draws, and `make signoff` runs the levels in three lines side by side.

## Release 2.0

Release 2.0 is commit `d4714c4`, the 1.2288 GHz speed grade `rsmp_fast`: a new mask set of the block with the function, registers,
pins, outline and latency of release 1.1, closed at an `sclk` period of
813.80 ps (`doc/plan.rst`, section Faster speed grade; review rows DR-21 to
DR-25 in `doc/design_review.rst`). What it adds:

- `constraints/fast/`: the modes at 813.80 ps, with 24.5 ps of setup
  uncertainty, a crossing bound of 813.80 ps and the port budgets at their
  absolute values.
- `fast/rsmp_fast.json` and `make fast-sources`: the sources of release 1.1
  (the frozen sources with `eco/sat_status.patch` on a copy), judged by the
  locked testbench of release 1.1 at 0.8138 ns. No RTL patch was needed.
- `flow/fast/`: the grade's settings and stage scripts beside the base's.
  The floorplan takes release 1.0's pins and SRAM positions by query
  (`scripts/floorplan_query.py`), placement adds the three spare clusters
  of release 1.1 beside the units that they serve, every repair swaps
  threshold before it sizes, and the clock trees cap their leaves.
- `signoff/rsmp_fast.toml` with a `[frozen]` table that keeps ports, pins,
  pin order and outline against release 1.0's routed layout, and
  `signoff/rsmp_fast_pair.toml` for the grade's pair.
- `make fast-handoff`: the grade's hand-off set in
  `build/rsmp_fast/handoff/` (GDS, LEF, Liberty at SS, TT and FF timed at
  813.80 ps, netlist, DEF, SPEF, SDC of both modes, the grade's own chain
  view, and `MANIFEST`). `doc/integration.rst` tells an integrator what
  changes: the clock, the views, the chain view and the supply current.
- Own checks of the grade with their planted faults (`make fast-*-only`),
  among them a cap on each clock leaf's sinks and load, the utilization
  window at placement, and the worst setup path of each class.

Checked on the grade: the whole sign-off with `--record` (run 021), the own
checks on the same layout with their planted faults, and the pair with its
seven checks, ten deck draws that take in every window at the seam, and the
two-copy timing and testbench at 813.80 ps (run 022). The release run
`signoff run signoff/rsmp_fast.toml --release` on `d4714c4` gave **SIGNOFF
PASS** with nothing pending (run 023): 31 checks passed, among them the lock
with the locked testbench of release 1.1, the frozen check against release
1.0, all 13 planted faults and the record check against run 021. Two fresh
clones with an empty `build/` rebuilt releases 1.0, 1.1 and 1.3 to the same
DEFs byte for byte and the grade to the same DEF and hand-off files, signed
off 1.3, 1.1, 1.0 and the grade whole again, and repeated every figure of the
grade's table and its pair's (run 023). CI passed on `d4714c4` (20 checks in
10 minutes). Release 1.0's whole run first failed its faults check there:
the two-copy timing has printed the pair's instance names since release 1.2,
and `signoff/rsmp.toml` still expected the old text, so `7e6da21` corrects
the expected line and release 1.0 signed off again on it.

Releases 1.0, 1.1 and 1.3 keep their flows and settings. The grade adds its
own stage scripts and reaches the shared ones only through variables whose
defaults are the base's, so the stage keys of the base are unchanged.
`flow/metal_finish.tcl` now stops on a missing router report instead of
counting it as zero violations (planted fault `missing_router_report` of
`signoff/rsmp_metal.toml`); the metal stage of 1.3 rebuilt to the same DEF
and database with it.

## Release 1.3

Release 1.3 is commit `ee811bf`. It is a metal-only change of the routed
block of release 1.1 on its spare cells. What changed:

- `CAPS[23:16]` is `METAL_REV` and reads 1, so `CAPS` reads 0x0001_2009
  (`doc/interface.rst`, `doc/plan.rst`, CR-2). Releases 1.0 to 1.2 read 0.
- `eco/metal_rev.patch` changes the copy of the sources after
  `eco/sat_status.patch`: RTL, model, testbench, reset check and two-copy
  testbench. The frozen sources and the patch of 1.1 stay as they were.
- `make metal` proves `eco/metal_rev.map` against the synthesized sources
  of 1.3, joins the spares on the routed database of 1.1, routes the 11
  changed nets with every other net held, and splices their routes into the
  DEF (`flow/metal_*.tcl`, `scripts/splice_def.py`). Five spares are used: a
  `NAND2x1` and an `INVx2` of `spare_regs` for `METAL_REV`, the `BUFx2` and
  both `INVx2` of `spare_output` for the status decode of `dout_tag0[1]`
  and `dout_tag1[1]` (DR-18).
- `signoff/rsmp_metal.toml` signs 1.3 off with the same limits, a
  `[frozen]` table against 1.1 and the goals of no cell added, removed,
  moved or resized.
- `make metal-handoff` collects the hand-off set in
  `build/rsmp_metal/handoff/` with its `MANIFEST`. The LEF and the chain
  view are those of 1.1, byte for byte.

Masks cut again: M1 to M7 and V1 to V6. V7, M8, V8, M9 and every base layer
are those of 1.1 (`make metal-windows-only`, run 016). The spares left and
what the next `METAL_REV` takes from them are in `doc/floorplan.rst`.

Checked on the layout of 1.3: the whole sign-off (run 016), the deck on
each of the 10 windows with changed shapes (in six draws), the clock report, views,
size, scan chains and the reset check with their planted faults, the
rebuilt pair's seven checks with `--record`, `make pair-timing` and the
two-copy testbench on the sources of 1.3 (run 017). The release run
`signoff run signoff/rsmp_metal.toml --release` on `ee811bf` gave
**SIGNOFF PASS** with nothing pending (run 018): 31 checks passed, among
them the lock, the frozen check against 1.1, the four goals of no cell
added, removed, moved or resized, all 13 planted faults and the record
check against the figures of run 016. `make signoff` from a fresh clone of
`67ed8da`, which differs from the release commit only in documents and in
running more deck draws, rebuilt releases 1.0, 1.1 (the same DEF) and 1.3
(the same DEF) in about two hours, signed 1.3 off whole, and repeated every
figure of the table in its own checks and the pair's (run 018).

Releases 1.0 and 1.1 stay buildable and signed off by their own targets:
`make signoff-base` (`signoff/rsmp.toml`) and `make signoff-eco`
(`signoff/rsmp_eco.toml`). `make signoff` rebuilds the layouts of both on the way to 1.3, and signs off 1.3.

## Release 1.2

Release 1.2 is commit `e2a945d`. It adds no
function and keeps the block of release 1.1. What it adds:

- `rsmp_pair`, two copies of the release 1.1 block abutted at the seam
  (`pair/rsmp_pair.sv`, `flow/pair.tcl`, `make pair`), described in
  `doc/floorplan.rst` and `doc/plan.rst`. The bus bits are joined by the
  touch of their pins and an M5 wire of the pair's own over each pair of
  pins. VDD and VSS are the M9 straps of both copies, joined at the seam.
- `signoff/rsmp_pair.toml`, with the locked pair limits and the block and
  the SRAM as macros. `make pair-checks` runs the command's macros,
  placement, routing, grid, drc, lvs and goals checks on the pair, and
  `make pair-drc-seeds` four more draws of the deck's windows.
  `make pair-seam-only` lists the seam windows that they checked, and
  measures the nearest shapes of the two copies across the seam.
- `make pair-timing` times the bus on the assembled pair.
- `make pair-test`, the two-copy testbench, in CI.
- The GDS of release 1.1 now draws the SRAM as its LEF pins (run 014), and
  the block was signed off whole again on it.

The command ran seven checks on the pair (`SIGNOFF PARTIAL`), and port
buffers, port budgets, timing, power and IR drop were judged at the block
alone (run 014). Run 038 runs the pair whole. The release run
`signoff run signoff/rsmp_eco.toml --release` on the release commit gave
**SIGNOFF PASS** with nothing pending (run 015): 31 checks passed, among
them all twelve planted faults (the two-copy testbench's and the bus fault
on the assembled pair included) and the record check against the figures
of the table. `make signoff` from a fresh clone of `e2a945d` rebuilt
release 1.0, the ECO layout (the same DEF), the views and the pair in 77
minutes, signed the block off whole again, passed the pair's seven checks
and four deck draws with the same seam windows, and repeated every figure
of the table in its own checks (run 015).

## Release 1.1

Release 1.1 is commit `0dbb4d5`. The release run
`signoff run signoff/rsmp_eco.toml --release` on it gave **SIGNOFF PASS**
with nothing pending (run 012): 31 checks passed, among them the frozen
check against release 1.0, the ECO's two goals (no cell of 1.0 moved or
resized), all eleven planted faults and the record check against the
figures of run 011, which are those of the table above. `make signoff` from
a fresh clone of `a085db3`, which differs from the release commit only in
those two goals and in documents, rebuilt release 1.0 to its routed
database, the ECO and its views in 67 minutes, and gave every figure of the
table and the same patch. What changed:

- `SAT_STATUS` at `0x030` (RW1C), a sticky saturation bit for each channel
  (`doc/interface.rst`, `doc/plan.rst`). `0x030` no longer gives ERROR.
- `eco/sat_status.patch` changes a copy of the frozen RTL, model, testbench
  and reset check; `make eco` synthesizes the copy and patches the routed
  database of 1.0 (`scripts/eco_patch.py`, `flow/eco.tcl`), with spare
  cells for a later metal fix (`doc/floorplan.rst`).
- `signoff/rsmp_eco.toml` signs the ECO off with the same limits and a
  `[frozen]` table against release 1.0.
- `make eco-handoff` collects the hand-off set of release 1.0's list in
  `build/rsmp_eco/handoff/`, with the views, netlist, parasitics and chain
  view of the ECO layout.

Re-signed: the whole sign-off (run 011) and every own check on the ECO
layout. Release 1.0 is still built by `make route` and `make final` from
the sources in this tree, which the ECO leaves as they were, and signed off
by `make signoff-base` (`signoff/rsmp.toml`); its release commit is
`b3a5c1b`.

## Release 1.0

Release 1.0 is commit `b3a5c1b`. The release run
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
under "Closed and open" of that release. To rebuild release 1.0, run
`make signoff-base` and then `make handoff` from a clean checkout. A fresh clone did so in about an hour
in run 010 and gave the same figures and the same files, apart from the
time stamps in the GDS and SPEF.

## RTL freeze

The RTL is frozen at commit `a499aef`, the last change that a sign-off run
called for (the registered fabric reset of run 007). The outline of
210.870 x 95.850 um was sized in run 004 (52.81% at placement) and is fixed
in `flow/settings.tcl`. The signed-off layout of run 009 places at 52.88%
in it. A later RTL change needs a reason from a report, a review or a
failing test, and the testbench's coverage runs in CI from this point on.
The one change since, the saturation status of release 1.1 (CR-1), is a
patch to a copy of the frozen sources (`eco/sat_status.patch`), so `rtl/`
still holds the RTL of the freeze.

## Building and testing

The test command, which `.ci/run` calls on every landing, is:

    make ci

It runs these checks and ends with a count of passed and failed checks:

- Release 1.0: the testbench with coverage, mutants and the locked limits,
  the flow through global placement, the equivalence of the placed netlist
  with the RTL, the early sign-off of the placed design, the floorplan and
  scan check, the four-state reset check and the scan shift check.
- Releases 1.1 and 1.3: the testbench with coverage and mutants, and the
  four-state reset check, with the two-copy testbench on the sources of 1.3.
- The 1.2288 GHz grade: the locked testbench of release 1.1 at 813.80 ps
  with coverage, mutants and the grade's locked limits, the flow through
  global placement on the floorplan of release 1.0, the equivalence and
  early sign-off of that placement, the floorplan and scan check, the
  four-state reset check and the two-copy testbench at 813.80 ps.
- The eight-tap derivative: the testbench of release 1.1 at `TAPS` = 8 with
  coverage, mutants and the derivative's locked limits, the flow through
  global placement on its fixed outline, the equivalence and early sign-off
  of that placement, the floorplan and scan check, the four-state reset
  check and the two-copy testbench at `TAPS` = 8.
- The low-power mask set: the locked testbench of release 1.1 with
  coverage, mutants and the mask set's locked limits, the flow through
  global placement on the floorplan of release 1.0, the equivalence of that
  placement, the floorplan and scan check, the four-state reset check, the
  two-copy testbench and the SRAM clock gate monitor. Its early sign-off
  (`make lp-early`) is not in CI, which would otherwise pass 20 minutes;
  the whole sign-off run of `make signoff` judges the routed layout.

The checks run side by side in lanes with fixed thread counts, 15 threads
in all. The three flows share one lane on 8 threads, the thread count of
the release build, so that CI builds the placements that the releases are
built from. The checks of the placements then run in lanes of 4 threads
(the base's) and 3 (the grade's, then the derivative's), and the
testbenches in lanes of 4 and 3. Every check's output is kept in
`build/ci/`, and a failing check's output is printed whole. On a clean clone
of `5f45f6f` (release 4.0) with an empty `HOME` the 34 checks passed in
12.3 minutes beside deck draws that kept about 10 threads busy (run 037).
On a clean clone
of `9e931ab` with an empty `HOME` the 27 checks passed in 9.3 minutes on an
otherwise idle machine. On a clean clone of `34ed22b` they passed in 18.0
minutes beside deck draws and a release run that kept about 35 threads
busy on the 15 cores, and on one of `f23d316` in 11.5 minutes beside a
lighter load (run 032).

CI stops at global placement. `make signoff` does the rest: the clock
trees, routing, final databases and GDS of every level, their whole
sign-off runs, extraction, views and hand-off sets, the three pairs with
their checks, and the own checks on the routed layouts (clock report, size,
views, two-copy timing, scan shift through the final chains, the reset
check and the path classes). `make drc-coverage` then runs the further deck
draws on the layouts that it built.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place` | Synthesis, floorplan with power grid and scan flip-flops, placement with scan chains |
| `make equivalence`, `early`, `check-floorplan` | Flow checks of the placed design |
| `make cts`, `route`, `final` | Clock trees, routing, final database, GDS, layout picture and chain view |
| `make signoff` | The layouts of releases 1.0 and 1.1, then four lines side by side with logs in `build/logs/`: `signoff-releases` (`signoff-metal`, `signoff-eco`, `signoff-base`), `signoff-fast`, `signoff-rsmp8` and `signoff-lp`, and last `released-gate-leaves`. Each sign-off run waits for its memory share (`scripts/memory_budget.py`: whole runs 20 GB, extraction 8, pair runs and power runs 8, within 60% of the machine), and the machine's memory in use is sampled from start to end (`build/logs/memory.log`); the target fails at a peak of three quarters of the memory. Each line ends with the whole run of its pair |
| `make drc-coverage` | The further deck draws of every layout after `make signoff`: the seams of the three pairs, the windows of the metal change of 1.3 and the derivative's whole die, with the listings of the windows that each draw took in |
| `make released-gate-leaves` | The clock gate nets of releases 1.0, 1.1, 1.3 and 2.0 counted as tree leaves at TT, listed in `build/gate_leaves/` |
| `make signoff-metal` | Release 1.3 and the pair on it: the base layout, the ECO of 1.1, the metal change, the pair, the block's whole sign-off run, the close-ups of the change and the own checks (clock report, size, views, two-copy timing, reset, scan, two-copy testbench) |
| `make signoff-eco`, `signoff-base` | The whole sign-off and own checks of release 1.1 (`signoff/rsmp_eco.toml`) and of release 1.0 (`signoff/rsmp.toml`) |
| `make signoff-fast` | The 1.2288 GHz grade and its pair: the grade's layout, views, hand-off set and pair, its whole sign-off run, the grade's own checks and the pair's whole run |
| `make fast-sources`, `fast-synth`, `fast-floorplan`, `fast-place`, `fast-cts`, `fast-route`, `fast-final` | The grade's copy of the sources of 1.1, synthesis at 813.80 ps, floorplan on release 1.0's pins and SRAMs, placement with the spare clusters, clock trees, routing and the final database, GDS, picture and chain view in `build/rsmp_fast/` |
| `make fast-equivalence`, `fast-early`, `fast-check-floorplan`, `fast-function-checks` | Flow checks of the grade's placed design, and its testbench, coverage and mutants at 813.80 ps |
| `make fast-extract`, `fast-views`, `fast-handoff`, `fast-path-classes-only` | The grade's extraction, views and hand-off set, and its worst setup path by class at placement and sign-off |
| `make fast-pair`, `fast-pair-signoff-only`, `fast-pair-checks-only`, `fast-pair-drc-seeds-only`, `fast-pair-seam-only` | The grade's pair in `build/rsmp_fast_pair/`, its whole run with its port budgets, the command's layout checks alone, nine more deck draws and its seam windows |
| `make signoff-rsmp8` | The derivative and its pair: the derivative's layout, views, hand-off set and pair, its whole sign-off run, the derivative's own checks and the pair's whole run |
| `make rsmp8-sources`, `rsmp8-synth`, `rsmp8-floorplan`, `rsmp8-place`, `rsmp8-cts`, `rsmp8-route`, `rsmp8-final` | The derivative's copy of the sources, synthesis at `TAPS` = 8, floorplan on its fixed outline, placement with the spare clusters, clock trees, routing and the final database, GDS, picture and chain view in `build/rsmp8/` |
| `make rsmp8-equivalence`, `rsmp8-early`, `rsmp8-check-floorplan`, `rsmp8-function-checks` | Flow checks of the derivative's placed design, and its testbench, coverage and mutants |
| `make rsmp8-extract`, `rsmp8-views`, `rsmp8-handoff` | The derivative's extraction, views and hand-off set in `build/rsmp8/handoff/` |
| `make rsmp8-path-classes-only`, `rsmp8-hold-classes-only` | The derivative's worst setup path by class at placement and sign-off, and its worst hold path by class at FF |
| `make rsmp8-pair`, `rsmp8-pair-signoff-only`, `rsmp8-pair-checks-only`, `rsmp8-pair-drc-seeds-only`, `rsmp8-pair-seam-only` | The derivative's pair in `build/rsmp8_pair/`, its whole run with its port budgets, the command's layout checks alone, six more deck draws and its seam windows and spacing |
| `make rsmp8-die-drc-only`, `rsmp8-die-windows-only` | The derivative's further deck draws over its die, and the windows that each draw took in |
| `make signoff-lp` | The low-power mask set and its pair: its layout, views, hand-off set and pair, its whole sign-off run, its own checks, the power table and the pair's whole run |
| `make lp-sources`, `lp-synth`, `lp-floorplan`, `lp-place`, `lp-cts`, `lp-route`, `lp-final` | The mask set's copy of the sources, synthesis, floorplan on release 1.0's pins, SRAMs and straps, placement with the spare clusters and the SRAM gates beside their pins, clock trees with the SRAM gates fed by aim, routing and the final database, GDS, picture and chain view in `build/rsmp_lp/` |
| `make lp-equivalence`, `lp-early`, `lp-check-floorplan`, `lp-function-checks` | Flow checks of the mask set's placed design, and its testbench, coverage and mutants |
| `make lp-extract`, `lp-views`, `lp-handoff`, `lp-path-classes-only` | The mask set's extraction, views and hand-off set, and its worst setup path by class at SS and hold path by class at FF at placement, after the clock trees and at sign-off |
| `make lp-sram-aims`, `lp-sram-clocks-only` | Release 1.1's SRAM clock arrivals into `lp/sram_clock_aims.tcl`, and the mask set's SRAM clock pins against them at SS and their slew at TT |
| `make lp-gate-bench-only`, `lp-bench-only` | The locked testbench with the SRAM clock gate monitor, and one run of the locked testbench, on the mask set's sources |
| `make lp-power-runs`, `lp-power-table-only` | Power of releases 1.1 and 4.0 over four windows of the locked testbench, and their table in `build/rsmp_lp/power_table.txt` |
| `make lp-pair`, `lp-pair-signoff-only`, `lp-pair-checks-only`, `lp-pair-drc-seeds-only`, `lp-pair-seam-only` | The mask set's pair in `build/rsmp_lp_pair/`, its whole run with its port budgets, the command's layout checks alone, more deck draws and its seam windows |
| `make lp-die-drc-only`, `lp-die-windows-only` | The mask set's further deck draws over its die, and the windows that each draw took in |
| `make metal-sources`, `metal-synth`, `metal`, `metal-final` | Copy and both patches of the sources, their synthesis, the metal change of the routed database of 1.1, and its final database, GDS and chain view |
| `make metal-proof-only`, `metal-clock-trial` | Proof of the spare mapping, and the timed trial of the clock moves that writes `eco/clock_moves.map` |
| `make metal-views`, `metal-handoff` | Views and hand-off set of release 1.3 in `build/rsmp_metal/` |
| `make metal-function-checks`, `metal-xprop`, `metal-pair-test` | Testbench, coverage and mutants, reset check and two-copy testbench on the sources of 1.3 |
| `make metal-drc-seeds-only`, `metal-windows-only`, `metal-pictures-only` | More deck draws on the metal layout, the windows with changed shapes and the draws that checked them, and the close-ups of the change |
| `make eco-sources`, `eco-synth`, `eco`, `eco-final` | Copy and patch of the sources, their synthesis, the ECO of the routed database, and its final database, GDS and chain view |
| `make eco-views`, `eco-handoff` | Views and hand-off set of release 1.1 in `build/rsmp_eco/` |
| `make eco-function-checks`, `eco-xprop` | Testbench, coverage and mutants, and the reset check, of release 1.1 |
| `make extract`, `views` | Sign-off extraction of the routed block, and its LEF and Liberty views at SS, TT and FF |
| `make handoff` | The hand-off set in `build/rsmp/handoff/`: GDS, LEF, Liberty, routed netlist and DEF, SPEF, SDC of both modes, chain view, and `MANIFEST` with sizes and checksums |
| `make xprop`, `scan` | Four-state reset check, scan shift and chain order check (`tests/README.rst`) |
| `make function-checks` | Testbench, mutants and limits through the sign-off command |
| `make pair`, `pair-signoff`, `pair-budgets-only`, `pair-checks`, `pair-drc-seeds`, `pair-seam-only` | The two-copy assembly in `build/rsmp_pair/`, its whole run, its port budgets counted from the copies' clock arrival, the command's layout checks alone, nine more draws of the deck, the seam windows that the draws checked, and the nearest shapes of the two copies across the seam |
| `make pair-timing`, `pair-test` | Timing bus on the assembled pair at SS and FF, and the two-copy testbench on the sources of 1.1 |

Each stage saves its database under `build/rsmp/` and runs again only when
the content of its inputs changes. Each own check `X` also has a target
`X-only` that checks the files in `build/` as they stand, which the planted
faults of `signoff/rsmp.toml` use.

The project needs the sign-off command `signoff`, which judges every build
against `signoff/rsmp.limits.toml`, and the synthesis, layout, simulation and
equivalence tools that `tools/README.rst` lists with their versions. Only a
`SIGNOFF PASS` of `signoff run signoff/rsmp_fast.toml` (release 2.0, the
1.2288 GHz grade), `signoff/rsmp_metal.toml` (release 1.3),
`signoff/rsmp_eco.toml` (release 1.1 and the block of 1.2) or
`signoff/rsmp.toml` (release 1.0) is a sign-off, for the eight-tap
derivative (release 3.0) that of `signoff/rsmp8.toml`, and for the
low-power mask set (release 4.0) that of `signoff/rsmp_lp.toml`. The runs on
`signoff/rsmp_pair.toml`, `signoff/rsmp_fast_pair.toml`,
`signoff/rsmp8_pair.toml` and `signoff/rsmp_lp_pair.toml` are whole runs
that end in `SIGNOFF OPEN` on the items of `signoff/pending`, so no pair
is signed off (run 039). The power table's runs on `signoff/power/` end in
`SIGNOFF PARTIAL`, since they run the power check alone.

## Repository

| Folder | Contents |
|---|---|
| `eco/` | Patches of releases 1.1 and 1.3 to a copy of the frozen sources, their design descriptions, the registers that 1.1 changes, the spare mapping and the clock moves of 1.3 |
| `pair/` | The two-copy assembly's RTL and design description |
| `fast/` | Design descriptions of the 1.2288 GHz grade and its pair |
| `rsmp8/` | The eight-tap derivative's patch, design descriptions of the derivative and its pair, and planted faults |
| `lp/` | The low-power mask set's patch, design descriptions, SRAM clock aims, testbench runs and gate monitor, and planted faults |
| `doc/` | Specification (`plan.rst`), interface and registers (`interface.rst`), floorplan, coefficients, integration notes, review findings |
| `rtl/`, `macros/` | RTL, one module per file, and the bank SRAM's simulation model |
| `model/`, `tb/` | Bit-exact reference model and the self-checking testbench |
| `tests/`, `sim/` | Own checks (four-state reset, scan shift, two-copy testbench) and the kit cell models they use |
| `constraints/` | Constraints by mode, and those of the 1.2288 GHz grade in `constraints/fast/` |
| `flow/`, `scripts/` | Layout scripts and settings (the grade's in `flow/fast/`, the derivative's in `flow/rsmp8/`, the mask set's in `flow/lp/`), own checks of the layout |
| `tools/` | Everything that names a particular tool |
| `signoff/` | Sign-off configuration, locked limits and the pending list, and the power table's configurations in `signoff/power/` |
| `runs/` | Table of runs and a record of each run that decided something |
