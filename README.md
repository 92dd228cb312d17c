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

**Release 1.0 is signed off; release 1.1 passes sign-off but is not yet
declared.** `signoff run
signoff/brx_top.toml --release` on layout R8 at commit aca6f86 gave SIGNOFF
PASS (30 checks passed; frozen, rebuilt, levels and faults not applicable),
and the project's own scripts gave OWN SIGNOFF PASS on the same layout
(runs/r10_release_r8.txt, runs/r10_own_signoff_r8.txt). R8 was built by one
`make signoff` from a clean clone with an empty build folder, which gave
SIGNOFF PASS and OWN SIGNOFF PASS (S8, runs/r10_signoff_s8.txt). Release
1.1, power and area recovery at 1.0's targets, is built as layout R27 on
the RTL of e550db0, which mends two faults found in the laid-out block:
the lane aligner waited for a lane whose marker had been discarded as the
lane opened or flushed by its reset, and the detection blank after a burst
was five samples long. Release 1.0 and the 1.1 layouts up to R25 carry both
faults (section Status). `make signoff
SIGNOFF_ARGS=--record` of a7fbbfe on R27 gave SIGNOFF PASS (sign-off run
S16, 29 checks passed, DRC with the kit's extra rules among them) and OWN
SIGNOFF PASS, and meets every goal of release 1.1; `signoff run
--release` on R27 at d832a6b gave SIGNOFF PASS (30 checks passed,
runs/r27_release.txt). R27 was built from R26's clean run with its limits
stage run again, not by one clean `make signoff` of one commit, so release
1.1 is not yet declared (section Status).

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
| Record of the main figures | within 2% of runs/signoff.csv | pass: 14 figures, each equal to the record (1.0's record, kept at 0994529; main's runs/signoff.csv now holds R17's, from S11) | REL on R8 |
| Cells | at most 122,000 synthesized | 51,941 synthesized (`synth_cells`); 73,887 placed | REL, `make cell-count` on R8 |

## Release 1.1

Release 1.1 lowers the workload power and the cell area of release 1.0, and
with them the outline at 53% utilization, with every target of 1.0 kept.
Its targets are goals in signoff/brx_top.toml and section 9 of the
specification. The following table gives them with 1.0's figure and the
1.1 layouts'. R17 (f64b5de, runs/r17_fourth_1_1.rst, sign-off run S11) was
the first candidate; R24 (8a11812, S13) and R25 (42878a1, S14) are in
runs/r21_fifth_1_1.rst, sections 8 and 9. Each was built by one `make
signoff SIGNOFF_ARGS=--record` in a clean clone with an empty build
folder, with no clone brought forward between stages; the own-script
figures come from the `make own-signoff` inside it. R27 (a7fbbfe, S16) is
the layout of the mended RTL (runs/r26_rejoin_blank.rst): R26 was built by
`make gds` in a clean clone of e550db0, and R27 reran its limits stage at
37675ff on R26's database. Every earlier stage is up to date by content at
a7fbbfe, so `make signoff` of a7fbbfe in a clean clone should build R27
(not run); S16 is
`make signoff SIGNOFF_ARGS=--record` of a7fbbfe on it.

| Target | 1.1 goal | 1.0 (R8) | R17 (S11) | R24 (S13) | R25 (S14) | R27 (S16) |
|---|---|---|---|---|---|---|
| Workload power `power_mw` | at most 46.0 mW | 57.44 mW | 36.88 mW | 36.27 mW | 36.27 mW | 36.37 mW |
| Clock network `clock_power_mw` | recorded | 38.80 mW | 18.22 mW | 17.81 mW | 17.82 mW | 17.93 mW |
| Cell area `cell_area_um2` | at most 1,475,000 um2 | 1,603,210 | 1,499,580 (miss) | 1,472,800 | 1,473,510 | 1,471,653 |
| Die area `die_area_um2` | below 5,763,128 um2 | 5,763,128 | 5,565,930 | 5,511,472 | 5,511,472 | 5,510,516 |
| Utilization (clock report) | 53% within a point | 53.00% | 52.96% | 52.99% | 53.00% | 52.98% |
| Setup slack, every mode and corner | at least +0.088 ns | +0.088 ns | +0.213 ns | +0.054 ns (miss) | +0.0103 ns (miss) | +0.208 ns |
| Hold slack, every mode and corner | at least +0.0546 ns | +0.0547 ns | +0.0742 ns | +0.0427 ns (miss) | +0.0677 ns | +0.0720 ns |
| Electrical rules | pass | pass | pass | fail: 3 clock nets over fanout 8 | pass | pass |
| Core and control skew, clock report | at most 0.557 ns (limit 0.6) | 0.557 ns | 0.552 ns | 0.485 ns | 0.510 ns | 0.562 ns (miss by 5 ps) |
| Core and control insertion, clock report | limit 2.7 ns | 2.397 ns | 2.511 ns | 2.509 ns | 2.542 ns | 2.488 ns |
| Lane skew, clock report | at most 0.450 ns (limit 0.5) | 0.450 ns | 0.454 ns | 0.383 ns | 0.376 ns | 0.452 ns (miss by 2 ps) |
| Lane insertion, clock report | limit 3.5 ns | 1.443 ns | 1.483 ns | 1.455 ns | 1.459 ns | 1.416 ns |
| Gray pointer buses, slow corner | 4.0 ns delay, 1.0 ns skew | 1.296, 0.143 ns | pass | 0.975, 0.239 ns | 1.189, 0.235 ns | 1.125, 0.226 ns |
| Lane latency | 214.5 ns | 144.862 ns | pass | 145.284 ns | 145.430 ns | 145.421 ns |
| Static IR drop, worse net | block share 0.25% | 0.115% | 0.147% (VSS) | pass | 0.111% (VSS, 1.33 mV) | 0.113% (VSS, 1.35 mV) |
| Routed wire | recorded | 5.07 m | 4.98 m | 5.15 m | 5.14 m | 5.10 m |
| Placed cells without diodes and fill (`make measure`) | recorded | 73,887 | 70,364 | 68,811 | 68,842 | 68,477 |
| Clock gate clones, tree buffers, ties | recorded | 3,943, 1,410, 3,728 | 1,486, 874, 778 | 1,437, 874, 575 | 1,437, 874, 575 | 1,490, 871, 567 |
| Repair, hold buffers and diodes | recorded | 11,135, 773, - | 10,269, 1,044, 579 | 9,727, 614, 742 | 9,637, 735, 631 | 9,598, 576, 671 |

R27 meets every target of release 1.0 in S16 (SIGNOFF PASS, 29 checks
passed, DRC with the kit's extra rules among them), in the project's own
scripts (OWN SIGNOFF PASS: reset X check, scan shift through all 16 chains,
Gray report, clock report, lane latency) and in its views check (23
items), and every goal of release 1.1 in signoff/brx_top.toml. Figures
worse than 1.0's: the core and control skew, 0.562 ns against 0.557 ns
(limit 0.6 ns), where the limits stage's clock rounds stopped at their
bound (runs/r26_rejoin_blank.rst, section 4); and the lane skew, 0.452 ns
against 0.450 ns (limit 0.5 ns), lane 3's tree as the clock tree stage
built it for the mended RTL's placement. S16's log and the own scripts'
figures are excerpted in runs/r27_signoff_s16.txt.

![Placement of R27 by unit, with its key](runs/layout_place_r27.png)
![Routed R27](runs/layout_route_r27.png)

R25 met every target of release 1.0 in S14 and every goal of release 1.1
but the setup slack (+0.0103 ns); `signoff run --release` on R25 at 219d325
failed the goals check on that item alone (runs/r25_release.txt,
runs/r25_signoff_s14.txt). Its RTL has the two faults that e550db0 mends.

What changed, each at its cause (runs/r11_measure_1_0.rst measured 1.0,
runs/r12_clock_trials.rst judged the changes at the clock tree stage,
runs/r15_gate_load_trial.rst traced the routed skew):

- Leaf structure. 1.0's size-1 gates drove their registers within 25 fF,
  about three registers each, so 257 gates became 4,200. Each register now
  hangs on a `sg13g2_buf_2` leaf buffer (up to eight registers, 40 fF), and
  each leaf buffer on a gate or, for plain registers, a `sg13g2_buf_1`
  branch buffer, the same two stages for gated and plain registers
  (specification 4.1). With gate loads of 45 fF (R13, R14) the routed gate
  stage took 0.15 to 0.50 ns and the core skew came to 0.72 to 0.76 ns;
  within 20 fF it takes 0.14 to 0.29 ns, for 1,486 clones instead of 766
  (review rows L1 to L21 in doc/design_review.rst).
- Upper tree. The tree builder drives about 1,950 core and control sinks
  instead of 4,871, with `sg13g2_buf_16` tree levels over `sg13g2_buf_8`
  sink clusters, sized per level (specification 4.2): 874 tree buffers
  against 1,410. Lane mux test inputs that no tree net in reach can serve
  in time get chains of trunk buffers.
- Leaf balance after global routing, with the control registers balanced
  together with the core ones (flow notes 9.5); R14 had left the control
  registers as the earliest of all.
- Corner parasitics as sign-off scales them: resistance as extracted,
  capacitance 1.12 times at the slow corner and 0.88 times at the fast one
  (flow notes 10.2). The flow had scaled both by 1.11 and 0.89, so that its
  repairs stopped 0.02 to 0.04 ns short of sign-off's hold and setup; R17's
  flow reads +0.213 ns setup as S11 does.
- Antenna diodes out of the fanout count of the repair on the routed
  layout: on R16 the repair buffered 49 nets that were over eight loads
  only with their diodes, which sign-off counts as capacitance, and left
  setup at -1.41 ns (runs/r16_third_1_1.rst).
- Ties. One tie now serves up to eight pins within 120 um (598 ties
  within 80 um in R21, 788 within 40 um in R18, against 1.0's 3,728). Every tied pin
  serves its cell (SRAM BIST and second-port inputs, reset pins of flops
  without reset), so none was removed.
- Repair buffers. They were traced to the nets they repair: more than half
  were the fanout trees of `scan_en` and the core reset that the repair in
  timing-driven global placement built, up to 20 buffers deep. Each signal
  net of over 512 loads now gets a tree by location in the placement stage
  (groups of eight, a buffer at each centre, level by level): on R17's
  placement 4,689 buffers became 3,792 and the placed area fell by
  6,588 um2 (flow notes section 6). Nearly all the rest serve the fanout
  limit on select nets, near their minimum count.
- Synthesis. ORFS's area script maps for delay and then buffers and sizes
  cells up; the flow removed the buffers and repairs timing itself. ABC now
  runs the same script without the buffering and upsizing
  (`flow/synth.tcl`): 6,566 um2 less synthesized logic, and setup at the
  tree stage +0.031 ns on a trial against R17's -0.070 ns. An area-only
  mapping saved 4,835 um2 more but missed setup by 0.388 ns at the tree
  stage (runs/r21_fifth_1_1.rst).
- Hold cells. 494 of R17's 1,044 hold cells sat on shift paths within the
  core clock, since the chains are stitched by location before the clock
  leaves exist. Once the trees are built, each chain now keeps its
  registers and ends and brings each leaf's registers together: on R18,
  11,731 leaf changes along the chains became 3,903, and the tree stage
  took 527 hold cells instead of R17's 785. The hold margin before routing
  is 0.08 ns (was 0.10), since the repair on the routed layout sets the
  final figure.
- Late sink clusters. The tree builder hung 16 sink clusters of R18's spine
  on parents up to 600 um away across a ring column; they arrived at
  2.693 ns on global-route parasitics and the balance put in 1,003 delay
  cells. Such clusters are now hung on a nearer net of the same level
  before the balance: on R18's tree the range became 2.003 to 2.440 ns with
  no balance cell (specification 4.2).
- Power recovery. The first repair on the routed layout sizes down cells
  on paths with slack to spare (margin 0.12 ns): 1,466, 1,445 and 1,457
  cells in R18, R21 and R24 (5,868 um2 in R24). It costs setup: R21's
  second repair, to 0.10 ns, ended at +0.053 ns, so both routed repairs
  repair to 0.16 ns from R24; R24's worst path then was a driver that the
  recovery had taken from `sg13g2_nand2_2` to `sg13g2_nand2_1` on a 196 fF
  net, so from R25 drivers of 100 fF or more keep their size (1,213 cells
  resized in R25). Run earlier in the flow (R22, R23) the resizer crashed
  inside the recovery.
- Corner parasitics in the flow's extraction. `adjust_rc` scales the
  extracted values, and the flow gave the fast corner its factor relative
  to the slow one's, so its fast files held 0.786 of the nominal
  capacitance instead of 0.88: R24's repairs read hold at +0.064 ns where
  sign-off read +0.0427 ns. Fixed for R25 (+0.0677 ns in S14).
- Late clusters hung again now count the clusters already moved onto a
  net: R24 put up to four onto one net and left three upper core clock
  nets with 9 to 11 loads, which sign-off's electrical check failed.
- Outline. The growth share fell from 26% to 16.5%, so the core is
  2,705.8 x 1,931.6 um and the die 2,766.2 x 1,992.1 um (5,510,516 um2 in
  R27 against 5,763,128), at 53% utilization (specification 7; R27:
  52.98%).
- Last electrical repair (limits stage). Each round now repairs hold
  before it routes, and gets a round of its own while hold is under the
  routed repair's margin: on R26 one buffer at a slew limit took hold from
  +0.073 to +0.043 ns. While the core and control registers spread over
  0.54 ns on the extracted layout, up to two rounds hang late clusters
  again and delay the early leaves: R26's routed spread was 0.716 ns, from
  a cluster hung 628 um from its driver, and R27's is 0.562 ns
  (runs/r26_rejoin_blank.rst).
- Code: one routing procedure for both repair stages (`route_edited`), the
  limits stage extracts each layout once and warns at its round bound,
  one placement helper for clock cells (`mean_location`,
  `place_centred`), the unread settings removed, the flow's fanout count
  traced against sign-off's, one helper for the incremental route of the
  leaf balance, and the wire report takes its clock nets from the cell
  count's walk.

## Status

Faults mended in the RTL at e550db0, each shown by the bench run
`rejoin_blank`, which fails on the earlier RTL (runs/r26_rejoin_blank.rst):

- Lane aligner. A lane was waited for as soon as the core saw it open, but
  the lane side accepts entries only once the open level has passed its own
  synchronizer, and a lane reset flushes a held marker. A lane released or
  enabled just before the slot markers, or reset while its marker was held,
  was counted missing after the full 50 us window, and the other lanes lost
  their words behind their held markers. A lane now takes part from the
  marker with which it rejoins (specification 3.2).
- Detection blank. The first sample that could cross after a declaration
  was n_p + 4N + 69 instead of n_p + 4N + 64, so a burst that followed at
  once was not detected (specification 3.5).
- The written reason for the buffer entries' hold cut was false; the
  constraint is unchanged and its reason is corrected
  (constraints/README.rst, section 4).

Release 1.0 (0994529) and the 1.1 layouts up to R25 carry both RTL faults.

Open: release 1.1 is not declared. Its layout R27 gives SIGNOFF PASS in
S16 and in `signoff run --release` at d832a6b, OWN SIGNOFF PASS and views
check PASS, but it was built from R26's clean `make gds` of e550db0 with the
limits stage of 37675ff run again in a copy of R26's build folder. Every
stage before the limits stage is up to date by content at a7fbbfe, so a
clean `make signoff` of a7fbbfe should build the same layout (threads
pinned), but that run, about 2 hours 10 minutes, was not made. Two 1.1
targets end a few picoseconds worse than 1.0's, within their limits: the
core and control skew (0.562 ns against 0.557 ns, limit 0.6 ns) and the lane
skew (0.452 ns against 0.450 ns, limit 0.5 ns); their causes are given in
section Release 1.1.

Weaknesses left: the bench's twelve runs take 47 to 58 s together, over
the 40 s that signoff advises for gate simulation and mutants (about 50 s
before the new run); the limits stage reads the clock spread with its 5%
margin and ended R27 at 0.610 ns there against its 0.54 ns target; the
power recovery crashes in the resizer anywhere but the first routed
repair; the repair-buffer name prefixes are kept in four places
(placement, cell count, power groups, repair roots); diodes taken off
their nets for the routed repairs are put back by net name only.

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
| 1.1 | not released; candidate a7fbbfe (documents and records up to the commit that names it) | power and area recovery at 1.0's targets, with the aligner and blank mended (e550db0); layout R27 (R26 by clean `make gds` of e550db0, limits stage of 37675ff; `make signoff --record` of a7fbbfe, S16): SIGNOFF PASS, OWN SIGNOFF PASS, views check PASS; `signoff run --release` SIGNOFF PASS on R27 at d832a6b (runs/r27_release.txt); not declared until one clean `make signoff` of one commit builds it; earlier layouts R17 (f64b5de), R21 (82048c6), R24 (8a11812), R25 (42878a1) |

To rebuild a release, check its commit out into a clean clone with an empty
build folder and run `make signoff`. The flow pins its thread count
(`NUM_CORES` in the Makefile), so the layout repeats exactly. Main's flow
is release 1.1's and builds R27; release 1.0 stays buildable from 0994529.

## Building and testing

The test command is `make ci`, which `.ci/run` calls (934 s on a clean
clone of d832a6b with an empty HOME, beside a sign-off run; 642 s on
3d90a09 with the machine less loaded). It runs `signoff run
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
