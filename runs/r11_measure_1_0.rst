============================================================
R11: power and area of release 1.0, measured for release 1.1
============================================================

1. Run
======

Release 1.0's flow was rebuilt from a clean clone of 0994529 with an empty
build folder (`make finish` at the Makefile's 12 threads, layout R8 again),
and `signoff run signoff/brx_top.toml --only power` read its final layout
with the workload activity. It reported `power_mw` 57.435, equal to 1.0's
57.44. The per-instance file of that check (power/instances.tsv) was then
grouped by scripts/power_groups.py, whose output follows. Powers are in mW.
Groups are found by cell and instance name, and units by the first level of
an instance's hierarchical name. Cells that the flow inserts carry no unit,
and synthesis flattened the names of most logic cells, so those stand as
"top level and flat".

2. Power by group
=================

The following table splits 1.0's power by group of cells.

::

  Group                                   cells   internal  switching    leakage      total
  clock tree buffers                       1410     17.167     10.559     0.0020     27.728
  registers                               14325     12.761      0.476     0.0101     13.248
  clock gates and clones                   4200      8.154      0.366     0.0018      8.522
  other logic                            256547      1.012      1.808     0.0047      2.825
  leaf buffers                              671      0.857      1.564     0.0001      2.421
  repair buffers (place)                   8749      0.159      0.901     0.0012      1.062
  SRAM macros                                 9      1.033      0.013     0.0033      1.050
  repair buffers (fanout)                  1539      0.026      0.202     0.0002      0.228
  repair buffers (wire)                     767      0.053      0.106     0.0003      0.159
  clock delay cells                          59      0.070      0.037     0.0000      0.107
  repair buffers (hold)                     773      0.046      0.021     0.0003      0.067
  repair buffers (load_slew)                 46      0.005      0.009     0.0000      0.014
  repair buffers (rebuffer)                  12      0.002      0.001     0.0000      0.003
  repair buffers (max_cap)                    3      0.001      0.001     0.0000      0.002
  ties                                     3728      0.000      0.000     0.0002      0.000
  all                                    292838     41.345     16.066     0.0241     57.435

The clock network (tree buffers, gates and clones, leaf buffers and delay
cells) takes 38.78 mW, two thirds of the block, and the 1,410 upper tree
buffers, every one a sg13g2_buf_16, take 27.73 mW of it, 17.17 mW of that
internal. The registers' 13.25 mW is nearly all internal power of their
clock pins. Logic switching is 1.81 mW, so the workload's data activity is
small beside the clock's.

3. Power by unit
================

The following table gives the same power by top unit, with inserted cells
by group.

::

  Unit                                    cells   internal  switching    leakage      total
  (clock tree buffers)                     1410     17.167     10.559     0.0020     27.728
  u_sync_corr                              9853      9.979      0.533     0.0063     10.518
  u_burst_demod                            2389      4.469      0.060     0.0015      4.530
  (top level and flat)                   256544      1.009      1.797     0.0047      2.811
  (leaf buffers)                            671      0.857      1.564     0.0001      2.421
  u_frame_asm                              3205      1.614      0.006     0.0015      1.622
  u_regs                                    958      1.495      0.058     0.0004      1.553
  u_sample_writer                           850      1.171      0.082     0.0005      1.254
  (repair buffers (place))                 8749      0.159      0.901     0.0012      1.062
  (SRAM macros)                               9      1.033      0.013     0.0033      1.050
  u_out_queue                               506      0.359      0.000     0.0002      0.360
  u_lane_align                               69      0.264      0.027     0.0000      0.291
  g_lane[3]                                 619      0.263      0.008     0.0003      0.271
  g_lane[1]                                 618      0.263      0.005     0.0003      0.268
  g_lane[0]                                 617      0.258      0.006     0.0003      0.264
  g_lane[2]                                 616      0.254      0.007     0.0003      0.261
  (repair buffers (fanout))                1539      0.026      0.202     0.0002      0.228
  (repair buffers (wire))                   767      0.053      0.106     0.0003      0.159
  (clock delay cells)                        59      0.070      0.037     0.0000      0.107
  g_ring[1]                                 251      0.078      0.007     0.0001      0.085
  g_ring[6]                                 248      0.074      0.006     0.0001      0.080
  g_ring[0]                                 246      0.072      0.007     0.0001      0.079
  g_ring[4]                                 244      0.066      0.008     0.0001      0.074
  (repair buffers (hold))                   773      0.046      0.021     0.0003      0.067
  g_ring[5]                                 241      0.060      0.007     0.0001      0.067
  g_ring[7]                                 240      0.058      0.007     0.0001      0.065
  g_ring[3]                                 240      0.058      0.004     0.0001      0.062
  g_ring[2]                                 238      0.054      0.004     0.0001      0.059
  (repair buffers (load_slew))               46      0.005      0.009     0.0000      0.014
  u_ctrl_clk_mux                              1      0.002      0.006     0.0000      0.008
  u_ctrl_rst_sync                             3      0.005      0.000     0.0000      0.005
  (repair buffers (rebuffer))                12      0.002      0.001     0.0000      0.003
  (repair buffers (max_cap))                  3      0.001      0.001     0.0000      0.002
  g_lane_clk[2]                               1      0.000      0.001     0.0000      0.002
  g_lane_clk[3]                               1      0.000      0.001     0.0000      0.002
  g_lane_clk[1]                               1      0.000      0.001     0.0000      0.002
  g_lane_clk[0]                               1      0.000      0.001     0.0000      0.002
  all                                    292838     41.345     16.066     0.0241     57.435
  

The sync correlator holds 9,853 named cells (its registers, clock gates and
clones) and 10.52 mW, and the burst demodulator 4.53 mW. Both are register
banks behind clock gates, so their share follows the register count.

4. Repair buffers
=================

Repair buffers are named by the repair that inserted them. Of the 11,135
buffers that 1.0 counts, the placement-stage repair (`place` names) put in
8,749, the fanout repair 1,539, the wire-length repair 767, slew repair 46,
rebuffering 12 and capacitance repair 3, beside 773 hold buffers. Their
power is small (1.53 mW together), but their area is 94,287 um2 (R10). The
placement-stage repair also buffers the GATE and SCE nets of 257 clock
gates that the gates stage cloned into 4,200, and the scan enable and reset
nets that reach 14,306 registers at a fanout limit of eight. The split of
the 8,749 between these nets, the wire length by net class, and the hold
buffers by class of path were not measured in this run, and stay open.

5. Ties
=======

3,728 ties serve one pin each, since the floorplan stage runs
`repair_tie_fanout -separation 0`. Their power is nil and their area is
27,056 um2.

6. Plan
=======

The clock network is the first target: fewer gate clones, each driving
leaf buffers within the fanout limit, and an upper tree sized for its loads
rather than all sg13g2_buf_16. Sharing ties and removing the clone enable
buffering follow. None of these is built yet.
