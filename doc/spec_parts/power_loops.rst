Power loops
-----------

``power_loops`` (``u_power_loops``) measures the power of every sub-converter channel and closes
three loops on it. The RF gain loop keeps the power ahead of the channel gains near a target by
stepping ``rf_gain_code``. The common level loop sets one digital level for all four channels so
that the error signal e meets AGC_TARGET. Four ratio loops trim each channel's gain against the
others, within a small clamp, to match the sub-converters. The gain of channel c is

   gain_c = G(level + ratio_c)

where level and ratio_c are in units of 1/64 octave of amplitude (0.094 dB) and G is the
conversion given below. Every loop acts once per block of groups and its result takes effect at a
defined group, so the loops are exact functions of the sample stream. Only the meters run at the
sample rate. Everything after them is computed once per block by a sequencer around one shared
adder.

Measurement
~~~~~~~~~~~

A block is 2^B groups, B being AGC_CONFIG[3:0] clamped to 6..10 (default 8, 256 groups or 5.12 us
at the 50 MHz group rate). Blocks are counted from the first group after a resync, which starts
block 0. Two power meters run side by side:

- The error meter takes e from the P6 register, after the cancellers. Each sample is rounded as
  sat(round(e, 6), 8), squared and summed per channel over the block. The sums are divided by
  2^B with a right shift, which gives E_c, a mean square of 15 bits. CHANNEL_POWER c reads E_c of
  the last complete block.
- The raw meter takes the P1 samples, before the channel gains. Each sample is rounded as
  sat(round(x, 4), 6), squared and summed over all four channels of the block. The sum divided by
  2^B with a right shift is R, a value of 13 bits.

The meters and CHANNEL_POWER run whatever agc_enable.

The RF loop needs only the total power ahead of the channel gains, so the raw meter keeps a single
sum. Six bits leave the raw squarers at 5 x 5 bits. At the RF target the raw samples are 8 rms
in these units, and the rounding adds less than 0.01 dB to the measured power. At 10 dB below
the target it adds 0.06 dB, which is small against the 1.5 dB hysteresis of the loop. Rounding e to
8 bits keeps the error squarers at 7 x 7 bits plus the single value 128, and still leaves the 7
significant bits that the loops use.

The loops compare powers through a piecewise-linear logarithm in units of 1/64 octave of power
(0.047 dB). For x > 0 with its leading one at bit p,

   L(x) = 64 p + m

where m is the 6 bits below the leading one (zero-filled when p < 6), and L(0) = 0. L is exact
at powers of two, and L(x)/64 lies within 0.1 octave of log2(x) elsewhere. Its slope against the true
logarithm varies between 0.69 and 1.39 across an octave, which sets the range of loop gains
below.

Update timing
~~~~~~~~~~~~~

When the error meter completes block n, the sequencer computes the update from R and E_c of that
block in 75 cycles. It updates the level, the ratios and the RF hold counter in place and holds
the new gains and RF code as pending. They take effect on the clock edge that ends pair 1 of the
last group of block n + 1 at P1, so the first pair of block n + 2 is the first to see them. Block
n + 1 is still measured with the old settings, and the loops below are designed for this delay of
two blocks. The shortest block (64 groups, at least 128 cycles at one pair per cycle) leaves time
for the sequence, even when it has to wait for a manual run of 31 cycles that is in progress as
the AGC is enabled. A configuration write during the 75 cycles of a sequence may be seen or not
by each of its level, ratio and RF parts.

A resync (a P1 pair carrying the first flag) discards the pending gains and RF code. A sequence
in progress at the resync still updates the level, the ratios and the hold counter, because the
block it works on was complete, but its gains and code are dropped. Error blocks still in flight
from before the resync are ignored until the first flag reaches the error meter. The loop state
itself (level, ratios, RF code) is kept across a resync.

Common level loop
~~~~~~~~~~~~~~~~~

With T the AGC target (AGC_TARGET[15:0], a mean square in the units of E_c),

   level <- clamp(level + round(L(T) + 128 - L(E_0 + E_1 + E_2 + E_3), k_l), -384, 127)

where k_l = AGC_CONFIG[11:8] + 1, the field being used as 1 when it is 0 and as 11 above 11. The
constant 128 is the two octaves of the four-channel sum. The level spans -36 dB to +12 dB of
digital gain.

Ratio loops
~~~~~~~~~~~

With L_c = L(E_c) and the reference L_ref = floor((L_0 + L_1 + L_2 + L_3) / 4),

   ratio_c <- clamp(ratio_c + round(L_ref - L_c, k_c), -limit, limit)

where k_c = AGC_CONFIG[7:4] + 1 (same field limits) and limit = AGC_CONFIG[23:16]. The default
limit of 11 allows +-1.03 dB, which covers the specified converter mismatch. Because the
reference is the mean of the four logarithms, the four errors sum to zero apart from rounding and
the ratios do not drift as a group.

The ratios are adapted from e and not from the raw samples because a CW tone near 25, 50 or
75 MHz falls on the interleaving pattern of the converter. At 50 MHz with phase 0 the tone
sample sequence is A, 0, -A, 0, so for a wanted power of 1 and a tone power of 10 channels 0 and
2 measure 21 and channels 1 and 3 measure 1. Four independent loops would set the gains 13 dB
apart and modulate the wanted signal at the interleaving rate. In e the tone is cancelled, so the
channels measure the wanted signal alone. If the tone is not cancelled (cancellers disabled or not
yet converged), the ratios stop at the clamp and the gain spread is at most twice the limit.

Gain conversion
~~~~~~~~~~~~~~~

For v = level + ratio_c, with octave i = floor(v / 64) and fraction f = v mod 64,

   M = 2048 + 32 f - floor(11 f (64 - f) / 64)

approximates 2048 x 2^(f/64) on each octave by 1 + x - (11/32) x (1 - x) within 0.3%
(0.03 dB), and is monotonic across octave boundaries. Then

- gain = 4095 for i > 1,
- gain = M for i = 1,
- gain = round(M, 1 - i) for i <= 0.

The result is 1024 at v = 0, 2048 at v = 64, 4054 at the top level 127 and 16 at the bottom
level -384.

RF gain loop
~~~~~~~~~~~~

The RF loop uses the raw meter. With T_rf = RF_CONFIG[31:16] and the hysteresis
H = RF_CONFIG[15:8] (units of 1/64 octave of power),

   err = L(R) - L(T_rf) + 128

T_rf is a mean square per channel in units of sat(round(x, 2), 8). R is the sum of four channels
(+128) in units 16 times smaller in power (-256), which gives the constant.

- If the hold counter is not zero, it counts down by one and the code stays.
- Otherwise, if err > H or err < -H, the step is d = round(3 err, 5), or the sign of err when
  that rounds to zero, and code <- clamp(code - d, 0, 255). If the code changed, the hold counter
  is set to 2.
- Otherwise the code stays.

The loop assumes the following tuner gain law, which the testbench's tuner model must follow:
the tuner gain in dB is 0.5 (code - 128) plus a fixed offset, so a higher code gives more gain,
and the tuner settles within a few microseconds of a code change. A power error of err units is
err x 3.01/64 dB, which the factor 3/32 turns into 0.5 dB code steps, so one correction removes
the whole measured error. The hold counter skips the two blocks whose measurement does not yet
show the new code in full (block n + 1, measured before the change, and block n + 2, which
contains the tuner's settling).

Manual modes
~~~~~~~~~~~~

While CONTROL.agc_enable is 0 the sequencer runs continuously without blocks. The level follows
the manual level AGC_CONFIG[31:24] (signed, 1/64 octave), the ratios keep their values, and the
channel gains follow a write within 64 cycles. When a write clears agc_enable, a sequence in
progress completes and updates the level, the ratios and the RF hold counter. Its gains and RF
code are dropped, and so are those of an update still pending when agc_enable falls in the core.
The channel gains keep their values until the first manual run loads the manual gains, within 110
cycles of the write. That manual run takes place however briefly agc_enable is 0 in the core: if
the AGC is enabled again before it, the gains still keep their values until it loads the manual
gains. A block that the error meter completes as the AGC is switched off starts no update.
Enabling the AGC starts the level loop from the manual level, and the first update is computed
from the first block that the error meter completes after the enable. If the AGC is
enabled within 64 cycles of a write of the manual level, the gains may keep the earlier level
until the first update, and the loop then starts from the earlier level.
While agc_enable is 0 and rf_manual is 0 the RF code is held.

While CONTROL.rf_manual is 1, ``rf_gain_code`` equals RF_CONFIG[7:0] one cycle after a write, the
RF loop state follows it and every update clears its hold counter, so that clearing rf_manual
starts the loop from the manual code. A loop code computed before rf_manual was set and still
pending when it is cleared is applied at its block end.

After a core reset the level and ratios are 0, the four gains 1024 and the RF code 128.

Registers
~~~~~~~~~

.. list-table:: Register fields
   :header-rows: 1
   :widths: 18 12 14 56

   * - Register
     - Bits
     - Reset
     - Field
   * - AGC_CONFIG
     - 3:0
     - 8
     - block exponent B, used as 6 below 6 and as 10 above 10, read back as written
   * - AGC_CONFIG
     - 7:4
     - 3
     - ratio loop shift, k_c = field + 1, read back as written
   * - AGC_CONFIG
     - 11:8
     - 2
     - level loop shift, k_l = field + 1, read back as written
   * - AGC_CONFIG
     - 23:16
     - 11
     - ratio limit, 1/64 octave of amplitude
   * - AGC_CONFIG
     - 31:24
     - 0
     - manual level, signed, 1/64 octave of amplitude
   * - AGC_TARGET
     - 15:0
     - 0x0100
     - target mean square of sat(round(e, 6), 8) per channel
   * - RF_CONFIG
     - 7:0
     - 0x80
     - manual RF code
   * - RF_CONFIG
     - 15:8
     - 0x20
     - RF hysteresis, 1/64 octave of power (1.5 dB)
   * - RF_CONFIG
     - 31:16
     - 0x0400
     - RF target mean square of sat(round(x, 2), 8) per channel
   * - CHANNEL_GAIN c
     - 11:0
     - 1024
     - applied gain of channel c
   * - CHANNEL_POWER c
     - 14:0
     - 0
     - E_c of the last complete block
   * - RF_STATUS
     - 7:0
     - 128
     - ``rf_gain_code``

The reset words are AGC_CONFIG 0x000B_0238, AGC_TARGET 0x0000_0100 and RF_CONFIG 0x0400_2080.
The default targets put the raw samples at 128 rms (9 dB below a full-scale sine) and e at
1024 rms, so the level settles near +6 dB (level 64) with room of 6 dB upward for the RF loop's
hysteresis and residual steps.

Loop dynamics
~~~~~~~~~~~~~

A level step of one unit changes the error power by two units of L, scaled by the slope s of L
(0.69 to 1.39). With the update acting two blocks after its measurement, the level error follows

   x(n+2) = x(n+1) - g x(n),   g = 2 s / 2^k_l

whose roots are z^2 - z + g = 0. The loop is stable for g < 1 and critically damped at g = 0.25.
At the default k_l = 3 the gain g lies between 0.17 (roots 0.78 and 0.22) and 0.35 (complex roots
of magnitude 0.59), so a 10 dB error falls below 0.5 dB within 12 blocks (61 us) in the slowest
case. A field value of 0 would give g up to 1.39 and is therefore used as 1 (g at most 0.69).

For the ratio loops the mean reference removes a quarter of each channel's own change, so
g_c = 1.5 s / 2^k_c, which is 0.065 to 0.13 at the default k_c = 4. They are slower on purpose,
because a 10 dB input step moves all four channels together and does not disturb them, and
because per-channel noise (256 samples per channel and block at B = 8, 0.38 dB standard
deviation) must be averaged.

The level loop has a dead band: round(err, 3) is zero for err from -4 to 3, that is -0.19 dB to
+0.14 dB of power, which is wider than the 0.09 dB power change of one level step, so a level
that has settled does not toggle. The RF loop moves only when the error exceeds 1.5 dB, and one
correction leaves at most 39% of the error (the slope range of L), so after a move the RF loop is
again inside its hysteresis within one or two corrections and does not cycle.

Settling
~~~~~~~~

``model/polonaise_model.py`` runs the loops with the tuner in the loop (0.5 dB per code,
first-order response), Gaussian input at -18 dBFS with sub-converter gains of +0.4, -0.3, +0.2
and -0.3 dB, the default registers, and an input step at 100 us. The settling time is measured
on the total gain (tuner gain plus mean channel gain in dB): from the step until it stays within
0.5 dB of its final value. The output error is the block power of e against the target.

.. list-table:: Model settling results (B = 8, 400 us runs)
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Case
     - Settled (us)
     - Peak error (dB)
     - Final error (dB)
     - RF moves, last 20 blocks
     - Level values, last 20 blocks
   * - +10 dB, tuner 0.5 us
     - 58.7
     - 8.4
     - +0.15
     - 0
     - 59 to 62
   * - -10 dB, tuner 0.5 us
     - 74.1
     - 10.0
     - +0.15
     - 0
     - 58 to 61
   * - +10 dB, tuner 3 us
     - 63.8
     - 8.4
     - +0.15
     - 0
     - 64 to 66
   * - -10 dB, tuner 3 us
     - 74.1
     - 10.1
     - +0.15
     - 0
     - 59 to 62
   * - +10 dB, repeated noise block
     - 58.7
     - 8.4
     - +0.08
     - 0
     - 59
   * - -10 dB, repeated noise block
     - 63.8
     - 9.9
     - +0.19
     - 0
     - 60

Five further noise seeds in each direction settle in 58.7 us (+10 dB) and 69.0 us (-10 dB).
Every case settles well inside 200 us. With a repeated noise block, which removes measurement
noise, the level and the RF code stay constant after settling, so there is no limit cycle. With
fresh noise the level moves by one or two units (up to 0.2 dB) from block to block, which is the
measurement noise of a 1024-sample block and not an oscillation. The residual sub-converter
mismatch after matching is 0.1 to 0.4 dB.

With a 10 dB tone at 50 MHz and the cancellers disabled, the ratios stop at -11 and +11 and the
channel gains differ by 2.0 dB (1985 and 2510) instead of 13 dB. At 25 MHz the spread is also
2.0 dB. At 12.5 MHz, where the tone spreads evenly over the channels, it is 0.55 dB.

Reference vectors
~~~~~~~~~~~~~~~~~

The case ``loops_rf_manual`` (see the reference vectors of the datapath) checks the level and
ratio loops bit-exactly: 16 blocks of 64 groups, loop shifts 1, starting from manual level 20,
with input at about 100 rms and sub-converter gains of +0.8, -0.4, +0.3 and -0.6 dB. Its
companion file lists the gains applied in every block. The case ``loops_low_target`` runs the same loops
with the target at 5, so that the powers and their logarithms fall to the lowest bits. The RF loop with a tuner in the loop is
not bit-exact in a testbench because the tuner's response is the testbench's, so the testbench
checks it against the settling figures above instead.

Implementation
~~~~~~~~~~~~~~

The error meter has two squarers and two adders, one for each sample of a pair. The squares are
registered ahead of the adders, in place of the rounded samples. Its four
accumulators are arranged as two registers per adder, and the channel pairs swap places on every
pair, so each adder always reads the accumulator of the pair that has just arrived. The means are
taken from the adder outputs at the last group of a block and stored in the CHANNEL_POWER
registers. The raw meter adds the two squares of a pair and accumulates one sum.

The sequencer steps through a fixed program around one adder of 13 bits (17 bits for the sum of
the four E_c), an arithmetic right shifter, the logarithm L and a table of the curvature term of
the gain conversion. The step decode is registered, computed from the step that the sequencer
takes next, so the selects of the adder and the load enables come straight from flops. The ratios
are kept as a ring that turns once per channel. Clamps act on the registered result in the step
that follows it.

.. list-table:: Sequencer program
   :header-rows: 1
   :widths: 22 14 64

   * - Steps
     - Cycles
     - Work
   * - 0 to 15
     - 16
     - sum and log of the E_c, level update, ratio reference
   * - 16 to 31
     - 16
     - four ratio updates
   * - 32 to 44
     - 13
     - RF error, hysteresis test, RF step and code
   * - 64 to 93
     - 30
     - four gain conversions, then commit

An update runs all steps (75 cycles). A manual run starts at step 64. Registers that load rarely
(accumulators, captured means, loop state, pending and applied gains) are clocked through clock
gates instead of enable multiplexers, with ``scan_en`` on the test enable of every gate.

Ports
~~~~~

.. list-table:: power_loops
   :header-rows: 1
   :widths: 28 10 10 52

   * - Port
     - Direction
     - Width
     - Description
   * - clk, rst_n, scan_en
     - in
     - 1
     - ``core_clk_m``, ``core_rst_sync_n``, test enable of the clock gates
   * - agc_enable, rf_manual
     - in
     - 1
     - CONTROL bits 0 and 4
   * - agc_config, agc_target, rf_config
     - in
     - 32
     - whole register words
   * - p1_valid, p1_pair, p1_first
     - in
     - 1
     - P1 register of the top
   * - p1_s0, p1_s1
     - in
     - 10
     - signed raw samples
   * - p6_valid, p6_pair, p6_first
     - in
     - 1
     - P6 register of the output combiner
   * - p6_e0, p6_e1
     - in
     - 14
     - signed error samples
   * - channel_gain[4]
     - out
     - 12
     - applied gains, registers
   * - channel_power[4]
     - out
     - 32
     - E_c, registers, bits 31:15 zero
   * - rf_gain_code
     - out
     - 8
     - register, drives the port of the same name
