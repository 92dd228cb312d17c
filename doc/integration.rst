..
   ---------------------------------------------------------------------------
   integration.rst : notes for integrating brx_top into the SoC
   ---------------------------------------------------------------------------

=================================
Laramie-BRX integration notes
=================================

``brx_top`` is delivered as one hard block with its GDS, LEF, Liberty for the
slow, typical and fast corners, netlist, SPEF and an SDC for each mode. These
notes list what the SoC must provide around it.

1. Clocks
=========

``core_clk`` comes from the SoC clock pad at 115 MHz. ``ctrl_clk`` must be
``core_clk`` divided by two in the SoC clock block, with rising edges aligned
at the block pins, because the register file and the core are timed as
synchronous clocks both ways. The two pins lie side by side on the north edge
so that the two trees start together. The block balances its own core and
control trees to within 0.6 ns at the slow corner. Any skew that the SoC adds
between the two pins comes straight off the margin of the 2:1 crossing, so
the two clocks should be routed as a matched pair from the divider.

Each ``lane_clkN`` is forwarded by its converter module through a pad. It is
asynchronous to everything else, and the lane ports are timed against it at
the block pins (0.0 to 11.0 ns after its rising edge).

2. Resets
=========

Every reset is active low and may be asserted at any time without a clock.
Each is synchronized inside the block, so the SoC needs no reset
synchronizers of its own. The effect of each reset alone is given in
:doc:`interface`, section 5. A core reset of any length flushes the lane
buffers. A control reset leaves the receiver running on its last committed
configuration.

3. Software
===========

The block runs from reset with all lanes and channels enabled, unity gains and
the default detection gain. To change the configuration, write the registers
and then write 1 to ``COMMIT``. Counters stop at 0xFFFF and are cleared
together by ``COUNT_CLEAR``. ``ctrl_irq`` is a level, high while any enabled
bit of ``IRQ_STATUS`` is set.

4. Stream
=========

Each burst gives one record of 3 or 19 words (:doc:`interface`, section 2).
The MAC takes slot timing from the records' slot count and position. The
queue holds 256 words. If the MAC holds ``m_axis_tready`` low, the block keeps
receiving and drops whole records once the queue is full, and counts them.

5. Test
=======

In scan test, ``test_mode`` is held at 1. Every domain is then clocked from
``core_clk``, and the reset pins reach the registers directly. The 16 chains
are ``scan_in[i]`` to ``scan_out[i]``, shifted at up to 25 MHz with
``scan_en`` at 1. Chain 0 to 3 hold the lane domains, chain 4 the control
domain and chains 5 to 15 the core.

6. Power and physical
=====================

The block's supply pins are its vertical TopMetal1 straps (VDD and VSS).
TopMetal2 is left free for the SoC grid, whose straps feed the block from
above. The block's own static IR drop is at most 3% on each rail when fed at
those points. Because the SoC grid's drop adds to the block's, the SoC must
hold its own share so that the sum stays within the SoC's supply budget.
Signals route on Metal2 to Metal5 inside the block. Pins lie on the edges
given in the specification (lanes west, AXI4-Lite and clocks north, stream
east, test south).
