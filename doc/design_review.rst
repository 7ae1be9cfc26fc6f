===========================
POLONAISE-AGC design review
===========================

Findings on the plan
====================

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Lane 0 leads lane 3 by six words and a hunt starts between their markers. Lane 3 holds marker m while lane 0 discards on to marker m+1, so lane 3 overflows, and with a 16-word multiframe the groups would go out one multiframe apart without an error.
     - High
     - Windowed hunt: every lane must show its marker within 8 words of the first one, otherwise the held markers are dropped and the hunt restarts. The multiframe is longer than 16 words, and the markers of every multiframe are checked together after release.
     - Bench run resync, with hunts started between the leading and the lagging markers. Protocol model with the marker phase at hunt start left free.
   * - DR-2
     - After an odd number of APB accesses, a reset of the core alone or of the pclk side alone leaves the request and acknowledge toggles unequal, and the held access is executed a second time. A write answered with pslverr can still land.
     - High
     - The core loads its request edge detector from the synchronized request when it leaves reset. The bridge answers pslverr without a request while the core is in reset and starts an access only when its synchronized acknowledge equals its request.
     - Bench runs resets and apb: core_rst_n alone and presetn alone in each phase of an access, and an access in the first cycle after each reset.
   * - DR-3
     - A reset of lane 2 alone takes its write pointer from 11 to 0, three Gray bits at once, in front of the running core synchronizer, and stale words go out with out_valid. A core reset alone clears the read pointers while the write pointers keep their values, so entries are read twice.
     - High
     - Both sides of each lane buffer, its pointers, synchronizers and hunt state are reset by lane_rst_nN and core_rst_n together and released through each domain's own synchronizer. The lane stays absent until the core has seen the release (refined by R2-3).
     - Bench run resets, with each lane alone and the core alone in traffic at random phases. Protocol model with a reset of either side at any step.
   * - DR-4
     - An update reads bin 255 at t and writes the incremented count at t+2, after a clear wrote zero at t+1. Under clipping nearly every clear of the clip bin is lost.
     - Medium
     - The clear is a write of zero that travels through the update pipeline under the same address compare.
     - Bench run histogram: clear during clipping traffic, every bin checked against its count after the clear.
   * - DR-5
     - A resync drops samples while the NCO advances only on valid pairs, so a converged canceller regenerates its tone in the wrong phase and adds up to 6 dB. A reassignment that keeps the weights injects the old amplitude at the new frequency.
     - Medium
     - The first group after a resync is flagged. At that flag and at every change of assignment the canceller clears its weights and the monitor drops the dwell in progress.
     - Bench run canceller: a resync under converged cancellers, after which the output tone never exceeds its uncancelled level.
   * - DR-6
     - An 80 um channel leaves 10 rows (53,100 um\ :sup:`2`) inside the halos. The four update pipelines, their hold delay cells and the tie cells fill it to 90 %, cells spill up to 700 um from DOUT, and DOUT sees about 0.12 pF against the characterized 0.064 pF, which uses up the read margin.
     - High
     - A 140 um channel at about 35 % density, open at both ends and through a gap of at least 20 um between the macros of each row.
     - CI floorplan check (histogram_stack, halos). DOUT load and read-path slack at the slow corner after placement.
   * - DR-7
     - With a register at the pin, SRAM input hold fails by up to 0.55 ns at the slow corner and 0.23 ns at the fast corner (ADDR hold 0.85 and 0.34 ns, DIN up to 1.03 and 0.40 ns), on 294 inputs, and by up to 0.6 ns more when the SRAM clock is late.
     - Medium
     - SRAM clock pins early within the skew window, delay cells budgeted at every SRAM input, hold repaired at both corners.
     - Sign-off hold at the slow and fast corners on every SRAM input. A run record of the SRAM clock arrival against the registers.
   * - DR-8
     - The spectrum pair is 833.3 um wide (853 um with its halo) and does not fit in the 820 um east of the middle, so a script taken from the plan places it past the core edge (x up to 1,653 um). The histogram rows had no gap for their halos.
     - Medium
     - The spectrum pair sits in the north-east corner against the north and east core edges, with core_clk just west of it. Each histogram row is centred with a gap of at least 20 um between its macros.
     - CI floorplan check (macros_legal, spectrum_pair, histogram_stack, halos) and the sign-off macro check.
   * - DR-9
     - The core tree reaches the channel's 8 SRAM clock pins and about 400 registers over about 2.1 mm from a north pin, estimated at 2.3 ns against the 2.7 ns limit. A claimed loss of the rf_gain_code budget does not hold, because port budgets count from the mean clock arrival.
     - Medium
     - Insertion design target of 2.4 ns. The trunk drops into the channel through the gaps between the macros.
     - Insertion and skew report on the final layout at every corner. rf_gain_code port slack at sign-off.
   * - DR-10
     - A cell 2.8 % below the supply at the block's pins passes the 3 % limit, yet sees 3.3 % when the chip's straps drop another 0.5 % to those pins.
     - Medium
     - The limit stays 3 %. The grid is designed for 2 %, sign-off feeds it only at the crossings with the chip's TopMetal2 straps assumed in the integration notes, and those notes give the feed model and the measured drop.
     - Sign-off IR check with sources at the stated crossings. Figure in the README.
   * - DR-11
     - With a rectangular 512-sample dwell, a tone at bin 40.5 and 30 dB over the threshold leaks -13.6 dB into bin 39, 16.4 dB over the threshold, and beats a real tone 10 dB over at bin 120. The monitor sees the signal before cancellation, so the wrong choice repeats every sweep.
     - High
     - Coherent dwell fixed at 512 samples, power averaged over 2\ :sup:`A` dwells, local maxima only, three bins excluded on either side of each assigned tone, starting frequency interpolated towards the larger neighbour (window added by R2-5).
     - Bench run monitor, with one strong tone midway between bins 100 and 101 and one weaker tone at bin 200: both are assigned.
   * - DR-12
     - In a model of the six-cycle loop, two cancellers two bins apart are stable only up to a step of 0.12 and three up to 0.08. At 0.13 with two close cancellers the residual grew from 0.7 to 195 times the tone.
     - High
     - The step is a power of two chosen stable for three cancellers at the minimum spacing of four bins with a seven-cycle loop (1/32), and can be set smaller but not larger.
     - Bench run canceller_close with three tones 4 bins apart. Step derivation in the specification.
   * - DR-13
     - A tone half a bin (195 kHz) off the assigned centre turns the weights by 0.0123 rad per pair, so they never settle and the residual is only 18 to 27 dB down.
     - Medium
     - A frequency loop at least ten times slower than the weight loop integrates the rotation of the weights into the NCO word, starting from the interpolated frequency.
     - Bench run canceller with tones a quarter and a half bin off centre, checked against the cancellation depth in the specification.
   * - DR-14
     - A readback of the table takes 44 us or more against a 655 us sweep, so about 7 % of readbacks span a swap and mix two sweeps without any sign of it.
     - Medium
     - A hold bit (hold_swap) delays the swap while set, and a sweep counter shows which sweep was read.
     - Bench run monitor: readback across a swap with and without hold_swap.

Later findings
==============

These cases were found in a second reading of the plan. Each one holds for the plan as written, and its fix is now in the design and in the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A CW tone near 25, 50 or 75 MHz reaches the sub-converter channels with unequal power, so four independent channel gain loops pull the gains apart (13 dB for a tone of power 10 at 50 MHz).
     - High
     - One common level loop. The channel ratios come from the per-channel power of the canceller error and are clamped to a stated mismatch range (+-1.03 dB by default).
     - Bench run agc_step with a tone at fs/4.
   * - R2-2
     - Lane input hold counted from the mean clock arrival hides a real failure. Lane data may change 0 ns after the lane clock edge at the port, while the input register is clocked about 2.4 ns after that edge.
     - High
     - A timing check of its own from the lane_clkN port edge with propagated insertion, and about 3 ns of delay inserted at the lane inputs by hold repair.
     - Lane input hold check (scripts/lane_input_hold.tcl) at both corners after clock tree synthesis.
   * - R2-3
     - A lane reset that clears core registers asynchronously disturbs core logic that is still running.
     - High
     - The lane reset is synchronized into the core first. The lane is masked and release is stopped before the core-side state of the lane clears synchronously.
     - Bench run resets. Protocol model.
   * - R2-4
     - A reset of one side of the APB bridge creates an access, or hangs the bus, after an odd number of accesses.
     - High
     - The core copies the synchronized request into its edge detector and acknowledge while presetn is seen low and when it leaves core reset. The request path is one flop longer than the reset indication, so the indication always arrives first.
     - Bench runs resets and apb.
   * - R2-5
     - In an unweighted dwell the leakage of a strong tone into other bins outranks a weak real tone, so the second canceller is assigned to leakage.
     - High
     - A Hann window on each dwell, with the starting-frequency interpolation matched to it.
     - Bench run monitor.
   * - R2-6
     - Hold between clock domains is never checked in the scan capture cycle, where one scan_clk edge clocks all six trees.
     - Medium
     - A capture-mode hold check at both corners with constraints of its own, and hold repair or capture masks at the crossing endpoints.
     - Capture hold check (scripts/capture_hold.tcl) at both corners after clock tree synthesis.

CW canceller
============

The canceller with the multiplying correlator and the lead weights was reviewed against the model (model/cw_canceller.py), the RTL and the canceller section of the specification. The cases below were worked through in the bit-exact model at the default settings, with the valid pattern of the aligner, unless a row says otherwise. A free tone is measured with the model's Hann-windowed projection over the 2048 cycles that end 100 us after assignment, against the same projection of the input.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CW-1
     - The lead weights raise signals away from the canceller. With one canceller on a tone at bin 40.5, a free tone rises by 0.18 dB 4 bins above it, 0.42 dB 12 bins above and 0.55 to 0.62 dB 24 bins above, and falls by 0.39 dB 48 bins above. With three cancellers at bins 40.5, 44.5 and 48.5, a free tone 20 to 24 bins above the top one rises by about 2.1 dB and one 48 bins above falls by 1.4 dB. The loop is linear, so any signal at these offsets sees the same gain. Without the lead the rises are 0.57 dB at 4 bins, 0.15 dB at 24 bins and 0.33 dB for the three cancellers, so the lead helps only close to the canceller, and the statement that it removes the rise holds only there.
     - Medium
     - The ripple is open in releases 1.0 and 1.1. The crowded case is fixed in release 1.1 by the lead weights of the specification (CW canceller, Lead weights), l = sat(w + 4 d + (S >>> 1), 25) with S = S + d - (S >>> 3) in 24 bits, cleared with the weights. A study on modified copies of the bit-exact model compared six lead rules over the four crowded rows (seeds 1 to 8) and the probe sweeps. Fewer lead updates lower the far ripple and raise the free middle tone (+0.61 dB with 3 d, +1.50 dB without a lead), more lead (5 d) holds the middle tone but raises the ripple and cuts the stability margin to 1.68, and no rule lowered the ripple well below that of release 1.0. The rule of release 1.1 holds the middle tone to +0.14 dB and the assigned tones to -55.5 dB or below. The study gave its stability limit only at four places (0.0640 at bin 0.3, a margin of 2.05). The full sweep of the model gives 0.0567 at bins 10 and 236 for three cancellers with seven cycles, so the margin of 1/32 is 1.81, and 2.03 with the six-cycle loop that is built. The ripple keeps its size and moves closer to the canceller. The specification is to give the gain around assigned cancellers. The crowded case holds only at 60.5 to 68.5 bins, where the lead rule was set. Because e is real, the weights also ripple at the sum of the free tone's and the canceller's frequencies, and the lead's updates of d regenerate that ripple at the free tone's frequency in a phase that follows the tones' places in the band. With two cancellers the free middle tone rises by up to +1.56 dB (5 of 31 places over 0.2 dB, most near either end of the band), and with three and an inner free tone by up to +2.93 dB (24 of 30 places). A comparison of lead rules (a weight plus updates of d and one-pole averages of d) on copies of the bit-exact model found none that meets the limits in the whole band: a longer smoothed lead ends the rise between the ends but lowers the free tones there by 1 to 3.5 dB and leaves +0.7 to +1.5 dB near them. A loop without the rise would correct e for the updates still in flight, which needs a second regenerator in each canceller and does not fit the frozen outline. Not fixed in release 2.0. The limits stay as targets and are missed (CW canceller, More tones than cancellers and Verification figures).
     - Model run: free tone of 1000 at bin 64.5 with the canceller of a tone of 2000 at bin 40.5, +0.55 dB with LEAD_UPDATES = 4 and +0.15 dB with 0 (seed 3). Free tone at bin 70.5 with the three cancellers (700 each): +2.11 dB and +0.33 dB. The testbench case with two cancellers checks only a free tone 4 bins away. The one-canceller sweep repeated on the model with the frequency-loop alignment gives the same rises within 0.03 dB (+0.60 dB at 24 bins). In the crowded case with the outer pair assigned, the free middle tone between two cancellers rises by 0.32 dB, over the 0.2 dB of the verification figures (python3 model/cw_canceller.py crowded --lead release_1_0, fourth row). Release 1.1 in the model: python3 model/cw_canceller.py crowded --lead smoothed gives -55.5 dB and +0.14 dB in the fourth row over seeds 1 to 8. The sweeps of python3 model/cw_canceller.py ripple --lead release_1_0 (seed 3, window ending 100 us after assignment, against the input) give one canceller +0.17 dB at 4 bins, +0.59 dB at 24 bins and -0.36 dB at 48 bins in release 1.0, and -0.09 dB, +0.69 dB at 16 bins and -0.34 dB with --lead smoothed. Three cancellers give +2.11 dB at 24 bins and -1.45 dB at 48 bins, and +2.02 dB at 16 bins and -1.14 dB. Stability from python3 model/cw_canceller.py stability --lead smoothed, with --gaps 3.02 and --gaps 3.02,4 for the closer spacings. No RTL of release 1.1 was simulated. The places in the band: python3 model/cw_canceller.py band --processes 6 (32 of 64 cases miss a limit), and make band, the testbench's canceller_band at eight places (five fail on the free tone alone, the control at 60.5 bins passes).
   * - CW-2
     - The loop settings of the specification (CW canceller table) disagree with the canceller section and the model. The step row gives a stability limit of 0.032 for three cancellers, where the model gives 0.0616 with seven cycles and 0.0655 with six, and a limit of 0.032 would leave 1/32 a margin of 1.02. The weight loop row gives 32 pairs (0.32 us) from mu = 0.995 x 2\ :sup:`-5`, where the update law gives 0.610 x 2\ :sup:`-5`, 52 pairs and 0.52 us. The frequency loop row gives 18 to 39 times the weight loop where the section gives 11 to 24, and the depth row gives 55 to 72 dB where the model gives 49.8 to 66.4 dB.
     - Low
     - Fixed. The four rows of the loop settings now follow the canceller section (stability limit 0.062, 52 pairs, 11 to 24 times, 49.8 to 66.4 dB).
     - python3 model/cw_canceller.py depth --lead release_1_0 (weak tone -49.8 dB at 60 us, best -66.4 dB). Stability limits of the model's stability_limit for three cancellers at bins 16, 20 and 24: 0.0616 with seven cycles, and 0.0655 with six at bin 0.3.
   * - CW-3
     - The monitor keeps the peak bins of assigned tones at least four bins apart, yet the starting frequency moves up to half a bin towards the larger neighbour and the frequency loop moves the NCO onto the tone. Tones at bins 100.49 and 103.51 have peak bins 100 and 104, so two cancellers can settle 3.02 bins apart, against the 4 bins on which the step derivation is based. The margin of 1/32 falls from 1.97 to 1.94, so the step stays stable.
     - Low
     - Fixed in the specification. The step section gives the spacing of the cancellers (3.02 bins) as well as that of the peak bins, and the margin of 1.94 at that spacing.
     - stability_limit with seven cycles: 0.0607 for bins 16, 19 and 23 and for bins 16, 20 and 23, 0.0863 for two cancellers 3 bins apart at bin 0.3.
   * - CW-4
     - A tone clipped at P5 cannot be cancelled once its amplitude before clipping exceeds what the regenerator can reach before its own saturation (lead weight 2\ :sup:`24`, mantissa 127, about 12,800 in e units). A sine of 16,000 clipped to 14 bits holds a weight and a lead weight at the rail on 82 % of the cycles and leaves its fundamental 30.8 dB down at 150 us, and a sine of 40,000 (almost a square wave) leaves it 23.1 dB down. By the same arithmetic, a square wave at full ADC scale with the top channel gain is such a case. Nothing wraps, e and the regenerated samples stay within 14 bits and the frequency word stays within 15 units of the tone.
     - Low
     - Fixed in the specification, which states the amplitude range of a fully cancelled tone (about 12,800 in e units) and the depth beyond it, from the same run repeated on the model with the frequency-loop alignment (-73.1, -35.4 and -23.1 dB). No change of the design was made, because the output stays bounded.
     - Model run, one canceller assigned at bin 40 to a tone at bin 40.5: sine of 12,000 clipped, weights below the rail and -78.4 dB at 150 us. Sine of 16,000 clipped, -30.8 dB. Sine of 40,000 clipped, -23.1 dB. Recovery from the rail after the level falls was not run.
   * - CW-5
     - A canceller built with the lead rule of release 1.0 meets every verification figure that the specification gives for release 1.1, so the testbench cannot show that the change is in. Their release 1.0 column gives -61.1, -57.7, -57.0 and -55.7 dB against limits of -45 and -40 dB, and -54.3 dB with the free tone at -0.03 dB against -50 dB and 0.2 dB. The order that release 1.1 was made for, with 60.5 and 68.5 assigned and 64.5 free, is not one of the cases, and the canceller section still says that the testbench does not run it. In that order the free tone rises by 0.32 dB in release 1.0 (0.33 dB over eight seeds) and by 0.14 dB in release 1.1.
     - Medium
     - Fixed. The verification figures have a row for the outer pair with the assigned tones at -50 dB and the free tone at most 0.2 dB over its level, with the model figures of both releases (release 1.0 misses the free tone limit) and the testbench figures of release 1.1. The canceller section says that the testbench of release 1.1 runs this order and that of release 1.0 does not. The model leaves 5.5 dB and 0.06 dB to these limits in release 1.1, and the free tone has the smaller margin.
     - Bench run canceller_crowded of release 1.1, whose third bring-up (levels 172, 156 and 168) assigns the outer pair: -55.0 and -66.3 dB, free tone +0.12 dB. make eco1-reason, the same run on the RTL of release 1.0: -50.8 and -58.5 dB and a free tone of +0.31 dB, a miss. python3 model/cw_canceller.py crowded --lead release_1_0 and crowded --lead smoothed, fourth row: +0.32 and +0.14 dB with seed 1, +0.33 and +0.14 dB over seeds 1 to 8, assigned tones -52.6 and -55.5 dB with seed 1 and -50.7 and -55.5 dB over seeds 1 to 8.
   * - CW-6
     - Four canceller rows of the loop settings disagree with the canceller section and the model. The frequency loop gain is given as 0.098 to 0.196 per round, its time constant as 5.9 to 12.4 us, its ratio to the weight loop as 11 to 24 and the settling from half a bin as 33 to 66 us, which are the figures of the loop without its band factor. With the band factor the section gives 0.147 to 0.196, 5.9 to 8.0 us, 11 to 15 and 33 to 44 us. The depth row gives 49.8 to 66.4 dB, where the depth tables and the model give 55.7 to 72.0 dB in release 1.0 and 55.8 to 72.1 dB in release 1.1.
     - Low
     - Fixed. The four rows follow the canceller section (0.147 to 0.196 per round, 5.9 to 8.0 us, 11 to 15 times the weight loop, 33 to 44 us), and the depth row gives 55.7 to 72.0 dB for release 1.0 and 55.8 to 72.1 dB for release 1.1.
     - python3 model/cw_canceller.py depth --lead release_1_0 and depth --lead smoothed: worst -55.7 and -55.8 dB (three tones), best -72.0 and -72.1 dB (one tone of 2000 at 150 us). Gain g = 2\ :sup:`-F` b dot / 41,722 with b dot from 3 x 2\ :sup:`14` to 2\ :sup:`16` and F = 3.
   * - CW-7
     - The canceller section gives two sets of figures for the same clipped tones in release 1.0. The text on the regenerator's range gives -73.1 dB for a sine of 12,000 and 35.4 dB down for one of 16,000, while the table of release 1.1 gives -70.1 and -30.6 dB for release 1.0 from the same runs. The model gives the table's figures as the worst of four seeds (12,000 at -93.3, -70.1, -82.7 and -75.8 dB, 16,000 at -35.3, -35.4, -30.6 and -68.1 dB). Release 1.1 leaves the sine of 12,000 at -66.1 dB, 7 dB above the figure of the text.
     - Low
     - Fixed. The text on the regenerator's range gives no figures of its own and refers to the table of release 1.1, which states that each figure is the worst of four seeds (-70.1 and -66.1 dB at 12,000, -30.6 dB at 16,000, -23.1 and -23.3 dB at 40,000) and gives the spread of single seeds in release 1.0. No change of the design, because the output stays bounded and S never wraps.
     - python3 model/cw_canceller.py clipped --lead release_1_0 and clipped --lead smoothed, which reproduce the table of release 1.1 exactly. Seeds 1 to 4 one by one through the model's clipped(): at 12,000 release 1.1 gives -66.1, -78.5, -76.8 and -71.6 dB, and at 16,000 -31.1, -30.6, -35.5 and -42.7 dB.
   * - CW-8
     - The stability limits of release 1.1 are taken at 14 places in the band, and the worst sets for three cancellers with seven cycles lie between them. With 3.02 bins between the cancellers and the lowest tone at bin 11, 11.5, 12 or 238, the limit is 0.0550, a margin of 1.76 for 1/32, against the stated 0.0558 and 1.79. At 4 bins it is 0.0562 with the lowest tone at bin 10.5, 11, 237 or 237.5 (margin 1.80 against 1.81), and with six cycles 0.0631 at bin 13 (2.02 against 2.03). The worst sets therefore do not have their lowest tone at bin 10 or 236 as the step section states.
     - Low
     - Fixed, except that only three cancellers 4 bins apart with seven cycles were swept at every bin. The step section says that the model's stability command takes 14 places unless its new --bins option lists others. The release 1.1 columns of its table give the lowest of the 14 places and of a sweep in half bins from bin 8 to 14 and from 236 to 238 for every row. The worst sets and margins are stated as found (1.80 and 2.02 at 4 bins, 1.76 and 1.99 at 3.02 bins). The same sweep lowers two cancellers with seven cycles to 0.0818 at 4 bins and 0.0811 at 3.02 bins, with the lowest tone at bin 12 to 13.5, so two cancellers keep 2.60 in place of the stated 2.66. The step stays 1/32, which is stable with a margin of 1.76 at the closest set.
     - python3 model/cw_canceller.py stability --lead smoothed --processes 3 with --gaps 4, 3.02, 3.02,4 and 4,3.02 and --bins 8 to 14 and 236 to 238 in half bins: three cancellers with seven cycles 0.0562 at bins 10.5, 11, 237 and 237.5 (4 bins), 0.0550 at bins 11, 11.5, 12 and 238 (3.02 bins) and 0.0558 (either mixed order), with six cycles 0.0631 at bins 13 to 14 (4 bins) and 0.0621 (3.02 bins and 4 then 3.02 bins). The same sweep of release 1.0 at 4 bins gives nothing below its stated limits (0.0616 at bin 14 with seven cycles). stability_limit with --lead smoothed for three cancellers 4 bins apart with seven cycles at bin 0.3 and every bin from 1 to 247 (worst 0.0562 at bins 11 and 237, 0.0567 at bins 10 and 236). The spacings 4, 3.02, 3.02 and 4, and 4 and 3.02 with six and seven cycles at bins 8 to 13 and 236 to 238, in half bins from 10 to 12 and from 236 to 238. python3 model/cw_canceller.py stability --lead smoothed --processes 3 reproduces the stated limits at the 14 places.
   * - CW-9
     - Tones exactly four bins apart and half a bin off centre, as in the testbench's canceller_close and canceller_crowded runs (60.5, 64.5 and 68.5 bins), put equal power codes within one step into both bins next to each tone, so the noise picks each peak. Where the peaks fall three bins apart (61 and 64, or 65 and 68) the three-bin exclusion skips the second, and a canceller takes the wrong tone, a noise peak or none. Over seeds 1 to 8, canceller_close misses with seeds 3, 4 and 6 on release 1.0's RTL, canceller_crowded misses with seeds 2 and 4 on release 1.0 and with seed 4 on release 1.1, and the outer pair order of release 1.1 passes every seed. The RTL follows the specification's assignment spacing of at least 4 bins between assigned peaks, so tones four bins apart are both assigned only when their peaks are too. The specification's own verification case sits on that edge, and its verdict depends on the seed.
     - High
     - Open in releases 1.0 and 1.1. Fixed in release 1.2, which applies the spacing to the interpolated start words as well (specification, Spectrum monitor, Assignment spacing). The tones stay at 60.5, 64.5 and 68.5 bins.
     - Release 1.2's testbench runs canceller_close and canceller_crowded at seeds 1 to 8, one run each (make eco2-seeds), and all 16 pass on release 1.2. On release 1.1's RTL the same runs miss in canceller_close seeds 3, 4 and 6 and canceller_crowded seed 4 (make eco2-reason). The level's own bench runs canceller_close at seed 4. model/monitor_spacing.py gives the same result in the model for two and three tones at offsets of 0 to 7/8 bin.

The following were worked through without a fault.

* Loop delay. In the RTL an e in the P6 register changes the C1 registers one cycle later, then C2, the weights and lead weights, C4 and C5, and is subtracted into P6 six cycles after it was there, as the specification states. The exponent is registered from the lead weights, so its path to C4 is seven stages. That is within the limit, and a stale exponent only clips the mantissa to 127, or drops one bit of it, for one cycle.
* Step size. The model's stability limits were reproduced (0.0655 with six cycles and 0.0616 with seven for three cancellers 4 bins apart, margins 2.10 and 1.97). Sets placed at the top of the band, with the highest tone at bins 255.5 to 255.9, have limits of 0.0640 to 0.0675. The floating-point loop applies the table gain of the correlator and the lead weights w + 4d of the RTL. The bit-exact model agrees with it at steps forced below the register's floor: at 1/8 two and three cancellers run e to the rail while one converges, and at 1/16 and 1/32 three cancellers converge (e at 13 and 9 rms).
* Resync. For one tone of 2000 (four seeds) and three tones of 700 (two seeds), with samples dropped at the resync, the weights and lead weights are zero in the cycle after the first pair reaches P2, the exponent returns to 0 a cycle later and the frequency word is kept. No 256-cycle window after the resync holds the tone above -12.2 dB of its input level, and the tone is at -57.1 dB or better 60 to 100 us later.
* Reassignment. A converged canceller reassigned to another tone loads the start word in the next cycle, has zero weights, lead weights and regenerated samples for three cycles and makes no frequency correction for 2.5 us. This was repeated at 40 instants 5 cycles apart, which put the assignment into the idle, multiply, check and gain states of the frequency loop. The new tone is at -55.0 dB or better 60 and 100 us later.
* Widths at full scale. The correlation reaches 819,200 against 21 bits, the shifted update 13,107,200 against 25 bits, a regenerator product 6,350 against 13 bits, the C5 sum 12,710 against 15 bits, the output adder 32,767 against 16 bits at three cancellers, a frequency loop sum 131,072 against 18 bits and dot 2\ :sup:`25` against 27 bits. Every weight, lead, regenerated sample and frequency correction saturates. A full-scale sine of 8191 is cancelled to -83.0 dB at 150 us.
* Figures of the canceller section. The depth table is reproduced exactly by the model, and the largest harmonic of the table reference is harmonic 169 at 55.8 dB below the fundamental.

The lead weights of release 1.1 were worked through in the same way, and the following held.

* Width of S. With d at 2\ :sup:`20` - 1 or at -2\ :sup:`20` on every update, or alternating between them, S reaches 8,388,600 and -8,388,601 and never wraps, and every S within 100 of either end stays within 24 bits after either extreme update. With the largest d that e can give (409,600) S settles at 3,276,800 or -3,276,793, inside the stated bound. The lead sum stays below 2\ :sup:`24` + 2\ :sup:`23`, well inside the 27-bit adder, and its saturation to 25 bits is unchanged. The patch forms S + d - (S >>> 3) in 25 bits and keeps the low 24, which is exact because the sum fits.
* Rounding of S. With d = 0 a negative S decays to zero (S = -1 gives -1 - (-1) = 0), but a positive S stops between 1 and 7, because 7 >>> 3 is 0. The lead then sits up to 3 above the weight, less than a thousandth of a mantissa step. In the model a converged canceller whose tone is switched off without noise ends with S at 7 or 0, e at zero and no limit cycle (three seeds).
* Clears. The patch clears S under rst_n and under clear_weights, which covers assign_strobe, enable low (in the cycle in which the gate stays open after enable falls) and the first pair after a resync, so S is cleared exactly where the weights and lead weights are. The first update after a clear gives a lead of 4 d, against 5 d in release 1.0. python3 model/cw_canceller.py clears --lead smoothed gives zero weights, lead weights and S after every clear and the stated 28.8, 3.9 and 4.2 us.
* Loop delay. S and the lead adder read only the C2 register and their own registers, so the loop keeps its six register stages.
* Figures. The crowded, depth, floor, clipped, clears and ripple commands with --lead smoothed reproduce the figures of release 1.1 in the canceller section and in CW-1, and the verification figures of release 1.1 follow from them.

The RTL was not simulated for these cases. The model is taken as bit-exact with it, and the widths above were read from the RTL. The RTL of release 1.1 was not simulated for these cases either, and its patch was read against the model's smoothed rule. Its testbench's canceller_crowded run is the covering run of CW-5.

Assignment spacing
=================================

The spacing rule of release 1.2 was reviewed against the requirements and the revised monitor and canceller sections of the specification (Peak search, Assignment spacing, Interpolation, Step size). The cases were worked through in the bit-exact monitor model with the testbench's stimulus at unity gain, unless a row says otherwise. The scripts and their outputs are in model/review_1_2, run from that folder.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - CW-10
     - In the monitor case of the verification section (a tone of 200 LSB at 100.5 bins, 40 dB above the noise per bin, a tone of 6.32 LSB at bin 200, threshold at the noise, A = 0, two cancellers), a noise peak three bins from the strong tone's peak bin can pass the 3.75-bin test. In one table bins 95 to 102 read 32, 262, 280, 261, 446, 597, 597 and 451. Bin 97 interpolates down with gap 18 to 96.648 bins, the strong tone peaks at bin 100 with gap 0 at 100.5 bins, the words lie 3.852 bins apart, and bin 97's code of 280 beats the weak tone's 277, so release 1.2 assigns 100.5 and 96.648 bins where release 1.1 assigns 100.5 and 200.203.
     - Low
     - Not fixed in the RTL. The tone at 100.5 bins supplies half a bin of the 0.75 bin, so a noise peak needs only its neighbour within 31 codes. The monitor section gives the rate, and the testbench's monitor case keeps its fixed stimulus. A further condition that releases a peak three bins away only when its code lies within about 200 codes of the zone owner's gave release 1.1's result on all ten tables that differ and kept both crowded orders assigned on 32 of 32 seeds in the model, but it was not carried to the RTL.
     - case3_mc.py 60: 200 of 120,000 first sweeps have such a peak and 10 assign differently, 4 of them losing the weak tone only under release 1.2. case3_screen_a1.py 0 20 and 1 20: 42 and 7 in 20,000 sweeps at A = 0 and 1. replay.py and level_variant.py on the saved tables. The sweep after such an assignment was not simulated.
   * - CW-11
     - The margin of the rule for two tones four bins apart depends on their level above the noise. With tones at 60.5 and 64.5 bins, noise 18.5 LSB and threshold 64, the sweeps whose peaks fall three bins apart give start words below 3.75 bins in 16 of 1,055 cases at 25 dB above the noise per bin (down to 3.641 bins) and in 141 of 1,003 at 20 dB, and the second tone is then excluded as in release 1.1.
     - Low
     - Fixed in the text. The monitor section states the level range, with no pair closer than 3.828 bins at 30, 35 and 40 dB. The edge stays at 3.75 bins, because a lower edge lets more noise peaks through (CW-10).
     - weak_pair.py: 4,000 sweeps at each of 40, 35, 30, 25 and 20 dB.
   * - CW-12
     - The revised text contradicted release 1.2 in places. It said that peaks three bins apart are kept or picked "at most" 3.75 bins apart, the unchanged peak search steps said that kept and picked tones are at least four bins apart, and the figures table gave "at least 4 bins" with no condition.
     - Low
     - Fixed. Steps 2 and 4 name the zone of each release, the text says "at least 3.75 bins", and the figures table gives peak bins at least 4 apart or 3 apart with start words at least 3.75 bins apart.
     - Reading of the revised sections.
   * - CW-13
     - "Start words differ by less than 3.75 bins (modulo 2^24)" did not say which way round to measure. Peak bin 100 interpolating up with gap 0 gives 3,293,184 and bin 97 interpolating up with gap 63 gives 3,178,496, which lie 114,688 (3.5 bins) apart and so within the zone, but (97 - 100) mod 2^24 read unsigned gives 16,662,528 and puts bin 97 outside.
     - Low
     - Fixed. The distance is the magnitude of the difference taken as a signed 24-bit number, as the model's word_distance computes it.
     - Arithmetic above, and case4.py.
   * - CW-14
     - The verification section of the monitor did not name the model's new arguments, whose defaults reproduce release 1.1. Called as the section described, peak_search assigns the crowded orders correctly on 22 and 14 of 32 seeds, against 32 of 32 with the rule of release 1.2. The text also named rtl/monitor_partner_table.sv, which exists only in release 1.2's RTL patch.
     - Low
     - Fixed. The section names rule="interpolated" and start_words, and the partner table is named as the one that release 1.2's patch adds.
     - Reading of the model and the revised sections, and the crowded orders at seeds 1 to 32 under both rules.

The following were worked through without a fault.

* Tones four bins apart. With offsets of 0 to 7/8 bin in eighths and seeds 1 to 8, two tones of 250 LSB and three of 168 LSB with two cancellers, and three of 168 LSB with three cancellers, every tone is assigned within one bin in every sweep, with no canceller on a noise peak or beside a tone and none shared. The pairs that peak three bins apart have start words 3.961 to 3.992 bins apart. Release 1.1's rule misses at offset 4/8 only (model/monitor_spacing.py, PASS).
* A strong tone alone. A peak three bins away passes only when the tone lies at least a quarter bin off its peak bin, away from that peak, and the Hann leakage two bins out is then about 10 dB above that three bins out. 140,000 tables of single tones from 40 to 511 LSB at unity gain and of 500 LSB at a gain of 16 (P5 = 8000) gave no peak three bins away closer than 3.75 bins in start word terms, with at most 3.328 bins (case2_screen.py).
* The kept tone of the monitor case. Moved to the bin centre three bins below its peak bin, the tone lies 2.484 to 3.516 bins from the canceller's word, and its canceller is kept without a strobe in 64 of 64 cases under both rules (seeds 1 to 32, two cancellers).
* Equivalences. The partner form and the start-word form agree in all 29,163,520 combinations of peak bins up to three apart, gaps and directions, peak bins at most two apart lie at most 3.000 bins apart, and 60,000 random tables (one to three cancellers, edge bins, threshold 0) give the same assignment from the model and the partner form, with a list of 3 CANCELLERS - 2 candidates equal to an unlimited list (case4.py). Bin 0 interpolating down with gap 0 and bin 3 interpolating up with gap 31 lie 122,880 apart across the wrap, outside the zone, as partner(0) = 32 gives.
* Closest spacing and step. Tones 3.0 bins apart at bin centres 20 to 30 dB above the noise were never both assigned in 12,000 sweeps (at most 3.664 bins, close_pair.py), so release 1.2 gives no spacing below 3.02 bins. Three cancellers 3.02 bins apart with seven cycles give 0.0550 at bin 11, 0.0550 or more at bins 10.75 to 12.5 and 238 to 239.5, 0.0575 or more at the half bins from 16.5 to 235.5 and 0.0589 or more at the band edges, and with six cycles 0.0626 or more at the places tried, so 1/32 keeps margins of 1.76 and 2.00.

The RTL and the testbench were not run for these cases in the review. The two-canceller stability rows were not rerun.

Register groups of release 2.0
==============================

Release 2.0 was reviewed against the requirements, the revised sections of the specification (Power loops, Implementation, CW canceller, Frequency loop and the pipeline paragraph, Spectrum monitor, Peak search), the RTL of the power loops, the canceller and the peak search, and release 1.2's table of register groups near the limit with the target named for each. The rows below are groups that the table calls bound by a target which does not bind them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-15
     - Seven groups of the aligner (rd_ptr_gray +0.176 ns in 18 cells, rd_bin +0.192, rel_sample0 +0.197, rel_sample1 +0.255, pending_sample3 +0.277, pending_sample2 +0.282, rel_first +0.296) start at a buffer entry (entry_word[10], the marker bit) and end at core registers. The table names the lane crossing bound as their target, but the 5.0 ns of the requirements is set for the Gray pointer buses from source to first synchronizer flop, and none of these paths is one. The constraints apply 5.0 ns to every lane to core path. An entry and its write pointer change on the same lane edge t0. The first synchronizer flop captures the pointer at a core edge e1 after t0, the second at e1 + 7.5 ns and wr_bin at e1 + 15 ns, and only then can has_word and head_marker reach advance and the release register, which capture at e1 + 22.5 ns at the earliest. Outside an overflow, which the design flags, the entries therefore have about 22 ns, less the clock skew, and no target binds these groups.
     - Medium
     - Split the lane to core bound in the functional and capture constraints. Keep 5.0 ns from wr_ptr_gray and the overflow flag to their synchronizer flops, and give the storage words a bound derived from the three core edges (for example two core periods), with that derivation in the constraints section. Change the rule in scripts/register_groups.py to name the derived bound, which leaves these groups far from the limit. Release 2.0 keeps the constraint: these paths are 18 to 21 cells and meet the tighter bound, and the table names the constraint and not a target. The split stays open.
     - None yet. The sign-off slack report after the split, with the storage paths reported apart from the Gray buses, and make register-groups on the next build.
   * - DR-16
     - The four channel gain groups (p2_low1 +0.169 ns in 25 cells, p2_high1 +0.186, p2_low0 +0.205, p2_high0 +0.239, all from p1_pair) are listed as bound by the group latency. The specification puts pair 0 at R+7 and pair 1 at R+8 against the limit of 10 and states that two cycles are spare. A stage behind the gain select gives R+8 and R+9, and the P1 to P7 path is not part of the canceller loop, so the latency target does not bind these groups. What holds them is the rule of release 2.0 that no cycle moves at a port.
     - Low
     - Classify the groups as bound by no target. Either select the gains one stage earlier from rel_pair, taking gain_pending in the cycle of an apply so that new gains still switch at the block boundary and no cycle moves, or add the stage and move the canceller's phase pipeline, the release_to_output assertion and the stage table with it. The table should name the rule that no port cycle moves wherever that rule, and not a target, keeps a path. Release 2.0 keeps the stage as it is. The requirements treat the group latency as fixed and say it leaves no room to pipeline the gain multipliers, and the preselection (24 more flops and a new port pair from the power loops, 1,785 um2, tried in a copy with the bench, random start and a new assertion passing) would add area while the core sits at its utilization ceiling. The table names the group latency with this finding.
     - make register-groups (rule in scripts/register_groups.py). For either change, the bench runs resync (latency checked by release_to_output) and agc_step (gain switch at the block boundary).
   * - DR-17
     - The two histogram groups (last_data, 47 endpoints at +0.138 ns in 36 cells, and the SRAM inputs, 17 endpoints at +0.148 ns in 38 cells) start at h2_forward_new, which selects the count ahead of the 32-bit saturating increment. The table names the histogram update loop as binding. The updates of one histogram are at least two cycles apart, so the operation one ahead of an update is always a clear, and the forwarded count of an update is always zero. In a stand-alone simulation of clip_histogram (400,000 cycles, updates two or more cycles apart on eight bins, clears and table reads), 298 updates took the newest write and every one of them forwarded zero. No loop goes through the increment in one cycle, so the select can move behind it without moving a cycle.
     - Low
     - Form the write data as zero for a clear, 1 when h2_forward_new is set, and otherwise the saturating increment of last_data[1] or of the captured DOUT. In the same simulation this form equals the RTL's write data on every write. Add an assertion that an update with h2_forward_new set reads a count of zero, and change the rule in scripts/register_groups.py to no target. Done in release 2.0 (rtl/clip_histogram.sv, assertion forward_new_is_zero).
     - The bench run histogram (clear during clipping traffic, every bin checked) and the assertion forward_new_is_zero, seen to fire when updates are made back to back in a copy of the top level. A lockstep simulation of both forms over 1,000,000 cycles gave equal writes (outside the repository).

The following were worked through without a fault.

* Power loops. The step register is loaded with step_load in every cycle, and the control word with the decode of step_load, so the control word equals the decode of the step after reset, with agc_enable low or high at the start of a sequence, in manual RF mode, at a resync and after a register write in mid-sequence. The decode reads only the step, and the configuration fields are read where they were before. The registered squares are the squares of the same rounded samples, and no other logic read the rounded samples. The assertion control_follows_step states exactly this invariant.
* Frequency loop. F is at least 3, because the floor of freq_shift is step_shift - 2 with step_shift at least 5, so the gain state always holds the clamp, the band adder and the saturation as its last three cycles and keeps F + 1 cycles. With 17-bit clamping, the band adder gives sat(cross, 16) for every cross, because a clamped cross of 65,535 or -65,536 gives 49,150 or at most -36,864 before saturation. dot_product holds still in the gain state. A clear in any cycle of the gain state sends the loop to idle, and the partial value left in the correction register is overwritten before the next update. The window sums equal their definitions for every update count.
* Peak search. table_valid and flush come only in SCAN and peak_bin changes only in APPLY, so the zone flags registered at each step equal their definitions when found is set. A start is taken only in IDLE and clears excluded with picked. The candidate list is final at the end of DRAIN, and the flags set in APPLY from the target registers and partner(target_gap) equal the old test against every picked candidate, including the picked entry itself. A table read that takes the port delays grants but not the order of returns, and hold_swap moves only the start.
* Canceller groups. The exponent path from the lead weights through C4, C5, P6, C1 and C2 is seven stages, so a stage added in the shared part of the loop would exceed the limit unless the exponent register were folded into it. The weight and S registers are one-cycle recurrences. The bench (design and bench items, 21 of 21) passes on the working tree.

The canceller's frequency loop and the peak search changes have no assertion of their own on the correction register or on the walk's outcome, but no case was found in which they differ from the RTL before the change. Placement, extraction and slack of release 2.0 were not run, so the groups are taken from release 1.2's table only.
