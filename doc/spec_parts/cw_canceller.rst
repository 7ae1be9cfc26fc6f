CW canceller
------------

Each canceller removes one CW tone from the stream. Its NCO runs at the tone's frequency. A correlator measures the part of the tone that is left in the error signal e after the output adder, an LMS update integrates that measurement into a complex weight, and a regenerator turns the weight back into a copy of the tone, which the output adder subtracts in P6. A slower frequency loop moves the NCO onto the tone by watching the weight rotate. The block holds CANCELLERS instances (u_cw_canceller[k]), and all of them share the same e and the same P1 flags. The monitor assigns each instance its tone and starting frequency.

The correlator multiplies e by the same 6-bit table values of cos and sin that the regenerator uses, the regenerator multiplies a 7-bit mantissa of each weight by a 6-bit table value, and the frequency loop uses one serial multiplier. The regenerator takes lead weights, which run ahead of the loop's weights and so make up for the delay of the loop (see Lead weights). The LMS loop averages out what these narrow operands leave, so the tone at its own frequency is cancelled by about 50 dB or more under the conditions of the verification figures (see Cancellation depth), also when a tone that no canceller takes lies 4 bins away (see More tones than cancellers). The regenerator's rounding sets a broadband residual floor of about 39 dB below the tone.

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - clk, rst_n
     - in
     - 1
     - core_clk_m and core_rst_sync_n
   * - scan_en
     - in
     - 1
     - test enable of the canceller's clock gate
   * - enable
     - in
     - 1
     - CONTROL.canceller_enable and the monitor's assigned flag of this canceller
   * - assign_strobe
     - in
     - 1
     - one-cycle pulse at a new assignment
   * - start_freq
     - in
     - 24
     - frequency word loaded on assign_strobe
   * - step_shift, freq_shift
     - in
     - 4, 4
     - CANCEL_CONFIG fields
   * - p1_valid, p1_first
     - in
     - 1
     - P1 register of the core pipeline
   * - p6_valid, p6_e0, p6_e1
     - in
     - 1, 14, 14
     - P6 register of the output combiner (e, signed)
   * - regen0, regen1
     - out
     - 14
     - regenerated tone, registered, signed
   * - freq_word
     - out
     - 24
     - current NCO frequency word
   * - weight_i, weight_q
     - out
     - 16
     - top 16 bits of the 25-bit weights (w_I >>> 9 and w_Q >>> 9)

NCO
~~~

The frequency word f is in cycles per sample scaled by 2^24, so one unit is 11.92 Hz and one monitor bin (390.625 kHz) is 32,768 units. The 24-bit phase accumulator advances by 2f for every valid pair at P1 and holds otherwise, so the phase follows the sample index and not the clock. Sample 0 of the pair takes the phase p and sample 1 takes p + f. The top 10 bits of each phase address the table.

The table holds one octant of 128 entries, each with a sine and a cosine magnitude of 6 bits, S[i] = round(50 sin(a)) and C[i] = round(50 cos(a)) with a = 2 pi (i + 0.5) / 1024. The half-step offset makes the octant symmetric, so the second octant of each quadrant reads entry ~i with sine and cosine swapped. For a 10-bit phase with quadrant q (bits 9:8), octant bit o (bit 7) and index i (bits 6:0), the entry read is j = i when o = 0 and j = ~i when o = 1, and the magnitudes are:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - o xor q[0]
     - abs(sin)
     - abs(cos)
   * - 0
     - S[j]
     - C[j]
   * - 1
     - C[j]
     - S[j]

The sign of sin is negative in quadrants 2 and 3 and the sign of cos in quadrants 1 and 2. The signs are taken from the quadrant and not from the magnitude, because the smallest entries are zero. The table is rtl/nco_table.sv, written by model/make_nco_table.py. Two copies give sin and cos of both phases in one cycle.

Pipeline
~~~~~~~~

The phases, and then the table values and their signs, travel with their pair in registers that shift every cycle beside the core pipeline, each with a valid tag. In this way the regenerator and the correlator always use the phase of the pair they work on, however the bubbles fall. Cycle t below is the cycle in which the pair is in the P1 register.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Register
     - Cycle
     - Content
   * - P2
     - t+1
     - both phases (10 bits), valid, first
   * - P3
     - t+2
     - magnitudes and signs of cos and sin of both samples
   * - C4
     - t+3
     - the four regenerator products with their signs, from the weights and exponent held in cycle t+2
   * - C5
     - t+4
     - regen0, regen1 (the P5 register holds the same pair)
   * - P4 to P6
     - t+3 to t+5
     - magnitudes and signs of cos and sin, carried on to meet e
   * - C1
     - t+6
     - the correlation of the pair with cos and with sin, each as a sum and a carry
   * - C2
     - t+7
     - correlation summed over the pair and scaled by the step
   * - weights
     - t+8
     - updated weights and lead weights

An e that is in the P6 register in cycle T changes the weights in cycle T+3, which are multiplied in C4 (T+4), regenerated in C5 (T+5) and subtracted into the P6 register in cycle T+6. The loop is therefore six register stages (C1, C2, C3, C4, C5 and P6) against the limit of seven.

The longest paths are the multiply-accumulate of the frequency loop (27 bits), the correlator's carry-save reduction in C1 and its final adder ahead of the step shift in C2, the frequency word adder and the weight and lead adders, and each of them starts and ends at a register. The frequency loop's band adder and its saturation take a cycle each (see Frequency loop), and each window sum of the frequency loop selects its first update behind its adder, so the update count's compare is not in series with the carry chain. The step is registered once from step_shift, so the C2 shift runs from a static select in its own stage and C3 holds only the weight adder, the three-input lead adder and their saturation, and the three-input adder of S, which needs no saturation. The exponent is registered from the lead weights of the cycle before, so C4 holds the mantissa select and the multiply but no leading-bit search.

Arithmetic
~~~~~~~~~~

All operations use round(x, k) = (x + 2^(k-1)) >>> k and sat(x, n), the saturation to n-bit two's complement. sgn() is +1 or -1 from the quadrant as above, and T is a table value with its sign, sgn() abs(T), between -50 and 50. The weights w_I and w_Q and the lead weights l_I and l_Q are 25-bit signed, and s = max(step_shift, 5).

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Operation
   * - C1
     - c_I = T(cos0) e0 + T(cos1) e1 and c_Q = T(sin0) e0 + T(sin1) e1 (21 bits) as a sum and a carry: the rows e <<< k for the set bits k of abs(T), with e replaced by ~e and one more row of abs(T) where sgn(T) is negative (-m e = m ~e + m), fourteen rows reduced to two by full adders
   * - C2
     - the sum and the carry added, then d_I = (c_I << 4) >>> s and d_Q likewise (21 bits), which is (c_I << 10) >>> (s + 6), because the table's amplitude of 50 counts as 64
   * - C3
     - w_I = sat(w_I + d_I, 25), and the lead weight l_I and its smoothing register S_I as given under Lead weights, from the weight and S before the update, the Q components likewise, only for a valid pair
   * - exponent
     - x = the smallest k in 0 to 4 for which both lead weights lie in [-2^(19+k), 2^(19+k)), otherwise 5, registered every cycle
   * - C4
     - m = min(abs(l >>> (12 + x)), 127) for each lead weight, with its sign, and p = m abs(T) for each of the four products, with the sign sgn(l) sgn(T)
   * - C5
     - regen_j = sat(round((p_I,j + p_Q,j) 2^(x+1), 5), 14) for j = 0, 1

In these terms the regenerated amplitude is u = (50/64) l / 2^10, and per pair the correlation averages 50 times the residual amplitude of the tone (25 for each sample), which d scales to 800 / 2^s. The loop therefore moves u toward the tone by the fraction mu = (50/64) 800 / 2^10 x 2^-s = 0.610 x 2^-s of the error on every valid pair. With the default s = 5 its time constant is 52 pairs (0.52 us). The step and frequency shifts are registered on the free-running clock before use.

The lead weights are a prediction: after an update by d the loop's weights will move by about d again on each of the next updates, and the loop of six register stages (see Pipeline) spans about 4.5 updates at three valid pairs in four. A lead of about four updates puts the regenerated tone about where the weights will be when it is subtracted. A tone that no canceller takes makes the weights ripple at the beat frequency. Without the lead, that ripple comes back through the delay of the loop in a phase that adds to the tone, by 0.7 to 1.3 dB. With it the rise stays within 0.2 dB at 60.5 to 68.5 bins, but not at every place in the band (see More tones than cancellers). The lead also lowers the stability limit of the step for close cancellers, which the step size section allows for.

The exponent keeps the larger mantissa between 64 and 127 once the lead weights exceed 2^19 (a tone of about 400 in e units), and below that it stays at 0 with a mantissa step of 3.1 in e units. A mantissa is clipped to 127 only while a lead weight grows past its range faster than the exponent follows, which happens in the first updates after a clear. The regenerator reaches about 12,800 in e units with a lead weight at 2^24 and a mantissa of 127, so that is the largest tone it cancels fully. Beyond that range the weights stay at their limits, nothing wraps and the output stays within 14 bits, but the tone is only partly removed. The table under Lead weights gives the depth of sines of 12,000, 16,000 and 40,000 clipped at P5 (nearly a square wave at 40,000) for releases 1.0 and 1.1.

Lead weights
~~~~~~~~~~~~

Each component has a smoothing register S, which holds eight times a one-pole average of the updates d with a time constant of about eight updates. The lead adds three updates of the latest d and four of that average to the weight. Between two cancellers at 60.5 and 68.5 bins the free middle tone rises by 0.14 dB, and by up to 1.56 dB at other places (see More tones than cancellers). Release 1.0 had no S and led by four updates of the latest d (l_I = sat(w_I + 5 d_I, 25) from the weight before the update), and there the free tone rose by 0.33 dB. Release 1.2 has the canceller of release 1.1, so the figures given for release 1.1 in this section are those of the design.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Register
     - Width
     - Update in C3, for every weight update
   * - S_I, S_Q
     - 24 bits, signed
     - S_I = S_I + d_I - (S_I >>> 3), S_Q likewise, without saturation
   * - l_I, l_Q
     - 25 bits, signed
     - l_I = sat(w_I + 4 d_I + (S_I >>> 1), 25) from the weight and S before the update, l_Q likewise; l = w + 3 d + S / 2 after the update

S is cleared by rst_n and in every cycle in which the weights are cleared (assign_strobe, enable low and the first pair after a resync, see Clears and clock gating), so the lead starts from zero.

S cannot overflow, so it has no saturation. S - (S >>> 3) never falls as S rises, and d is a 21-bit signed value. From S = 2^23 - 1 the next S is therefore at most 2^23 - 2^20 + 2^20 - 1 = 2^23 - 1, and from S = -2^23 it is at least -2^23 + 2^20 - 2^20 = -2^23, so S stays within 24 bits for every d. With e of 14 bits, abs(T) <= 50 and s >= 5, abs(d) is at most 409,600, which keeps abs(S) at or below 8 x 409,600 + 7 = 3,276,807. The lead sum is at most 2^24 + 2^22 + 2^22 in magnitude. It fits the 27-bit lead adder, which saturates to 25 bits.

The lead adder has three inputs (w, 4 d and S >>> 1, where release 1.0 added w, d and 4 d), and S has a three-input adder of its own beside the weight adder, so the loop keeps its six register stages. The two S registers take 48 flip-flops in each canceller. The cell counts under Precision are those of release 1.0.

The model gives the following for release 1.1 against release 1.0 in the same runs. A clipped tone is applied to one canceller (``clipped``), and the fundamental left in e 150 us after assignment is given against that of the clipped input. Each figure is the worst of four seeds (valid pattern, tone phase and noise), because single seeds spread widely. In release 1.0 the four seeds leave the sine of 12,000 between -93.3 and -70.1 dB and the sine of 16,000 between -68.1 and -30.6 dB. A converged canceller is cleared 100 us after its assignment (``clears``, worst of four seeds, a tone of 2000 at bin 40.5, after a reassignment a tone of 1000 at bin 60.5). Both commands give release 1.0 with ``--lead release_1_0``.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Case
     - Release 1.0
     - Release 1.1
   * - sine of 12,000 clipped to 14 bits, bin 40.5
     - -70.1 dB
     - -66.1 dB
   * - sine of 16,000 clipped, bin 40.5
     - -30.6 dB
     - -30.6 dB
   * - sine of 40,000 clipped, bin 40.5
     - -23.1 dB
     - -23.3 dB
   * - sine of 40,000 clipped, bin 80.3
     - -23.4 dB
     - -23.3 dB
   * - largest abs(S) in the clipped runs
     -
     - 1,591,538
   * - reassignment, first 256-cycle window 40 dB down
     - 28.8 us
     - 28.8 us
   * - enable low for 8 cycles, the same
     - 3.9 us
     - 3.9 us
   * - resync, the same
     - 4.2 us
     - 4.2 us

Beyond the cancellable range the weights and the lead weights stay at their limits, positive or negative with the tone's phase, and the output stays within 14 bits. The weights, the lead weights and S read zero in the cycle after each clear.

Precision
~~~~~~~~~

The correlator multiplies e by the table's own values of cos and sin, so its reference has no harmonics but those of the table's rounding, the largest of which (harmonic 169 of the 1,024-step phase) lies 55.8 dB below the fundamental. An earlier three-level reference (the sign, or zero where the magnitude is below one half) needed no multiplier, but kept harmonics 5, 7, 11 and 13 at 1/k of the fundamental, and with a tone that no canceller takes these left the assigned tones at -40 to -47 dB (see More tones than cancellers).

The regenerator sets the residual floor. The 6-bit table rounds to within half a step of 50, a noise 42 dB below the tone, spread over the tone's harmonics. A 7-bit mantissa between 64 and 127 steps by 1/64 to 1/128 of the weight, and the LMS loop makes the mantissa toggle between neighbouring values so that its mean is exact. That toggling places noise close to the tone, 44 to 50 dB below it. The model measures the sum of everything the canceller leaves of the tone or adds, at all frequencies, as 39.2 dB below a tone of 2000 and 38.7 dB below a tone of 250 (``floor``, 150 us after assignment, worst of four runs), and as 39.5 dB and 38.8 dB with the lead weights of release 1.0 (``floor --lead release_1_0``). The first, 12-bit regenerator reached 58 dB and 49 dB in the same measurement, at more than three times the area.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Operand
     - Width
     - Reason
   * - e into the correlator
     - 14 bits
     - a rounded e would stop the update below half a step
   * - cos, sin into the correlator
     - 6-bit table value and sign
     - the regenerator's own table, no harmonic that aliases onto a neighbouring tone
   * - weights
     - 25 bits, 10 of them fractional
     - the smallest step (2^-15) still adds c/32
   * - regenerator
     - 7-bit mantissa x 6-bit table
     - floor 39 dB below the tone
   * - frequency loop averages
     - w >>> 13 (12 bits), sums 18 bits, aligned by up to 5 bits before the multiply
     - keeps the weak tone's frequency error below 100 units

The canceller maps to 7,688 cells, 669 of them flip-flops (103,388 um\ :sup:`2`), in a flat synthesis of the unit alone with the IHP typical library and Yosys's default ABC script. The three-level correlator of the RTL freeze mapped to 4,713 cells (68,509 um\ :sup:`2`) in the same synthesis, against a plan of 4,650. The multiplying correlator and the lead weights add 2,617 cells: the carry-save reduction of the products and the adders in C2, the table values carried from P3 to P6 (72 flip-flops), the sums and carries in C1 (84 flip-flops in place of 32) and the two lead registers with their three-input adders (50 flip-flops). They were added after freeze because the three-level reference missed the depth limit with more tones than cancellers, and no smaller change met it (see More tones than cancellers). The alignment of the frequency loop's sums and the band factor of its gain add 358 cells, 21 of them flip-flops (the alignment count, the registered floor test of dot and the 17-bit correction). In the block's own synthesis the two cancellers grew the netlist from 32,708 to 39,615 logic cells before these 358 cells were added to each. The parts below were found by removing each from the netlist of the freeze, and the frequency loop row includes the 358 cells, taken from the two unit syntheses. The last row is the rest of the present canceller, taken as the difference.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Cells
   * - regenerator (exponent, mantissas, products, C5)
     - 1,650
   * - frequency loop (sums, alignment, serial multiplier, normalization, gain bands)
     - 1,878
   * - NCO, tables, correlator, step, weights, lead weights, pipeline and control
     - 4,160

Frequency loop
~~~~~~~~~~~~~~

When the NCO is off the tone by df, the weight vector follows the tone and rotates by 4 pi df / 2^24 radians per pair (df in frequency word units). The frequency loop measures that rotation and adds it to f, so it integrates the rotation of the weights into the frequency word.

The loop counts weight updates n modulo 128 from the last clear, one cycle after each update. It sums w_hi = w >>> 13 (12 bits) over two windows of 64 updates that are offset by 32 updates, early over n = 0 to 63 and late over n = 32 to 95, per component and from the values after each update. The sums reject the ripple that neighbouring tones put on the weights. Without them that ripple aliases into a constant bias, because the loop interval of 128 pairs is a whole number of beat periods for every spacing of a whole number of bins. The first 128 updates after a clear only fill the sums. From then on, at update 95 of each round, the four sums are aligned first. While all four fit in 17 bits and fewer than five shifts have been made, each is shifted left by one bit, one shift per cycle. With k shifts made, a serial multiplier then computes, with old = early >>> 5 and new = late >>> 5 (13 bits each):

* dot = old_I new_I + old_Q new_Q
* cross = old_Q new_I - old_I new_Q

The multiplier takes one bit of new_I and new_Q per cycle, most significant first, and adds both terms of a sum in the same step, so dot and cross take 26 cycles and one more for the registered bit select. It reads the sums in place. Alignment and multiply read them for at most 33 cycles after update 95. The next writes are at update 0 of the next round for early and at update 32 for late, at least 33 updates and so at least 33 cycles later, and a write takes effect at the end of its cycle.

The alignment keeps up to five more bits of the averages in old and new. Without it, old and new of a tone of 672 in e units are about 215, and one step of either is a turn worth about 190 frequency units. The frequency word then wandered by up to 90 units with a tone 4 bins away (see More tones than cancellers).

If dot < 32 x 4^k, which is dot < 32 at the scale before the alignment, the round ends without a change, because either the weights are too small to give an angle or they turned by more than 90 degrees. Otherwise dot and cross are shifted together, one bit per cycle (cross arithmetically), until 2^15 <= dot < 2^16. cross stops doubling once it reaches the top of its 27-bit range, which happens only for a turn close to 90 degrees. cross is then shifted right by F = max(freq_shift, s - 2) bits. When the normalized dot lies below 5 x 2^13, 6 x 2^13 or 7 x 2^13, cross is raised by a half, a quarter or an eighth of itself (band factor b of 1.5, 1.25 or 1.125, otherwise 1). sat(cross, 16) is held in a 17-bit correction register, and in the next cycle the frequency word becomes f + correction modulo 2^24. The last three cycles of the gain state build this value in the correction register. In the second to last shift, cross is clamped to 17 bits and its band fraction is written to the correction register. The last shift is taken inside the 17-bit band adder, and the cycle after it saturates the sum. The clamp leaves sat(cross, 16) unchanged, because the band fraction only moves cross further from zero, and F is at least 3, so the clamp always falls in a shift cycle. A round takes at most about 70 cycles, which is less than the 128 cycles that 128 pairs need at the least.

After normalization cross is dot tan(theta), where theta is the rotation between the two windows (32 pairs apart). The correction that would cancel the offset in one step is theta 2^24 / (4 pi 32) = 41,722 theta. The loop gain per round is therefore g = 2^-F b dot / 41,722 with the normalized dot. b dot lies between 3 x 2^14 and 2^16, so g lies between 1.178 x 2^-F and 1.571 x 2^-F. Without the band factor, g spans a factor of 2 (from 0.785 x 2^-F) with the level of the tone, and at its low end the loop is still settling in the window that ends 60 us after assignment in the case with more tones than cancellers. A tone above the NCO gives a positive cross, so f rises. The pull-in range is an offset of 2 bins (90 degrees in 32 pairs), and a single correction is limited to 32,767 units.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Default setting (s = 5, F = 3)
     - Lowest gain
     - Highest gain
   * - Gain per round (128 pairs, 1.28 us)
     - 0.147
     - 0.196
   * - Time constant
     - 8.0 us
     - 5.9 us
   * - Ratio to the weight loop (0.52 us)
     - 15
     - 11

The floor F >= s - 2 keeps the frequency loop at least 11 times slower than the weight loop at every step setting. The first correction comes about 3 us after a clear (224 updates and the computation). From half a bin (16,384 units) the error falls below 100 units within 5.1 time constants, that is within about 33 to 44 us of the assignment. The weights of a tone of 250 in e units span only about 40 steps of w_hi, and the alignment gives their sums five more bits. The frequency word of such a weak tone stays within 82 units of it from 100 us (see Cancellation depth).

Clears and clock gating
~~~~~~~~~~~~~~~~~~~~~~~

The weights are cleared whenever the phase relation between the NCO and the tone may have jumped.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - Action
   * - assign_strobe
     - f is loaded from start_freq. The weights are cleared, regen0 and regen1 are zero for this and the next cycle, the valid tags of every pair in flight are dropped, and the frequency loop returns to idle with its update count at 0.
   * - enable low
     - The same clears as at assign_strobe except the load of f. The weights and regen0 and regen1 stay at zero while enable is low, and for one cycle after it rises again.
   * - first pair after a resync
     - When the pair with p1_first is in the P2 register, the weights are cleared, the tags of the older pairs still in P3 to C2 are dropped and the frequency loop is reset. The older pairs are still subtracted with the weights they were regenerated with, and the first pair is regenerated from zero weights. f is kept.

C4 is not cleared, so regen0 and regen1 are held at zero for one cycle longer than the weights. In that cycle C4 still holds products of the old weights.

The canceller runs on its own clock gate (clock_gate, test enable scan_en). The gate is open while enable is high, for one cycle after it falls so that the clears above take effect, and in the cycle of assign_strobe. While it is closed, regen0 and regen1 hold zero and the NCO phase holds.

Configuration
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Field
     - Bits
     - Reset
     - Function
   * - CANCEL_CONFIG.step_shift
     - 3:0
     - 5
     - LMS step 2^-step_shift, values below 5 act as 5
   * - CANCEL_CONFIG.freq_shift
     - 7:4
     - 3
     - frequency loop gain 2^-F, F = max(freq_shift, s - 2)

The reset value of CANCEL_CONFIG is therefore 0x0000_0035. CANCELLER k FREQ reads freq_word, and CANCELLER k WEIGHT reads weight_i in bits 31:16 and weight_q in bits 15:0. One unit of weight_i is 0.39 in e units of regenerated amplitude.

Step size
~~~~~~~~~

Cancellers close in frequency disturb each other through the delay of the loop, so the largest stable step falls as cancellers are added. Near 0 Hz and near 100 MHz a tone also meets its own image, which doubles the effective step for part of every beat period. The step was chosen with the floating-point loop in model/cw_canceller.py (``stability``). It applies the update law above (correlation with cos and sin at 50/64 of a unit, a regenerator gain of 50/64 per weight unit and the lead weights, ``--lead release_1_0`` for those of release 1.0) with a free step mu and an update seen in P6 a fixed number of cycles after its e, on the irregular valid pattern of the aligner, with no input and random starting weights. The stability limit is the step at which the weights stop decaying. The step was chosen for release 1.0, whose limits the first table gives. The cancellers are placed 4 bins (1.5625 MHz) apart, which is the closest spacing the monitor assigns, with the lowest of them at bin 0.3, 2, 4, 6, 8, 10, 16, 30, 64, 128, 200, 236, 242 and 246 in turn. ``stability`` takes only these 14 places unless ``--bins`` lists others, and the worst sets can lie between them.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 20 18

   * - Cancellers 4 bins apart, release 1.0
     - Worst, 6 cycles
     - Worst, 7 cycles
     - Bins 16 to 236, 7 cycles
     - Margin of 1/32, 7 cycles
   * - 1
     - 0.169
     - 0.166
     - 0.173
     - 5.3
   * - 2
     - 0.089
     - 0.089
     - 0.089
     - 2.85
   * - 3
     - 0.066
     - 0.062
     - 0.062
     - 1.97

The worst set is mostly the one whose lowest tone lies at bin 0.3, where that tone meets its own image; for three cancellers with a seven-cycle loop the sets from bin 16 up are as bad. A step of 1/16 is at the limit for three cancellers (margin 0.99 with seven cycles and 1.05 with six). The step is therefore 1/32 (step_shift = 5), which is stable for three cancellers at the minimum spacing with a seven-cycle loop anywhere in the band. Its margin is 1.97 at the worst set with seven cycles and 2.10 with the six-cycle loop that is built. The minimum spacing holds between peak bins. The interpolated start word moves a canceller up to half a bin towards the larger neighbour, and the frequency loop then takes it onto the tone, so two tones with peak bins 4 apart can hold cancellers 3.02 bins apart (tones at bins 100.49 and 103.51). The stability limit for three cancellers with a seven-cycle loop is 0.0607 at that spacing, and 1/32 keeps a margin of 1.94. The three-level correlator without lead weights of the RTL freeze had a margin of 1.37 in the same measurement. Larger steps cannot be programmed. A step of 1/16 would halve the weight time constant only, which is not needed, because the frequency loop sets the acquisition time.

The smoothed lead weights lower the limits of two and three cancellers with a seven-cycle loop, and the table below gives the limits of both lead rules. The spacing of 3.02 and 4 bins is the closest set of three that the monitor can give, and 3.02 bins between both pairs is a bound below it. The release 1.0 columns are taken at the 14 places. The release 1.1 columns are the lowest of the 14 places and of a finer sweep, with the lowest tone in half bins from bin 8 to 14 and from 236 to 238 for every row, and for three cancellers 4 bins apart with seven cycles also at every bin from 1 to 247 (see the design review, finding CW-8). The same half-bin sweep at 4 bins gives nothing below the release 1.0 figures.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Cancellers and spacing
     - Release 1.0, 6 cycles
     - Release 1.0, 7 cycles
     - Release 1.1, 6 cycles
     - Release 1.1, 7 cycles
   * - 1
     - 0.1690
     - 0.1664
     - 0.1782
     - 0.1602
   * - 2, 4 bins
     - 0.0889
     - 0.0889
     - 0.0924
     - 0.0818
   * - 3, 4 bins
     - 0.0655
     - 0.0616
     - 0.0631
     - 0.0562
   * - 2, 3.02 bins
     - 0.0869
     - 0.0863
     - 0.0917
     - 0.0811
   * - 3, 3.02 and 4 bins, either order
     - 0.0631
     - 0.0607
     - 0.0621
     - 0.0558
   * - 3, 3.02 bins
     - 0.0616
     - 0.0598
     - 0.0621
     - 0.0550

With the smoothed lead weights the worst three-canceller sets lie between the 14 places. With seven cycles their lowest tone is at bin 10.5, 11, 237 or 237.5 at 4 bins and at bin 11, 11.5, 12 or 238 at 3.02 bins. With six cycles and 4 bins it is at bin 13 to 14. The step of 1/32 therefore keeps a margin of 2.02 with the six-cycle loop that is built and 1.80 with seven at 4 bins, and 1.99 and 1.76 at 3.02 bins. Two cancellers keep 2.60 or more and one canceller 5.12 or more. Only the row of three cancellers 4 bins apart with seven cycles was swept at every bin, and the other rows of release 1.1 hold at the places swept. The step is 1/32 in every release.

The monitor assigns peak bins three apart only with start words at least 3.75 bins apart (see Assignment spacing in the spectrum monitor section), so the closest pair of cancellers is still the one with peak bins four apart and start words interpolated inwards, and the spacing of 3.02 bins between the tones stays the closest. With the smoothed lead weights, the limits at 3.02 bins are 0.1782 and 0.1602 for one canceller, 0.0917 and 0.0811 for two, and 0.0621 and 0.0550 for three, with the six-cycle loop that is built and with seven (the 14 places and the half-bin sweeps above). The row of three cancellers 3.02 bins apart with seven cycles was also swept at every bin from 1 to 247, where the worst sets lie at bins 11, 12, 238 and 239 with 0.0550 and no set from bin 16 to 236 falls below 0.0567. The step of 1/32 therefore stays stable for three cancellers at that spacing with a seven-cycle loop anywhere in the band, with a margin of 1.76, and 1.99 with six cycles at the places swept.

Cancellation depth
~~~~~~~~~~~~~~~~~~

The depth was measured with the bit-exact model (``depth``) in the loop with the output adder at the default settings, with the canceller assigned at the bin centre below the tone, which is the worst seed the monitor can give. The input carries the quantization of a 10-bit ADC at unity gain (4 units per step, uniform), and every figure is the worst tone of the worst of four runs with different valid patterns, tone phases and noise. The tone left in e is measured by a Hann-windowed projection onto the tone over the valid samples of 2048 cycles (about 3,070 samples) ending at the stated time after assign_strobe, and is given in dB below the input tone.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Case, release 1.0
     - Amplitude (e units)
     - 60 us
     - 100 us
     - 150 us
   * - one tone, half a bin off
     - 2000
     - -61.1
     - -63.9
     - -72.0
   * - one tone, quarter of a bin off
     - 2000
     - -63.5
     - -63.5
     - -64.5
   * - one tone, half a bin off
     - 250
     - -62.3
     - -60.1
     - -57.7
   * - two tones 4 bins apart, half a bin off
     - 1000 each
     - -60.8
     - -57.0
     - -61.8
   * - three tones 4 bins apart, half a bin off
     - 700 each
     - -58.8
     - -56.0
     - -55.7

From 100 us on, the frequency word stays within 22 units of the tone for the tones of 2000, and within 82 units in every case. With the frequency loop held off (F = 15) a tone half a bin off leaves only 5.2 dB of cancellation, because the weights must chase a rotation of 0.0123 radians per pair.

The table above is release 1.0 (``depth --lead release_1_0``). With the smoothed lead weights the same runs (``depth``) give the following, and 5.4 dB with the frequency loop held off.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Case, release 1.1
     - Amplitude (e units)
     - 60 us
     - 100 us
     - 150 us
   * - one tone, half a bin off
     - 2000
     - -64.4
     - -70.4
     - -72.1
   * - one tone, quarter of a bin off
     - 2000
     - -67.7
     - -62.9
     - -70.8
   * - one tone, half a bin off
     - 250
     - -65.3
     - -56.3
     - -59.1
   * - two tones 4 bins apart, half a bin off
     - 1000 each
     - -58.0
     - -61.8
     - -62.7
   * - three tones 4 bins apart, half a bin off
     - 700 each
     - -59.5
     - -55.8
     - -57.8

More tones than cancellers
~~~~~~~~~~~~~~~~~~~~~~~~~~

A tone that no canceller takes stays in e at full level, and every canceller correlates with it. Three effects follow.

The first is a harmonic of the reference that aliases onto the uncancelled tone. Harmonic k of a canceller at f bins lies at k f modulo 512 bins. When it falls on the uncancelled tone, the weights are biased by the harmonic's share of that tone, and the assigned tone is left at that level. Tones 4 bins apart around 512/m bins (m even) put harmonics m - 1 and m + 1 on the two neighbours: a canceller at 64.5 bins has its ninth harmonic at 68.5 bins and its seventh at 60.5 bins, and one at 60.5 bins has harmonic 145 at 68.5 bins. The three-level reference of the RTL freeze kept these at 1/k of the fundamental, and with the tones at 60.5, 64.5 and 68.5 bins it left the tone at 60.5 bins near -41 dB. The table reference has no harmonic above -55.8 dB (see Precision).

The second is the beat between the uncancelled tone and the canceller, which the weights follow with part of its amplitude, and through the weights the frequency word. With the three-level reference the frequency words of two cancellers wandered by up to 180 units; with the table reference and the aligned frequency loop they stay within 33 units of their tones from 60 us after assignment (model, first row below; 51 units in the third row).

The third is a rise of the uncancelled tone. The weight ripple regenerates a component at that tone's frequency, and through the delay of the loop it adds to the tone: by 0.7 dB with one canceller 4 bins away and 1.3 dB with a second canceller 8 bins away, without the lead weights. The lead weights regenerate the slow ripple in the phase it will have when it is subtracted. Because e is real, the weights also ripple at the sum of the two tones' frequencies, which changes from one pair to the next. The lead's three updates of d regenerate that ripple several times larger than the weights carry it, at the free tone's frequency and in a phase that follows the tones' places in the band. Near either end of the band the sum frequency folds to within a few bins of zero, where the lead's prediction falls short. The rise therefore depends on where the tones lie and not only on their spacing (see the end of this section).

The model gives the figures below for release 1.0 with three tones 4 bins apart and two cancellers (``crowded --lead release_1_0``, e amplitudes 688, 672 and 656, valid on three cycles in four). The first row starts from the words the monitor gave in the testbench (256 below and 512 above the tones), the others from the bin centres below. Levels are in dB relative to the input tone: the worst window of the assigned tones from 60 to 150 us after assignment, and the highest window of the uncancelled tone from 20 us.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Tones (bins), assigned first
     - Assigned tones
     - Uncancelled tone
   * - 60.5 and 64.5, 68.5 free, testbench start words
     - -57.1 (60.5), -61.5 (64.5)
     - -0.03
   * - 60.5 and 64.5, 68.5 free
     - -62.8 (60.5), -59.6 (64.5)
     - -0.01
   * - 64.5 and 68.5, 60.5 free
     - -57.1 (64.5), -54.3 (68.5)
     - -0.03
   * - 60.5 and 68.5, 64.5 free
     - -57.2 (60.5), -52.6 (68.5)
     - +0.32

The monitor assigns the strongest tones first, so which tone stays free follows the tones' levels. When the middle tone is the weakest, the monitor assigns the outer pair and leaves the middle tone free between two cancellers 4 bins away. The lead weights of release 1.0 remove the rise of a free tone beside one canceller only in part (see the design review, finding CW-1), and between two cancellers the rises add, so its middle tone rises by more than the 0.2 dB of the verification figures, which is a known miss of release 1.0. The smoothed lead weights meet both limits in this order (see the table below). The testbench runs all three orders, and that of release 1.0 ran the first two only (see Verification figures). In this case the depth of an assigned tone is set by its frequency error. An error of df units turns the weights by 4 pi df / 2^24 radians per pair, and the LMS loop follows that turn with a residual of the turn divided by mu, so 84 units leave the tone at about -49.6 dB. With each NCO held at its tone's own word and the frequency loop off, the model leaves the assigned tones at -59.8 dB or below in both orders. The reference's harmonics, the ripple of the lead weights and the step are therefore not what limits the case.

Before the alignment of the sums and the band factor of the gain (see Frequency loop), the frequency words wandered by up to 90 units, and where the normalized dot was low the loop was still settling in the window ending 60 us after assignment. The third row then gave -50.7 dB (64.5) and -48.5 dB (68.5). Over eight runs of the first three rows with other tone phases and noise, the worst assigned tone was -47.5 dB before these two changes and is -53.7 dB with them, and -50.7 dB in the fourth row (last lines of ``crowded --lead release_1_0``).

At 60.5 to 68.5 bins the smoothed lead weights hold the free tone below the 0.2 dB of the verification figures in every order. The table gives the worst of eight runs (seeds 1 to 8) of each row for both releases (``crowded --lead release_1_0`` and ``crowded``). In the first run of release 1.1 the frequency words stay within 42 units of their tones from 60 us after assignment in every row, where release 1.0 reaches 67 units in the fourth row.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Tones (bins), assigned first
     - Release 1.0, assigned tones
     - Release 1.0, free tone
     - Release 1.1, assigned tones
     - Release 1.1, free tone
   * - 60.5 and 64.5, 68.5 free, testbench start words
     - -57.1
     - -0.02
     - -57.8
     - -0.12
   * - 60.5 and 64.5, 68.5 free
     - -54.9
     - -0.01
     - -57.3
     - -0.08
   * - 64.5 and 68.5, 60.5 free
     - -53.7
     - -0.01
     - -56.3
     - -0.12
   * - 60.5 and 68.5, 64.5 free
     - -50.7
     - +0.33
     - -55.5
     - +0.14

Elsewhere in the band the free tone rises further. ``band`` runs the outer-pair case with the lowest tone every 8 bins from bin 2.5, with two cancellers (levels 688, 624 and 672) and with three and an inner free tone (tones at the lowest bin and 4, 8 and 12 bins above, 492, 456, 516 and 528, the tone 4 bins up free), and three fixed cases, at seeds 1 and 2 with the cancellers at the bin centres below. It gives the worst window from 60 to 150 us after the last assignment and the largest frequency error from 100 us.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Tones (bins), free tone
     - Free tone
     - Assigned tones
     - Frequency error
   * - two cancellers, 31 places from 2.5 to 242.5
     - -0.68 to +1.56 dB, over +0.2 dB at 2.5, 10.5, 34.5, 210.5 and 242.5
     - -54.7 dB or below
     - 248 units at most (210.5)
   * - 38.5 and 46.5 assigned, 42.5 free
     - +0.40 dB
     - -61.4 dB
     - 44 units
   * - three cancellers, 30 places from 2.5 to 234.5
     - -0.62 to +2.93 dB, over +0.2 dB at 24 places
     - -52.3 dB or below
     - 446 units at most (210.5)
   * - 60.5, 68.5 and 72.5 assigned, 64.5 free
     - +0.48 dB
     - -52.3 dB
     - 56 units
   * - 216.5, 220.5 and 224.5 assigned, 208.5 and 212.5 free (levels 360, 384, 416, 440 and 396)
     - +2.57 dB
     - -44.5 dB
     - 844 units

No lead rule of the present form, a weight plus updates of d and one-pole averages of d, holds the free tone within 0.2 dB in the whole band in the model (see the design review, finding CW-1). The design therefore misses the limits of the verification figures at these places, and they stay as targets.

Verification figures
~~~~~~~~~~~~~~~~~~~~

The testbench measures the tone in out_data with the projection above, over the valid samples of 2048 core cycles, and compares it with the tone it applied (in out_data units, the e amplitude divided by 4). The canceller is assigned by the monitor in the testbench, so its seed is at least as close as the bin centre used here. Each limit of the cases with a canceller for every tone leaves at least 15.7 dB to the model's worst figure (15.8 dB in release 1.1), for the AGC gain changes and the monitor's own timing in a full run.

The cases with more tones than cancellers have limits of their own, -50 dB for the assigned tones and a rise of at most 0.2 dB for the free tone. Their model figures are from the first run of ``crowded`` (seed 1), and the worst of eight runs is in the table under More tones than cancellers. Over the first two orders release 1.0 leaves 4.3 dB to the limit and release 1.1 leaves 7.5 dB. With the outer pair assigned, release 1.1 leaves 5.5 dB and 0.06 dB, and the free tone of release 1.0 misses its limit.

.. list-table::
   :header-rows: 1
   :widths: 32 20 12 18 18

   * - Case (e amplitude per tone)
     - Windows ending at
     - Limit
     - Model worst, release 1.0
     - Model worst, release 1.1
   * - one tone, a quarter or a half bin off (2000)
     - 60, 100 and 150 us
     - -45 dB
     - -61.1 dB
     - -62.9 dB
   * - one tone, half a bin off (250)
     - 60, 100 and 150 us
     - -40 dB
     - -57.7 dB
     - -56.3 dB
   * - two tones 4 bins apart (1000)
     - 60, 100 and 150 us
     - -40 dB
     - -57.0 dB
     - -58.0 dB
   * - three tones 4 bins apart (700)
     - 60, 100 and 150 us
     - -40 dB
     - -55.7 dB
     - -55.8 dB
   * - three tones 4 bins apart, two cancellers, 68.5 or 60.5 free (688, 672, 656)
     - every window from 60 to 150 us in both orders, and from 60 to 90 us after a resync in the first
     - -50 dB, free tone 0.2 dB
     - -54.3 dB, free tone -0.03 dB
     - -57.5 dB, free tone -0.10 dB
   * - three tones 4 bins apart, two cancellers on the outer pair, 64.5 free (688, 672, 656)
     - every window from 60 to 150 us
     - -50 dB, free tone 0.2 dB
     - -52.6 dB, free tone +0.32 dB (miss)
     - -55.5 dB, free tone +0.14 dB

The testbench's canceller_crowded run gives the following in release 1.1, with the tone levels that the run sets. The same testbench on the RTL of release 1.0 misses the outer pair (``make eco1-reason`` at release 1.2's commit, 46215a4), and the testbench of release 1.0 does not run it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Order, tone levels
     - Assigned tones
     - Free tone
     - After a resync
   * - 60.5 and 64.5 assigned, 68.5 free (172, 168, 164)
     - -63.2 and -60.7 dB
     - 0.00 dB
     - -63.6 and -67.3 dB, free tone -0.15 dB
   * - 64.5 and 68.5 assigned, 60.5 free (164, 168, 172)
     - -57.9 and -60.2 dB
     - 0.00 dB
     -
   * - outer pair assigned, 64.5 free (172, 156, 168)
     - -55.0 and -66.3 dB
     - +0.12 dB
     -
   * - outer pair on the RTL of release 1.0
     - -50.8 and -58.5 dB
     - +0.31 dB (miss)
     -

The limits for more tones than cancellers hold at 60.5 to 68.5 bins only, and the design misses them at other places in the band (see More tones than cancellers). The testbench's canceller_band run moves the outer-pair case (172, 156 and 168) to the lowest bin given by +band_bin, or to a half bin drawn from the seed, and with +band_inner=1 on a copy of the design with three cancellers runs four tones (123, 114, 129 and 132, MONITOR_CONFIG 0x0020_0000) with the tone 4 bins above the lowest free. ``make band`` runs eight places and fails by the miss:

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - Run, lowest bin
     - Cancellers
     - Free tone
     - Assigned tones
     - Frequency error
   * - +band_bin=38.5
     - 2
     - +0.38 dB (miss)
     - -60.3 dB
     - 22 units
   * - +band_bin=60.5
     - 2
     - +0.13 dB
     - -60.2 dB
     - 28 units
   * - +seed=1, bin 215.5
     - 2
     - +0.37 dB (miss)
     - -58.3 dB
     - 38 units
   * - +seed=2, bin 193.5
     - 2
     - 0.00 dB
     - -57.8 dB
     - 22 units
   * - +seed=3, bin 88.5
     - 2
     - +0.07 dB
     - -64.7 dB
     - 16 units
   * - +seed=26, bin 10.5
     - 2
     - +0.87 dB (miss)
     - -67.4 dB
     - 15 units
   * - +band_inner=1 +band_bin=60.5
     - 3
     - +0.46 dB (miss)
     - -56.4 dB
     - 44 units
   * - +band_inner=1 +seed=1, bin 135.5
     - 3
     - +0.39 dB (miss)
     - -62.7 dB
     - 19 units

The frequency word read through CANCELLER k FREQ must lie within 200 units (2.4 kHz) of the tone from 100 us on. After a resync or a reassignment of a converged canceller, the tone in out_data must never exceed its input level, and the limits above must hold again 100 us later.

The depth and frequency figures hold for tones whose sum stays within the converter's range, at a fixed gain and with 0.5 LSB rms of noise at the input. In more noise, or while the AGC moves the gain, they are not specified.
