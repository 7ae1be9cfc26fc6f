Closing pass
============

The closing pass rebuilds the block from a clean checkout into an empty build folder, synthesis to GDS, and
judges it with ``make signoff SIGNOFF_FLAGS=--record``. Since the third routed pass it carries the canceller's
frequency-loop alignment (commit 23f1164, reason in runs/2026-12-24-rtl-freeze.rst), the tree stage's SRAM
clock walk (be1fe19), the floorplan ceiling of 61% of the frozen core (d5a8b86), the scan stitcher's rule for
lockup latches (8ecaeaa) and a closing ECO round (3723051 to 1849678). Every stage ran at the flow's default
of 6 threads. It took three builds.

.. image:: closing_pass.png
   :width: 800

Builds
------

The first build, from commit d5a8b86, reached GDS and failed sign-off on one item. Every other check passed,
DRC included (38 minutes), with setup +0.003 ns and hold +0.028 ns. Its figures were recorded in
runs/signoff.csv (commit 407bfc2) as the reference for the runs that followed.

::

    FAIL  crossings    4 of 5 items passed, 141 s
            fail reset/core_rst_n: core_rst_n to g_lane[1].u_storage_reset_sync.stage1: stage 1 of 2
            (g_lane[1].u_storage_reset_sync.stage1) must feed one flip-flop of its own clock and nothing else,
            and feeds g_lane[1].u_storage_reset_sync.stage2, scan_lockup_6_2

The stitcher kept chain ends off synchronizer first stages, but not the last flop of a domain segment, which a
lockup latch follows, and the new placement ended the lane 1 segment of chain 6 on that reset synchronizer's
first stage. The stitcher now swaps such a flop with the nearest one before it in its segment (the latch now
follows stage2), and check_placed fails a lockup latch after a first stage. It fails on the first build's
placement and passes on the second.

The second build, from commit 8ecaeaa into an empty folder, passed crossings and failed on two others:

::

    FAIL  electrical   15 of 19 items passed, 145 s
            fail slew/func/slow_1p08V_125C: 10 pins over; worst ANTENNA_39/A 1.712 ns (at most 1),
            fanout13219/A 1.712 ns (at most 1)
    FAIL  slack        41 of 42 items passed, 146 s
            fail setup/func/slow_1p08V_125C: -0.077108 ns (at least 0),
            u_power_loops.error_magnitude[4]$_DFF_PN0_/Q to u_power_loops.channel_power[14]$_DFF_PN0_/D;
            10 of 10271 endpoints miss, by 0.371 ns in all

The slew misses lie on one net of the scan enable tree, a sg13g2_buf_1 (fanout14028) that drives five
buffers and four antenna diodes over 740 um. Case analysis holds scan_en constant in func, and repair skips
constant nets, so only the test round repairs that tree. The antenna diodes of the last round loaded it again.
The setup miss is a path of 35 cells in the power loops whose capture registers sit behind the clock gate
u_power_loops.u_power_high_gate, clocked 0.37 ns ahead of their source register, and sizing alone had left it
at -0.077 ns. A closing round, 5_6_eco_close (flow/eco_close.tcl), was added after the last ECO round. It
repairs slew with scan_en and scan_mode freed, and puts buffers ahead of a clock gate whose group misses 0.1 ns
of setup margin while the paths out of the group keep 0.3 ns and the hold into it 0.15 ns, with sign-off's
extraction of the last round. ``make gds`` on the second build then reran only that round, finish and the
GDS, because every earlier stage's inputs were unchanged. That is the closing pass judged below, at commit
1849678. A first version of the round stopped on a clock gate without a gated net, and had repaired slew at
half the limit, which took 201 buffers. Both were changed before the round that stands.

Flow
----

The stages of the closing pass, with their wall times at 6 threads. A second build of the same commits ran on
the machine at the same time (the release build, runs/2026-12-25-release-1.0.rst), so the times are those of a
shared machine.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Stage
     - Wall time
     - Result
   * - synthesis
     - 1 min 16 s
     - 39,923 logic cells (564,678 um2), 4,966 flops, buffers and ties aside
   * - floorplan, scan replacement, grid
     - 19 s
     - 646,144 um2 after scan replacement, 60.3% of the frozen core with the SRAMs
   * - global placement, placement
     - 4 min 22 s
     - core_clk -0.121 ns (estimates); 8 chains, 4,966 flops, 8 lockup latches
   * - clock trees
     - 4 min 39 s
     - 10 SRAM clock pins moved to 2.02 to 2.13 ns against an earliest register of 2.04 ns (slow, estimates);
       93 SRAM-pin delay cells; core_clk +0.151 ns setup, +0.078 / +0.040 ns hold (slow / fast)
   * - test modes
     - 2 min 3 s
     - shift hold repaired from 54 endpoints at -0.324 ns; capture hold +0.052 ns before repair
   * - global route
     - 2 min 45 s
     - no overflow, 32.2% of the derated capacity; 36 SRAM-pin delay cells; core_clk -0.746 ns
       (TNS -96.4 ns) before extraction
   * - detailed route
     - 21 min 39 s
     - 0 violations (19 min 48 s in the router); -0.023 ns setup, -0.086 ns hold with the flow's extraction
   * - ECO, func
     - 17 min 30 s
     - before: 67 setup, 18 hold, 10 slew misses, 3 antenna nets; 59 SRAM-pin delay cells; 404 nets rerouted
   * - ECO, test
     - 13 min 15 s
     - before: 10 hold, 9 slew misses; 84 nets rerouted
   * - ECO, func again
     - 14 min 28 s
     - before: 18 setup, 10 slew misses; 23 nets rerouted; the slew misses stayed
   * - closing round
     - 14 min
     - 6 skew buffers at three clock gates of the power loops, the scan enable tree repaired, 31 nets rerouted,
       0 antenna nets
   * - finish, GDS
     - 27 s
     - 48,441 cells without fill besides the six SRAMs, 66.2% of the core

The closing round's report:

::

    before: setup -0.077 ns, hold 0.050 ns, 10 slew misses (sign-off extraction)
    u_power_loops.u_gain_push_gate.u_gate: buffer 1, paths in -0.040 ns before, paths out 6.327 ns, hold in 0.182 ns
    u_power_loops.u_gain_push_gate.u_gate: buffer 2, paths in 0.073 ns before, paths out 6.200 ns, hold in 0.182 ns
    u_power_loops.u_power_high_gate.u_gate: buffer 1, paths in -0.077 ns before, paths out 2.003 ns, hold in 0.292 ns
    u_power_loops.u_power_high_gate.u_gate: buffer 2, paths in 0.036 ns before, paths out 1.878 ns, hold in 0.240 ns
    u_power_loops.u_power_low_gate.u_gate: buffer 1, paths in -0.060 ns before, paths out 1.939 ns, hold in 0.280 ns
    u_power_loops.u_power_low_gate.u_gate: buffer 2, paths in 0.054 ns before, paths out 1.813 ns, hold in 0.228 ns
    skew buffers: 6
    rerouted 31 nets, 0 antenna nets
    after: setup 0.024 ns, hold -0.031 ns, 0 slew misses (placement estimates)

Sign-off
--------

The complete run of ``make signoff SIGNOFF_FLAGS=--record`` at commit 1849678 took 66 min 45 s with its
project scripts (the record check does not apply to a recording run):

::

    SIGNOFF PASS polonaise_agc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every project script of ``make signoff`` passed on the same layout: clock report, lane input hold, capture
hold, Gray-bus report, worst paths, TopMetal2, the stricter antenna deck, check_placed on the final layout,
the four-state reset simulation and the scan shift simulation. runs/signoff.csv, runs/gray_bus_report.txt,
runs/resync_latency.txt and runs/worst_paths.txt were written from this run (``make records``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Third routed pass (38d92c0)
     - Closing pass (1849678)
   * - logic cells, flops
     - 39,615, 4,924
     - 39,923, 4,966
   * - utilization at floorplan, routed
     - 59.9%, 65.9%
     - 60.3%, 66.2%
   * - die area (goal at most 1,933,774 um2)
     - 1,933,773 um2 (no goal then)
     - 1,933,773 um2, goal met
   * - setup WNS func, slow / typ / fast (ns)
     - +0.044 / +2.101 / +2.551
     - +0.005 / +2.037 / +2.460
   * - hold WNS func, slow / typ / fast (ns)
     - +0.108 / +0.099 / +0.050
     - +0.093 / +0.100 / +0.041
   * - hold WNS shift, slow / typ / fast (ns)
     - +0.108 / +0.081 / +0.035
     - +0.058 / +0.057 / +0.041
   * - capture hold, fast (ns)
     - +0.035
     - +0.041
   * - core_clk latest sink, skew, slow (ns)
     - 2.585, 0.429
     - 2.497, 0.553
   * - port skew, clock slew
     - 0.300 ns, 44 ps
     - 0.443 ns, 82 ps
   * - wire, vias
     - 2,172,792 um, 341,594
     - 2,211,163 um, 347,454
   * - power, IR drop
     - 45.77 mW, 0.265%
     - 44.83 mW, 0.140% (1.68 mV)
   * - DRC, LVS
     - 0, 11 of 11
     - 0, 11 of 11
   * - coverage, lines and branches
     - 97.1%, 93.0%
     - 97.1%, 93.8%
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 29 of 30, 17 of 20
   * - bench simulation, all runs
     - 24.5 s
     - 26.6 s

SRAM clocks
-----------

The tree stage moved each SRAM clock pin up its branch to the last net that the clock reaches no earlier than
the earliest register, but the walk stopped at the first tree buffer. Histogram SRAMs 0 and 1 hang on the
macro tree's leaf clkbuf_leaf_9, which the walk never passed, so they stayed at the late edge of the window.
The walk now passes tree buffers as well as delay buffers and stops at the net whose arrival is nearest to
that of the earliest register. Arrival minus the register mean in ns (scripts/clock_report.tcl with
sign-off's extraction):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - SRAM clock pin
     - third pass, slow / fast
     - closing pass, slow / fast
   * - histogram 0, A_CLK and B_CLK
     - +0.251 / +0.128
     - +0.020 / +0.050
   * - histogram 1, A_CLK / B_CLK
     - +0.251 / +0.128
     - -0.117 / -0.085, +0.021 / +0.050
   * - histogram 2, A_CLK and B_CLK
     - +0.024 / +0.023
     - -0.171 / -0.068
   * - histogram 3, A_CLK / B_CLK
     - +0.023 / +0.023, +0.007 / -0.004
     - -0.113 / -0.082
   * - spectrum 0, A_CLK
     - -0.063 / -0.034
     - -0.251 / -0.142
   * - spectrum 1, A_CLK
     - -0.063 / -0.034
     - -0.246 / -0.138

The SRAM-pin delay cells fell from 267 to 190. Hold cells in all rose from 646 to 666, on a netlist with 42
more flops. The histogram increment's write data into the SRAMs lost setup slack, from +0.152 to +0.042 ns at
the slow corner, because the SRAMs now capture earlier. Histogram SRAM 0 and the port B clock of histogram SRAM 1
end near the register mean (+0.02 ns at the slow corner) rather than early, and no reason for that was
traced in this pass.

Worst paths
-----------

runs/worst_paths.txt gives, for each path group of each mode at the slow and fast corners, the worst setup
and hold path with its clock latencies, its cells and its largest stages. The ones that set the margins:

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Mode, corner, check
     - Slack (ns)
     - Path and where its delay lies
   * - func, slow, setup
     - +0.005
     - g_histogram[1].u_clip_histogram.h2_forward_old to last_data[62]: the forwarding select and the 32-bit
       increment, 38 cells and 6.57 ns of logic, captured 0.45 ns earlier than launched (2.046 against
       2.496 ns)
   * - func, fast, setup
     - +2.460
     - u_power_loops.rf_gain_code[7] to the rf_gain_code[7] port, an output budget
   * - func, slow, hold
     - +0.093
     - g_histogram[2].u_clip_histogram.last_data[40] to the SRAM's write data, 7 cells
   * - func, fast, hold
     - +0.041
     - u_register_file.agc_target[17] to the scan input of u_power_loops.channel_power[110], one flop to
       the next, whose clock the closing round delayed
   * - lane clocks, slow setup / fast hold
     - +8.033 / +0.082
     - lockup latches into lane 2 storage; lane 3 storage reset synchronizer into an entry register
   * - pclk, slow setup / fast hold
     - +3.058 / +0.119
     - lockup latch into the acknowledge synchronizer; the pclk reset synchronizer into the held write data
   * - shift, slow / fast, hold
     - +0.058 / +0.041
     - pwdata[28] into the held write data through a delay cell; agc_target[17] into channel_power[110]

The slow-corner setup margin is limited by the histogram update, whose forwarding compare and 32-bit
increment take 38 cells in one cycle, and by the power loops' channel sums (35 cells), which the closing round
skewed. Both capture 0.3 to 0.45 ns earlier than they launch at the slow corner. The next change would give the
histogram's capture registers useful skew the way the closing round does for clock gates, or move the
forwarding select of the histogram update ahead of the increment's register stage in the RTL, with the
freeze record's reason.

CI
--

The Verilator build of the bench made one 8 MB C++ file, most of it one coroutine of 115,587 lines into which
Verilator had inlined every task of the test selection. Each run is now its own initial process, and APB
transfers go through one master process (see the testbench section of the specification). The largest file
is now 1.3 MB and the build takes 38 s where it took 531 s. ``.ci/run`` on a fresh clone with an empty HOME
took 47 min 32 s on commit ceddd51 and 16 min 51 s on commit a5d5794, both passing, and 12 min 7 s on commit 48aecd1, which holds
the closing pass's flow.

Failed or not checked
---------------------

- The first and second builds failed sign-off, as described above; the fixes are in the stitcher, check_placed
  and the closing round.
- The closing round's useful skew is reasoned on sign-off's extraction of the round before and timed without
  parasitics on its own new nets until the route. Only the complete sign-off run judges the result.
- Mutant 28 (the regenerator exponent's fits_q range flag) survives and is unreachable by the update law
  (see the verification section). Control mutants 97 and 102 of the peak search survive and are argued
  equivalent by hand, not proved. Control mutant 101 ('product[LOOP_BITS-1] == product[LOOP_BITS-2]' stuck
  at 0 as the condition of the frequency loop's normalizing shift) came with commit 23f1164 and survives. No
  test was written for it in this pass.
- The crowded case with the outer pair assigned leaves the free middle tone 0.32 dB over its level in the
  model (design review, CW-1), and the bench does not run that order.
- core_clk skew at the slow corner rose from 0.429 to 0.553 ns against the limit of 0.6 ns.
