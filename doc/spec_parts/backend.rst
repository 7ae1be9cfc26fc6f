Clock trees
-----------

Each functional clock enters through its clock mux (sg13g2_mux2_2 in a clock_mux wrapper) beside its pin, and the tree is built from the mux output. The core tree also passes the clock gates of the cancellers, the monitor, the histogram pipelines, the register file and the power loops, and the lane trees the entry gates of the elastic buffers. The tree builder splits each mux output into a tree for the SRAMs and clock gates and one for the registers, builds a tree below every gate, and then balances the branches with delay buffers.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Setting
     - Value
   * - buffers
     - sg13g2_buf_4, sg13g2_buf_8, sg13g2_buf_16 (root sg13g2_buf_16)
   * - leaf clusters
     - at most 8 sinks within 60 um
   * - trunk buffer distance
     - 200 um
   * - non-default rule
     - none
   * - clock layers
     - Metal3 to Metal5

The kit's Liberty limits every pin to a fanout of 8, and the limit binds clock nets too, so no cluster holds more than 8 sinks. A trunk buffer every 100 um gave 2.8 ns of insertion at the slow corner on the core tree, above the 2.7 ns limit. At 200 um the same placement gave 2.4 ns, which is the design target. No non-default rule is applied, because timing repair after the tree can stop on a net that carries one (ODB-0445).

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Clock
     - Limit of insertion
     - Limit of skew
     - Slow corner insertion
     - Slow corner skew
   * - core_clk
     - 2.7 ns
     - 0.6 ns
     - 2.38 ns
     - 0.42 ns
   * - lane_clk0 to lane_clk3
     - 2.7 ns
     - 0.5 ns
     - 1.27 to 1.36 ns
     - 0.10 ns at most
   * - pclk
     - 2.7 ns
     - 0.6 ns
     - 1.11 ns
     - 0.07 ns

The figures are those of the first routed pass after the tree was built, with parasitics estimated from placement. Insertion is the latest rising arrival at a sink, and skew is the spread of the arrivals over all sinks of the clock, SRAM clock pins included.

SRAM clock pins
~~~~~~~~~~~~~~~

The balancer leaves every SRAM clock pin behind a chain of about ten delay buffers. After the tree is built, each SRAM clock pin is moved up its chain to the last net whose arrival at the slow corner is still no earlier than that of the earliest register of core_clk, and delay buffers left without a load are removed. The SRAM clocks then arrive at the early edge of the register window (1.97 to 2.08 ns against registers from 1.95 to 2.38 ns at the slow corner), which lowers the hold that their inputs need and gives the reads more time, while the skew stays that of the registers. Input setup at the SRAMs has several nanoseconds of slack and pays for it.

Scan enable
~~~~~~~~~~~

The func constraints hold scan_en and scan_mode constant, and timing repair leaves constant nets alone, so placement ends with one scan_en net to every flop. Before the tree is built, the case analysis on both ports is lifted for one repair of slew and fanout, which buffers scan_en into a tree of about 830 buffers, and is then set again.

Timing repair after the tree
----------------------------

Once the tree is built, the func constraints are read again, so that each port budget is taken against the register nearest the mean clock arrival. Repair then runs in this order, with derates of 0.95 and 1.05 and parasitics estimated from placement:

1. SRAM clock pins moved early, as above.
2. Slew, capacitance and fanout repair, then setup repair at the slow corner.
3. The flow-only lane input constraint is loaded (see Lane input hold), and hold is repaired with the slow and fast corners loaded and a margin of 0.05 ns. Every SRAM input is an endpoint here.
4. Setup is repaired once more by sizing and pin swaps only, which never removes a hold buffer, and hold is repaired again.

Hold buffers can land on logic that a long path shares, and a first run that ended after step 3 lost 0.8 ns of setup on the histogram increment. Step 4 and the early SRAM clocks brought core_clk back to positive slack with about 360 hold buffers, where the first run needed 660.

Capture-mode hold (one scan_clk edge on all six trees) is not repaired in the flow. scripts/capture_hold.tcl reports it on any database with a tree.

Routing
-------

Signals route on Metal2 to Metal5 with the Metal1 pins of the cells reached by vias, and clock nets on Metal3 to Metal5. Nothing is routed above Metal5, and TopMetal2 stays empty. The tracks of Metal1 to Metal5 use the pitches of the cell grid (0.48 um across and 0.42 um along the rows), set in the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Layer
     - Capacity removed
     - Reason
   * - Metal2
     - 65%
     - cell and SRAM pins, and the detailed router is slowest where Metal2 is crowded
   * - Metal3
     - 50%
     - pins on the east and west edges, and the second most used layer
   * - Metal4, Metal5
     - 15%
     - Metal5 power straps

Global routing runs up to 50 congestion iterations. If overflow remains, the stage writes 5_1_grt_failed.odb with its congestion report and fails, so that an overflowing design never reaches detailed routing. Antennas are then repaired with sg13g2_antennanp diodes for up to five rounds with a ratio margin of 20%, which reroutes the nets concerned. The SRAM LEFs carry antenna values for their pins, so the checker covers the nets into the SRAMs.

Detailed routing runs up to 64 iterations on Metal2 to Metal5 and writes its remaining violations to reports/5_2_route_drc.rpt. The database is written before parasitic extraction, because extraction drops the router's patches. The stage then extracts parasitics with the platform's rules into 5_2_route.spef, which the ECO stage reads.

ECO
---

The ECO stage reads the routed database and its parasitics and counts setup misses, hold misses and slew and capacitance violations. A setup miss whose path starts at an input port that already arrives after the required time cannot be repaired in the layout, and is listed in the stage report instead. When there is nothing to repair, the database is written unchanged. Otherwise:

1. global_route -start_incremental, then repair of slew and capacitance, setup and hold, as after the tree.
2. Cells that existed before are locked during legalization, so only new and resized cells move.
3. The wires of every net on a new, resized or moved cell are removed, global_route -end_incremental routes them, and detailed routing completes them.

The stage writes 5_3_eco.odb and reports/5_3_eco.rpt, with the misses before and after.

Fill and stream
---------------

Fill uses the plain fill cells sg13g2_fill_8, _4, _2 and _1. The decap cells are left out because they can break M1.b. Fill is placed after the ECO, and the finished database and its DEF are written as 6_final.odb and 6_final.def. The GDS is streamed by KLayout from the DEF with the platform's technology file and layer map, merged with the cell and SRAM layouts. The technology file is generated next to the DEF, because KLayout resolves its LEF paths from the DEF's folder and would otherwise drop the vias with a warning only. Pin shapes are written on both the drawing and the pin datatype by the layer map.

Flow stages
-----------

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Make target
     - Scripts
     - Result in build/flow
   * - cts
     - flow/cts.tcl
     - 4_cts.odb, reports/4_cts_timing.rpt, 4_cts_setup_paths.rpt, 4_cts_hold_paths.rpt
   * - route
     - flow/groute.tcl, flow/droute.tcl
     - 5_1_grt.odb, 5_2_route.odb, 5_2_route.spef, reports/5_1_congestion.rpt, 5_1_grt_timing.rpt, 5_2_route_drc.rpt, 5_2_antennas.rpt, 5_2_route_timing.rpt
   * - eco
     - flow/eco.tcl
     - 5_3_eco.odb, reports/5_3_eco.rpt
   * - finish
     - flow/finish.tcl
     - 6_final.odb, 6_final.def, reports/6_final.rpt
   * - gds
     - KLayout with the platform's def2stream script
     - 6_final.gds, logs/6_gds.log
   * - signoff-views
     - all of the above and synth
     - the netlist, database and GDS that the sign-off configuration names

Each stage keeps the hashes of its inputs as the earlier stages do. The tree, routing and ECO stages also count the flow-only lane input constraint among them.

Clock report
------------

scripts/clock_report.tcl reads a database with a built tree (TREE_DB), loads the slow, typical and fast corners, and reads parasitics from SPEF_SLOW, SPEF_TYP and SPEF_FAST when they are given, else estimates them from placement. For each clock and corner it prints the number of sinks, the earliest, latest and mean arrival, the skew and the span of the SRAM clock pins, and it lists the five earliest and latest sinks of core_clk at the slow corner. It fails when a clock's insertion exceeds 2.7 ns, or its skew exceeds 0.6 ns (core_clk, pclk) or 0.5 ns (lane clocks), at any corner, and when the clock muxes still drive more than eight pins, which means that no tree was built.
