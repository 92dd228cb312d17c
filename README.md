# Laramie-BRX

Laramie-BRX is the receive baseband of a multichannel VHF ground radio: an
eight-channel VDL Mode 3 TDMA burst receiver. Four converter lanes, each on
its own 18.48 MHz clock, bring two channels each into one 115 MHz core, which
detects every burst with a differential sync correlator, demodulates it with
a timing loop and phase-domain frequency correction, corrects its header
(Golay) and payload (Reed-Solomon with erasures), and sends one record per
burst to the MAC over AXI4-Stream. Registers sit on AXI4-Lite. The block,
`brx_top`, is hardened flat on IHP SG13G2 with eight ring SRAMs and one queue
SRAM. **It is not signed off:** the latest routed layout with a complete
sign-off run is R3 (sign-off run S3); its misses are listed below and in
signoff/pending.

![Routed brx_top, run R3](runs/layout_route.png)

## Targets and results

Each figure names the run that made it (runs/runs.rst and its records). R3 is
the latest routed layout with a sign-off run (S3), P4 its placement, R2 and
R1 the routed layouts before it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, functional, slow_1p08V_125C, 5% OCV, extracted | WNS >= 0 | -0.651 ns on 17 endpoints (clock gate enables of the correlator history) | S3 on R3 |
| Hold, both modes, every corner, extracted | >= 0 | -0.076 ns (slow), -0.068 ns (fast) on 3 to 15 endpoints (ring scan inputs) | S3 on R3 |
| Shift mode at 25 MHz | slack >= 0 | only the hold misses above (S2 on R2: -2.90 ns on 180 endpoints) | S3 on R3 |
| Insertion, core with control | 2.7 ns | 3.493 ns | R3, clock report |
| Skew, core with control | 0.6 ns | 0.886 ns | R3, clock report |
| Insertion, each lane | 3.5 ns | 1.367 to 1.434 ns | R3, clock report |
| Skew, within each lane | 0.5 ns | 0.095 to 0.159 ns | R3, clock report |
| Clock pins, slew at typical; port registers near the mean | 150 ps; 2% or 300 ps | 2 pins at 243 ps; port skew passes in both modes | S3 on R3 |
| Gray pointer buses, both corners | 4.0 ns delay, 1.0 ns skew | 0.537 ns, 0.496 ns (slow); 0.219 ns, 0.201 ns (fast) | R3, Gray report |
| Lane latency, latest marker to aligned marker | 214.5 ns | 144.91 ns (RTL sweep plus layout insertion) | R3, lane latency |
| Scan shift through all 16 chains | every chain | 16 of 16 pass | R3, scan shift |
| Utilization | 53% within a point | 54.46% | R3, clock report |
| Outline | about 1.4:1 | 1.40:1 | P4 |
| Static IR drop per rail | 3% | pass | S3 on R3 |
| Clear time of eight V/D bursts | 8,200 cycles | 6,137 cycles | bench workload run, S3 |
| Electrical rules | none | 8 pins over slew (worst 3.37 ns, limit 2.51), 4 over capacitance, 3 SRAM inputs over their typical slew; every port buffered | S3 on R3 |
| Antennas, routing, LVS, equivalence, gate simulation, crossings, power, grid | pass | pass | S3 on R3 |
| DRC | none | DRC_RESULT | S3 on R3 |
| Placed cells | about 32,000 (estimate) | 86,094 (60,970 synthesized logic cells; 4,567 clock balance delay cells) | R3 |

R4 is R3 with the second repair stage (`eco2`): FIGURES_R4. It has no
sign-off run yet.

## Status

Closed: the specification and review table, the reference model and its
vectors, the complete RTL at full size (`CORR_TAPS` = 4), the bench (eleven
runs, coverage and mutants passing), constraints for both modes, the flow
from synthesis to GDS and hand-off views with repairs on the extracted routed
layout, and the project's sign-off scripts. RTL freeze was declared at commit
864da59; every later RTL change needs a reason recorded in runs/.

Open: the core clock tree's insertion and skew (the correlator history's
gated branches), the setup misses into those clock gates' enables, a few
hold and electrical misses, two clock pins over the slew limit, utilization
0.46 points over its band, and the cell count, which is 2.7 times the plan's
estimate (runs/r02_corr_taps.rst). Every miss stands in signoff/pending with
its figure and cause.

## Building and testing

The test command is `make ci` (run by `.ci/run`, about 23 minutes from a clean checkout). It runs
`signoff run signoff/brx_top.toml --only lock,design,bench,coverage,mutants`,
the flow from synthesis through global placement with its checks
(`make ci-flow`), the floorplan and scan rule check, `signoff run --early` on
the placed database, and the reset X check with its self-test. Other targets:

| Target | Does |
|---|---|
| `make model` | Regenerates the bench vectors in tests/cases/ from the reference model |
| `make place`, `make finish`, `make gds` | The flow into build/flow/, up to placement, the repaired routed database, or the GDS |
| `make views` | Hand-off views in build/views/: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode |
| `make own-signoff`, `make own-selftest` | The project's own sign-off scripts, and their runs on bad inputs |
| `make check-floorplan` | Holds a database to the floorplan and scan rules |
| `make signoff` | The flow to GDS, `signoff run`, and the project's own scripts |

build/ is created by the flow; each stage is redone only when the content of
its inputs changes.

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ihp-sg13g2
platform, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog,
KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Documents

- doc/spec.rst: the specification (formats, units, clocks, memories, budgets, floorplan)
- doc/interface.rst: ports, registers, records, ordering and reset behaviour
- doc/integration.rst: notes for the SoC
- doc/design_review.rst: review findings and the test or run that covers each
- doc/signoff_scripts.rst: the project's own sign-off scripts
- constraints/README.rst, flow/README.rst, model/README.rst, tb/README.rst
- runs/runs.rst: the run table and the run records
