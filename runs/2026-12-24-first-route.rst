First routed pass
=================

The placed database of the netlist with 4,647 flops was carried through the clock tree, global and detailed routing, one ECO round, fill and stream. The run gave a routed database with no router violations, no antenna violations and no overflow, and a GDS. Sign-off passes placement, macros, grid, routing, antenna, corners, parasitics, sdc, constrained and exceptions, and fails slack, clocks and electrical. DRC and LVS were not run in this pass.

.. image:: first_route.png
   :width: 800

Every OpenROAD step ran with 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Stage
     - Wall time
     - Result
   * - cts
     - 2.5 min
     - 4_cts.odb, 40,401 instances
   * - global route and antennas
     - 2 min
     - no overflow, 28.4% of the derated capacity used
   * - detailed route and extraction
     - 12.6 min
     - 0 violations after 5 iterations
   * - eco
     - 7.5 min
     - 169 hold buffers, 352 nets rerouted
   * - finish and gds
     - 0.5 min
     - 78,153 fill cells, 6_final.gds
   * - sign-off (13 checks)
     - 3.5 min
     -

Clock tree
----------

The first tree, with trunk buffers every 100 um, failed the project's clock report at the slow corner:

::

    core_clk   slow    3685    2.300    2.820    2.572  0.521 2.303-2.364  FAIL
    FAIL clock_report: 1 clock and corner pairs

Its SRAM clock pins were also late in the window, behind chains of nine to twelve delay buffers from the latency balancer, and hold repair put 660 buffers in, some of them on the histogram increment, which then missed setup by 0.77 ns. Three changes followed: trunk buffers every 200 um, SRAM clock pins moved up their delay chains to the earliest register arrival, and a second setup pass by sizing only after hold repair. The scan enable, which reached all flops as one net with a 96 ns slew, was buffered before the tree.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - core_clk, slow corner, placement estimates
     - 100 um, before
     - 200 um, after
     - routed, extracted
   * - insertion
     - 2.82 ns
     - 2.38 ns
     - 2.49 ns
   * - skew
     - 0.52 ns
     - 0.42 ns
     - 0.62 ns
   * - SRAM clock pins
     - 2.30 to 2.36 ns
     - 1.97 to 2.08 ns
     - 1.90 to 2.12 ns
   * - setup WNS after the tree
     - -0.77 ns
     - +0.05 ns
     -
   * - hold buffers after the tree
     - 660
     - 355
     -

On the routed layout with sign-off's parasitics, the clock report gave these figures (ns). The core skew of 0.617 ns at the slow corner breaks the 0.6 ns limit, and the report fails on it.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - Slow insertion / skew
     - Typical insertion / skew
     - Fast insertion / skew
   * - core_clk
     - 2.490 / 0.617
     - 1.643 / 0.452
     - 1.159 / 0.365
   * - lane_clk0
     - 1.545 / 0.291
     - 0.961 / 0.163
     - 0.627 / 0.094
   * - lane_clk1
     - 1.379 / 0.098
     - 0.872 / 0.060
     - 0.578 / 0.032
   * - lane_clk2
     - 1.382 / 0.152
     - 0.871 / 0.095
     - 0.576 / 0.055
   * - lane_clk3
     - 1.392 / 0.133
     - 0.880 / 0.085
     - 0.581 / 0.050
   * - pclk
     - 1.155 / 0.094
     - 0.740 / 0.066
     - 0.496 / 0.039

Routing
-------

Global routing used 50 congestion iterations at most and finished without overflow:

::

    Metal2          114963         66434           57.79%             0 /  0 /  0
    Metal3          208915        106793           51.12%             0 /  0 /  0
    Metal4          280263         41694           14.88%             0 /  0 /  0
    Metal5          309535         44650           14.42%             0 /  0 /  0
    Total           913676        259571           28.41%             0 /  0 /  0

Antenna repair took three rounds (37, 9, then 0 violations, and 11 jumpers). At global route core_clk read -0.678 ns of setup and the fast corner -0.134 ns of hold. Detailed routing was started on that, because the estimate at global route reads about 0.6 ns pessimistic here, and after extraction core_clk read +0.036 ns. The router ended with 0 violations, 1,933,589 um of wire (Metal2 529,560, Metal3 798,858, Metal4 289,421, Metal5 315,749 um, nothing on Metal1 or above Metal5) and 288,545 vias. check_antennas then found 3 nets, which the ECO repaired.

ECO
---

::

    before: 11 setup, 44 hold, 19 slew, 0 capacitance misses, 3 antenna nets
    rerouted 352 nets
    after (placement estimates): 0 setup, 0 hold, 23 slew, 0 capacitance misses, 0 antenna nets

The first ECO round locked every existing cell during legalization, resized cells too, and left three overlaps that the fill stage stopped on (DPL-0033, for example place10074 over _59192_). Only cells whose master is unchanged are locked now, and the ECO stage checks the placement itself before rerouting.

Sign-off
--------

::

    FAIL  electrical   6 of 19 items passed
    FAIL  slack        35 of 42 items passed
    FAIL  clocks       21 of 25 items passed
    SIGNOFF FAIL polonaise_agc (not signed off): 10 passed; failed: slack, clocks, electrical

Worst slack for each clock and mode from sign-off, in ns:

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Group
     - func setup slow
     - func hold slow
     - func hold fast
     - func setup fast
   * - core_clk
     - -0.246
     - 0.100
     - 0.043
     - 2.608
   * - lane_clk0 to lane_clk3
     - 8.087 at least
     - 0.170 at least
     - 0.062 at least
     - 8.897 at least
   * - pclk
     - 8.573
     - 0.341
     - 0.106
     - 10.637
   * - crossings (path delay)
     - -0.724
     -
     -
     - 0.856

In shift mode (scan_clk) setup has 16.196 ns to spare at the slow corner, and hold misses by 2.092 ns (slow), 1.257 ns (typical) and 0.784 ns (fast), on about 360 endpoints.

scripts/lane_input_hold.tcl passes on the routed layout with sign-off's parasitics, with at least 0.501 ns (slow) and 0.189 ns (fast) of hold at the lane inputs against the lane_clkN port edge.

Open items
----------

- Shift hold and port skew. With one scan_clk on all six trees, the lane and APB trees (1.1 to 1.5 ns) run about 1 ns ahead of the core tree (2.5 ns). The lane-to-core crossings then miss hold (worst g_lane[0].u_lane_front_end.wr_ptr_gray[3] to its synchronizer, -2.09 ns), outputs miss hold (pready, -1.55 ns), and 101 of 200 port registers lie outside the 1.2 ns window at the slow corner. The capture constraints show the same crossings (-0.87 ns after the tree). The fix is to delay the lane and pclk trees at their roots to the core insertion, then repair hold in shift mode as well.
- Setup in func at the slow corner. core_clk misses by 0.246 ns with sign-off's maximum RC. The crossings miss by 0.724 ns at scan_in[1] and scan_in[0], whose 3.0 ns budget is counted from the mean core arrival (2.2 ns) and so is past the 5.0 ns crossing bound before any wire. That is a matter for the constraints, and the ECO lists it as not repairable. The APB register read (access_address to access_read_data) misses the same bound by 0.49 ns.
- Core skew of 0.617 ns at the slow corner after routing, against 0.6 ns.
- Electrical: 31 pins over the 1 ns slew limit (worst place9905/A, 1.444 ns), 71.4 fF on u_spectrum_ram1 A_DOUT[4] against 64 fF, and a fanout of 16 at clkbuf_0_u_power_loops.error_clk, a root buffer that the tree builder placed below a clock gate. One clock pin has a 323 ps slew at the typical corner (last_data[47] of histogram 1).
- Unchecked: DRC and LVS, and the decks' stricter antenna rule around the SRAMs.

Further checks on the same layout
---------------------------------

The same database and GDS (made from the netlist of commit 913d49e, which the flow's content hashes
tie to that commit) were then judged by more sign-off groups and by the project's own scripts.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - signoff size, structure, crossings
     - pass, once the lockup latches, the ignored lane data bits and every crossing were listed
   * - signoff power, ir
     - pass: 44.85 mW on the workload, 0.096% (1.16 mV) static drop fed over the block's TopMetal1 pins
   * - signoff lvs
     - pass, 11 of 11 items (469 s)
   * - signoff drc
     - fail: 6 markers of TV1.a (TopVia1 width) at x 814.76 to 816.44 um, y 449.73 um, where a TopMetal1 strap is narrowed beside a macro halo; every other rule clean (1,961 s)
   * - scripts/gray_bus_report.tcl
     - pass: spread at most 0.133 ns slow and 0.057 ns fast on all eight buses
   * - scripts/lane_input_hold.tcl
     - pass: +0.501 ns slow, +0.189 ns fast
   * - scripts/capture_hold.tcl
     - fail: -2.092 ns slow, -0.784 ns fast on the lane-to-core pointer synchronizers
   * - scripts/clock_report.tcl
     - fail: core_clk skew 0.617 ns at the slow corner (insertion 2.49 ns)
   * - scripts/reset_x.sh (Icarus, four-state)
     - pass: no control output unknown after reset
   * - scripts/check_topmetal2.py
     - pass: no shape on TopMetal2
   * - scripts/scan_shift.sh (Icarus with the kit's specify delays)
     - fail: 3,287 mismatches from cycle 579 on, across all eight chains; not yet diagnosed whether the chains or the simulation of the kit's models behind the clock tree are at fault

The IR figure is fed over the whole TopMetal1 straps, not at the assumed crossings with the chip's
TopMetal2 straps, so it understates the drop that the grid was designed against. Equivalence, RTL
comparison, gate-level simulation and coverage were not run in this pass.
