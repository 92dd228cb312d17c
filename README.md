# Laramie-BRX

Laramie-BRX is the receive baseband of a multichannel VHF ground radio: an
eight-channel VDL Mode 3 TDMA burst receiver. Four converter lanes, each on
its own 18.48 MHz clock, bring two channels each into one 115 MHz core, which
detects every burst with a differential sync correlator, demodulates it with
a timing loop and phase-domain frequency correction, corrects its header
(Golay) and payload (Reed-Solomon with erasures), and sends one record per
burst to the MAC over AXI4-Stream. Registers sit on AXI4-Lite. The block,
`brx_top`, is hardened flat on IHP SG13G2 with eight ring SRAMs and one queue
SRAM, and 84% of its flops sit behind clock gates. **It is not signed off:**
the latest routed layout is R6, checked by sign-off run S6 (SIGNOFF FAIL on
electrical, antenna and clock pin slew items, all listed below and in
signoff/pending). Release 1.0 has not been made, since items remain open.

![Routed brx_top, run R6](runs/layout_route.png)

## Targets and results

Each figure names the run that made it (runs/runs.rst and its records). R6
is the latest routed layout: commit 9e169cc through its first repair on the
routed layout and e0d0f31 for its second, with its final nets renamed as in
13062d4. S6 is `signoff run` on R6, made in four parts side by side, with
crossings and the goals run again alone (runs/r09_clock_structure.rst), and R6's own-script figures come from
`make own-signoff` on the same database.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, functional, every corner, 5% OCV, extracted | WNS >= 0 | +0.032 ns (slow) | S6 on R6 |
| Hold, functional, every corner, extracted | >= 0 | +0.058 ns (fast) | S6 on R6 |
| Shift mode at 25 MHz | slack >= 0 | setup +19.15 ns; hold +0.058 ns (fast), +0.160 ns (typical) | S6 on R6 |
| Insertion, core with control | 2.7 ns | 2.319 ns | R6, clock report |
| Skew, core with control | 0.6 ns | 0.481 ns | R6, clock report |
| Insertion, each lane | 3.5 ns | 1.310 to 1.444 ns | R6, clock report |
| Skew, within each lane | 0.5 ns | 0.414 to 0.448 ns | R6, clock report |
| Clock pins: slew at typical; port registers near the mean | 150 ps; 2% or 300 ps | 40 pins up to 163.35 ps; port registers pass in both modes | S6 on R6 |
| Gray pointer buses, both corners | 4.0 ns delay, 1.0 ns skew | 1.297 ns, 0.144 ns (slow); 0.508 ns, 0.045 ns (fast); report fails on a delay cell in lane 3's rd_gray bit 2 | R6, Gray report |
| Lane latency, latest marker to aligned marker | 214.5 ns | 144.865 ns (RTL sweep plus layout insertion) | R6, lane latency |
| Scan shift through all 16 chains | every chain | 16 of 16 pass | R6, scan shift |
| Reset: no unknown control output after reset | none | 0 unknown samples | R6, reset X check |
| Utilization | 53% within a point | 52.43% | R6, clock report |
| Outline | about 1.4:1, die at most 6,000,000 um2 | 2,828.6 x 2,037.4 um (1.39:1), 5,763,128 um2 | S6 on R6 |
| Clear time of eight V/D bursts, die area goals | 8,200 cycles; 6,000,000 um2 | 6,137 cycles; 5,763,128 um2 (goals pass) | bench workload run, S6 |
| Electrical rules | none | 16 slew pins (up to 2.883 ns, limit 2.507) and 3 capacitance pins (up to 454.1 fF, limit 300) on two nets that the second repair's route lengthened | S6 on R6 |
| Antennas | none | one net at 277 (limit 200) | S6 on R6 |
| Routing, LVS, equivalence, crossings, power, grid, static IR | pass | pass; static drop 0.089%, workload power 51.38 mW | S6 on R6 |
| Gate simulation, RTL against netlist | pass | pass: every run on the synthesized and final netlists from three random starts and all ones; RTL against netlist proved or sampled | S6 on R6 |
| DRC | none | clean: main deck and extra-rule parts (the SRAMs are the kit's black boxes; density not checked) | S6 on R6 |
| Bench, coverage, mutants | pass | pass: 11 runs, lines 99.4%, branches 97.5%, mutants 26 of 30 and 17 of 20 | S6 on R6 |
| Cells | at most 122,000 synthesized | 51,941 synthesized (`synth_cells`); 72,898 placed | S6, `make cell-count` on R6 |

## Status

Closed in this round: clock gating throughout (257 gates in the RTL, cloned
to 3,429 leaf drivers), the core and control clock tree within its
insertion and skew targets with 246 delay cells in the trees (R4: 4,589),
shift-mode hold at every corner, the outline and utilization, the
synthesized netlist without ABC's buffers, the repeated routing code folded
into shared procedures, and the review of the clock structure
(doc/design_review.rst, section 3). RTL changes after the freeze are
recorded in runs/r08_clock_gating.rst.

Open (signoff/pending): two nets over the slew and capacitance limits and
one net over the antenna rule, which the second repair's own route left; the
record of sign-off figures (runs/signoff.csv, still R4's), which needs a
whole run; 40
register clock pins up to 13 ps over the 150 ps slew limit at the typical
corner; a hold delay cell in front of one Gray pointer synchronizer, which
the project's Gray report fails; and the release, which waits for these.
A whole `make signoff` from a clean checkout has not been run on the final
commit; S6 was made in parts on the database that the flow wrote, and its
second repair and final steps were run from the Makefile's commands by hand
(runs/r09_clock_structure.rst).

## Building and testing

The test command is `make ci`, which `.ci/run` calls (8 minutes on a clean
clone of 43ae499 with an empty HOME). It runs `signoff run
signoff/brx_top.toml --only lock,design,bench,coverage,mutants` beside the
flow from synthesis through global placement with its checks (`make
ci-flow`), then the floorplan and scan rule check, `signoff run --early` on
the placed database, and the reset X check with its self-test. Other
targets are listed in the following table.

| Target | Does |
|---|---|
| `make model` | Regenerates the bench vectors in tests/cases/ from the reference model |
| `make place`, `make finish`, `make gds` | The flow into build/flow/, up to placement, the repaired routed database, or the GDS |
| `make views` | Hand-off views in build/views/: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode |
| `make own-signoff`, `make own-selftest` | The project's own sign-off scripts, and their runs on bad inputs |
| `make check-floorplan` | Holds a database to the floorplan and scan rules |
| `make cell-count` | Placed cells of a database by kind |
| `make check-views`, `make check-views-selftest` | Reads the hand-off views against the layout and a sign-off run, and fails on the two bad inputs |
| `make signoff` | The flow to GDS and views, `signoff run`, the project's own scripts and the views check |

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
