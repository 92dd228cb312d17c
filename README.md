# Laramie-BRX

Laramie-BRX is the receive baseband of a multichannel VHF ground radio: an
eight-channel VDL Mode 3 TDMA burst receiver. Four converter lanes, each on
its own 18.48 MHz clock, bring two channels each into one 115 MHz core, which
detects every burst with a differential sync correlator, demodulates it with
a timing loop and phase-domain frequency correction, corrects its header
(Golay) and payload (Reed-Solomon with erasures), and sends one record per
burst to the MAC over AXI4-Stream. Registers sit on AXI4-Lite. The block,
`brx_top`, is hardened flat on IHP SG13G2 with eight ring SRAMs and one queue
SRAM. **It is not signed off:** the routed layouts (runs R1 and R2) and the
sign-off runs on them (S1, S2) leave the misses listed below and in signoff/pending.

![Routed brx_top, run R2](runs/layout_route.png)

## Targets and results

Each figure names the run that made it (runs/runs.rst and its records). R2 is
the latest routed layout, R1 the first, S1 the `signoff run` on R1, P3 the
placement under both.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, slow_1p08V_125C, 5% OCV, extracted | WNS >= 0 | +0.180 ns (R1 in S1: -0.151 ns) | R2 |
| Hold, fast_1p32V_m40C, extracted | >= 0 | 0.000 ns (R1 in S1: -0.050 ns on scan inputs) | R2 |
| Shift mode at 25 MHz | slack >= 0 | hold -2.90 ns on 180 endpoints (control tree late in shift); functional mode passes every corner | S2 |
| Insertion, core with control | 2.7 ns | 2.835 ns | R2, clock report |
| Skew, core with control | 0.6 ns | 0.773 ns | R2, clock report |
| Insertion, each lane | 3.5 ns | 1.36 to 1.38 ns | R2, clock report |
| Skew, within each lane | 0.5 ns | 0.414 to 0.438 ns | R2, clock report |
| Gray pointer buses, both corners | 4.0 ns delay, 1.0 ns skew | 0.557 ns, 0.159 ns (slow); 0.228 ns, 0.062 ns (fast) | R2, Gray report |
| Lane latency, latest marker to aligned marker | 214.5 ns | 144.80 ns (RTL sweep plus layout insertion) | R2, lane latency |
| Utilization | 53% | 56.01% (outline since resized for 53%, not yet routed) | R2, clock report |
| Outline | about 1.4:1 | core 2711.0 x 1935.4 um (1.40:1) | R2 |
| Static IR drop per rail | 3% | pass in S1; 0.54% VDD, 0.72% VSS estimated on the new grid | S1; IR estimate |
| Clear time of eight V/D bursts | 8,200 cycles | 6,137 cycles | bench workload run, S1 |
| Antennas | none | pass (R1 in S1: 127 nets) | S2 |
| Electrical rules | none | 29 slew pins, 1 SRAM output over capacitance, 56 unbuffered ports | S2 |
| Routing, LVS, equivalence, gate simulation, crossings, IR | pass | pass | S1 |
| DRC | none | main deck and extra parts 1-5 clean; part 0 unfinished | S2 |
| Placed cells | about 32,000 (estimate) | 81,238 (60,970 synthesized logic cells) | R2 |

## Status

Closed: the specification and review table, the reference model and its
vectors, the complete RTL at full size (`CORR_TAPS` = 4), the bench (eleven
runs, coverage and mutants passing), constraints for both modes, the flow
from synthesis to GDS and hand-off views, and the project's sign-off scripts.
RTL freeze was declared at commit 864da59; every later RTL change needs a
reason recorded in runs/.

Open: the core clock tree's insertion and skew, the shift-mode timing, the
electrical misses and DRC; the next pass with the outline sized for 53% at the routed layout, the power
grid with Metal5 across the core, port buffers and the shift-mode reset
holding, which is committed but not yet routed; and the cell count, which is
2.5 times the plan's estimate (runs/r02_corr_taps.rst). Every miss stands in
signoff/pending with its figure.

## Building and testing

The test command is `make ci` (run by `.ci/run`, about 20 minutes). It runs
`signoff run signoff/brx_top.toml --only lock,design,bench,coverage,mutants`,
the flow from synthesis through global placement with its checks
(`make ci-flow`), the floorplan and scan rule check, `signoff run --early` on
the placed database, and the reset X check with its self-test. Other targets:

| Target | Does |
|---|---|
| `make model` | Regenerates the bench vectors in tests/cases/ from the reference model |
| `make place`, `make finish`, `make gds` | The flow into build/flow/, up to placement, the routed database, or the GDS |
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
