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

**The current layout is R29, and it is not signed off: SIGNOFF OPEN on one
goal.** R29 puts a diode at every SRAM input and at every gate that an SRAM
output drives, since R28's GDS breaks the kit's antenna rules on two SRAM
address nets, which neither the router's antenna check nor sign-off sees
(runs/r29_sram_diodes.rst). R29 was built by one `make signoff
SIGNOFF_ARGS=--record` in a clean clone of a835cb6 with an empty build
folder; before its sign-off run began, the clone took 82755b6, which moves
the open item into tb/pending and changes no input of the flow. Its
sign-off run S18 passed 28 checks, and the goals check is open
on the cell area alone, 1,489,978 um2 against release 1.1's goal of
1,475,000 um2, listed in tb/pending. The project's own scripts gave OWN
SIGNOFF PASS, with the strict antenna reading among them, and the views
check passed (runs/r29_signoff_s18.txt). No release run was made, since a
release allows nothing open.

**Release 1.1 is layout R28** (SIGNOFF PASS in S17 and in its release run,
runs/r28_release.txt), and its GDS breaks the antenna rules as described
above: the strict reading of the kit's deck finds the gates behind
`g_ring[6]`'s `A_ADDR[0]` at 243.5 and behind `g_ring[0]`'s `A_ADDR[6]` at
227.2, against the rule of 200 (runs/r29_antenna_strict_r28.txt, on R28
rebuilt from 67dc897).

![Routed brx_top, layout R29](runs/layout_route_r29.png)

## Targets and results

Each figure comes from layout R29: S18 is the `signoff run` inside its
`make signoff`, and the clock, Gray, lane latency, scan, reset and strict
antenna figures come from the `make own-signoff` in the same run
(runs/runs.rst, runs/r29_sram_diodes.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, functional, every corner, 5% OCV, extracted | WNS >= 0 | +0.255 ns (slow) | S18 |
| Hold, functional, every corner, extracted | >= 0 | +0.083 ns (fast), +0.143 ns (typical) | S18 |
| Shift mode at 25 MHz | slack >= 0 | setup +18.59 ns; hold +0.080 ns at registers (from `scan_in[2]`) and +0.134 ns at the outputs (`s_axil_awready`) (fast), +0.143 ns (typical) | S18 |
| Insertion, core with control | 2.7 ns | 2.473 ns | R29, clock report |
| Skew, core with control | 0.6 ns | 0.514 ns (1.960 to 2.473 ns) | R29, clock report |
| Insertion, each lane | 3.5 ns | 1.326 to 1.469 ns | R29, clock report |
| Skew, within each lane | 0.5 ns | 0.348 to 0.395 ns | R29, clock report |
| Clock pins: slew at typical; port registers near the mean | 150 ps; 2% or 300 ps | 105.27 ps worst, 0 of 14,342 pins over; port registers pass in both modes | S18 |
| Gray pointer buses, both corners | 4.0 ns delay, 1.0 ns skew | 1.152 ns, 0.224 ns (slow); 0.462 ns, 0.086 ns (fast); every bus passes | R29, Gray report |
| Lane latency, latest marker to aligned marker | 214.5 ns | 145.419 ns (RTL sweep 142.941 ns plus layout insertion and write pointer) | R29, lane latency |
| Scan shift through all 16 chains | every chain | 16 of 16 pass | R29, scan shift |
| Reset: no unknown control output after reset | none | 0 unknown samples | R29, reset X check |
| Utilization | 53% within a point | 53.33% | R29, clock report |
| Outline | about 1.4:1, die at most 6,000,000 um2 | 2,766.24 x 1,992.06 um (1.39:1), 5,510,516 um2 | S18 |
| Clear time of eight V/D bursts, die area goals | 8,200 cycles; 6,000,000 um2 | 6,137 cycles; 5,510,516 um2 (goals pass) | S18 |
| Electrical rules | none | pass: no pin over a limit; worst slew 0.570 ns (SRAM input, limit 0.595), capacitance 61.96 fF (SRAM output, limit 64), fanout 8 (8) at the slow corner | S18 |
| Antennas, router's check (`check_antennas`) | none | pass | S18 |
| Antennas, the kit's deck read strictly on the GDS with the SRAMs (`make antenna-strict`) | none over 200; up to 220 stands | pass: 0 failing; 4 gates in two standard cells stand at 200.2 and 200.9 | R29, antenna-strict |
| Routing, LVS, equivalence, crossings, power, grid, static IR | pass | pass; static drop 0.077% (VDD, 0.92 mV) and 0.100% (VSS, 1.20 mV) against the block's 0.25% share, workload power 36.49 mW | S18 |
| Gate simulation, RTL against netlist | pass | pass: every bench run on the synthesized and final netlists from three random starts and all ones; RTL against netlist proved | S18 |
| DRC | none | clean: the main deck and the kit's extra rules (the SRAMs are the kit's black boxes; density not checked) | S18 |
| Bench, coverage, mutants | pass | pass: 12 bench runs, lines 99.4%, branches 97.5%, mutants 26 of 30 and 17 of 20 (survivors 14, 16, 17, 18, 92, 97, 105, read in tb/README.rst) | S18 |
| Cell area, release 1.1 goal | at most 1,475,000 um2 | **open: 1,489,978 um2**, of which 16,330 um2 are the 3,000 SRAM pin diodes (tb/pending) | S18 |
| Record of the main figures | within 2% of runs/signoff.csv | runs/signoff.csv recorded from S18 | S18 |
| Cells | at most 122,000 synthesized | 51,612 synthesized (`synth_cells`); 72,127 placed | S18 |

The bench allows signoff's maximum of twelve runs. The run `first_window`
is a thirteenth run of the same bench, listed under `[[extra_bench]]` in
signoff/brx_top.toml: the coverage and mutants checks of S18 ran it and it
passed there, while the bench check and gate simulation do not run it
(tb/README.rst, section 4).

## Release 1.1 against release 1.0

Release 1.1 lowers the workload power and the cell area of release 1.0, and
with them the outline at 53% utilization, with every target of 1.0 kept. It
also mends the lane aligner, which counted a lane missing when the lane had
opened too late to present its marker, and the detection blank, which was
five samples too long (specification 3.2 and 3.5, interface 4 and 5). Its
goals are in signoff/brx_top.toml and section 9 of the specification. The
following table gives them with 1.0's figures (R8, sign-off run S8 and its
release run), 1.1's (R28, S17) and R29's (S18). R29 meets every goal but the
cell area.

| Target | 1.1 goal | 1.0 (R8) | 1.1 (R28) | R29 |
|---|---|---|---|---|
| Workload power `power_mw` | at most 46.0 mW | 57.44 mW | 36.48 mW | 36.49 mW |
| Clock network `clock_power_mw` | recorded | 38.80 mW | 17.95 mW | 17.94 mW |
| Cell area `cell_area_um2` | at most 1,475,000 um2 | 1,603,210 | 1,472,910 | **1,489,978 (open)** |
| Die area `die_area_um2` | below 5,763,128 um2 | 5,763,128 | 5,510,516 | 5,510,516 |
| Utilization (clock report) | 53% within a point | 53.00% | 53.00% | 53.33% |
| Setup slack, every mode and corner | at least +0.088 ns | +0.088 ns | +0.130 ns | +0.255 ns |
| Hold slack, every mode and corner | at least +0.0546 ns | +0.0547 ns | +0.0754 ns | +0.0796 ns |
| Electrical rules | pass | pass | pass | pass |
| Core and control skew, clock report | at most 0.557 ns (limit 0.6) | 0.557 ns | 0.515 ns | 0.514 ns |
| Core and control insertion, clock report | limit 2.7 ns | 2.397 ns | 2.472 ns | 2.473 ns |
| Lane skew, clock report | at most 0.450 ns (limit 0.5) | 0.450 ns | 0.386 ns | 0.395 ns |
| Lane insertion, clock report | limit 3.5 ns | 1.443 ns | 1.468 ns | 1.469 ns |
| Gray pointer buses, slow corner | 4.0 ns delay, 1.0 ns skew | 1.296, 0.143 ns | 1.032, 0.231 ns | 1.152, 0.224 ns |
| Lane latency | 214.5 ns | 144.862 ns | 145.407 ns | 145.419 ns |
| Static IR drop, worse net | block share 0.25% | 0.115% | 0.102% (VSS, 1.22 mV) | 0.100% (VSS, 1.20 mV) |
| Routed wire | recorded | 5.07 m | 5.10 m | 5.12 m |

![Placement of R29 by unit, with its key](runs/layout_place_r29.png)

The changes behind these figures, each traced to its cause, are in the run
records runs/r11_measure_1_0.rst to runs/r21_fifth_1_1.rst and in the flow
notes (flow/README.rst): a two-stage leaf structure under the clock gates
with 20 fF gate loads, a smaller upper tree, the leaf balance after global
routing, the corner parasitics as sign-off scales them, trees for the
widest signal nets, an ABC script without buffering and upsizing, scan
chains ordered by clock leaf, late sink clusters hung again, power recovery
on the first routed repair, and the last electrical repair's hold and clock
rounds. The lane aligner's mends are in runs/r26_rejoin_blank.rst and
runs/r28_first_window.rst, and the SRAM pin diodes of R29 in
runs/r29_sram_diodes.rst.

## Status

Open: the cell area goal of release 1.1, listed in tb/pending (the one list
of open items; signoff/pending is not used). R29's cell area is 1,489,978
um2, 14,978 um2 (1.0%) over the goal of 1,475,000 um2. Its 3,000 diodes at
the SRAM pins and at the gates behind SRAM outputs take 16,330 um2, and R28,
which met the goal by 2,090 um2, had none. No area was recovered elsewhere.

Not done or not checked: capture cycles of scan test were not simulated and
no test patterns are delivered; the SRAMs are the kit's black boxes for DRC
and LVS; density was not checked; the views' limits are listed in
doc/integration.rst, section 1.

Weaknesses left:

- The strict antenna reading takes 19 to 24 minutes on the full GDS, so
  `make ci` runs only its self-test; `make signoff` runs it whole. A gate
  whose metal ratio is over 200 but at most 220 stands: R29 has four, in a
  clock gate clone (200.9 from Metal3) and a buffer (200.2 from Metal4),
  both passed by `check_antennas`. The report names the instance over a
  gate, not its pin or net.
- 1,654 of the SRAM input diodes sit on tied inputs, whose tie cell is
  itself a diffusion on the net; they take 9,003 um2 of the diodes' area.
  A diode whose gate stops being driven by an SRAM after a repair stays on
  its net (3,000 diodes for 2,996 guarded pins in R29). The diodes at SRAM
  inputs stand up to 71.5 um from their pins, beyond the 40 um keep-out,
  and no rule of the flow holds the route from pin to diode on Metal2.
- The twelve bench runs took 46 s together in S17, over the 40 s that
  signoff advises for gate simulation and mutants.
- `first_window` is not run by the bench check, gate simulation or a
  release run, since signoff takes at most twelve bench runs.
- A lane whose own reset is released within 128 core cycles of the core
  reset counts as reopened by the core reset, and no bench step tests that
  edge. No step has lane 1's own marker reach the first window; its
  records are optional.
- `rejoin_blank` sweeps lane 1's release at three points only.
- The limits stage reads the clock spread with its 5% margin and ended R29
  at 0.552 ns there against its 0.540 ns target (the clock report, without
  the margin, reads 0.514 ns). A late cluster hung again can load another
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
| 1.1 | cb77104 | R28, one clean `make signoff SIGNOFF_ARGS=--record` (S17): SIGNOFF PASS, OWN SIGNOFF PASS, views check PASS; `signoff run --release` SIGNOFF PASS on R28 at e9391b0, whose commit adds only the record. Its GDS breaks the kit's antenna rules behind two SRAM address pins, which R29 mends. |

R29 (a835cb6, one clean `make signoff SIGNOFF_ARGS=--record`, S18) is not a
release: S18 is SIGNOFF OPEN on the cell area goal, and no release run was
made.

To rebuild a release, check its commit out into a clean clone with an empty
build folder and run `make signoff`. The flow pins its thread count
(`NUM_CORES` in the Makefile), so the layout repeats exactly.

## Building and testing

The test command is `make ci`, which `.ci/run` calls (595 s on a clean
clone of f277080 with an empty HOME). It runs `signoff run
signoff/brx_top.toml --only lock,design,bench,coverage,mutants` beside the
flow from synthesis through global placement with its checks (`make
ci-flow`), then the floorplan and scan rule check, `signoff run --early` on
the placed database, and the reset X check with its self-test and the strict antenna reading's
self-test. Other
targets are listed in the following table.

| Target | Does |
|---|---|
| `make model` | Regenerates the bench vectors in tests/cases/ from the reference model |
| `make place`, `make finish`, `make gds` | The flow into build/flow/, up to placement, the repaired routed database, or the GDS |
| `make views` | Hand-off views in build/views/: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode |
| `make own-signoff`, `make own-selftest` | The project's own sign-off scripts, the strict antenna reading of the GDS (`make antenna-strict`) among them, and their runs on bad inputs |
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
KLayout with its Python module (`$PYTHON_EXE`, else `python3`), Python 3
with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Documents

- doc/spec.rst: the specification (formats, units, clocks, memories, budgets, floorplan)
- doc/interface.rst: ports, registers, records, ordering and reset behaviour
- doc/integration.rst: notes for the SoC
- doc/design_review.rst: review findings and the test or run that covers each
- doc/signoff_scripts.rst: the project's own sign-off scripts
- constraints/README.rst, flow/README.rst, model/README.rst, tb/README.rst
- runs/runs.rst: the run table and the run records
