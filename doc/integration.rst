===============================
POLONAISE-AGC integration notes
===============================

Block
=====

POLONAISE-AGC is delivered as one flat hard block, polonaise_agc, in IHP SG13G2. The capture chip places two instances, one for each LNB feed. The lane receivers must be placed next to the west edge of each instance and the channelizer next to the east edge. The APB fabric connects on the north edge and the test controls on the south edge.

The outline was fixed at RTL freeze and does not grow: the core is 1,619.52 x 1,156.68 um (1.4:1, 56 % utilization) inside a die of 1,639.68 x 1,179.36 um. Signals use Metal1 to Metal5. The power grid uses Metal5 and TopMetal1, and TopMetal2 is left entirely to the chip.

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

The block runs from one core supply at 1.2 V nominal (1.08 V at the slow corner). The SRAM supplies VDD! and VDDARRAY! are joined to VDD inside the block and VSS! to VSS, so the chip sees one VDD and one VSS. The supply pins are the vertical TopMetal1 straps of the block's grid, 6.0 um wide at a pitch of 75.6 um per net, 21 for VDD and 22 for VSS over the full core height. In the passage between the two histogram SRAMs of each row, two shorter VSS straps of 3.0 um feed the rails of the passage and are pins as well. Below the straps the grid has Metal1 rails, a horizontal Metal5 mesh over the standard cells and Metal5 straps over every SRAM.

The chip feeds the block by crossing these straps with its own horizontal TopMetal2 straps, with TopVia2 at the crossings. The block is analysed with the chip strap plan below, in block coordinates, and the chip must match it or make it denser.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Chip TopMetal2 straps
     - Assumed
   * - direction
     - horizontal, across the block's TopMetal1 straps
   * - width
     - 10.0 um
   * - pitch
     - 100 um per net, VDD and VSS alternating 50 um apart
   * - first VDD strap centre
     - y = 50 um
   * - first VSS strap centre
     - y = 100 um

Sign-off feeds each net only at these crossings, not along whole straps. A crossing counts where the whole chip strap lies on a block strap, which gives 252 VDD and 245 VSS feed points, and each point is a source of the block strap's width (6 x 6 um) at the crossing's centre, smaller than the TopVia2 array that a 10 um strap allows. scripts/power_sources.tcl finds the crossings in the routed database and writes them to signoff/power_sources.toml, which the sign-off configuration includes. ``make power-sources`` writes the file again after a change of the grid or the outline. TopMetal2 straps over the block must keep 5 um between lines wider than 5 um that run side by side for more than 50 um (the kit's TM2.bR rule), and the assumed plan leaves 40 um.

The static IR drop limit is 3 % per rail for the block and the chip together, because the drops of the two levels add. The block's grid is designed for 2 % (24 mV) from the crossings, which leaves 1 % for the chip's own drop to them. The table below was measured by the sign-off power and IR checks on the first routed pass (run first-route), at the 44.85 mW of the sustained workload at the typical corner. On the second routed pass (run second-route, 45.11 mW) the drop at the assumed crossings was 0.095 % (1.14 mV), and on the third (run third-route, 45.77 mW) it is 0.265 % (3.19 mV).

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Net
     - At the assumed crossings
     - Chip straps 200 um apart per net
     - Over all pin straps
   * - VDD
     - 0.097 % (1.17 mV)
     - 0.098 % (1.18 mV)
     - 0.096 % (1.16 mV)
   * - VSS
     - 0.085 % (1.02 mV)
     - 0.087 % (1.04 mV)
     - 0.084 % (1.00 mV)

The second column keeps every second chip strap of each net (VDD from y = 50 um, VSS from y = 150 um). The drop hardly depends on where the straps are fed, because it arises in the Metal1 rails and via stacks next to the worst cells rather than in the straps. The worst VDD cell sits at the west edge beside the lower-left histogram SRAM, about 45 um of Metal1 rail from the first VDD strap, where the Metal5 mesh has no VDD straps because the SRAM halo cuts them off before they reach a VDD strap.

Hand-off
========

``make views`` writes the abstract, the timing views, the parasitics and the netlist of the routed block from 6_final.odb into the views folder of the flow directory. The GDS comes from ``make gds`` and the constraints are those of the repository.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - View
     - File
     - Contents
   * - GDS
     - 6_final.gds
     - routed layout of polonaise_agc with the SRAM macros
   * - LEF
     - views/polonaise_agc.lef
     - abstract with the outline, signal pins on Metal2 and Metal3, supply pins on TopMetal1, and obstructions over the whole block on Metal1 to TopMetal1
   * - Liberty
     - views/polonaise_agc_slow_1p08V_125C.lib, views/polonaise_agc_typ_1p20V_25C.lib, views/polonaise_agc_fast_1p32V_m40C.lib
     - timing model of the block at each corner
   * - SPEF
     - views/polonaise_agc_CORNER.spef
     - extracted parasitics of the routed block, one file for each corner
   * - netlist
     - views/polonaise_agc.v
     - routed Verilog netlist, scan chains included
   * - SDC
     - constraints/func.sdc, constraints/shift.sdc
     - constraints of the functional mode and of the scan shift mode
   * - Gray-bus spread report
     - runs/gray_bus_report.txt
     - arrival spread and source to first synchronizer delay of every Gray pointer bus on the final layout
   * - resync latency result
     - runs/resync_latency.txt
     - release-to-output latency measured at the ports over 16 resyncs with random lane phases and skews

Each Liberty view is written in an OpenROAD session that has only its own corner loaded, because with several corners loaded the fast view gets the slow clock-to-output, which hides hold misses at the chip level. The views are characterized with the functional constraints and the routed parasitics of their corner, but without set_driving_cell, because write_timing_model would add the clock port's driving cell to every arc. The chip applies its own drivers. The parasitics are the sign-off run's extraction when it is newer than the database, and otherwise an extraction with the flow's rules. The build reads every Liberty file back in a fresh session and fails unless the clock-to-output falls from the slow to the typical to the fast corner. On the third routed pass the largest clock-to-output at the lightest load is 3.79 ns (slow), 2.37 ns (typical) and 1.59 ns (fast), against 3.66, 2.28 and 1.50 ns on the second.

The block is not signed off until the sign-off run passes, and the README states the current status.
