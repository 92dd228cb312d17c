..
   ---------------------------------------------------------------------------
   r07_third_route.rst : third routed layout with the repair on the routed
                         layout
   ---------------------------------------------------------------------------

=====================================================
R07 Third route, with the repair on the routed layout
=====================================================

Run R3 took the whole flow from the floorplan, on commit a514b97: the outline
sized for 53% at the routed layout (634a5db), the grid with Metal5 across the
core (2957c1f), port buffers (4f67e82), the clock muxes' test inputs taken off
the tree builder (839b1e9), the electrical repair with the fanout limit and
20% margins (839b1e9), and the new ``eco`` stage that repairs the routed
layout on its extracted parasitics (839b1e9, 011af6e, a514b97). P4 is its
placement.

Decisions and the runs that made them
=====================================

Control delay cells and the mux test inputs (S2)
------------------------------------------------

S2 on R2 failed shift-mode hold by 2.90 ns on 180 endpoints from the
AXI4-Lite inputs into ``u_regs``. Its path (``build/signoff_full``, shift,
fast corner) showed the launch reference at a core register clock pin at
1.03 ns and the capture at 2.62 ns::

  delaybuf_0_core_clk ... delaybuf_23_core_clk   (24 x sg13g2_buf_16)
  u_ctrl_clk_mux.u_cell/X (sg13g2_mux2_2)         1.5289
  ctrl_balance_2 .. ctrl_balance_0 (dlygate4sd3)  2.3554
  u_regs.write_addr[5]$_DFF_PN0_/CLK              2.6182
  slack (VIOLATED)                               -1.3001

The tree builder took the muxes' ``A1`` inputs for sinks and delayed them to
the register tree's arrival, and the control delay cells sat behind the mux,
so in shift the control tree was late twice over. R3 takes the ``A1`` inputs
off before the tree, puts the control delay cells in front of ``A0``, and
hangs each ``A1`` on the core tree at its target (flow/README.rst, 9.3). The
clock tree stage of R3 reported::

  g_lane_clk[0].u_lane_clk_mux.u_cell A1: target 1.692 ns, on clknet_1_0_1_core_clk_regs, 0 delay cells, arrival 1.775 ns
  g_lane_clk[1].u_lane_clk_mux.u_cell A1: target 1.655 ns, on clknet_2_0_0_core_clk_regs, 0 delay cells, arrival 1.843 ns
  g_lane_clk[2].u_lane_clk_mux.u_cell A1: target 1.637 ns, on clknet_1_0_0_core_clk_regs, 0 delay cells, arrival 1.469 ns

Leaf balance creeping (two clock tree runs of R3)
-------------------------------------------------

Two clock tree runs on the new placement put 6,373 and 6,405 delay cells into
the core tree and moved its latest register from 3.49 to 3.89 ns and from
3.42 to 4.06 ns (placement estimates)::

  core: plain 2.426 to 3.416 ns, gated 2.261 to 3.267 ns, shift -0.157 ns
  core leaves: 6405 delay cells
  control: 0.902 to 0.984 ns against core 3.257 to 4.056 ns, shift 2.713 ns

Cause: the balance read the latest arrival again in each of its four passes,
and a cell whose delay came out longer than its nominal value raised it, so
the floor rose and every leaf chased it. Fix (839b1e9): the latest arrival is
read once. The third run added 2,528 cells and ended at 2.896 to 3.665 ns. The
first of the two runs also had the cut resistance of the technology LEF
(20 ohm) in the estimates, which was taken back out because the second run
crept the same way with the platform's 2 ohm.

Repair on the routed layout (R2 trials)
---------------------------------------

Three trials of the ``eco`` stage on a copy of R2's routed database found
how the stage must route:

- With the extraction in the same session and the wires kept, the router
  stopped on slanted wires read back at SRAM pins and ports (DRT-1010), and
  with every net's guides it routed every net over the wires already there
  (628,786 markers after its first pass). Extraction drops the router's
  patches from the wires in memory, so it now runs in a session of its own
  (``flow/extract.tcl``).
- With only the changed nets routed, about 600 Metal2 shorts stayed after
  ten passes where new and resized cells sat under kept wires.
- With every wire removed and the guides kept, the router reached no marker
  in four passes (25 minutes on 6 threads), and the antenna repair then
  stopped on fill cells (DPL-0036). Fill now comes out while diodes go in.

On R2, the trial measured the extracted layout before its repair (slow
corner, RC 1.11)::

  slew 24   capacitance 5   fanout 1   setup +0.442 ns   hold +0.021 ns
  core_clk 2.062 to 2.835 ns (0.773), lanes 0.414 to 0.438 ns skew

and after trimming 13 cells and adding 930 leaf cells, before routing again,
core 2.297 to 2.695 ns (0.398).

Flow figures of R3
==================

Stage reports in ``build/flow`` (setup at the slow corner with ``scan_en``
held low, hold at the fast corner; placement, clock tree and global route
figures are estimates, the ``eco`` figures are extracted with the RC taken
1.11 and 0.89 times the rules' values)::

  stage    time (s)  WNS (ns)  TNS (ns)  hold (ns)  cells   cell area (um2)  utilization
  place        59    -0.276   -12.316      -       75,750   1,469,316        50.22%
  cts        1199    +0.030     0        +0.076   83,063   1,659,730        53.68%
  groute      705    -0.123    -0.376    +0.033   83,975   1,674,913        53.95%
  route      1687    -0.107    -0.487    -0.109   83,975   1,674,913        53.95%
  eco        2287    -0.615    -1.300    -0.070   86,094   1,699,559        54.40%

Global routing ended with no overflow (22.89% of the resources used). The
router left no DRC marker and no antenna violation in the ``route`` and
``eco`` stages.

The ``eco`` stage on R3 (``eco_before.txt``, ``eco_after.txt``,
``eco_clocks_*.txt``)::

  before: slew 12  capacitance 1  fanout 1  setup -1.282  hold -0.044
          core and control 2.278 to 3.558 ns (1.280), control 3.250 to 3.296
  clock:  855 balance cells taken out, control centred by -0.600 ns,
          2,891 leaf delay cells, mux A1 inputs retargeted (1 to 2 cells each)
  repair: 33 buffers for slew, capacitance and fanout, 46 hold buffers,
          setup -0.882 -> +0.029 ns on the repair's own view
  after:  slew 9  capacitance 3  fanout 1  setup -0.615  hold -0.070
          core and control 2.607 to 3.493 ns (0.886), control 2.769 to 2.808

The repair's own view of setup was optimistic because its new nets had no
parasitics: after the route, the paths into the correlator history's clock
gate enables came out 0.62 ns short. The worst, at the slow corner with
extracted parasitics::

  u_sync_corr.corr_chan[0]$_DFFE_PN0P_/CLK  2.75  (a plain core leaf, 2 eco leaf cells)
  fanout46113/X (sg13g2_buf_1)              5.15  (1.38 ns on one buffer)
  _132647_/Y (sg13g2_nor3_2)                9.40
  u_sync_corr.g_history[1].u_gate.u_cell/GATE, clock at 9.50 (0.81 ns insertion)
  slack (VIOLATED)                          -0.62

The gate is clocked near the root so that its gated registers are not later
still, and the leaf balance moved the enable's launching registers later, so
the enable path lost about 1.9 ns to the tree.

Second repair (R4)
==================

S3 on R3 (below) failed setup, hold, electrical and clock slew. The second
repair stage (``flow/eco2.tcl``, first run stopped on SRAM pin names that the
timer's search did not find, fixed in 8eaf20c) read R3's repaired layout with
every net extracted::

  before: slew 9  capacitance 3  fanout 1  setup -0.615  hold -0.070
  12 buffers at the limits (sg13g2_buf_8 at 9 drivers, sg13g2_buf_4 at 3 SRAM inputs)
  137 hold buffers; setup -0.524 -> -0.070 ns on the repair's view (RSZ-0062)
  328 nets changed; the whole layout routed again, no DRC marker, no antenna
  after:  slew 0  capacitance 0  fanout 1  setup +0.148  hold +0.036
          86,243 cells, 1,702,063 um2, 54.44%

The clock trees were left as they were, so the clock figures of R3 stand for
R4 (the clock report on R4 is below).

Sign-off runs S3 (on R3) and S4 (on R4)
=======================================

``signoff run signoff/brx_top.toml`` in full, one run on each layout
(``build/signoff/s3``, ``build/signoff/s4``). Summary lines of S3::

  PASS lock design bench size structure antenna placement grid crossings equiv
       coverage macros parasitics corners exceptions constrained sdc routing
       power gatesim mutants lvs ir rtl
  OPEN electrical  8 slew pins (worst _198932_/A 3.368 ns, at most 2.507),
                   4 capacitance pins (fanout46113/X 308.5 fF, at most 300;
                   ring SRAM A_DOUT[13] 68 fF, at most 64), 3 SRAM inputs
                   over the typical-corner slew (A_DIN[26] 0.504 ns, 0.476)
  OPEN slack       func setup -0.651 ns slow, 17 endpoints (clock gate
                   enables); hold -0.076 ns slow, -0.068 ns fast, up to 15
                   endpoints (ring ra_data scan inputs), both modes
  OPEN clocks      2 clock pins at 243 ps at the typical corner (150);
                   port skew in shift now passes (S2: 3.22 ns)
  FAIL drc         nothing fails under its pending row: the main deck (front,
                   back, wells) and the extra-rule parts 0 to 5 found no
                   violation (SRAMs are the kit's black boxes; density not
                   checked); 6,394 s for the whole run
  ERROR record     runs/signoff.csv had no row yet; a run with --record
                   writes it

The full summary is in ``runs/r07_signoff_s3.txt``.

Summary lines of S4, on the layout after the second repair::

  OPEN electrical  1 capacitance pin, g_ring[5].u_ring.ra_data[42]$_DFF_PN0_/Q
                   300.3 fF (at most 300); slew passes
  OPEN slack       functional mode passes setup and hold at every corner;
                   shift hold -0.041 ns fast (scan_in[3] into lane 3, 4
                   endpoints), -0.006 ns typical (lane 3 lane_up into its core
                   synchronizer)
  OPEN clocks      2 clock pins at 239 ps at the typical corner (150)
  FAIL drc         nothing fails under its pending row: the main deck and the
                   extra-rule parts 0 to 5 found no violation; 5,920 s
  PASS record      the figures lie within 2% of runs/signoff.csv, which a run
                   with --record on R4 wrote (build/signoff/s4_record)
  SIGNOFF FAIL brx_top (not signed off): 26 passed; failed: drc; open: slack,
                   clocks, electrical

The DRC row of signoff/pending is removed, as the command asks. The full
summary of S4 is in ``runs/r07_signoff_s4.txt``.

The shift-mode hold misses of S2 (-2.90 ns on 180 endpoints) and its port
skew of 3.22 ns are gone with the mux test inputs on the core tree. The
remaining shift-mode misses are on paths that the functional constraints do
not time as such (an input of another clock, a crossing), so the flow's hold
repair does not see them.

The project's scripts on R4 (``make own-signoff``, excerpt in
``runs/r07_own_signoff_r4.txt``): scan shift 16 of 16 chains, reset X check
0 unknown samples, Gray buses 0.537 / 0.492 ns slow and 0.220 / 0.200 ns fast,
lane latency 144.91 ns, lanes 1.370 to 1.433 ns insertion and 0.091 to
0.160 ns skew, all passing; core and control insertion 3.501 ns and skew
0.818 ns, and utilization 54.51%, failing. On R3 the same scripts gave 3.493
and 0.886 ns and 54.46%.

Insertion and skew of the core tree: three attempts
===================================================

- R1 and R2: the tree builder's tree with the SRAM clock pins on the
  register tree, the plain register branch delayed to the gated range and
  leaf delay cells on estimates: 2.781 and 2.835 ns, skew 0.865 and
  0.773 ns (runs/r06_second_route.rst).
- R3: the same on the resized outline, then leaves trimmed and balanced on
  the extracted layout: 3.493 ns, skew 0.886 ns. Taking 855 balance cells
  out moved the latest register from 3.558 to about 3.4 ns; the gated
  branches stayed there.
- A trial on R3's routed database with a ``sg13g2_buf_16`` after each of the
  72 clock gates: the latest register moved from 3.558 to 3.512 ns before any
  other change, so it was not taken further.

The gated branches of the correlator history set the insertion: the clock
reaches each ``sg13g2_slgcp_1`` at about 0.86 ns and leaves it at about
1.83 ns, and the gate's own five-level tree adds about 1.4 ns. The next step
is more clock gates with fewer registers each in the history (an RTL change,
which needs a reason recorded here after the freeze), so that each gated tree
is shallower.
