==========================================================
R12: leaf structure and tree sizing, judged at the tree
==========================================================

1. Runs
=======

The release 1.1 changes were tried on one placement before any routing.
The flow of 6b58d6c, with the outline share r at 0.10 and the shared ties
of ``flow/place.tcl``, was run through ``make place`` (12 threads), and the
``gates`` and ``cts`` stages were then run on copies of that placement with
the settings below (4 or 8 threads each, side by side). Every figure is at
the slow corner with placement parasitics, from ``gates.txt``,
``cts_clocks.txt``, ``cts_budget_final.txt``, ``cts_tree_cells.txt`` and
``cts_timing.txt`` of each copy. Release 1.0's figures at the same stage
are those of runs/r10_closure.rst.

2. Repair buffers at placement
==============================

``scripts/repair_roots.tcl`` traced each repair buffer of the global
placement back to the net that it repairs. Global placement repairs the
synthesized netlist, which 1.0 and 1.1 share, so these are 1.0's causes as
well (its 8,749 ``placeN`` buffers)::

  Repair buffers of 3_1_global_place.odb by root net: 8745 buffers, 66813.5 um2, 1269 nets
  class                          nets  buffers   area um2 nets > 8 sinks
  SRAM output                       6        6       87.1              0
  logic output                    779     4586    35253.8            471
  register output                 439     1307    10732.2            376
  reset                            44      211     1533.2             43
  test port                         1     2635    19207.2              1
  Buffers by root net fanout (sinks below the buffers)
    1 to 8          378 nets      407 buffers
    9 to 64         818 nets     2171 buffers
    65 to 512        71 nets     1489 buffers
    over 512          2 nets     4678 buffers

Two nets take more than half: ``scan_en`` (2,635 buffers for 14,583 scan
enable pins) and the core reset after its synchronizer (2,043 buffers for
11,952 pins, 11,821 of them ``RESET_B``). The kit's fanout limit of eight
makes a tree of at least one buffer for every seven pins of such a net, so
these are about 25% above that bound. Another 3,660 buffers split 889 nets
of 9 to 512 sinks, mostly channel selects in the correlator and demodulator.
Only 407 buffers sit on nets within the fanout limit, for slew and length.
The repair is therefore the fanout limit at work and not a fault of
placement, and it was left as it is. Global placement with its repair kept
virtual (``-keep_resize_below_overflow 0``) was tried on the same
floorplan: the placement repair then put in 9,397 buffers (cell area
1,359,697 against 1,360,352 um2) and the placed WNS fell from -1.77 to
-3.94 ns, so that setting was not taken.

3. Ties
=======

``flow/place.tcl`` now shares each tie among up to eight pins within 40 um.
The 1,612 low and 2,114 high tied pins kept 261 and 523 ties (3,728
before). The low pins are the SRAMs' unused BIST inputs, the queue's second
port and its masks; the high pins are SRAM delay and mask inputs and the
``RESET_B`` pins of 2,060 flops without a reset (1,024 lane entry flops,
736 in the frame assembler, 300 in the register file), which the kit's
only scan flops need. Every tied pin serves the cell it sits on, so none
was removed.

4. Trials at the clock tree stage
=================================

The following table gives the trials. Clones are the gates beyond the
257 of synthesis. The spread is that of the core registers before the leaf
balance. Insertion and skew are core and control together after repair.

::

  Trial                         clones  leaves  spread (ns)  balance  insertion (ns)  skew   tree buf  cell area  WNS
  1.0 (R8, r10 record)            3943     671  -              61     1.783-2.304    0.521    1410       -       +0.058
  leaf 40 fF, gate 45 fF,          763    3059  1.847-2.791   621     2.279-2.806    0.527     627   1,459,674  +0.046
    buf_8 tree, buf_4 clusters
    (150 um)
  same leaves, 1.0's tree          763    3059  1.576-2.503   879     1.989-2.517    0.528     742   1,472,395  +0.069
    settings (buf_8/buf_16)
  same leaves, buf_16 tree,        763    3059  1.559-2.498   862     1.985-2.512    0.527     741   1,467,064  +0.062
    buf_8 clusters (100 um)
  leaf 45 fF, gate 60 fF,          536    2857  1.969-3.349  3685     2.825-3.355    0.530     655   1,494,024     -
    buf_16 tree, buf_8 clusters

A first cut with the 1.0 leaf load (25 fF on a ``sg13g2_buf_1``) kept 1,011
clones and 4,135 gate leaf buffers, since eight clock pins alone take
23.5 fF; the leaf became a ``sg13g2_buf_2`` at 40 fF, which gives 0.09 ns
of typical slew there. A larger gate load (60 fF) saved 227 clones but
spread the registers over 1.38 ns, through the gates' slow edges, and its
balance took 3,685 delay cells and 27,000 um2 more, with the core 0.85 ns
later. The smaller tree cells were 0.29 ns slower than a
``sg13g2_buf_16`` tree over ``sg13g2_buf_8`` sink clusters at the same skew,
so the latter was taken, with 741 tree buffers against 1.0's 1,410.

The last trial also had the lane mux test inputs land on core leaf nets
about 1.0 ns after their targets (0.79 to 0.87 ns), since with the leaf
stage no upper-tree net within 600 um of the west band arrives that early.
Each such input now gets a chain of ``sg13g2_buf_16`` cells from the
nearest trunk buffer; on the same placement the chains brought the four
inputs to 0.86, 0.97, 0.87 and 0.87 ns.

5. What followed
================

The flow took the 40 fF leaf, 45 fF gate, ``sg13g2_buf_16`` tree and
``sg13g2_buf_8`` clusters, the trunk chains for the lane test inputs, and
an outline share of 0.155 from the last trial's growth (1,467,064 um2 over
1,272,983 um2 at scan, 15.2%, and about a third of a point for the routed
repair), and went to a full run (R13). The balance cells on this placement
(862) came from its denser outline; R13 needed 134.
