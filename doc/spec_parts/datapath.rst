Core datapath
-------------

The core datapath carries every released pair from the P1 register to the output ports in six
register stages. ``channel_gain`` (``u_channel_gain``) multiplies each sample by the gain of its
sub-converter channel, ``tilt_equalizer`` (``u_tilt_equalizer``) adds a fraction of the previous
sample in stream order, and ``output_combiner`` (``u_output_combiner``) subtracts the
regenerated tones of the cancellers and rounds the result to 12 bits. Every stage register
loads in every cycle and the valid, pair and first flags travel beside the samples. Nothing can
stall or buffer, so a pair held in P1 in cycle c leaves at ``out_valid`` in cycle c + 6 and the
release-to-output latency is 7 cycles for pair 0 and 8 for pair 1.

Sample s0 of a pair belongs to channel 2 x pair and s1 to channel 2 x pair + 1, so channel N is
the sub-converter of lane N.

Arithmetic
~~~~~~~~~~

All arithmetic is two's complement and exact. Two operators are used throughout:

- round(x, k) = (x + 2^(k-1)) >> k with an arithmetic shift, so ties go toward plus infinity.
- sat(x, n) clamps x to [-2^(n-1), 2^(n-1) - 1].

.. list-table:: Datapath stages
   :header-rows: 1
   :widths: 10 20 70

   * - Stage
     - Register
     - Content
   * - P2
     - ``p2_high*``, ``p2_low*``
     - s x gain[11:6] and s x gain[5:0] for both samples, gain of the sample's channel
   * - P3
     - ``p3_s0``, ``p3_s1``
     - g = sat(round(s x gain, 8), 14)
   * - P4
     - ``p4_high*``, ``p4_low*``, ``p4_g0``, ``p4_g1``
     - t x m[13:7] (signed) and t x m[6:0] (unsigned) for m = previous sample and m = g0
   * - P5
     - ``p5_s0``, ``p5_s1``
     - y0 = sat(g0 + round(t x previous, 11), 14), y1 = sat(g1 + round(t x g0, 11), 14)
   * - P6
     - ``p6_e0``, ``p6_e1``
     - e = sat(y - sum of the regenerated samples of all cancellers, 14)
   * - P7
     - ``out_data0``, ``out_data1``
     - sat(round(e, 2), 12)

Splitting each product into two narrow partial products keeps every multiplier at 10 x 6 or
12 x 7 bits. The stage after it adds the halves together with the rounding constant, and in P5
also the sample itself at weight 2^11, which gives exactly g + round(t x m, 11). The unity channel
gain is 1024, for which g = 4 s. The gain is 12 bits unsigned, so the highest gain is 4095/1024.

With a 10-bit sample the P3 product never exceeds 8190 in magnitude after rounding, so P3
saturation cannot be reached and shows as a coverage hole. Saturation is reachable at P5, P6
and P7.

Tilt equalizer
~~~~~~~~~~~~~~

The tilt coefficient t is TILT[11:0], signed, with the value t/2048 (from -1 to 2047/2048).
The previous sample of y0 is the second sample of the last valid pair, in pair 0 and pair 1
alike, and y1 takes g0 of its own pair. For pair 0 of the first group after a resync
(``p3_first``) the previous sample is zero, because the sample before it was never released in
this alignment. The register of the previous sample loads only on a valid pair, so gaps between
groups do not disturb it.

TILT is read directly from the register file. A write changes the arithmetic from the pair that
reaches P3 in the next cycle, which may split a group, so software changes TILT with the stream
stopped or accepts one transitional pair.

Channel gains
~~~~~~~~~~~~~

The four gains come from the ``channel_gain`` outputs of ``power_loops``. While the AGC runs they
change only on the clock edge that ends pair 1 of the last group of a block at P1, so a block of
groups sees one set of gains from its first pair to its last. While the AGC is disabled they
follow the manual level within 64 cycles of a write of AGC_CONFIG. The section on the power
loops gives the gain law.

Output combiner and assertions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output combiner subtracts ``regen0[k]`` and ``regen1[k]`` of every canceller k in P6. A
canceller presents its regenerated samples in the cycle in which the matching pair is in P5. The
P6 register is also the error signal of the cancellers and of the power loops. P7 drives the
output ports from registers, and ``out_data0`` is the earlier sample.

The combiner carries concurrent assertions that are checked in simulation and skipped by
synthesis (Yosys reads the RTL with ``--ignore-assertions``):

.. list-table:: Output combiner assertions
   :header-rows: 1
   :widths: 40 60

   * - Property
     - Meaning
   * - ``p5_valid |=> p6_valid``, ``!p5_valid |=> !p6_valid``
     - P6 follows P5 by exactly one cycle
   * - ``p6_valid |=> out_valid``, ``!p6_valid |=> !out_valid``
     - every P5 valid leaves at ``out_valid`` exactly two cycles later, and no other cycle is valid
   * - ``p5_first |=> p6_first``, ``!p5_first |=> !p6_first``
     - the first group flag moves with its pair
   * - ``p5_first |-> p5_valid && !p5_pair``, ``p6_first |-> p6_valid && !p6_pair``
     - the first group flag is carried by pair 0 of a valid group

The assertions of the RTL are checked from the first reset on. Each module holds them off with a
flag (``checks_on``) until the first falling edge of its reset, because a reset synchronizer that
starts at 1 would let them see registers that no reset has set yet. Releases 1.0 and 1.1 checked
them whenever the reset was high, from the start of simulation.

Ports
~~~~~

Every unit has ``clk`` (``core_clk_m``), ``rst_n`` (``core_rst_sync_n``, asynchronous, active
low) and ``scan_en`` first. ``scan_en`` is unused in these three units. All outputs come from
registers.

.. list-table:: channel_gain
   :header-rows: 1
   :widths: 25 10 10 55

   * - Port
     - Direction
     - Width
     - Description
   * - p1_valid, p1_pair, p1_first
     - in
     - 1
     - P1 register of the top
   * - p1_s0, p1_s1
     - in
     - 10
     - signed samples
   * - gain[4]
     - in
     - 12
     - channel gains from ``power_loops``, unity 1024
   * - p3_valid, p3_pair, p3_first
     - out
     - 1
     - P3 flags
   * - p3_s0, p3_s1
     - out
     - 14
     - signed gained samples

.. list-table:: tilt_equalizer
   :header-rows: 1
   :widths: 25 10 10 55

   * - Port
     - Direction
     - Width
     - Description
   * - p3_valid, p3_pair, p3_first
     - in
     - 1
     - P3 flags
   * - p3_s0, p3_s1
     - in
     - 14
     - signed
   * - tilt
     - in
     - 12
     - TILT[11:0], signed, value t/2048
   * - p5_valid, p5_pair, p5_first
     - out
     - 1
     - P5 flags, also to the spectrum monitor
   * - p5_s0, p5_s1
     - out
     - 14
     - signed equalized samples

.. list-table:: output_combiner
   :header-rows: 1
   :widths: 25 10 10 55

   * - Port
     - Direction
     - Width
     - Description
   * - p5_valid, p5_pair, p5_first
     - in
     - 1
     - P5 flags
   * - p5_s0, p5_s1
     - in
     - 14
     - signed
   * - regen0[CANCELLERS], regen1[CANCELLERS]
     - in
     - 14
     - signed regenerated samples of each canceller
   * - p6_valid, p6_pair, p6_first
     - out
     - 1
     - P6 flags
   * - p6_e0, p6_e1
     - out
     - 14
     - signed error samples
   * - out_data0, out_data1
     - out
     - 12
     - output samples, two's complement
   * - out_valid
     - out
     - 1
     - output valid

Timing
~~~~~~

A trial synthesis of each unit alone at the slow corner (1.08 V, 125 C), with an input delay of
0.4 ns for the driving register and no wire load, gives the data arrival times below against a
7.5 ns period. The longest stage is P4, whose 12 x 7 partial products end in a ripple carry
adder.

.. list-table:: Trial synthesis arrival times
   :header-rows: 1
   :widths: 30 20 50

   * - Path
     - Arrival (ns)
     - Note
   * - P1 to P2
     - 4.84
     - pair select of the gain and 10 x 6 products
   * - P3 to P4
     - 5.58
     - TILT input to the 12 x 7 products
   * - P4 to P5
     - 5.32
     - four-term sum, shift and saturation
   * - P5 to P6
     - 4.26
     - three-operand subtraction at two cancellers, saturation

Reference vectors
~~~~~~~~~~~~~~~~~

``model/make_cases.py`` writes bit-exact cases into ``tests/cases/`` from the reference model
``model/polonaise_model.py``. They cover only configurations in which the output is fixed by the
input: the cancellers are disabled and the RF gain code is in manual mode, because the tuner's
response belongs to the testbench.

.. list-table:: Cases
   :header-rows: 1
   :widths: 25 12 63

   * - Case
     - Samples
     - Content
   * - datapath_unity
     - 2048
     - AGC disabled, manual level 0 (gain 1024), TILT 0
   * - datapath_tilt
     - 2048
     - AGC disabled, manual level -50 (gain 594), TILT 700
   * - datapath_saturate
     - 2048
     - AGC disabled, manual level 127 (gain 4054), TILT -2048, saturates P5 and the output
   * - loops_rf_manual
     - 4096
     - level and ratio loops running, B = 6, RF code manual, TILT 300, four channels with
       different sub-converter gains
   * - loops_low_target
     - 4096
     - level and ratio loops pulled down to a target of 5, B = 6, RF code manual, TILT 0, the
       same four sub-converter gains, so that the loop powers reach the lowest bits of the
       logarithm

Each case has three files:

- ``<case>.input.hex`` holds the input samples x[0] to x[N-1] in stream order, one 10-bit
  two's complement value per line in three hex digits. Sample x[n] is the word n/4 of lane
  n mod 4. The first group carries the multiframe marker, and so does every 32nd group after it,
  since a multiframe is 32 words per lane.
- ``<case>.output.hex`` holds the expected output samples out[0] to out[N-1] in the same order,
  one 12-bit two's complement value per line. out[2k] leaves on ``out_data0`` and out[2k+1] on
  ``out_data1`` of the same ``out_valid`` cycle.
- ``<case>.txt`` lists the register settings as ``name value`` lines: ``control_setup``,
  ``agc_config``, ``agc_target``, ``rf_config``, ``tilt`` and ``control_run``, then the expected
  CHANNEL_GAIN, CHANNEL_POWER and RF_STATUS words after the last sample (``expect_*``), and for
  the loop case the gains applied to each block (``block n gains g0 g1 g2 g3``).

Both hex files begin with a ``//`` comment line that ``$readmemh`` skips. The first group after
the hunt must be group 0 of the file, so words before the first marker that the testbench sends
are discarded by the hunt and are not part of the case.

A case runs from reset as follows: write CONTROL with ``control_setup`` (AGC disabled, RF code
manual, cancellers and monitor off), then AGC_CONFIG, AGC_TARGET, RF_CONFIG and TILT, wait at
least 64 core cycles so that the manual level is converted into the channel gains, write CONTROL
with ``control_run``, and only then start the lanes. The expected values hold for any gaps
between groups and any lane skew, since the loops count groups and not cycles.
