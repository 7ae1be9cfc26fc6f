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
