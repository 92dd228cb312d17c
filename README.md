# Laramie-BRX

Laramie-BRX is the receive baseband of a multichannel VHF ground radio: an
eight-channel VDL Mode 3 TDMA burst receiver. Four converter lanes, each on
its own 18.48 MHz clock, bring two channels each into one 115 MHz core, which
detects every burst with a differential sync correlator, demodulates it with
a timing loop and phase-domain frequency correction, corrects its header
(Golay) and payload (Reed-Solomon with erasures), and sends one record per
burst to the MAC over AXI4-Stream. Registers sit on AXI4-Lite. The block,
`brx_top`, is hardened flat on IHP SG13G2 with eight ring SRAMs and one queue
SRAM, and 84% of its flops sit behind clock gates.

**Release 1.1 is signed off.** It is layout R28, built by one `make signoff
SIGNOFF_ARGS=--record` in a clean clone of cb77104 with an empty build
folder. Its sign-off run S17 gave SIGNOFF PASS (29 checks passed; frozen,
rebuilt, levels, faults and record not applicable), the project's own
scripts gave OWN SIGNOFF PASS, and the views check passed
(runs/r28_signoff_s17.txt). `signoff run signoff/brx_top.toml --release` on
R28 at e9391b0, which adds only runs/signoff.csv recorded from S17, gave
SIGNOFF PASS (30 checks passed, runs/r28_release.txt). Every ECO stage runs
inside `make signoff`, so no separate ECO script or patch is needed to
rebuild R28.

![Routed brx_top, layout R28](runs/layout_route_r28.png)

## Targets and results

Each figure comes from layout R28: S17 is the `signoff run` inside its
`make signoff`, the clock, Gray, lane latency, scan and reset figures come
from the `make own-signoff` in the same run, and REL is the release run on
R28 at e9391b0 (runs/runs.rst, runs/r28_first_window.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, functional, every corner, 5% OCV, extracted | WNS >= 0 | +0.130 ns (slow) | S17 |
| Hold, functional, every corner, extracted | >= 0 | +0.075 ns (fast), +0.140 ns (typical) | S17 |
| Shift mode at 25 MHz | slack >= 0 | setup +18.58 ns; hold +0.075 ns at registers and +0.143 ns at the `m_axis_tdata` outputs (fast), +0.140 ns (typical) | S17 |
| Insertion, core with control | 2.7 ns | 2.472 ns | R28, clock report |
| Skew, core with control | 0.6 ns | 0.515 ns (1.957 to 2.472 ns) | R28, clock report |
| Insertion, each lane | 3.5 ns | 1.317 to 1.468 ns | R28, clock report |
| Skew, within each lane | 0.5 ns | 0.345 to 0.386 ns | R28, clock report |
| Clock pins: slew at typical; port registers near the mean | 150 ps; 2% or 300 ps | 108.29 ps worst, 0 of 14,342 pins over; port registers pass in both modes | S17 |
| Gray pointer buses, both corners | 4.0 ns delay, 1.0 ns skew | 1.032 ns, 0.231 ns (slow); 0.415 ns, 0.088 ns (fast); every bus passes | R28, Gray report |
| Lane latency, latest marker to aligned marker | 214.5 ns | 145.407 ns (RTL sweep 142.941 ns plus layout insertion and write pointer) | R28, lane latency |
| Scan shift through all 16 chains | every chain | 16 of 16 pass | R28, scan shift |
| Reset: no unknown control output after reset | none | 0 unknown samples | R28, reset X check |
| Utilization | 53% within a point | 53.00% | R28, clock report |
| Outline | about 1.4:1, die at most 6,000,000 um2 | 2,766.24 x 1,992.06 um (1.39:1), 5,510,516 um2 | S17 |
| Clear time of eight V/D bursts, die area goals | 8,200 cycles; 6,000,000 um2 | 6,137 cycles; 5,510,516 um2 (goals pass) | S17 |
| Electrical rules | none | pass: no pin over a limit; worst slew 0.557 ns (SRAM input, limit 0.595), capacitance 60.67 fF (SRAM output, limit 64), fanout 8 (8) at the slow corner | S17 |
| Antennas | none | pass | S17 |
| Routing, LVS, equivalence, crossings, power, grid, static IR | pass | pass; static drop 0.076% (VDD, 0.91 mV) and 0.102% (VSS, 1.22 mV) against the block's 0.25% share, workload power 36.48 mW | S17 |
| Gate simulation, RTL against netlist | pass | pass: every bench run on the synthesized and final netlists from three random starts and all ones; RTL against netlist proved | S17 |
| DRC | none | clean: the main deck and the kit's extra rules (the SRAMs are the kit's black boxes; density not checked) | S17 |
| Bench, coverage, mutants | pass | pass: 12 bench runs, lines 99.4%, branches 97.5%, mutants 26 of 30 and 17 of 20 (survivors 14, 16, 17, 18, 92, 97, 105, read in tb/README.rst) | S17 |
| Record of the main figures | within 2% of runs/signoff.csv | pass: 14 figures, each equal to the record from S17 | REL |
| Cells | at most 122,000 synthesized | 51,612 synthesized (`synth_cells`); 69,138 placed | S17 |

The bench allows signoff's maximum of twelve runs. The run `first_window`
is a thirteenth run of the same bench, listed under `[[extra_bench]]` in
signoff/brx_top.toml: the coverage and mutants checks of S17 ran it and it
passed there, while the bench check, gate simulation and REL do not run it
(tb/README.rst, section 4).

## Release 1.1 against release 1.0

Release 1.1 lowers the workload power and the cell area of release 1.0, and
with them the outline at 53% utilization, with every target of 1.0 kept. It
also mends the lane aligner, which counted a lane missing when the lane had
opened too late to present its marker, and the detection blank, which was
five samples too long (specification 3.2 and 3.5, interface 4 and 5). Its
goals are in signoff/brx_top.toml and section 9 of the specification. The
following table gives them with 1.0's figures (R8, sign-off run S8 and its
release run) and 1.1's (R28, S17).

| Target | 1.1 goal | 1.0 (R8) | 1.1 (R28) |
|---|---|---|---|
| Workload power `power_mw` | at most 46.0 mW | 57.44 mW | 36.48 mW |
| Clock network `clock_power_mw` | recorded | 38.80 mW | 17.95 mW |
| Cell area `cell_area_um2` | at most 1,475,000 um2 | 1,603,210 | 1,472,910 |
| Die area `die_area_um2` | below 5,763,128 um2 | 5,763,128 | 5,510,516 |
| Utilization (clock report) | 53% within a point | 53.00% | 53.00% |
| Setup slack, every mode and corner | at least +0.088 ns | +0.088 ns | +0.130 ns |
| Hold slack, every mode and corner | at least +0.0546 ns | +0.0547 ns | +0.0754 ns |
| Electrical rules | pass | pass | pass |
| Core and control skew, clock report | at most 0.557 ns (limit 0.6) | 0.557 ns | 0.515 ns |
| Core and control insertion, clock report | limit 2.7 ns | 2.397 ns | 2.472 ns |
| Lane skew, clock report | at most 0.450 ns (limit 0.5) | 0.450 ns | 0.386 ns |
| Lane insertion, clock report | limit 3.5 ns | 1.443 ns | 1.468 ns |
| Gray pointer buses, slow corner | 4.0 ns delay, 1.0 ns skew | 1.296, 0.143 ns | 1.032, 0.231 ns |
| Lane latency | 214.5 ns | 144.862 ns | 145.407 ns |
| Static IR drop, worse net | block share 0.25% | 0.115% | 0.102% (VSS, 1.22 mV) |
| Routed wire | recorded | 5.07 m | 5.10 m |

![Placement of R28 by unit, with its key](runs/layout_place_r28.png)

The changes behind these figures, each traced to its cause, are in the run
records runs/r11_measure_1_0.rst to runs/r21_fifth_1_1.rst and in the flow
notes (flow/README.rst): a two-stage leaf structure under the clock gates
with 20 fF gate loads, a smaller upper tree, the leaf balance after global
routing, the corner parasitics as sign-off scales them, trees for the
widest signal nets, an ABC script without buffering and upsizing, scan
chains ordered by clock leaf, late sink clusters hung again, power recovery
on the first routed repair, and the last electrical repair's hold and clock
rounds. The lane aligner's mends are in runs/r26_rejoin_blank.rst and
runs/r28_first_window.rst.

## Status

Open: nothing in signoff/pending; tb/pending holds its locked header only.

Not done or not checked: capture cycles of scan test were not simulated and
no test patterns are delivered; the SRAMs are the kit's black boxes for DRC
and LVS; density was not checked; the views' limits are listed in
doc/integration.rst, section 1.

Weaknesses left:

- The twelve bench runs took 46 s together in S17, over the 40 s that
  signoff advises for gate simulation and mutants.
- `first_window` is not run by the bench check, gate simulation or a
  release run, since signoff takes at most twelve bench runs.
- A lane whose own reset is released within 128 core cycles of the core
  reset counts as reopened by the core reset, and no bench step tests that
  edge. No step has lane 1's own marker reach the first window; its
  records are optional.
- `rejoin_blank` sweeps lane 1's release at three points only.
- The limits stage reads the clock spread with its 5% margin and ended R28
  at 0.542 ns there against its 0.540 ns target (the clock report, without
  the margin, reads 0.515 ns). A late cluster hung again can load another
  cluster's net.
- The power recovery crashes in the resizer anywhere but the first routed
  repair. The repair-buffer name prefixes are kept in four places
  (placement, cell count, power groups, repair roots), and diodes taken
  off their nets for the routed repairs are put back by net name only.
- The tie groups and leaf clusters are cut by location only, so a gate's
  registers spread among other banks give clusters of about 4.6 registers
  rather than eight.

## Releases

The following table gives each release, the commit that builds it and its
sign-off runs.

| Release | Commit | Layout and sign-off |
|---|---|---|
| 1.0 | 0994529 | R8; `signoff run --release` SIGNOFF PASS on R8 at aca6f86, whose flow 0994529 keeps (runs/r10_closure.rst). Its lane aligner and detection blank carry the faults that 1.1 mends. |
| 1.1 | cb77104 | R28, one clean `make signoff SIGNOFF_ARGS=--record` (S17): SIGNOFF PASS, OWN SIGNOFF PASS, views check PASS; `signoff run --release` SIGNOFF PASS on R28 at e9391b0, whose commit adds only the record |

To rebuild a release, check its commit out into a clean clone with an empty
build folder and run `make signoff`. The flow pins its thread count
(`NUM_CORES` in the Makefile), so the layout repeats exactly.

## Building and testing

The test command is `make ci`, which `.ci/run` calls (897 s on a clean
clone of e9391b0 with an empty HOME, beside the release run on R28). It runs `signoff run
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
| `make signoff` | The flow to GDS, then `signoff run` beside the views and the project's own scripts, then the views check; `SIGNOFF_ARGS` passes options such as `--record` |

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
