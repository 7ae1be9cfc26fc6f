Clock trees
-----------

Each functional clock enters through its clock mux (sg13g2_mux2_2 in a clock_mux wrapper), and the tree is built from the mux output. The lane and pclk muxes sit beside their pins, and the core clock mux is moved to the centre of its sinks before the tree is built. The core tree also passes the clock gates of the cancellers, the monitor, the histogram pipelines, the register file and the power loops, and the lane trees the entry gates of the elastic buffers. The tree builder splits each mux output into a tree for the SRAMs and clock gates and one for the registers, builds a tree below every gate, and then balances the branches with delay buffers.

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

The figures are those of the first routed pass after the tree was built, with parasitics estimated from placement, before the core clock mux was moved and the clock nets were corrected as described below. Insertion is the latest rising arrival at a sink, and skew is the spread of the arrivals over all sinks of the clock, SRAM clock pins included.

Core clock mux
~~~~~~~~~~~~~~

Before the tree is built, the core clock mux (u_core_clk_mux) is moved to the mean location of the registers and SRAMs that its output reaches, and the placement is legalized again. Left beside its port on the north edge, the mux lengthened the branch to the SRAMs and clock gates from about 900 um to 1,600 um on average, and the latency balancer then delayed every register by about 1 ns more. On the freeze netlist (second routed pass) the mux was placed at the centre of 3,760 sinks, and the SRAM and clock-gate branch averaged 909 um.

Clock nets after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~

Two corrections are made to the nets driven by tree buffers, clock gates and clock muxes once the tree is built:

- A net with more than 8 loads is split. The upper levels of the tree can drive up to sixteen buffers from one (a fanout of 16 at clkbuf_0_u_power_loops.error_clk on the first routed pass). The loads are sorted by x and cut into the fewest groups of at most 8, of nearly equal size, and each group is driven by a new sg13g2_buf_16 at its centre, so that the branches gain equal delay.
- A register on a trunk net is given a buffer of its own. The tree builder can hang one or two registers on a net that also feeds at least two lower-level buffers. That net is long, and on the first routed pass a register on it (last_data[47] of histogram 1) saw 323 ps of clock slew at the typical corner. Each such register is moved behind an sg13g2_buf_8 placed at the register. Clock gates and SRAMs are left where they are.

On the freeze netlist one net was split and 32 registers were moved off trunk nets.

SRAM clock pins
~~~~~~~~~~~~~~~

The balancer leaves every SRAM clock pin behind a chain of about ten delay buffers. After the tree is built, each SRAM clock pin is moved up its chain to the last net whose arrival at the slow corner is still no earlier than that of the earliest register of core_clk, and delay buffers left without a load are removed. The SRAM clocks then arrive at the early edge of the register window, which lowers the hold that their inputs need and gives the reads more time, while the skew stays that of the registers. On the first routed pass they arrived at 1.97 to 2.08 ns against registers from 1.95 to 2.38 ns at the slow corner. On the freeze netlist all 10 SRAM clock pins were moved, against an earliest register at 2.021 ns. Input setup at the SRAMs has several nanoseconds of slack and pays for it.

Scan enable
~~~~~~~~~~~

The func constraints hold scan_en and scan_mode constant, and timing repair leaves constant nets alone, so placement ends with one scan_en net to every flop. Before the tree is built, the case analysis on both ports is lifted for one repair of slew and fanout and then set again. On the freeze netlist that repair buffered scan_en into a tree of about 850 buffers. The tree is repaired once more with routed parasitics in the ECO test round, where scan_en is left free.

Ports and scan chains
---------------------

Port buffers
~~~~~~~~~~~~

Each port is buffered beside its pin.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Ports
     - Buffer
     - Inserted
   * - all other inputs, and every output
     - sg13g2_buf_4
     - by buffer_ports at placement, after the scan chains are stitched
   * - scan_clk, scan_en, scan_mode
     - sg13g2_buf_8
     - by insert_buffer at the pin, at placement
   * - core_clk, lane_clk0 to lane_clk3, pclk
     - sg13g2_buf_8
     - by insert_buffer at the pin, after the tree and the clock net corrections

buffer_ports leaves out the clock inputs and the inputs that case analysis holds, which is why the scan control ports and the clocks are buffered by insert_buffer. The functional clock ports get their buffer only after the tree. On a trial layout a buffer ahead of a clock mux made the tree builder add about 1 ns of delay buffers to the core tree.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Trial layout, core_clk, slow corner
     - Clock port buffer before the tree
     - Clock port buffer after the tree
   * - delay buffers
     - 88
     - 54
   * - earliest core register
     - 2.73 ns
     - 2.04 ns

On the freeze netlist buffer_ports inserted 104 input and 75 output buffers.

Scan chain ends
~~~~~~~~~~~~~~~

Every chain starts and ends on core flops, so that scan_in and scan_out are timed against core_clk alone in func. Each domain is ordered in horizontal bands of 40 um. The core flops fill the chains in that order, and the flops of the other five domains, one domain after the other, go into the last chains. Each of these chains opens with four core flops, carries its share of the other flops, and ends with the rest of its core flops, with a lockup latch at each change of domain. The number of such chains is the smallest that holds the other flops when each chain keeps eight of its places for core flops, and stitching fails if that number exceeds eight. No chain ends on a synchronizer's first stage (see Scan under Floorplan).

A chain that began in another domain made its scan_in a crossing under the 5.0 ns bound, and the 3.0 ns input budget, counted from the mean core arrival, was past that bound before any wire. The first routed pass missed the bound by 0.724 ns at scan_in[0] and scan_in[1]. On the freeze netlist the 4,660 flops form eight chains of 582 or 583 flops, and chains 6 and 7 carry the other domains with four lockup latches each.

Timing repair after the tree
----------------------------

Once the tree is built and its nets are corrected, the clock port buffers are inserted and the placement is legalized with one site of padding on either side of every cell. The func constraints are then read again, so that each port budget is taken against the register nearest the mean clock arrival. Repair runs in this order, with derates of 0.95 and 1.05 and parasitics estimated from placement:

1. SRAM clock pins moved early, as above.
2. Slew, capacitance and fanout repair with a margin of 20% on slew and capacitance, then setup repair at the slow corner with a setup margin of 0.15 ns (tree_setup_margin in the flow settings).
3. Chains of three or more rebuffer cells are removed (remove_rebuffer_chains in the flow settings), and setup is repaired again by sizing and pin swaps only.
4. The flow-only lane input constraint is loaded (see Lane input hold), and hold is repaired with the slow and fast corners loaded and a margin of 0.05 ns. Every SRAM input is an endpoint here. Each SRAM input pin short of the margin first gets a delay cell (sg13g2_dlygate4sd3_1) of its own, on a net of its own just outside the halo, for up to three rounds (repair_sram_input_hold in the flow settings). The general repair then finds those pins met. It had put its cells on the gates that the histogram's write data shares with the 32-bit increment, which cost the increment 1.3 ns of setup on the third routed pass. The same step runs ahead of the hold repair of the test modes, the global route and every ECO round. On the third pass it added 218 cells after the tree, 10 at the global route and 37 in the first ECO round.
5. Setup is repaired once more by sizing and pin swaps only, which never removes a hold buffer, and hold is repaired again.

The setup margin is needed because the flow's extraction is nominal, while sign-off times the slow corner with maximum RC. On the first routed pass that difference cost 0.25 ns on the histogram increment. Setup repair can string a dozen or more rebuffer cells along one side path, and such a chain then fails on its own delay. The chain is taken out again, and sizing alone repairs what is left.

Hold buffers can land on logic that a long path shares, and a first run that ended after step 4 lost 0.8 ns of setup on the histogram increment. Step 5 and the early SRAM clocks brought core_clk back to positive slack with about 360 hold buffers, where the first run needed 660. On the freeze netlist step 3 removed 13 rebuffer cells, and hold repair inserted 357 buffers and then one more.

Test modes
----------

In shift and capture, scan_mode selects scan_clk at all six clock muxes, so one scan_clk edge clocks all six trees. The functional trees differ in insertion, and on the first routed pass the lane and pclk trees ran about 1 ns ahead of the core tree. The paths between domains then missed hold by 2.09 ns in shift at the slow corner. The test-mode stage balances the scan_clk feed against the trees and then repairs hold in both modes. It runs after the tree and before global routing, as two sessions (4_2_shift and 4_2_capture).

scan_clk feed
~~~~~~~~~~~~~

The shift session removes the buffers between the scan_clk port buffer and the six clock muxes and rebuilds the feed as a buffer chain of its own for each mux. A chain holds one sg13g2_buf_4 for each 150 um, or part of it, of the Manhattan distance from the port buffer to the mux, spaced evenly along an L-shaped path that runs first in x and then in y. The stage fails if the old feed reaches any cell other than a buffer, an inverter or a clock mux, or if it does not reach six muxes.

Pads (sg13g2_buf_4 at the mux input) are then added in rounds until the mean scan_clk arrival at the registers of each domain matches that of the latest domain. The target is the latest mean before padding and is kept fixed. A domain more than 0.06 ns short of the target gets at least one pad in a round, and no more than three quarters of its shortfall divided by the pad delay. The pad delay is measured in each round from the gain of the pads just added (0.12 ns is assumed before the first round). No domain can then overshoot and move the target. Padding ends after a round that adds no pad, or after six rounds. The means are taken at the slow corner with parasitics estimated from placement, and the SRAM clock pins are not counted.

Hold in shift and capture
~~~~~~~~~~~~~~~~~~~~~~~~~

Each session then repairs hold at the slow and fast corners with a margin of 0.05 ns. The shift session uses the shift constraints, and the capture session reads the shift database and uses the capture constraints. Setup is not repaired in either mode, because the 40 ns scan_clk period leaves ample room. The paths that need buffers are those between domains, which the func constraints bound only by set_max_delay. scripts/capture_hold.tcl times capture hold on any database with a tree, including the routed one.

On the freeze netlist (second routed pass) the shift session removed two buffers of the old feed. Three rounds added 42, 7 and 4 pads, at 0.137, 0.137 and 0.134 ns a pad, against a target of 4.104 ns that the core domain set.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Domain
     - Registers
     - Mean scan_clk arrival after padding, slow corner
   * - core_clk
     - 3,723
     - 4.104 ns
   * - lane_clk0
     - 213
     - 4.056 ns
   * - lane_clk1
     - 213
     - 4.159 ns
   * - lane_clk2
     - 214
     - 4.143 ns
   * - lane_clk3
     - 213
     - 4.094 ns
   * - pclk
     - 92
     - 4.134 ns

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Mode
     - Hold misses before repair
     - Worst hold before repair
     - Hold misses after repair
     - Worst hold after repair
   * - shift
     - 61
     - -0.196 ns
     - 0
     - +0.051 ns
   * - capture
     - 0
     - +0.051 ns
     - 0
     - +0.051 ns

Shift hold repair inserted 60 buffers, and capture needed none. The capture report reads 4.181 ns for the pclk mean after the shift repair, and the other means are unchanged.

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

Global routing keeps a macro extension of one gcell round each SRAM. With two gcells the clock leaves at the top of the upper histogram row had no capacity at all, and global routing of the freeze netlist ended with 19 overflows. Global routing runs up to 50 congestion iterations. If overflow remains, the stage writes 5_1_grt_failed.odb with its congestion report and fails, so that an overflowing design never reaches detailed routing.

The global routes then replace the placement estimates. Between global_route -start_incremental and -end_incremental, slew and capacitance are repaired with the 20% margin and hold at both corners, with the lane input constraint loaded, and the placement is legalized with a displacement of at most 200 um in x and 60 um in y. The incremental route writes its congestion report to reports/5_1_congestion_repair.rpt. On a trial layout a two-pin net from the histogram channel to the logic above it detoured round the SRAM stack and reached 323 fF and 3.0 ns of slew, where placement had estimated about 50 fF.

Antennas are then repaired with sg13g2_antennanp diodes for up to five rounds with a ratio margin of 20%, which reroutes the nets concerned. The SRAM LEFs carry antenna values for their pins, so the checker covers the nets into the SRAMs.

Detailed routing runs up to 64 iterations on Metal2 to Metal5 and writes its remaining violations to reports/5_2_route_drc.rpt. The database is written before parasitic extraction, because extraction drops the router's patches. The stage then extracts parasitics with the platform's rules into 5_2_route.spef for its own timing report. The ECO rounds time against sign-off's extraction instead.

On the freeze netlist (second routed pass) global routing ended without overflow at 28.33% of the derated capacity. The repair with the global routes resized 4 cells and inserted 8 buffers for 13 slew violations, and it inserted 23 hold buffers. Antenna repair found 39, then 32, then 0 violations. Detailed routing ended with 0 violations, 1,941,528 um of wire (Metal2 538,306 um, Metal3 810,257 um, Metal4 295,074 um, Metal5 297,890 um) and 290,373 vias. check_antennas then found 7 nets, which the first ECO round repaired.

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 20 20

   * - Stage
     - Parasitics
     - core_clk setup WNS, slow
     - Worst hold, slow
     - Worst hold, fast
   * - 4_cts
     - placement estimates
     - +0.164 ns
     - +0.036 ns
     - +0.037 ns
   * - 5_1_grt
     - global routes
     - -0.671 ns
     - +0.088 ns
     - +0.052 ns
   * - 5_2_route
     - flow extraction
     - +0.027 ns
     - -0.072 ns
     - -0.056 ns

The estimate from the global routes reads about 0.7 ns more pessimistic than the extraction, as it did on the first routed pass (-0.678 ns at global route and +0.036 ns after extraction). The lane and pclk groups keep at least 2.8 ns of setup slack at every stage.

ECO
---

The ECO runs in three rounds, each of which loads the database before it together with sign-off's extraction of that database, one SPEF for each corner. Repair therefore sees the maximum RC that sign-off times the slow corner with. On a trial layout sign-off found misses that the flow's estimates did not show, among them SRAM input hold of -0.16 ns with maximum RC and hold of -0.24 ns in shift on the core-to-pclk synchronizers. For each round the flow writes a copy of the sign-off configuration whose database entry names the input database (for example 5_2_route_signoff.toml), runs signoff run with --only parasitics on it into a folder named after the database (5_2_route_parasitics), and reads the slow and fast SPEF files from there.

.. list-table::
   :header-rows: 1
   :widths: 16 18 30 36

   * - Round
     - Reads
     - Constraints
     - Repairs
   * - 5_3_eco
     - 5_2_route.odb
     - func, with the lane input constraint
     - slew and capacitance, setup with a margin of 0.15 ns, hold
   * - 5_4_eco_test
     - 5_3_eco.odb
     - shift, with scan_en left free
     - slew and capacitance, hold
   * - 5_5_eco_final
     - 5_4_eco_test.odb
     - func, with the lane input constraint
     - slew and capacitance, setup with a margin of 0.15 ns, hold

With scan_en free, the test round times both the scan path and the functional path of every flop against scan_clk, which covers shift and capture in one session. It also reaches the scan enable tree, which case analysis hides from repair in func.

A closing round (5_6_eco_close, flow/eco_close.tcl) follows the three, with sign-off's extraction of 5_5_eco_final.odb. The diodes of the later antenna repairs can load the scan enable tree again after the test round, so the closing round repairs slew and capacitance once more with scan_en and scan_mode freed. It then applies useful skew at clock gates. The tree builder hangs the clock gates on the macro tree, and some gated groups are clocked 0.3 to 0.4 ns ahead of the registers that feed them. For every gate whose gated registers miss 0.1 ns of setup slack, a sg13g2_buf_4 goes ahead of the gate's clock pin, at most three of them, as long as the paths launched by the group keep 0.3 ns and the hold into the group and at the gate's enable keeps 0.15 ns. Setup sizing, the SRAM input delay cells, hold repair, legalization and rerouting follow as in the other rounds. In release 2.2's build it put one buffer ahead of each of the three gates of the power loops (u_gain_push_gate, u_power_high_gate and u_power_low_gate), whose groups read +0.082, +0.088 and +0.082 ns of setup slack with sign-off's extraction of 5_5_eco_final.odb.

The closing round times its new nets without parasitics, so a last round (5_7_eco_last) repeats the func round against sign-off's extraction of 5_6_eco_close.odb. The last round can only size and swap pins. A skew round (5_8_eco_skew, flow/eco_skew.tcl) follows with sign-off's extraction of 5_7_eco_last.odb, and finish.tcl takes its database. A register that still misses setup gets a sg13g2_buf_4 ahead of its clock pin, at most three of them, while the paths out of it keep 0.3 ns, the hold into its data and scan inputs keeps 0.1 ns, and its clock arrives no later than the latest register of its clock before the round. A delay cell that drives an SRAM input within 0.1 ns of its setup limit is swapped for the next shorter one (sg13g2_dlygate4sd3_1, sd2_1, sd1_1), as long as the pin's hold keeps 0.1 ns, because the hold cells at the SRAM inputs are chosen at global route from estimates. Only the new and swapped cells are placed, and only their nets are rerouted. In release 2.2's build the last round found nothing to repair (+0.063 ns with sign-off's extraction), and the skew round added no buffer, swapped three delay cells at the B_DIN pins of histograms 0 and 2 (setup 0.075 to 0.100 ns before, 0.413 ns or more after, hold 0.129 ns or more), and rerouted 6 nets.

Each round counts setup misses, hold misses, slew and capacitance violations and antenna nets. A setup miss whose path starts at an input port that already arrives after the required time cannot be repaired in the layout, and is listed in the stage report instead. When there is nothing to repair, the database is written unchanged. Otherwise:

1. global_route -start_incremental, then repair of slew and capacitance with the 20% margin, setup in the func rounds by sizing and pin swaps only, the SRAM input delay cells and hold with a margin of 0.05 ns. Rebuffering on the routed database stopped a round of the third pass with RSZ-0074 (a global route that reached one of three pins), and the first round of that pass had inserted no buffer.
2. Cells that existed before with an unchanged master are locked during legalization, so only new and resized cells move, and the placement is checked.
3. The wires of every net on a new, resized or moved cell are removed, global_route -end_incremental routes them, and detailed routing completes them.
4. While antenna violations remain, diodes are inserted and detailed routing runs again, for up to three rounds.

Each round writes its database and a report of the same name in reports, with the misses before repair, taken with sign-off's extraction, and after it, taken with placement estimates because the rerouted layout has not been extracted yet. The router's remaining violations and the antenna check go to the round's _drc.rpt and _antennas.rpt reports.

On the freeze netlist (second routed pass) the rounds read the following misses before repair, and the placement estimates showed none after any round.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 12 14 14 16

   * - Round
     - Setup
     - Hold
     - Slew
     - Capacitance
     - Antenna nets
     - Rerouted nets
   * - 5_3_eco
     - 24
     - 11
     - 26
     - 0
     - 7
     - 284
   * - 5_4_eco_test
     - 0
     - 6
     - 22
     - 0
     - 0
     - 51
   * - 5_5_eco_final
     - 1
     - 0
     - 0
     - 0
     - 0
     - 20

Fill and stream
---------------

Fill uses the plain fill cells sg13g2_fill_8, _4, _2 and _1. The decap cells are left out because they can break M1.b. Fill is placed on the database of the last ECO round (5_5_eco_final.odb), and the finished database and its DEF are written as 6_final.odb and 6_final.def. The GDS is streamed by KLayout from the DEF with the platform's technology file and layer map, merged with the cell and SRAM layouts. The technology file is generated next to the DEF, because KLayout resolves its LEF paths from the DEF's folder and would otherwise drop the vias with a warning only. Pin shapes are written on both the drawing and the pin datatype by the layer map.

Grid vias
---------

Where a Metal5 mesh strap crosses the end of a TopMetal1 strap that is narrowed in the passage between the histogram macros, pdngen cuts the strap's TopVia1 row back to the strap end. Its cuts land 0.185 um off those of the rail's via stack at the same place, and the two merge into cuts that break TV1.a (six markers on the first routed pass). After pdngen the grid stage therefore collects the TopVia1 cuts of VDD and VSS, and where cuts of two different vias of one net overlap, the larger via is removed and the smaller one kept. The rail's stack still joins the mesh strap to TopMetal1 at that place. On the freeze netlist two VSS rows were removed, both at x = 815.6 um (y = 268.57 um and 449.64 um).

Flow stages
-----------

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Make target
     - Scripts
     - Result in build/flow
   * - cts
     - flow/cts.tcl, flow/clock_domains.tcl
     - 4_cts.odb, reports/4_cts_timing.rpt, 4_cts_setup_paths.rpt, 4_cts_hold_paths.rpt, 4_cts_skew.rpt
   * - test-modes
     - flow/test_modes.tcl with TEST_MODE=shift, then TEST_MODE=capture
     - 4_2_shift.odb, 4_2_capture.odb, reports/4_2_shift.rpt, 4_2_capture.rpt, 4_2_shift_hold_paths.rpt, 4_2_capture_hold_paths.rpt
   * - route
     - flow/groute.tcl, flow/droute.tcl
     - 5_1_grt.odb, 5_2_route.odb, 5_2_route.spef, reports/5_1_congestion.rpt, 5_1_congestion_repair.rpt, 5_1_grt_timing.rpt, 5_1_grt_setup_paths.rpt, 5_2_route_drc.rpt, 5_2_antennas.rpt, 5_2_route_timing.rpt
   * - eco
     - signoff run --only parasitics, then flow/eco.tcl, for each of the three rounds
     - 5_3_eco.odb, 5_4_eco_test.odb, 5_5_eco_final.odb, the configuration copy and extraction of each input (5_2_route_signoff.toml and 5_2_route_parasitics, and so on), logs/5_2_route_parasitics.log and so on, reports/5_3_eco.rpt and the _drc.rpt and _antennas.rpt reports of each round
   * - finish
     - flow/finish.tcl
     - 6_final.odb, 6_final.def, reports/6_final.rpt
   * - gds
     - KLayout with the platform's def2stream script
     - 6_final.gds, logs/6_gds.log
   * - signoff-views
     - all of the above and synth
     - the netlist, database and GDS that the sign-off configuration names

Each stage keeps the hashes of its inputs as the earlier stages do. The tree, global route and ECO stages also count the flow-only lane input constraint among them, and the test-mode sessions count the shift or capture constraints. An ECO round counts the func and shift constraints, its mode and the report of the sign-off extraction that it reads. The extraction itself reruns when its database is newer than its report.

Clock report
------------

scripts/clock_report.tcl reads a database with a built tree (TREE_DB), loads the slow, typical and fast corners, and reads parasitics from SPEF_SLOW, SPEF_TYP and SPEF_FAST when they are given, else estimates them from placement. For each clock and corner it prints the number of sinks, the earliest, latest and mean arrival, the skew and the span of the SRAM clock pins, and it lists the five earliest and latest sinks of core_clk at the slow corner. It fails when a clock's insertion exceeds 2.7 ns, or its skew exceeds 0.6 ns (core_clk, pclk) or 0.5 ns (lane clocks), at any corner, and when the clock muxes still drive more than eight pins, which means that no tree was built.
