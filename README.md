# Laramie-BRX

Laramie-BRX is the receive baseband of a multichannel VHF ground radio: an
eight-channel VDL Mode 3 TDMA burst receiver. Four converter lanes, each on
its own 18.48 MHz clock, bring two channels each into one 115 MHz core, which
detects every burst with a differential sync correlator, demodulates it with
a timing loop and phase-domain frequency correction, corrects its header
(Golay) and payload (Reed-Solomon with erasures), and sends one record per
burst to the MAC over AXI4-Stream. Registers sit on AXI4-Lite. The block,
`brx_top`, is hardened flat on IHP SG13G2 with eight ring SRAMs and one queue
SRAM. It is not signed off yet: see the table and the open items below.

![Placed brx_top, cells coloured by unit](runs/layout_place.png)

## Targets and results

Each figure names the run that made it (runs/runs.rst). Placement figures use
estimated parasitics and ideal clocks.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at slow_1p08V_125C with 5% OCV | 8.695 ns, WNS >= 0 | WNS -0.116 ns at placement | P3 (4082f05) |
| Control clock | 17.39 ns | WNS +1.079 ns at placement | P3 |
| Lane clocks | 54.107 ns | WNS +28.87 ns at placement | P3 |
| Utilization | 53% | 52.61% at placement | P3 |
| Outline | about 1.4:1 | core 2711.0 x 1935.4 um (1.40:1) | P3 |
| Placed cells | about 32,000 (estimate); ceiling 64,000 | 75,337 (60,970 synthesized logic cells) | P3 |
| Clear time of eight V/D bursts | 8,200 cycles | 6,116 cycles | bench workload run, signoff 1.6d |
| Hold at fast_1p32V_m40C | >= 0 | not yet measured with a clock tree | - |
| Insertion, core and control | 2.7 ns | no clock tree yet | - |
| Insertion, each lane | 3.5 ns | no clock tree yet | - |
| Skew, core with control / each lane | 0.6 ns / 0.5 ns | no clock tree yet | - |
| Gray pointer buses | 4.0 ns delay, 1.0 ns skew | not yet routed | - |
| Lane latency, latest marker to aligned marker | 214.5 ns | 150.6 ns (RTL estimate, ideal clocks) | unit bench of the lane receiver |
| Static IR drop per rail | 3% | not yet analysed | - |
| AXI4-Lite, AXI4-Stream port budgets | 65%, 45% | constraints checked by `signoff run --early` | P3 |

## Status

Closed: the specification and review table, the reference model and its
vectors, the complete RTL at full size (`CORR_TAPS` = 4), the constraints for
both modes, and the flow through placement with the floorplan and scan rules
checked in CI. Open: the clock tree, routing, GDS, hand-off views and the full
sign-off run; the bench's lane_reset and iq_pairing runs; coverage and
mutants; the placed cell count, which is over the estimate. Every open item
stands in signoff/pending with its figure.

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs
`signoff run signoff/brx_top.toml --only lock,design,bench`, the flow from
synthesis through global placement with its checks (`make ci-flow`), the
floorplan and scan rule check, and `signoff run --early` on the placed
database. Other targets:

| Target | Does |
|---|---|
| `make model` | Regenerates the bench vectors in tests/cases/ from the reference model |
| `make place` | Synthesis, floorplan, scan, power grid and placement into build/flow/ |
| `make check-floorplan` | Holds the placed design to the floorplan and scan rules |
| `make ci-flow-selftest`, `make check-floorplan-selftest` | Show that the flow checks fail on bad inputs |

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
- constraints/README.rst, flow/README.rst, model/README.rst, tb/README.rst
- runs/runs.rst: the run table and the run records
