# Laramie-BRX

Laramie-BRX is the receive baseband of a multichannel VHF ground radio: an
eight-channel VDL Mode 3 TDMA burst receiver. Four converter lanes, each on
its own 18.48 MHz clock, bring two channels each into one 115 MHz core, which
detects every burst with a differential sync correlator, demodulates it with
a timing loop and phase-domain frequency correction, corrects its header
(Golay) and payload (Reed-Solomon with erasures), and sends one record per
burst to the MAC over AXI4-Stream. Registers sit on AXI4-Lite. The block,
`brx_top`, is hardened flat on IHP SG13G2 with eight ring SRAMs and one queue
SRAM. **It is not signed off:** the latest routed layout is R4, checked in
full by sign-off run S4 (SIGNOFF FAIL: open slack, clocks and electrical
items, all listed below and in signoff/pending; DRC clean).

![Routed brx_top, run R4](runs/layout_route.png)

## Targets and results

Each figure names the run that made it (runs/runs.rst and its records). R4
(commit 8eaf20c) is the latest routed layout (R3 after a second repair on its
extracted parasitics), S4 the `signoff run` on it, R3 (a514b97) and S3 the
layout and sign-off run before it, P4 (839b1e9) their placement. Later
commits changed only documents and records, and folded the repair stage's
copied procedures into shared ones (4e6adbd), which makes the next `make`
rerun the flow from the clock tree stage.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, functional, every corner, 5% OCV, extracted | WNS >= 0 | pass (S3 on R3: -0.651 ns on 17 clock gate enables) | S4 on R4 |
| Hold, functional, every corner, extracted | >= 0 | pass (S3 on R3: -0.076 ns on up to 11 endpoints) | S4 on R4 |
| Shift mode at 25 MHz | slack >= 0 | setup passes; hold -0.041 ns (fast) on 4 lane 3 scan inputs and -0.006 ns (typical) on one lane crossing (S2 on R2: -2.90 ns on 180 endpoints) | S4 on R4 |
| Insertion, core with control | 2.7 ns | 3.501 ns | R4, clock report |
| Skew, core with control | 0.6 ns | 0.818 ns | R4, clock report |
| Insertion, each lane | 3.5 ns | 1.370 to 1.433 ns | R4, clock report |
| Skew, within each lane | 0.5 ns | 0.091 to 0.160 ns | R4, clock report |
| Clock pins: slew at typical; port registers near the mean | 150 ps; 2% or 300 ps | 2 pins at 239 ps; port registers pass in both modes | S4 on R4 |
| Gray pointer buses, both corners | 4.0 ns delay, 1.0 ns skew | 0.537 ns, 0.492 ns (slow); 0.220 ns, 0.200 ns (fast) | R4, Gray report |
| Lane latency, latest marker to aligned marker | 214.5 ns | 144.91 ns (RTL sweep plus layout insertion) | R4, lane latency |
| Scan shift through all 16 chains | every chain | 16 of 16 pass | R4, scan shift |
| Reset: no unknown control output after reset | none | 0 unknown samples | R4, reset X check |
| Utilization | 53% within a point | 54.51% | R4, clock report |
| Outline | about 1.4:1 | 1.40:1 | P4 |
| Clear time of eight V/D bursts | 8,200 cycles | 6,137 cycles | bench workload run, S4 |
| Electrical rules | none | one pin at 300.3 fF (limit 300); slew passes; every port buffered | S4 on R4 |
| Antennas, routing, LVS, equivalence, gate simulation, crossings, power, grid, static IR | pass | pass | S4 on R4 |
| DRC | none | clean: main deck and extra-rule parts 0 to 5 (the SRAMs are the kit's black boxes; density not checked); R3 clean as well | S4 on R4, S3 on R3 |
| Placed cells | about 32,000 (estimate) | 86,243 (60,970 synthesized logic cells; about 4,600 clock balance delay cells) | R4 |

## Status

Closed: the specification and review table, the reference model and its
vectors, the complete RTL at full size (`CORR_TAPS` = 4), the bench (eleven
runs, coverage and mutants passing), constraints for both modes, the flow
from synthesis to GDS and hand-off views with repairs on the extracted routed
layout, and the project's sign-off scripts. RTL freeze was declared at commit
864da59; every later RTL change needs a reason recorded in runs/.

Open: the core clock tree's insertion and skew (the correlator history's
gated branches), five shift-mode hold misses of up to 0.041 ns, one pin
0.3 fF over its capacitance limit, two clock pins over the slew limit,
utilization 1.5 points over its target, and the cell count, which is 2.7 times the plan's estimate
(runs/r02_corr_taps.rst). Every miss stands in signoff/pending with its
figure and cause. The repair stages still repeat some of the routing stage's
code (flow/eco.tcl, flow/eco2.tcl, flow/route.tcl); folding it into shared
procedures reruns the flow from the clock tree on.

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
