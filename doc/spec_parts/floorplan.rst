Outline
-------

The core is a 1.4:1 rectangle sized from the synthesized netlist at RTL freeze. Its area is the standard cell area with every flop counted at the area of its scan twin, plus the six SRAMs, divided by 0.56. The height is rounded up to whole rows (3.78 um) and the width to whole sites (0.48 um). The die adds 10.08 um at the sides and 11.34 um at the top and bottom, which keeps the core origin on the site, row and track grids and leaves room for the pins.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Plan estimate
     - Freeze netlist
   * - flops
     - 4,700
     - 4,647
   * - standard cells after scan replacement
     - 0.59 mm\ :sup:`2`
     - 0.5645 mm\ :sup:`2`
   * - SRAMs
     - 0.484 mm\ :sup:`2`
     - 0.4840 mm\ :sup:`2`
   * - core area at 56%
     -
     - 1.8724 mm\ :sup:`2`
   * - core height, sqrt(area / 1.4) rounded up to 306 rows
     -
     - 1,156.68 um
   * - core width, 1.4 x height rounded up to 3,374 sites
     -
     - 1,619.52 um
   * - core
     - 1,640 x 1,170 um
     - 1,619.52 x 1,156.68 um (56.0%)
   * - die
     -
     - 1,639.68 x 1,179.36 um

The freeze netlist has 564,512 um\ :sup:`2` of standard cells after scan replacement and 484,043 um\ :sup:`2` of SRAMs, so the core needs 1,048,555 / 0.56 = 1,872,420 um\ :sup:`2`. The outline is frozen at these figures (frozen_core in the flow settings) and never grows. The floorplan stage still derives the outline from the netlist it is given and stops with an error if that needs more than 61% of the frozen core. The multiplying correlator of the CW cancellers, added after freeze, raised the netlist to 638,877 um\ :sup:`2` of standard cells after scan replacement, 59.9% of the frozen core with the SRAMs, and the alignment of the frequency loop's sums added about 9,000 um\ :sup:`2` more. The ceiling was raised from 60% to 61% for the second change, and the outline stayed as it was. With CORE_SOURCE=synthesis it uses the derived outline instead, and with CORE_SOURCE=estimate the plan estimate (1,640.16 x 1,171.80 um).

Macro placement
---------------

The macros are found by master name, and the instances of each master are taken in name order. The histogram macro of channel 0 and 1 take the west column of the stack, lower and upper row, and those of channels 2 and 3 the east column. Every macro origin lies on the 0.48 um x grid and the 0.42 um y grid, so it is on the manufacturing grid and on the routing track grid. The SRAM pins themselves do not share one phase of the track pitch, so not every pin lies on a track.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Macros
     - Orientation
     - Position
   * - histogram, lower row
     - MX
     - on the south core edge, pins facing north
   * - histogram, upper row
     - R0
     - 140 um above the lower row (140.23 um after rounding to the track grid), pins facing south
   * - both histogram rows
     -
     - centred in x, 60 um between the two macros of a row
   * - spectrum pair
     - R0
     - against the north and east core edges, 20 um apart, pins facing south

The 60 um gap in each histogram row leaves a 20 um column free of halos, which the soft blockages keep for the clock trunk and its buffers. The stack is 2 x 702.83 + 60 = 1,465.66 um wide and 414.17 um high, which leaves 76.9 um on either side in the core of the first synthesis. The spectrum pair is 2 x 416.64 + 20 = 853.28 um wide.

Halos and blockages
-------------------

Every macro has a halo of 20 um. Rows within the halo are removed, and a hard placement blockage covers the rest of it, so that no cell, repair buffer or lockup latch is placed there. Soft blockages cover the free column in the middle of each histogram row and 40 um squares at the four mouths of the channel, at the two outer top corners of the stack and at the south-west corner of the spectrum pair. The channel itself has no density limit. A partial blockage there was honoured by the legalizer but not by the global placer, and the legalizer then moved about 1,500 cells by up to 230 um.

Pins
----

Pins on the west and east edges are on Metal3 and pins on the north and south edges on Metal2, at least two tracks apart and 20 um clear of the corners.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Edge
     - Ports
     - Region and order
   * - west
     - lane_clkN, lane_rst_nN, lane_dataN, lane_somfN
     - four equal spans from 30 um, lane 0 lowest; within a lane lane_dataN[15:8], lane_somfN, lane_clkN, lane_rst_nN, lane_dataN[7:0] from south to north
   * - east
     - out_data0, out_data1, out_valid, rf_gain_code
     - from 40 um above the histogram stack to 40 um below the spectrum pair
   * - north
     - pclk, presetn, psel, penable, pwrite, pready, pslverr, paddr, pwdata and prdata interleaved
     - from 30 um to 120 um west of the spectrum pair
   * - north
     - core_rst_n, core_clk
     - from 80 um to 30 um west of the spectrum pair, which is near the middle of the edge
   * - south
     - scan_clk, scan_mode, scan_en, scan_in and scan_out interleaved
     - from 20 um to 30 um west of the histogram stack

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 16 40

   * - Layer
     - Direction
     - Width
     - Pitch of a net
     - Purpose
   * - Metal1
     - horizontal
     - 0.44 um
     - 7.56 um
     - rails along the rows
   * - Metal5
     - horizontal
     - 2.0 um
     - 30.24 um
     - mesh over the standard cells, each strap centred on a rail of its own net
   * - Metal5
     - horizontal
     - 2.0 um
     - 20 um
     - straps over every SRAM, crossing its Metal4 pins VDD!, VDDARRAY! and VSS!
   * - TopMetal1
     - vertical
     - 6.0 um
     - 75.6 um
     - straps that are also the block's supply pins

VDD! and VDDARRAY! join VDD, and VSS! joins VSS. The rails reach TopMetal1 through stacked vias at every crossing, and the Metal5 straps reach it through TopVia1. The SRAM straps are 20 um apart per net so that the short VDD! pins near the pin edge (the lower 38.8 um of the single-port macro and 47.0 um of the two-port macro) are crossed at least once in either orientation. TopMetal2 is left to the chip. Where a TopMetal1 strap is narrowed by a macro halo, pdngen leaves out some rail vias (PDN-0110), and those rails are fed from the neighbouring straps.

The grid is designed for a static drop of 2% of 1.2 V (24 mV) per rail. The block power is not known yet, so the drop is derived for an assumed 150 mW (125 mA), and it scales with the power. A Metal1 rail (0.307 ohm per um) serves two rows, about 0.5 uA per um, and is fed every 75.6 um, so it drops i r L^2 / 8 = 0.1 mV. A TopMetal1 strap (0.0035 ohm per um) serves a 75.6 um column, about 4 uA per um, and drops 0.02 mV between chip feeds 100 um apart. The drop is therefore dominated by the chip's own grid and the vias, and the figure that counts is the sign-off measurement.

Scan
----

Every flop is replaced by its scan twin (sg13g2_sdfrbpq_1 for sg13g2_dfrbpq_1, and so on) right after the floorplan, before the grid is built, because scan_replace stops on an IHP database that holds a grid. The chains are stitched after global placement by the flow's own script, since execute_dft_plan adds no lockup latches.

The flops are grouped by the clock mux that their clock comes from, through clock gates and buffers. Each group is ordered in horizontal bands of 40 um, west to east and back. Every chain starts and ends on core flops, so that scan_in and scan_out are timed against core_clk alone in functional mode. The flops of the other domains, one domain after another, fill the last chains, each between four core flops at its head and the rest of its core flops at its tail, and the core flops fill the other chains, all eight of nearly equal length. Where a chain passes from one group to the next, a lockup latch (sg13g2_dllrq_1 with RESET_B tied high) is placed after the last flop of the first group, open while that flop's clock is low. A chain never ends on a synchronizer's first stage (a flop whose data comes straight from another domain or from a port, or whose name holds stage1): its last other flop is moved to the end instead. scan_in[k] drives the scan input of the first flop of chain k, and scan_out[k] is driven through a buffer from the last flop, so that no functional net carries a port. Every scan enable pin is connected to scan_en, through the buffers that repair adds later. The flow writes the chains to its scan report.

Placement
---------

Global placement is timing and routability driven at a target density of 0.62, with one site of padding on either side of every cell. The scan chains are stitched next, every port except the six functional clocks gets a buffer beside its pin, then repair_design and repair_timing for setup run with the derates and uncertainties of the constraints. Legalization allows a displacement of up to 1,000 um in x and 300 um in y, because long-wire buffers from repair can land on a macro up to 150 um from the nearest free row. New cells are joined to the supplies, and the stage then checks the constraints, the supply pins and the power grid, reports the setup slack of each clock at the slow corner, and writes its database.

Flow stages
-----------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Make target
     - Scripts
     - Result in build/flow
   * - synth
     - ORFS synthesis with flow/config.mk, flow/synth_report.tcl
     - 1_synth.odb, 1_2_yosys.v, reports/1_synth_cells.rpt
   * - floorplan
     - flow/floorplan.tcl, flow/scan_replace.tcl, flow/pdn.tcl
     - 2_1_floorplan.odb, 2_2_scan_replace.odb, 2_3_pdn.odb, reports/floorplan.rpt
   * - place
     - flow/global_place.tcl, flow/place.tcl, flow/scan_stitch.tcl
     - 3_1_global_place.odb, 3_place.odb, reports/scan_chains.rpt, 3_check_setup.rpt, 3_place_timing.rpt, 3_place_paths.rpt
   * - check-placed
     - scripts/check_placed.tcl
     - logs/check_placed.log
   * - ci-place
     - place and check-placed
     -

Each stage keeps the hashes of its inputs (the previous database, its scripts, the shared settings and, where read, the constraints) and reruns only when one of them changes content. Synthesis counts the RTL, flow/config.mk and the func constraints among its inputs, since ABC maps to the core_clk period. Every step runs with NUM_CORES threads, 6 by default.

Floorplan check
---------------

scripts/check_placed.tcl reads the placed database and the flow settings and fails when any of the following does not hold.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Rule
   * - settings
     - utilization target 0.56, aspect ratio 1.4, halo and row gap at least 20 um, channel at least 140 um, 8 chains, signals on Metal2 to Metal5
   * - aspect_ratio
     - core width over height within 0.01 of 1.4
   * - utilization
     - cells and macros at most 68% of the core after repair
   * - macros_legal
     - six macros inside the core, on the manufacturing and track grids, fixed, not overlapping
   * - histogram_stack
     - lower row MX on the south core edge, upper row R0, rows aligned and centred within 1 um, gap at least 20 um, channel at least 140 um
   * - spectrum_pair
     - both R0, against the north and east core edges within one track
   * - halos
     - no standard cell within 20 um of a macro
   * - placement
     - every cell placed and check_placement clean
   * - pin_sides
     - every port on its edge, APB and core clock pins west of the spectrum pair, lanes in order from south to north
   * - layers
     - signal pins on Metal1 to Metal5, supply pins on TopMetal1 only, no supply wire on TopMetal2, VDD and VSS with block pins
   * - scan_chains
     - scan_in[k] reaches scan_out[k] for k = 0 to 7, every scan flop on exactly one chain, no plain flop left, a lockup latch at every change of clock source, every scan enable on scan_en, no chain ending on a synchronizer's first stage
