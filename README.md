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

**Release 1.0 is signed off; release 1.1 is not.** `signoff run
signoff/brx_top.toml --release` on layout R8 at commit aca6f86 gave SIGNOFF
PASS (30 checks passed; frozen, rebuilt, levels and faults not applicable),
and the project's own scripts gave OWN SIGNOFF PASS on the same layout
(runs/r10_release_r8.txt, runs/r10_own_signoff_r8.txt). R8 was built by one
`make signoff` from a clean clone with an empty build folder, which gave
SIGNOFF PASS and OWN SIGNOFF PASS (S8, runs/r10_signoff_s8.txt). Release
1.1, power and area recovery at 1.0's targets, is built but not signed off:
see section Release 1.1.

![Routed brx_top, layout R8](runs/layout_route.png)

## Targets and results of release 1.0

Each figure names the run that made it (runs/runs.rst and its records,
runs/r10_closure.rst for R7 and R8). R8 is the final layout: `make signoff
SIGNOFF_ARGS=--record` in a clean clone of ccc6848 with an empty build
folder, brought to 5e65e70 and 0772bbe before its `limits` stage (those
commits change no file that an earlier stage reads). S8 is the `signoff
run` inside that `make signoff`; the figures of runs/signoff.csv come from a
run of the recording checks on R8 (commit aca6f86), and REL is `signoff run
--release` on R8 at aca6f86. R8's own-script figures come from `make
own-signoff` in the same `make signoff`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, functional, every corner, 5% OCV, extracted | WNS >= 0 | +0.088 ns (slow) | REL on R8 |
| Hold, functional, every corner, extracted | >= 0 | +0.056 ns (fast), +0.157 ns (typical) | REL on R8 |
| Shift mode at 25 MHz | slack >= 0 | setup +18.66 ns; hold +0.056 ns at registers and +0.055 ns at the `ctrl_irq` output (fast), +0.157 ns (typical) | REL on R8 |
| Insertion, core with control | 2.7 ns | 2.397 ns | R8, clock report |
| Skew, core with control | 0.6 ns | 0.557 ns | R8, clock report |
| Insertion, each lane | 3.5 ns | 1.310 to 1.443 ns | R8, clock report |
| Skew, within each lane | 0.5 ns | 0.416 to 0.450 ns | R8, clock report |
| Clock pins: slew at typical; port registers near the mean | 150 ps; 2% or 300 ps | 138.51 ps worst, 0 of 14,325 pins over; port registers pass in both modes | REL on R8 |
| Gray pointer buses, both corners | 4.0 ns delay, 1.0 ns skew | 1.296 ns, 0.143 ns (slow); 0.508 ns, 0.049 ns (fast); every bus passes | R8, Gray report |
| Lane latency, latest marker to aligned marker | 214.5 ns | 144.862 ns (RTL sweep plus layout insertion) | R8, lane latency |
| Scan shift through all 16 chains | every chain | 16 of 16 pass | R8, scan shift |
| Reset: no unknown control output after reset | none | 0 unknown samples | R8, reset X check |
| Utilization | 53% within a point | 53.00% | R8, clock report |
| Outline | about 1.4:1, die at most 6,000,000 um2 | 2,828.6 x 2,037.4 um (1.39:1), 5,763,128 um2 | REL on R8 |
| Clear time of eight V/D bursts, die area goals | 8,200 cycles; 6,000,000 um2 | 6,137 cycles; 5,763,128 um2 (goals pass) | REL on R8 |
| Electrical rules | none | pass: no pin over a limit; worst slew 0.552 ns (SRAM input, limit 0.595), capacitance 61.31 fF (SRAM output, limit 64), fanout 7 (8) at the slow corner | REL on R8 |
| Antennas | none | pass | REL on R8 |
| Routing, LVS, equivalence, crossings, power, grid, static IR | pass | pass; static drop 0.110% (VDD) and 0.115% (VSS) against the block's 0.25% share, workload power 57.44 mW | REL on R8 |
| Gate simulation, RTL against netlist | pass | pass: every run on the synthesized and final netlists from three random starts and all ones; RTL against netlist proved or sampled | REL on R8 |
| DRC | none | clean: the main deck in REL (a release of over 10,000 cells leaves the kit's extra rules out); main deck and the kit's extra rules in S8 (the SRAMs are the kit's black boxes; density not checked) | REL and S8 on R8 |
| Bench, coverage, mutants | pass | pass: 11 runs, lines 99.4%, branches 97.5%, mutants 26 of 30 and 17 of 20 (survivors 14, 16, 17, 18, 92, 97, 105, read in tb/README.rst) | REL on R8 |
| Record of the main figures | within 2% of runs/signoff.csv | pass: 14 figures, each equal to the record (1.0's record, kept at 0994529; main's runs/signoff.csv now holds R14's) | REL on R8 |
| Cells | at most 122,000 synthesized | 51,941 synthesized (`synth_cells`); 73,887 placed | REL, `make cell-count` on R8 |

## Release 1.1

Release 1.1 lowers the workload power and the cell area of release 1.0, and
with them the outline at 53% utilization, with every target of 1.0 kept.
Its targets are goals in signoff/brx_top.toml and section 9 of the
specification. The following table gives them with 1.0's figure and the
1.1 layouts'. R13 is the first full run of the 1.1 flow (a781ab4,
runs/r13_first_1_1.rst) with its sign-off run S9, and R14 the second
(b329a7d, runs/r14_second_1_1.rst) with S10. Both were built by one `make
signoff SIGNOFF_ARGS=--record` in a clean clone with an empty build folder.

| Target | 1.1 goal | 1.0 (R8) | R13 (S9) | R14 (S10) |
|---|---|---|---|---|
| Workload power `power_mw` | at most 46.0 mW | 57.44 mW | 32.83 mW | 33.10 mW |
| Clock network `clock_power_mw` | recorded | 38.80 mW | 14.24 mW | 14.51 mW |
| Cell area `cell_area_um2` | at most 1,475,000 um2 | 1,603,210 | 1,471,600 | 1,472,529 |
| Die area `die_area_um2` | below 5,763,128 um2 | 5,763,128 | 5,506,691 | 5,506,691 |
| Utilization (clock report) | 53% within a point | 53.00% | 53.01% | 53.03% |
| Setup slack, every mode and corner | at least +0.088 ns | +0.088 ns | +0.090 ns | +0.077 ns (miss) |
| Hold slack, every mode and corner | at least +0.0546 ns | +0.0547 ns | +0.022 ns (miss) | +0.041 ns (miss) |
| Core and control skew, clock report | at most 0.557 ns (limit 0.6) | 0.557 ns | 0.721 ns (miss) | 0.759 ns (miss) |
| Core and control insertion, clock report | limit 2.7 ns | 2.397 ns | 2.693 ns | 2.745 ns (miss) |
| Lane skew, clock report | at most 0.450 ns (limit 0.5) | 0.450 ns | 0.461 ns (miss) | 0.427 ns |
| Register clock-pin slew, typical | 150 ps | 138.51 ps | 108.47 ps | 106.18 ps |
| Routed wire | recorded | 5.07 m | 4.90 m | 4.89 m |
| Placed cells (`make cell-count`) | recorded | 73,887 | 69,509 | 69,055 without diodes and fill |
| Clock gate clones, tree buffers, ties | recorded | 3,943, 1,410, 3,728 | 766, 752, 765 | 766, 753, 767 |

![Placement of R14 by unit, with its key](runs/layout_place_r14.png)
![Routed R14](runs/layout_route_r14.png)

What changed, each at its cause (runs/r11_measure_1_0.rst measured 1.0,
runs/r12_clock_trials.rst judged the changes at the clock tree stage):

- Leaf structure. 1.0's size-1 gates drove their registers within 25 fF,
  about three registers each, so 257 gates became 4,200. Each register now
  hangs on a `sg13g2_buf_2` leaf buffer (up to eight registers, 40 fF), and
  each leaf buffer on a gate or, for plain registers, a `sg13g2_buf_1`
  branch buffer (up to eight leaf buffers, 45 fF): 766 clones, 3,077 leaf
  and 144 branch buffers, the same two stages for gated and plain
  registers (specification 4.1, review rows L1 to L10 in
  doc/design_review.rst).
- Upper tree. The tree builder now drives about 1,170 sinks instead of
  4,871, with `sg13g2_buf_16` tree levels over `sg13g2_buf_8` sink
  clusters, sized per level (specification 4.2): 752 tree buffers against
  1,410. Lane mux test inputs that no tree net in reach can serve in time
  get chains of trunk buffers.
- Leaf balance after global routing. The gate, branch and leaf nets route
  on the lower layers, which the tree stage's estimate did not see, and
  R13's routed core skew came to 0.721 ns; the leaves are balanced again
  on global-route parasitics (flow notes 9.5).
- Ties. One tie now serves up to eight pins within 40 um: 784 instead of
  3,728. Every tied pin serves its cell (SRAM BIST and second-port inputs,
  reset pins of flops without reset), so none was removed.
- Repair buffers. They were traced to the nets they repair: more than half
  are the fanout trees of `scan_en` and the core reset, and nearly all the
  rest the fanout limit on select nets; global placement with its repair
  kept virtual gave as many buffers and worse timing, so the repair stands.
- Outline. The growth share fell from 26% to 15.5%, so the core is
  2,703.8 x 1,931.6 um and the die 2,764.3 x 1,992.1 um (5,506,691 um2
  against 5,763,128), at 53% utilization (specification 7).
- Code: one routing procedure for both repair stages (`route_edited`), the
  limits stage extracts each layout once and warns at its round bound,
  one placement helper for clock cells (`mean_location`,
  `place_centred`), the unread settings removed, and the flow's fanout
  count traced against sign-off's (section Status).

## Status

Open: release 1.1 is not signed off (section Release 1.1). Its three
misses stand in tb/pending with their figures: the hold and setup goals,
and the project's clock report (core skew). Power, area and
die are far inside their goals on both 1.1 layouts, but each failed the
project's clock report on core skew, and S9 failed the hold goal:

- Core and control skew. At the clock tree stage both layouts read 0.521
  ns, as 1.0 did, but the routed gate, branch and leaf stages differ from
  the estimates by up to about 0.2 ns per leaf: R13 read 0.721 ns routed
  (runs/r13_first_1_1.rst). R14 balanced the leaves again on global-route
  parasitics, which predicted the latest register but not the earliest,
  and read 0.759 ns (runs/r14_second_1_1.rst). A third attempt balanced
  the leaves on a copy of R14's extracted routed layout: 1,582 delay cells
  went in and the clock report still read 0.759 ns, for a cause not
  found. Three attempts have missed, so the item stays in tb/pending with
  its best figure, 0.721 ns (R13), over the specification's 0.6 ns limit;
  neither layout can be released. Smaller gate and leaf loads, which cut
  the weak stages' spread at its source, are the next change to try.
- Hold. S9 read +0.022 ns at the fast corner on paths from the control
  register file into its copy in the core domain, where the flow's own
  extraction reads +0.07 ns; with 0.05 ns more hold uncertainty between
  the two clocks, a repair on R13's layout reached +0.053 ns in function,
  and shift mode stayed at +0.040 ns on a lane pointer into its
  synchronizer (runs/r13_first_1_1.rst, section 5). The offset between
  the flow's and sign-off's fast-corner hold readings is not explained.
  R14's sign-off S10 reads +0.0405 ns on the same paths and +0.041 ns in
  shift mode, and its setup +0.0765 ns, below 1.0's +0.088 ns, where the
  flow's own extraction read +0.112 ns. S10 passed 28 checks, DRC with
  the kit's extra rules among them, and failed the setup and hold goals
  alone. runs/signoff.csv now holds S10's recorded figures (R14).

Closed for release 1.0 (runs/r10_closure.rst): the core and control clock
tree within its insertion and skew limits, register clock pins within
150 ps at the typical corner, shift-mode hold at every corner, the
electrical rules, antennas, the Gray pointer report, utilization and
outline, the synthesized netlist without ABC's buffers, and the record of
sign-off figures. RTL changes after the freeze are recorded in
runs/r08_clock_gating.rst.

How release 1.0 was made: `make signoff SIGNOFF_ARGS=--record` ran in a
clean clone of ccc6848 with an empty build folder (R8, S8). Before its
`limits` stage the clone was brought to 5e65e70, which changed that stage
alone, and to 0772bbe, which emptied signoff/pending. runs/signoff.csv was
then recorded from R8 by the checks that give the recorded figures
(aca6f86), and `signoff run --release` ran on R8 at aca6f86 beside the rest
of S8. S8 itself gave SIGNOFF PASS, its own scripts OWN SIGNOFF PASS and its
views check PASS (runs/r10_signoff_s8.txt).

Not done or not checked: capture cycles of scan test were not simulated and
no test patterns are delivered; the SRAMs are the kit's black boxes for DRC
and LVS; density was not checked; the views' limits are listed in
doc/integration.rst, section 1. The flow's fanout count was traced against
sign-off's on R13: the flow counted three nets over eight that sign-off
passed, the `test_mode` buffer (16 loads) and two ties shared with an
output port (9 loads each), all nets that the timer holds constant; both
causes were removed in the flow for R14. Weaknesses left: the tie groups
and leaf clusters are cut by location only, so a gate's registers spread
among other banks give clusters of about 4.6 registers rather than eight.

## Releases

The following table gives each release, the commit that builds it and its
sign-off run.

| Release | Commit | Layout and sign-off |
|---|---|---|
| 1.0 | 0994529 | R8; `signoff run --release` SIGNOFF PASS on R8 at aca6f86, whose flow 0994529 keeps (commits after aca6f86 change documents, records and the cell-count script only) |
| 1.1 | not released | power and area recovery at 1.0's targets; layouts R13 (a781ab4) and R14 (b329a7d) built, not signed off (section Status) |

To rebuild a release, check its commit out into a clean clone with an empty
build folder and run `make signoff`. The flow pins its thread count
(`NUM_CORES` in the Makefile), so the layout repeats exactly. Main's flow
is release 1.1's and builds R14; release 1.0 stays buildable from 0994529.

## Building and testing

The test command is `make ci`, which `.ci/run` calls (620 s on a clean
clone of 82ec9f7 with an empty HOME). It runs `signoff run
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
