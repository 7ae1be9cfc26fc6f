Release 2.2: the AGC switched off and on within one update sequence
=====================================================================

Release 2.2 changes the power loops' behaviour when CONTROL.agc_enable is cleared and set again while an update
sequence runs, and takes the change into a new layout by the released flow. This record gives the fault, the
fix, the test and the build.

Fault and fix
-------------

Release 2.1 clears ``pending`` and ``update_request`` while agc_enable is 0, but the sequencer read agc_enable
only while idle and at a sequence's end. When two CONTROL writes back to back (agc_enable 0 for about 27 cycles)
both took effect inside one 75-cycle update sequence, the sequence's commit set ``pending`` again, its gains and
RF code were applied at the next P1 block end, no manual run took place, and the level stayed at the loop's
value instead of starting again from the manual level. With 64-group blocks that happens for about one write
pair in four, depending on a phase that software cannot see.

Commit 40d10b2 adds the register off_seen to the sequencer. It is set in any cycle of an update sequence in
which agc_enable is 0 and cleared whenever the sequencer is idle. With it set, the sequence's commit leaves
``pending`` clear, and the idle sequencer starts a manual run even if agc_enable is 1 again: the level register
takes the manual level through u_level_gate, and the run loads the manual gains at its end. The RTL assertion
pending_after_on_only holds ``off_seen |-> !pending``. Manual modes now says that the first manual run takes
place however briefly agc_enable is 0, and that if the AGC is enabled again before it the gains keep their values
until it loads the manual gains.

Test
----

Commit 40d10b2 adds the run agc_off_on_update, written from Manual modes, at seeds 1 to 4 in ``make seeds``. It
switches the AGC off and on by two CONTROL writes back to back, four times, both taking effect 3 to 70 cycles into
the update sequence of a block whose four loop gains differ and whose update may move the RF code (RF hysteresis
0 and the RF target at the input power, so that the RF loop moves the code every third block). The bench's loop
model drops an update if agc_enable is 0 at any edge from its sequence's start to its block end, and
rf_gain_code may move only at the P1 block ends where the model applies an update. In the switch to the manual
gains, a pair that both sets of gains give is counted by the bench's error meter only where both give it the
same squares; otherwise the block is marked and an update from it fails the run as not modelled.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Run
     - RTL of 7a7792b (release 2.1)
     - RTL of 40d10b2
   * - agc_off_on_update, seeds 1 to 4 (Verilator with --assert)
     - FAIL, 8496, 5993, 7244 and 5720 misses
     - PASS

.. code-block:: text

   MISS 73618.3 ns agc_off_on_update (agc off and on in the update sequence of block 50): block 51, pair seen 117
     cycles after agc_enable fell: channel 0 sample 49 leaves as 94, which gains 1952 to 1972 give, loop gain 1964
     gives 94, manual gain 288 gives 14. ...
   MISS 73708.3 ns agc_off_on_update (agc off and on in the update sequence of block 50): rf_gain_code moved at the
     core edge at 73663.3 ns, where no update is applied

On the RTL of 40d10b2 the twelve sign-off runs and agc_off_block_end and agc_off_request at seeds 1 to 4 passed in
Verilator with --assert, and ``make bench`` passed (56 s of runs). At seed 3 the four episodes put agc_enable low
from sequence steps 39, 22, 7 and 26 to steps 66, 49, 34 and 56, the manual gains reached the outputs 73 to 105
cycles after agc_enable fell, and rf_gain_code moved 26 times in the run.

Layout
------

The flow ran in the working tree at the flow's pinned 6 threads, from 17:09 to 19:14, with flow inputs equal to
those of commit 40d10b2. The build folder held release 2.1's stages; synthesis's input had changed, so every
stage ran. Synthesis gave 41,711 logic cells (release 2.1's build 41,941).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Finished
     - Result
   * - synthesis to placement
     - 17:16:38
     -
   * - clock tree, shift and capture hold
     - 17:25:16
     -
   * - global route
     - 17:29:03
     - -0.858 ns setup (estimate), no overflow, 242 SRAM diodes
   * - detailed route
     - 17:52:03
     - -0.131 ns setup, -0.113 ns hold, 0 router violations
   * - ECO rounds 1 to 3
     - 18:40:57
     - 29, 0 and 5 setup misses before each round (sign-off's extraction)
   * - closing round
     - 18:59:05
     - +0.060 ns before it, on sign-off's extraction, and 22 slew misses; one buffer ahead of each of the power
       loops' three clock gates (u_gain_push_gate, u_power_high_gate, u_power_low_gate, groups at +0.082 to
       +0.088 ns)
   * - last round
     - 19:02:52
     - no miss before it; database unchanged
   * - skew stage
     - 19:13:39
     - +0.063 ns before it; no clock buffer; three SRAM-input hold cells swapped for sg13g2_dlygate4sd2_1
       (histogram 0's B_DIN[5] and B_DIN[6], histogram 2's B_DIN[12]; setup 0.075 to 0.100 ns before, 0.413 ns
       or more after, hold 0.129 ns or more); 6 nets rerouted
   * - fill, final database, GDS
     - 19:14
     - 50,911 cells, 67.95% of the core

.. code-block:: text

   before: setup 0.063 ns, hold 0.051 ns, 0 slew misses (sign-off extraction)
   skew buffers: 0
   shorter delay cells: 3
   rerouted 6 nets, 0 antenna nets
   after: setup -0.041 ns, hold -0.012 ns, 0 slew misses (placement estimates)

The stage's own figure after rerouting is read with placement estimates for its new nets; the sign-off run below
reads +0.059 ns and +0.051 ns on the same database.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at commit 07c15af found every flow stage up to date and ran the sign-off
run from 19:17, then the project checks, the seed runs and the random-start runs, and ended at 20:41 with status 0.

.. code-block:: text

   SIGNOFF PASS polonaise_agc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS clock_report
   PASS lane_input_hold
   PASS fast worst hold slack   0.048 ns at g_lane[0].u_lane_front_end.g_rd_sync[1].u_rd_sync.stage1$_DFF_PN0_/D, 0 endpoints below zero
   PASS capture_hold
   PASS gray_bus_report: spread within 1.0 ns and delay within 5.0 ns on all eight buses at both corners
   PASS check_topmetal2: no shape on TopMetal2 in polonaise_agc
   PASS check_antenna_strict: no antenna violation in polonaise_agc with diodes counted per layer, 31 rules
   PASS utilization            68.0% of the core (outline set at 56%, ceiling 68% after repair)
   PASS scan_chains            8 chains, 5121 flops, 8 lockup latches
   PASS check_placed
   PASS reset_x: every control output is known after reset
   PASS scan_shift: every chain shifts its stream through unchanged
   PASS pins: 216 pins and the die equal release 1.2's
   PASS  bench        17 of 17 items passed   (make seeds, canceller_close)
   PASS  bench        17 of 17 items passed   (make seeds, canceller_crowded)
   PASS  bench        13 of 13 items passed   (make seeds, agc_off_block_end)
   PASS  bench        13 of 13 items passed   (make seeds, agc_off_request)
   PASS  bench        13 of 13 items passed   (make seeds, agc_off_on_update)
   PASS random_start: 96 runs passed from a random register start (seeds 10 11 12 13 14 15 16 17)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1 (66dcea6)
     - Release 2.2 (07c15af)
   * - setup WNS, slow corner
     - +0.005 ns
     - +0.059 ns (histogram 1's SRAM write data, from h2_forward_old)
   * - hold WNS, fast corner, func / shift
     - +0.050 / +0.050 ns
     - +0.051 / +0.048 ns
   * - core_clk insertion and skew, slow corner
     - 2.565 and 0.560 ns
     - 2.655 and 0.583 ns
   * - lane input hold, fast corner
     - +0.223 ns
     - +0.061 ns (lane 1)
   * - cells, utilization of the core
     - 50,954, 67.95%
     - 50,911, 67.95%
   * - logic cells after synthesis (sign-off's count), flip-flops
     - 41,927, 5,120
     - 41,696, 5,121
   * - wire, vias
     - 2,280,064 um, 356,385
     - 2,285,007 um, 355,360
   * - power, sustained workload, typical corner
     - 47.53 mW
     - 47.37 mW
   * - static IR drop
     - 0.393%
     - 0.351%
   * - port skew, clock slew
     - 0.234 ns, 35 ps
     - 0.386 ns, 47 ps
   * - coverage, lines / branches
     - 97.2% / 93.6%
     - 97.1% / 93.5%
   * - mutants caught, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 19 of 20 (survivors 29 and 97; 103 judged equivalent by sign-off; all three proved by
       ``make formal``)

``signoff run signoff/polonaise_agc.toml --release --out build/signoff/release``, started at 20:10 once the
--record run had written its figures, gave ``SIGNOFF PASS polonaise_agc: 30 passed; not applicable: frozen, rebuilt,
levels, faults``. ``make -j4 views VIEW_SOURCE="release build of release 2.2"`` wrote and read back every view:
func, shift and capture at each corner equal the project's constraints, with 185 timed ports within 1 ps, and the
Liberty views' largest clock-to-output is 3.765 ns (slow), 2.397 ns (typical) and 1.639 ns (fast), each corner
written in a session of its own. The tables in doc/views are this build's, and release 2.1's are in doc/views_2_1.
The twelve bench runs took 65 s in the sign-off run and 68 s in the --release run, against the 40 s that sign-off
asks for, each beside other runs.

Records
-------

``make records`` and ``make register-groups`` wrote release 2.2's Gray-bus report, resync latency, worst paths
and register groups into runs/release_2_2 from this build, and scripts/clock_slack.tcl the clock slack table.
The Gray buses have a widest spread of 0.746 ns (read pointer into lane 0, slow) and a longest delay of 1.324 ns
(write pointer from lane 0, slow), and every resync took 12 cycles (83.29 to 89.65 ns), 8 of the 16 hunts
starting between the markers, with the error register at 0.

Other runs
----------

``make formal`` on the RTL of 40d10b2 proved the survivors' proofs again and failed on mutant 11 as it must (3
min 4 s). ``signoff run --only mutants --record`` at 40d10b2 again passed the mutants and stopped at the record
with "the checks that ran gave no figure". ``make band`` on the RTL of 40d10b2 gave the same five misses with the
same figures as on release 2.1's RTL (+0.38 dB at 38.5 bins, +0.37 at 215.5, +0.87 at 10.5, and +0.46 and +0.39
with three cancellers).

Not checked
-----------

The build is one flow run and one sign-off run, but not one ``make signoff`` invocation from a clean clone: the
flow ran in the working tree, whose flow inputs were those of 40d10b2, in a build folder that held release 2.1's
stages, all of which ran again. The skew stage's estimates after rerouting use placement parasitics, so only the
sign-off run checks its margins. CI (.ci/run from a fresh clone with an empty HOME) passed on daabbc6 in 14 min
33 s; the later commit changes only the README and this record. agc_off_on_update runs with one configuration (64-group blocks, the tuner, the
cancellers and the tilt off) and outside sign-off's coverage, mutant and gate-level checks.
