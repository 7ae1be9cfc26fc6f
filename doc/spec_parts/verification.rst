Verification
------------

The top-level testbench (module ``polonaise_agc_tb``) is written from this specification and
drives the block at its ports only. It is built with Verilator (``--binary --timing``) and runs
once per test, selected with ``+test=NAME``. Every run is its own initial process, which waits
until the selection is made and does nothing when the name is not its own (see Build time). A
run prints ``MISS`` lines for every failed check and ends with ``BENCH PASS`` or ``BENCH FAIL``. Every run has a watchdog, and a run whose
checks could not be made (a missing vector file, a model that did not complete, a stream that
never started) fails.

Stimulus
~~~~~~~~

The core clock period is taken from ``+period_ns`` (7.5 ns nominal). Every run starts with
the resets inactive for 80 ns and then asserts them, because a two-state simulator starts every
flop at zero and a synchronized reset would otherwise never fall. Each lane clock runs at
20 ns with a random phase, and pclk at 25 ns. scan_clk toggles at 40 ns with scan_mode and
scan_en held low. Lane edges are kept at least 0.25 ns from any core clock edge, so that the
zero-delay simulation never samples a lane register in the cycle in which it changes.

Lane N carries sample x[4k + N] in word k. A word changes 1 ns after the lane clock edge, bits
5:0 are random and ``lane_somfN`` marks every word k that is a multiple of 32. The lanes are
delayed against each other by whole words and a phase. A new skew and phase is applied by
stretching one low phase of each lane clock, so the word stream itself never skips or repeats.
The tuner model scales the input by 0.5 dB per code step of ``rf_gain_code`` around code 128
and follows a code change with a first-order response of 0.5 us.

The APB master is a process of its own, to which the runs hand their accesses one at a time.
It drives its outputs 1 ns after a pclk edge and samples pready, prdata and pslverr 1 ns before
the next edge. An access that waits more than 200 pclk cycles fails as
hung. When presetn falls during an access, the master drops psel and abandons the transfer, as
an APB3 master in the same reset domain would.

Checks
~~~~~~

Most runs keep the AGC and the cancellers off, read the four channel gains through APB and
compare every output sample with the datapath arithmetic applied to the samples that the lanes
delivered. The output must be the input stream in order, grouped by sample index. A jump in the
stream is accepted only after a resync or a reset, only forward and only to the first group of
a multiframe, so any stale, repeated or mixed sample is a miss. The tone meter projects the
output onto each applied tone with a Hann window over 3072 output samples (about 2048 core
cycles), as the canceller section defines its depth figures.

The canceller runs also compare every output sample with a bit-exact model of the cancellers
and the output adder, written from the canceller section. The model is stepped once per core
cycle from the valid pattern seen at out_valid (P1 lies six cycles ahead of it) and from the
P5 samples of the datapath arithmetic, and it is loaded with the start frequency read from
CANCELLER k FREQ. The cycle of assign_strobe is not visible at the ports. The testbench
therefore finds the first output that differs from the uncancelled stream and starts one model
for every strobe cycle of the first canceller from 28 to 10 cycles before that output and of
the second up to 80 cycles after the first. A model is dropped at its first output that differs
from out_data, and the check fails when none is left. It covers 13,333 core cycles (100 us)
from the first changed output and runs only while at most two cancellers are assigned.

The canceller run ends with a clipped tone, which drives the weights into saturation. After a
reset of the whole block, one tone at bin 80.3 is applied at amplitude 2000, which the
converter clips to a near-square wave, and the manual level is set to 127 (gain 4054) with the
AGC off. Its fundamental in P5 is about 10,200, and a regenerator with both lead weights at
their limits returns only about 10,060, so the weights keep growing until they saturate. The
monitor threshold is set to 2^23 (code 800), between the fundamental (about 850) and its third
harmonic (about 750), so that only one canceller is assigned. The stream is aligned while the
tone is still at amplitude 100, because clipped samples repeat and can match a wrong marker
group. The output is then compared with the canceller model for 100 us from the first changed
output. CANCELLER k WEIGHT is read every 12 us, six times, and whenever its Q half is negative
the tone's phase is turned by half a cycle. A half turn makes the frequency loop's dot product
negative, so the loop stays idle and the Q weight moves to its upper limit, where the lead
weight saturates positive. The run fails unless the Q half reads above 0x7000 at least once.

The canceller_close run ends with a returning tone, which makes the frequency loop of canceller 1
normalize its dot product upwards. After a reset of the whole block, tones at bin 30.5 (amplitude
300 at the input) and bin 64.5 (150) are assigned with the manual level at 127, so that canceller 1
takes the weaker one. Both tones and the noise are then switched off, and after 12 us every weight
lies below one unit of the loop's sums. The tone at bin 64.5 then comes back at amplitude 505
(about 8,000 in P5) for 4 us, six times. Each time it starts at the sample whose pair gives the last
update of the early sum (update 63), which the testbench takes from the update count of the
canceller model and the sample index of the pair behind its latest update. The early sum then holds
one update against 33 in the late sum, so the dot product lies below 2^15 but above its floor, and
the loop doubles dot and cross together before the gain shifts. At any other update the dot product
is either above 2^15 or below the floor. The output is compared with the canceller model for
16,000 core cycles (120 us) from the first changed output, and the case fails unless the model of
canceller 1 has normalized its dot product upwards at least once. With its own bring-up and
first sweep, the case adds 0.78 ms of simulated time and about 3 s to the run.

In the monitor run the strong tone is moved for the second sweep to the bin centre three bins
below the peak bin of its canceller, the edge of the zone in which a canceller is kept. The
second sweep is the first one that the peak search reads from table 1 (u_spectrum_ram1), and it
reads that table back to back, one bin per cycle. A read that returns the next bin's data would
place the peak one bin lower, outside the zone, and the canceller would be given a new tone
instead of being kept.

The resync latency is counted in core clock edges from the lane clock edge that writes the last
marker word of the first group into its buffer (the edge after the one that captures it) to the
core clock edge that raises ``out_valid`` with the group's pair 0. Counted from this reference,
the latency does not depend on the lane phases in a zero-delay simulation.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 36 36 14

   * - Run
     - Stimulus
     - Checks
     - Findings
   * - workload
     - Three tones and noise through the tuner model, AGC, cancellers, monitor and histograms on,
       measured after the first sweep has assigned the cancellers
     - ``FIGURE output_msps`` over 1500 periods of lane_clk0 (30 us), at least 199.5, no
       alignment or overflow error, STATUS aligned with four lanes. The window is printed as
       ``FIGURE workload_window_start_ns`` and ``workload_window_end_ns`` for the power run
     -
   * - resync
     - 16 resyncs through CONTROL.resync, each after a new random phase and skew of 0 to 6
       words per lane, half of them aimed between the leading and the lagging lane's marker
     - sample-exact output, restart at a marker group, identical latency across the 16
       resyncs, resync_count advanced by 16, no alignment error. ``RESYNC`` lines give the table
     - DR-1
   * - agc_step
     - Gaussian input at -18 dBFS with sub-converter gains of +0.4, -0.3, +0.2 and -0.3 dB,
       stepped by 10 dB at 78 us (after 40 gain reads from 70 us), then a tone at fs/4 10 dB
       above the noise. The input is then removed, first for 12 us with the AGC off at manual
       level 0 and then for 80 us with the AGC on
     - total gain within 0.5 dB of its final value from 200 us after the step, every channel
       gain within 0.5 dB of its own final value and the RF code constant from then on, channel
       gain spread with the fs/4 tone at most 2.1 dB. At manual level 0 every channel gain must
       equal G(ratio_c) for a ratio from -11 to +11. With no input every gain must equal
       G(127 + ratio_c), CHANNEL_POWER must read 0, and rf_gain_code and RF_STATUS must reach 255
     - R2-1
   * - canceller
     - Tones at bin 40.25 (amplitude 440 at the input, 1760 in e) and bin 150.5 (62.5 and 250),
       then a resync under the converged cancellers
     - the strong tone at -45 dB and the weak tone at -40 dB in the meter windows ending 60, 100
       and 150 us after assignment, frequency words within 200 units of the tones from 100 us,
       no tone ever above its uncancelled level, and the limits again in the window ending
       100 us after the resync. Every output sample for 100 us from the assignment equals the
       canceller model. After that, CANCELLER k WEIGHT must give the amplitude of the
       assigned tone in e within 0.5 dB, at 0.39 e units per weight unit. With the tones off,
       WEIGHT must be below 8 e units when read 30 us later, the frequency word must not move
       in the 20 us before that read, and WEIGHT must read 0 while canceller_enable is 0.
       The clipped tone follows (see Checks)
     - DR-5, DR-13
   * - canceller_close
     - As many tones four bins apart, half a bin off centre, as there are cancellers (amplitude
       1000 in e for two, 672 for three)
     - each tone at -40 dB in the windows ending 60, 100 and 150 us after assignment, frequency
       words within 200 units from 100 us, no tone ever above its uncancelled level, and the
       limits again 100 us after a resync, then WEIGHT, decay and disable as in the canceller run.
       With one or two cancellers, the output for 100 us from the assignment against the
       canceller model. The returning tone follows (see Checks)
     - DR-12
   * - canceller_crowded
     - Three tones four bins apart at bins 60.5, 64.5 and 68.5, whatever the canceller count, in
       two bring-ups. The levels fall with frequency in the first (172, 168 and 164 in e) and
       rise in the second (164, 168 and 172), so that two cancellers take 60.5 and 64.5 first
       and 64.5 and 68.5 after that. In a third bring-up (172, 156 and 168), which the testbench of
       release 1.0 did not have, they take the outer pair. Its middle tone is 0.6 dB below the weaker outer tone,
       because a power code can be 0.26 dB off
     - every assigned tone at -50 dB from 60 us to 150 us after assignment in both bring-ups and
       from 60 to 90 us after a resync in the first, frequency words within 160 units, and no
       tone, assigned or not, ever above its uncancelled level. With two cancellers the tone at
       60.5 bins must stay free in the second bring-up, and the tone at 64.5 bins
       in the third, at most 0.2 dB over its level. With one or two cancellers, the output
       for 100 us from the first assignment against the canceller model. The CW canceller
       section gives these limits under Verification figures
     - DR-12
   * - monitor
     - A tone midway between bins 100 and 101 (amplitude 200 at the input) and one at bin 200
       (6.32), 40 dB and 10 dB above the noise per bin (sigma 18.5 at the input, about 64 in
       power), with the threshold at 64 and a fixed noise seed. After the readback of the
       first table, the weak tone is removed, the strong tone is moved to the bin centre three
       bins below the peak bin of its canceller, and the threshold is raised to 1024 for the
       second sweep
     - the completed table of power codes word for word against the bench's dwell model (A = 0),
       the peak bin and start_freq of every canceller against the peak search rules, both
       tones assigned (a start_freq within 32,768 units of the tone), start_freq of the strong
       tone within 2048 units of 100.5 bins, readback across the
       first swap without hold_swap (sweep_count changes), held readback across the second
       sweep end (sweep_count and table unchanged), swap once hold_swap clears, the strong tone
       kept at the edge of its zone and canceller 1 released after the second sweep
     - DR-11, DR-14
   * - histogram
     - Repeated bins, alternating bins and random samples, then clipping on every channel.
       The 40 reads of busy bins in traffic each start 0 to 11 pclk cycles after the one
       before, so that read requests also meet updates of their bin in the same cycle
     - all 1024 bins exact after traffic, every read in traffic between the bench's count at
       its start and its count at its end plus three, no counting with
       histogram_enable at 0, busy during a clear, every bin after a clear in clipping traffic
       within its count after the clear
     - DR-4
   * - apb
     - Accesses to every register and table region, unmapped addresses, accesses while the
       core is in reset. With one skew and phase for all lanes, lane_clk3 stops for exactly one
       multiframe (32 words), so the other lanes overflow while lane 3 keeps its markers in step.
       The stop is repeated before the overflowed lanes are reset
     - reset values, stored bits, pslverr and zero prdata for unmapped addresses, read-only
       writes and absent cancellers, ERRORS write-one-to-clear after a lane word slip, pslverr
       within the access while the core is in reset and no write landing. After the stop,
       STATUS.lane_overflow must be set for lanes 0 to 2 and clear for lane 3, ERRORS[7:4] must
       match it and the block must realign. Clearing ERRORS leaves the live flag set. The second
       stop can only be reported through the fill seen by the core, because the flags are
       already set, and ERRORS[7:4] must again read 0111. A reset of each overflowed lane clears
       the flags
     - DR-2
   * - resets
     - Each lane reset alone at 40 ns stepped through the lane period, core_rst_n alone at
       60 ns, presetn at 25 ns and core_rst_n at 60 ns stepped through a write in 8.3 ns steps,
       and joint resets, each from a random lane timing and configuration. A lane reset lands
       during the hunt that a resync started, and core_rst_n is asserted in every pclk cycle of
       an ID read
     - no stale or repeated sample after any reset, restart at a marker group, an access in the
       first pclk cycle after presetn completes, reset values after a core reset (no write is
       executed again), every access completes once or with pslverr. After the lane reset in a
       hunt, resync_count must rise by exactly 1. Every ID read must end either with pslverr
       and prdata 0 or without error and with the ID value, and with pslverr when the reset
       came 3 or more cycles before its end
     - DR-2, DR-3, R2-3, R2-4
   * - datapath
     - The reference cases ``datapath_unity``, ``datapath_tilt``, ``datapath_saturate``,
       ``loops_rf_manual`` and ``loops_low_target``, each started from a core reset as their
       own section prescribes. The last runs the level and ratio loops down to an AGC_TARGET of
       5, where the powers reach the lowest bits of the logarithm
     - every output sample of the case, CHANNEL_GAIN, CHANNEL_POWER and RF_STATUS after it
     -
   * - protocol
     - The cases of the protocol model: uneven release after a core reset, a hunt started one
       word after the leading lane stored its marker, lane 2 reset at write pointer 11 just
       before a core edge, a core reset of one core period and again of 60 ns, and eight
       resyncs each requested right after the first group of the one before, then eight
       written back to back. Last, 16 capture cycles with scan_mode high and scan_en low, in
       which core_clk and the lane clocks follow scan_clk edge for edge
     - sample-exact output and restart at a marker group after each case, the first group of
       the uneven release on the markers of the following multiframe, the hunt window closed
       bit after it, no overflow error in ERRORS or STATUS. Across the capture cycles the stream
       goes on without a gap or error, and at least one pair leaves during them, which shows
       that the core and every lane domain take scan_clk
     - DR-1, DR-3

Seed runs
~~~~~~~~~

A sign-off bench holds twelve runs, so ``make seeds`` runs the rest on a design file for each
test (tests/seed_runs.txt): canceller_close and canceller_crowded at seeds 1 to 8, and the four
runs below at seeds 1 to 4. They run with noise of 45 to 75 LSB rms, sub-converter gains of
+1.0, -1.0, +0.5 and -0.5 dB, 64-group blocks, both loop shifts at 1 and a ratio limit of 11,
with the manual level and the target drawn from the seed. A resync starts block 0, and from
then on the testbench computes the level and ratio loops bit-exactly from the output stream
(error meter, logarithm, loop steps, gain conversion, and the gains of block n applied at the
end of block n + 1, unless agc_enable is 0 at any edge from the start of block n's sequence to
that end) and checks every output pair against them. The write that changes
agc_enable is started at the pclk edge whose measured write-to-core latency puts the change on
the wanted core edge, and block ends are predicted from output pairs three groups earlier, where
the lane and core clocks repeat their phases.

.. list-table::
   :header-rows: 1
   :widths: 14 36 36 14

   * - Run
     - Stimulus
     - Checks
     - Findings
   * - agc_off_block_end
     - The AGC is switched off four times, each time so that a P1 block end with an update
       pending and four different loop gains falls 6 to 30 cycles after agc_enable falls, one
       offset from each quarter of that window, and is enabled again in a later block
     - while the AGC is off, every pair with all four loop gains in force or all four manual
       gains, one change from the first to the second within 110 cycles of the fall, and
       rf_gain_code held; the manual gains against CHANNEL_GAIN; the first update after the
       enable exactly
     -
   * - agc_off_request
     - agc_enable falls in the cycle after the error meter completes a block, stays 0 for 2 to
       5 blocks and is set again at least 20 cycles from either end of a block, three times
     - the manual gains until the end of the block after the enable, then exactly the gains of
       one loop step from the manual level, computed from the first block that the error meter
       completes after the enable
     -
   * - agc_off_on_update
     - The AGC is switched off and on again by two CONTROL writes back to back, four times, both
       taking effect 3 to 70 cycles into the update sequence of a block whose four loop gains
       differ and whose update may move the RF code (RF hysteresis 0, RF target at the input
       power)
     - that update's gains dropped; every pair with the loop gains until one change to the
       manual gains of the level after that update within 110 cycles of the first write; the
       first update after the enable exactly, from the manual level; rf_gain_code moving only
       at a P1 block end where the model applies an update, and at least 8 times in the run
     -
   * - rf_manual_release
     - With the AGC on and the RF loop moving (RF hysteresis 0, RF target at the input power),
       a CONTROL write sets rf_manual with a manual code 8 to 16 steps from the loop's code and
       a second clears it one to three blocks later, four times; the clear takes effect between
       80 cycles after the start of an update sequence that ran entirely with rf_manual set and
       10 cycles before the P1 block end at which that update applies
     - rf_gain_code at the manual code at every core edge from the cycle after the set to nine
       cycles after that block end, since the update carries the manual code; every pair
       against the level and ratio loops; rf_gain_code moving only at the set or at a P1 block
       end where the model applies an update, and at least 12 times in the run
     -

No run can tell the loop and the manual gains apart on a pair that both give the same output.
The bench's error meter counts such a pair at either set of gains only where both give it the
same squares, and otherwise marks the block, so that an update from it fails the run as not
modelled. The RF loop is not modelled beyond the held and the manual code and the edges at which
the code may move, so no run checks that a loop code computed before rf_manual was set and still
pending when it is cleared is applied at its block end. The four runs use one configuration, with
the tuner, the cancellers and the tilt off, and agc_off_request places the switch on one cycle
only. They are outside the sign-off's coverage, mutant and gate-level checks.

Coverage
~~~~~~~~

The twelve runs are measured together by the coverage check of the sign-off, which requires
90% of the lines and 90% of the branches. One item is excluded. It is the default item of the
peak search's state register, which only ever holds the seven named codes, because every
transition and the reset load a named state. The complete sign-off run of the closing pass
(commit 1849678) reached 97.1% of the lines (2,205 of 2,270) and 93.8% of the branches (1,016 of 1,083).
With the clipped tone, the coverage check of the bench at commit 9051d3a reached 97.3% of the
lines (2,183) and 93.8% of the branches (1,005).

.. list-table:: Items that no run reaches within the time budget
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Reason
   * - Saturation of a histogram count at 2^32 - 1
     - about 86 s of traffic on one bin
   * - Saturation of the I weight and of the I lead weight
     - the clipped tone takes only the Q weight to both of its limits
   * - A cross product at the top of its range
     - needs a large frequency error
   * - Monitor averaging with A of 1 or more
     - a sweep takes 1.3 ms, so the monitor table is checked for A = 0 only
   * - Peak search with a threshold of 0
     - needs another sweep
   * - 57 case items of the monitor offset table
     - each assignment uses one entry, and the runs make few assignments

Mutants
~~~~~~~

The mutation check of the sign-off draws 30 mutants over all modules and 20 more in control
logic, and requires 26 and 14 of them to be caught. Before the clipped tone and the zone edge
were added, the twelve runs caught 27 of 30 and 18 of 20. The five survivors are answered as
follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Answer
   * - 12, A_CLK of u_spectrum_ram1 inverted
     - Caught by the monitor run (the assignment check after the second sweep finds bin 96 where
       bin 100 is kept). The macro then takes each access on the falling edge after its inputs
       change, half a cycle early, so its data is one cycle early at the capture register. A
       single read is not affected, but in back-to-back reads each bin returns the data of the
       next one
   * - 26, sign select of lead_sum_q stuck at 1 in canceller 0
     - Caught by the clipped tone in the canceller run. The model check fails 2,532 cycles after
       the first changed output, once the Q lead weight saturates positive and the mutant loads
       WEIGHT_MIN
   * - 27, fits_q[4] stuck at 1 in the mantissa of canceller 1
     - Cannot be caught. It changes the mantissa only while the exponent registered from the
       lead weights of the cycle before is 4, which needs both in [-2^23, 2^23), and l_Q now lies
       in [-2^24, -2^24 + 2^16). The update d is at most 409,600 in magnitude (2 x 50 x 8192 x
       2^4 / 2^5), and l changes by 5 d(t) - 4 d(t-1) from one cycle to the next, by at most
       3.7 x 10^6. The mutant needs a change of at least 8.3 x 10^6
   * - 99, the clear of the search window at start, in the logic of found
     - Equivalent. Every search ends with the flush step, which leaves middle_valid and
       middle_power at 0, so the first step of the next scan sets found to 0 and loads the same
       window as after a clear. Only found_up and found_gap differ in that step, and they are
       used only together with found
   * - 104, return_count without reset
     - Equivalent. return_count is cleared at every start. Before the first start neither the
       flush (which needs SCAN) nor the window (which needs a table read) reads it

With the clipped tone and the zone edge the runs catch 29 of 30 and 18 of 20. The model check
fails on mutant 26 and the assignment check on mutant 12. The Q limit check fails when the half
turns are left out, and the gain check and the zone-edge guard fail on copies of the bench with
a wrong expected gain and a peak bin below 3.

The frequency loop's alignment (commit 23f1164) changed the text of the canceller, and with it the
numbering and part of the draw. In the complete sign-off run of the closing pass (commit 1849678) the
runs catch 29 of 30 and 17 of 20. The survivors are fits_q[4] (now 28) and the two peak-search mutants
above (now 97 and 102), with the answers given, and a new control mutant, 101: the condition
'product[LOOP_BITS-1] == product[LOOP_BITS-2]' of the frequency loop's normalizing shift stuck at 0,
so that the loop never normalizes. No test catches it yet, and it stands as a miss of this release.

After release 1.0 the four survivors are answered as follows, with the RTL unchanged. On the
bench with the returning tone, the sign-off's mutant check catches 29 of 30 and 18 of 20
(96.7% and 90%) from the same draw. Mutants 28, 97 and 102 still survive there, because that
check does not read the proofs.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Answer
   * - 101, the condition of the doubling of cross stuck at 0 in canceller 1
     - Caught by the returning tone in the canceller_close run. At the first return the mutant
       adds a smaller correction to the frequency word than the model, and the model check fails
       2,050 cycles after the first changed output of that bring-up
   * - 97, the clear of the search window at start
     - Proved equivalent (see Formal checks)
   * - 102, return_count without reset
     - Proved equivalent (see Formal checks)
   * - 28, fits_q[4] stuck at 1 in the mantissa of canceller 1
     - Proved unreachable (see Formal checks)

The power loops' text changed in releases 2.1 and 2.2, which renumbers the draw. In release 2.2's
complete sign-off run (commit 07c15af) the runs catch 29 of 30 and 19 of 20. The survivors are
fits_q[4] (29) and the peak search's 'state == IDLE' stuck at 0 in the logic of found (97), which
are the mutants 28 and 97 of the table above, and the sign-off itself judges return_count without
reset (103, the table's 102) equivalent. ``make formal`` proved all three again on release 2.2's
RTL.

Formal checks
~~~~~~~~~~~~~

``make formal`` (formal/formal.mk) runs the proofs below and writes its results under
build/formal. It fails when a proof fails or ends undecided, and also when mutant 11 of the peak
search (bit 0 of ~taken stuck at 0 in the free mask), which the canceller_close run catches, is
not found different from the original. Every mutant is made at proof time from the released RTL,
97 and 11 with patches and 102 by tying off the asynchronous load of return_count in the
netlist, as the sign-off's mutant does.

The peak search alone is not equivalent to mutant 97, because a table read that returned in IDLE
would tell the two apart. The equivalence proofs therefore take the spectrum monitor as the
environment of the peak search. The dwell, the sweep position and the
swap are cut out and become inputs, and the SRAMs and clock gates are black boxes whose outputs
are inputs, so the proofs hold for every sequence these could give. Every flop starts at its reset
value, which is zero throughout the monitor. eqy matches the registers that hold the same value
in both designs, leaves the state, the read tags and the scan window unmatched, and proves each
partition with the signal correspondence and PDR of abc.

Mutant 97 keeps the window of the last scan when a search starts, and its proof has two parts. A
k-induction proof shows that in the mutant middle_power and middle_valid are zero whenever a
search starts, because every table read returns before the scan ends. The mutant is therefore
unchanged when those two registers are cleared again at a start
(formal/peak_search_97_clears.patch), and eqy proves that version equivalent to the original. left_power still keeps its old value,
which reaches only found_up and found_gap in the first step of the next scan, where found is zero.
Against the plain mutant, eqy finds counterexamples in the partitions that read middle_valid,
because the read counts are matched there and free, and only the counts show that the window is
empty at a start.

The regenerator proof runs on cw_canceller alone with free inputs, from a reset and in
multiclock mode, with the clock gate replaced by the latch behaviour of sg13g2_slgcp_1. It shows
by k-induction that the exponent is never 4 while l_Q lies in [-2^24, -2^24 + 2^16), the only
case in which fits_q[4] decides the mantissa. The helper properties bound the update d by 2^19
(the correlation stays below 2^20 and the step shift is at least 5), the smoothed update S by
8 d, the lead l - w by 7 d and the change of l_Q from one cycle to the next by 15 d (7,864,320,
below the 8,323,072 that the mutant needs). Release 1.0's bounds (4 d and 9 x 2^19) held for its
lead rule only.

.. list-table::
   :header-rows: 1
   :widths: 32 38 16 14

   * - Check
     - Method
     - Result
     - Time
   * - formal/peak_search_97.eqy
     - eqy
     - equivalent
     - 104 s
   * - formal/peak_search_102.eqy
     - eqy
     - equivalent
     - 87 s
   * - formal/peak_search_start.sby
     - smtbmc with z3, k-induction of depth 4
     - proved
     - 2 s
   * - formal/regenerator_fits.sby
     - smtbmc with z3, multiclock, k-induction of depth 8
     - proved
     - 10 s
   * - formal/peak_search_11.eqy
     - eqy
     - not equivalent, as required
     - 105 s

The target takes 5 min 9 s with two jobs on a shared machine, on release 2.0's RTL, and passed again
on release 2.1's RTL (at commit d925fe5, whose RTL is that of 7755b2a) and on release 2.2's
(at commit 40d10b2, in 3 min 4 s with four jobs). The
peak search's own assertions stop read_slang in the start proof, so that proof reads the RTL
without them and states its six properties as named wires. The two sby proofs fail in their
first step on bad copies of the RTL, one that sets middle_valid at a start and one whose lead and
exponent reset to -2^24 and 4. On release 2.0's RTL the regenerator proof's bad copy was run
again and failed in step 1 of the base case (three assertions). The start proof's bad copy was not
run again.

Build time
~~~~~~~~~~

Verilator copies every task into each process that calls it. While one initial block selected
and ran all twelve runs, the bench became one coroutine of 115,587 lines in an 8.2 MB C++ file,
which took about 9 minutes to compile for each of the bench, mutant and coverage builds. Every
run now has its own process, and the APB transfer runs in the master process instead of being
copied into each caller, which had made 314 copies of it. The largest coroutine is then
12,074 lines long. The twelve runs take 25.3 s of simulation together, 5.9 s of it in the
canceller run with its clipped tone. The figures below were taken with the sign-off's own build commands
(Verilator, then make with 4 jobs at -O1) on a machine shared with other jobs, so the compile
times vary by about 30%.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Build
     - One process
     - One process per run
     - And the APB master
   * - Verilator
     - 10.2 s
     - 6.1 s
     - 3.4 s
   * - make -j 4
     - 531 s
     - 78 s
     - 38 s
   * - Largest C++ file
     - 8,180,218 bytes
     - 1,675,324 bytes
     - 1,296,847 bytes
   * - Largest coroutine
     - 115,587 lines
     - 24,637 lines
     - 12,074 lines

Limits of the testbench
~~~~~~~~~~~~~~~~~~~~~~~

The bench sees a histogram update only when its sample leaves ``out_data``, up to three updates
after the SRAM write, and it cannot see the cycle in which a clear reaches a bin. After a clear
in traffic it therefore checks every bin against the counts that arrived after the end of
clear_busy (less three) and before the clear was written, and it is exact again for the traffic
that follows. Whether a hunt started between the leading and the lagging marker is judged from
the start of the APB write plus the write-to-effect time measured once through the manual RF
code (70.1 ns), which varies from 70 to 75 ns with the phase of pclk against core_clk. The protocol model's lane reset case asks for a
pulse of two core clock periods, which is below the 40 ns minimum of the lane front end, so the
testbench holds it for 40 ns, and its write pointer is counted from the release rule of the
lane front end. The core reset case of the protocol model asks for one core clock period (7.5
ns), which is below the 60 ns minimum of core_rst_n. The testbench runs it as asked and repeats
it at 60 ns.

A simulation without delays never captures a reset release late, so the uneven release cannot
be produced with lane 3 behind lanes 0 to 2 as the protocol model places it. The testbench runs
lane 3 1 ns ahead and releases core_rst_n midway between the edge at which lane 3 takes a word
and the edge at which lanes 0 to 2 take the same word. The first word stored by each lane is
counted from the rule of the lane front end (the third lane edge after the release takes it), and
the case fails unless lanes 0 to 2 store the marker first and lane 3 the word after it.

The canceller model starts from the reset state of a canceller whose clock gate has stayed
closed, so it runs only from the first assignment after a reset and ends before the resync. The
capture cycles are run with core_clk and the lane clocks driven from the scan_clk edges,
because the testbench samples out_valid on core_clk and presents lane words on the lane clocks.
A zero-delay simulation cannot show the hold paths between the domains in capture, which the
capture constraints cover.

The tone meter produces back-to-back windows, so a depth figure is taken from the window whose
end lies nearest to the stated time, at most half a window (about 7.7 us) away. The monitor
run does not yet cover a full-scale tone alone, a resync in the middle of a dwell or table
reads during a peak search.
