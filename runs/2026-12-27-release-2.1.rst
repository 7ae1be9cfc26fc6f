Release 2.1: the AGC switched off, and a new layout
===================================================

Release 2.1 changes the power loops' behaviour when CONTROL.agc_enable is cleared, and takes the change into a
new layout by the released flow, with one more flow stage. This record gives the two faults, the tests and the
fix, a correction of the testbench's APB calibration that the tests brought up, and the build.

Faults and fix
--------------

A manual run shifts its gains through gain_pending, the register that holds a pending update, and ``pending``
stayed set until the run's end. A P1 block end 6 to 30 cycles after agc_enable fell therefore loaded the channel
gains from a partly shifted register, so that channels ran at other channels' loop or manual gains until the
run ended. Separately, update_request was cleared only while the sequencer was idle with agc_enable at 1. A
request set by the error meter in the cycle in which agc_enable fell survived the whole manual period, and at the
next enable it started an update at once, in the middle of a block, from a block measured at the manual gains.
The next block then stepped the level a second time, about 10 dB too far.

Commit 7755b2a clears ``pending`` and ``update_request`` while agc_enable is 0 and makes ``apply`` depend on
agc_enable. An update that is pending when the AGC is switched off, or that completes after it, is dropped, and
the gains keep their values until the first manual run loads the manual gains. The RTL assertion
apply_while_idle holds that gains are only applied while the sequencer is idle. Manual modes states the rule.

Tests
-----

Commit 8353218 adds two tests, written from Manual modes and Update timing, that compute the loops bit-exactly
from the output stream and check every output pair at the ports. They run at seeds 1 to 4 through ``make seeds``.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Run
     - RTL of 86a46ee
     - RTL of 7755b2a
   * - agc_off_block_end, seeds 1 to 4
     - FAIL, 36, 36, 44 and 40 misses
     - PASS
   * - agc_off_request, seeds 1 to 4
     - FAIL, 3263, 3373, 3393 and 3253 misses
     - PASS

.. code-block:: text

   MISS 39163.3 ns agc_off_block_end (agc off 26 cycles before the end of block 24): block 25, pair seen 33 cycles
     after agc_enable fell: ... channel 1 sample -21 leaves as -6, which gains 275 to 323 give, loop gain 2537 gives
     -52, manual gain 339 gives -7.
   MISS 48125.8 ns agc_off_request (agc off after block 26, on in block 30): block 32: channel 0 sample -24 leaves as
     -65, which gains 2758 to 2800 give, gain 892 gives -21.

The twelve-run bench, ``make seeds`` (canceller_close and canceller_crowded 8 of 8 each) and the 96 random-start
runs passed on the new RTL, with the new assertion.

APB calibration
---------------

calibrate_apb took apb_latency after the fork's join, so it held the end of the APB access (176.0 ns) and not the
moment at which rf_gain_code follows the write (70.1 ns). The resync run aimed its requests and judged its hunts
with that value. Its record of release 2.0 counted 8 of 16 hunts between the leading and the lagging marker, but
corrected by 106 ns those hunts started 56 to 100 ns before the leading marker. The aim also took a pclk period
off the wait. Commit 81b656e measures the latency to the RF code's change and aims the request into the window.
The resync run then starts 8 of 16 hunts between the markers, and every resync still takes 12 cycles. The
latency varies from 70.0 to 75.0 ns with the pclk phase, so one calibrated value can be up to 5 ns off.

Layout
------

The flow ran in the working tree at the flow's pinned 6 threads, from 10:10 to 12:08, with flow inputs equal to
those of commit 7755b2a. Synthesis gave 41,941 logic cells (586,768 um2, release 2.0's build 41,811 and 586,931
um2).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Finished
     - Result
   * - synthesis to placement
     - 10:19:07
     -
   * - clock tree, shift and capture hold
     - 10:28:19
     -
   * - global route
     - 10:31:44
     - -0.795 ns setup (estimate), no overflow, 246 SRAM diodes
   * - detailed route
     - 10:57:04
     - -0.040 ns setup, -0.008 ns hold, 0 router violations
   * - ECO rounds 1 to 3
     - 11:48:22
     - 71, 0 and 33 setup misses before each round
   * - closing round
     - 11:59:00
     - -0.063 ns before it, on sign-off's extraction
   * - last round
     - 12:08:26
     - 20 setup misses before it; sizing mended nothing, 7 pin swaps

The sign-off run on that layout (12:14, commit 5b51d77) failed on setup alone: -0.062 ns at the slow corner on six
write-data registers of histogram 0 (last_data), launched by h2_forward_old through the increment. The launch
register is clocked 0.41 ns after the capture registers. Every other check that ran before the run was stopped
passed, LVS included.

Commit aa289fd adds the stage 5_8_eco_skew after the last round. With sign-off's extraction of 5_7_eco_last.odb it
puts a sg13g2_buf_4 ahead of the clock pin of each register that still misses setup. Three builds of the stage
followed, each signed off:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Commit
     - Stage
     - Sign-off of the final layout
   * - aa289fd
     - two buffers on each of the six registers (0.11 ns each)
     - -0.001 ns on histogram 0's B_DIN[0], from the same launch register through the sg13g2_dlygate4sd3_1 that
       hold repair had put at the pin at global route, whose hold had 0.31 ns at the fast corner; run stopped
   * - d925fe5
     - as before, and 16 hold cells at histogram 0's B_DIN pins within 0.1 ns of setup swapped for
       sg13g2_dlygate4sd2_1 (setup +0.33 ns or more after, hold 0.105 ns or more)
     - SIGNOFF PASS, 29 passed, setup +0.010 ns and hold +0.008 ns (at last_data[57]'s scan input SCD, which
       the stage had not checked); the project's clock report failed: the six registers had become the latest
       core_clk sinks (2.645 ns), and the slow-corner skew was 0.640 ns against 0.6 ns. The other project checks that ran before the run was
       stopped passed: lane and capture hold, Gray buses, TopMetal2, the stricter antenna check, the placement
       check (68.0%) and reset_x
   * - 66dcea6
     - a buffer only while the register's clock stays no later than the latest register of its clock before
       the stage (2.565 ns), and hold checked at D and SCD: one buffer on each of the six (clock 2.356 to
       2.365 ns before), the same 16 swaps, 43 nets rerouted
     - below

.. code-block:: text

   before: setup -0.062 ns, hold 0.050 ns, 0 slew misses (sign-off extraction)
   latest register clock arrival (ns): core_clk 2.564891 lane_clk0 1.419006 lane_clk1 1.525012 lane_clk2 1.470790 lane_clk3 1.467546 pclk 1.363521
   g_histogram\[0\].u_clip_histogram.last_data\[57\]$_DFF_PN0_: buffer 1, paths in -0.062 ns before, paths out 6.576 ns, hold in 0.119 ns, clock 2.364 ns
   skew buffers: 6
   g_histogram\[0\].u_clip_histogram.u_histogram_ram.u_sram/B_DIN[0]: sram_hold_groute_2513878 to sg13g2_dlygate4sd2_1, setup 0.001 ns before, 0.325 ns after, hold 0.180 ns
   shorter delay cells: 16
   rerouted 43 nets, 0 antenna nets

The final database and GDS of 66dcea6 were written at 14:46 (SHA-256 3670f1e839a4513c129ca069ecc22ac30bb387b55c6040936f4078b8c0a8c096), 50,954 cells in all and 67.95%
of the core.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at commit 66dcea6 found every flow stage up to date and ran the sign-off
run from 14:46 to 15:37, then the project checks, the seed runs and the random-start runs, and ended at 16:12 with status 0.

.. code-block:: text

   SIGNOFF PASS polonaise_agc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS clock_report
   PASS lane_input_hold
   PASS fast worst hold slack   0.050 ns at u_power_loops.code_load$_DFF_PN0_/SCD, 0 endpoints below zero
   PASS capture_hold
   PASS gray_bus_report: spread within 1.0 ns and delay within 5.0 ns on all eight buses at both corners
   PASS check_topmetal2: no shape on TopMetal2 in polonaise_agc
   PASS check_antenna_strict: no antenna violation in polonaise_agc with diodes counted per layer, 31 rules
   PASS utilization            68.0% of the core (outline set at 56%, ceiling 68% after repair)
   PASS scan_chains            8 chains, 5120 flops, 8 lockup latches
   PASS check_placed
   PASS reset_x: every control output is known after reset
   PASS scan_shift: every chain shifts its stream through unchanged
   PASS pins: 216 pins and the die equal release 1.2's
   PASS  bench        17 of 17 items passed   (make seeds, canceller_close)
   PASS  bench        17 of 17 items passed   (make seeds, canceller_crowded)
   PASS  bench        13 of 13 items passed   (make seeds, agc_off_block_end)
   PASS  bench        13 of 13 items passed   (make seeds, agc_off_request)
   PASS random_start: 96 runs passed from a random register start (seeds 10 11 12 13 14 15 16 17)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0 (b4b62c1, signed off at ee9daff)
     - Release 2.1 (66dcea6)
   * - setup WNS, slow corner
     - +0.015 ns
     - +0.005 ns (histogram 0's last_data[61], from h2_forward_old)
   * - hold WNS, fast corner
     - +0.051 ns
     - +0.050 ns
   * - core_clk insertion and skew, slow corner
     - 2.627 and 0.589 ns
     - 2.565 and 0.560 ns
   * - cells, utilization of the core
     - 50,796, 67.98%
     - 50,954, 67.95%
   * - logic cells after synthesis (sign-off's count)
     - 41,798
     - 41,927
   * - wire, vias
     - 2,307,671 um, 355,751
     - 2,280,064 um, 356,385
   * - power, sustained workload, typical corner
     - 47.31 mW
     - 47.53 mW
   * - static IR drop
     - 0.350%
     - 0.393%
   * - mutants caught, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 18 of 20 (survivors 29, 97 and 103, each proved by ``make formal``)

``signoff run signoff/polonaise_agc.toml --release --out build/signoff/release``, started at 15:38 once the
--record run had written its figures, gave ``SIGNOFF PASS polonaise_agc: 30 passed; not applicable: frozen, rebuilt,
levels, faults``. ``make -j4 views VIEW_SOURCE="release build of release 2.1"`` wrote and read back every view:
func, shift and capture at each corner equal the project's constraints, with 185 timed ports within 1 ps, and the
Liberty views' largest clock-to-output is 3.857 ns (slow), 2.451 ns (typical) and 1.662 ns (fast). The tables in
doc/views are this build's, and release 2.0's moved to doc/views_2_0. The twelve bench runs took 75 s in the
sign-off run and 64 s in the --release run, against the 40 s that sign-off asks for, each beside other runs.

Records
-------

``make records`` and ``make register-groups`` wrote release 2.1's Gray-bus report, resync latency, worst paths
and register groups into runs/release_2_1 from this build, and scripts/clock_slack.tcl the clock slack table.
The Gray buses have a widest spread of 0.729 ns (read pointer into lane 1, slow) and a longest delay of 1.232 ns,
and every resync took 12 cycles (83.29 to 89.65 ns), 8 of the 16 hunts starting between the markers.

Not checked
-----------

The build is one flow run and one sign-off run, but not one ``make signoff`` invocation from a clean clone: the
stages up to the last ECO round ran in the working tree, whose flow inputs were those of 7755b2a, and the skew
stage, fill and GDS were rebuilt at 66dcea6 in the same build folder. The skew stage's own estimates after
rerouting use placement parasitics, so only the sign-off run checks its margins. The setup margin is +0.005 ns, as
small as release 1.2's. ``make band`` was run again on release
2.1's RTL and gave the same five misses. CI (.ci/run from a fresh clone with an empty HOME) passed on d925fe5 in
17 min 31 s and on 00d88dc in 16 min 35 s.
