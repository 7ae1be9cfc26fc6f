===============================
POLONAISE-AGC integration notes
===============================

Block
=====

POLONAISE-AGC is delivered as one flat hard block, polonaise_agc, in IHP SG13G2. The capture chip places two instances, one for each LNB feed. The lane receivers must be placed next to the west edge of each instance and the channelizer next to the east edge. The APB fabric connects on the north edge and the test controls on the south edge.

The core outline is estimated at 1,640 x 1,170 um (1.4:1, 56 % utilization) and is fixed at RTL freeze, after which it does not grow. Signals use Metal1 to Metal5. The power grid uses Metal5 and TopMetal1, and TopMetal2 is left entirely to the chip.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 20 14 36 30

   * - Clock
     - Frequency
     - Relation
     - Block tree
   * - core_clk
     - 133.3 MHz
     - from the chip PLL, asynchronous to every other clock
     - insertion at most 2.7 ns (built to 2.4 ns), skew 0.6 ns
   * - lane_clk0 to lane_clk3
     - 50 MHz
     - recovered per lane, one frequency at unknown phase, asynchronous to everything else
     - insertion at most 2.7 ns (built to 2.4 ns), skew 0.5 ns each
   * - pclk
     - 40 MHz
     - APB fabric clock, asynchronous
     -
   * - scan_clk
     - 25 MHz
     - test clock, replaces all six functional clocks when scan_mode is high
     -

The clock pins present the insertion delay of the block's own trees, and the Liberty view carries it. The chip does not need to balance any clock of the block against another, because every crossing inside the block is synchronized. scan_mode must be static in functional operation and in shift. In scan mode every register runs on scan_clk, and the eight chains (scan_in[7:0] to scan_out[7:0]) are stitched by placement with lockup latches where a chain crosses from one clock domain to another.

Resets
======

core_rst_n, lane_rst_n0 to lane_rst_n3 and presetn are active low and may be asserted and released at any time, in any order, without relation to any clock. Each is synchronized inside the block, so no external synchronizer is needed. A reset must be held at least for the minimum length given in the Resets section of the specification. core_rst_n also resets the lane side of every lane. A reset of one domain alone leaves the other domains running, and the effect on each of them is given in the same section. While scan_mode is high the reset synchronizers hold their domains out of reset, so test patterns control every register.

After core_rst_n is released, the block comes up with the reset values of the register map. The lanes are aligned by the block without software action as soon as all four lanes deliver words with multiframe markers. The histogram SRAMs are not cleared by a reset, and software clears them through HISTOGRAM_CLEAR before their counts are used.

Port timing
===========

Port budgets are counted from the mean arrival of the clock at the block's registers, so the block's insertion delay is not taken from them. The one exception is the hold of the lane inputs, which is checked from the lane_clkN port edge with the insertion propagated.

.. list-table::
   :header-rows: 1
   :widths: 20 14 12 54

   * - Interface
     - Edge
     - Clock
     - Budget
   * - lane_dataN, lane_somfN
     - west
     - lane_clkN
     - may change from 0 ns to 8.0 ns after the lane clock edge, driven by sg13g2_buf_4
   * - out_data0, out_data1, out_valid
     - east
     - core_clk
     - output delay 3.4 ns, 10 fF load
   * - rf_gain_code
     - east
     - core_clk
     - output delay 4.1 ns, 20 fF load, because the tuner control block sits across the chip
   * - paddr, psel, penable, pwrite, pwdata
     - north
     - pclk
     - input delay 12.5 ns
   * - prdata, pready, pslverr
     - north
     - pclk
     - output delay 11.0 ns, 10 fF load
   * - every port except scan_clk, in shift and capture
     - any
     - scan_clk
     - 16.0 ns in and out (40 % of the 40 ns period)
   * - scan_in, scan_out in functional mode
     - south
     - core_clk
     - 3.0 ns in and out, no functional data

Minimum delays are 0 ns on every port. Every port register sits at its pin. rf_gain_code is a level that changes on a core_clk edge. out_data0 is the earlier sample of each pair.

Power feed
==========

The block runs from one core supply at 1.2 V nominal (1.08 V at the slow corner). The SRAM supplies VDD! and VDDARRAY! are joined to VDD inside the block and VSS! to VSS, so the chip sees one VDD and one VSS. The supply pins are the vertical TopMetal1 straps of the block's grid, 6.0 um wide at a pitch of 75.6 um per net. Below them the grid has Metal1 rails, a horizontal Metal5 mesh over the standard cells and Metal5 straps over every SRAM.

The chip feeds the block by crossing these straps with its own horizontal TopMetal2 straps, with TopVia2 at the crossings. The block's grid is derived for chip straps 100 um apart per net, and the block's IR analysis is meant to place its sources only at those crossings, not along whole straps. The chip must provide straps over the block at least that dense. TopMetal2 straps over the block must keep 5 um between lines wider than 5 um that run side by side for more than 50 um (the kit's TM2.bR rule).

The static IR drop limit is 3 % per rail for the block and the chip together, because the drops of the two levels add. The block's grid is designed for 2 % (24 mV) from its pins, which leaves 1 % for the chip's drop to the block's straps. For an assumed block power of 150 mW the grid's own drop is well below a millivolt, so the drop is dominated by the vias and by the chip's grid. The block power is not yet known, the sources at the crossings are not yet set in the sign-off configuration, and no IR figure has been measured. The README's table of targets gives the measured drop once the sign-off IR check has run on the routed block.

Hand-off
========

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Contents
   * - GDS
     - routed layout of polonaise_agc with the SRAM macros
   * - LEF
     - abstract with the outline, pins, obstructions and supply straps
   * - Liberty
     - timing model of the block at the slow and fast corners
   * - netlist
     - routed Verilog netlist, scan chains included
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - constraints of the functional mode and of the scan shift mode
   * - Gray-bus spread report
     - arrival spread and source to first synchronizer delay of every Gray pointer bus on the final layout
   * - resync latency result
     - release-to-output latency measured at the ports over 16 resyncs with random lane phases and skews

The views are to be built by the repository's Makefile from a clean checkout. Its flow currently ends at global placement, so no hand-off view has been built yet. The block is not signed off until the sign-off run passes, and the README states the current status.
