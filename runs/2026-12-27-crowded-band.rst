Crowded canceller cases across the band
=======================================

The limits for more tones than cancellers (CW canceller, Verification figures) were checked by the testbench and
the model only with the tones at 60.5, 64.5 and 68.5 bins, the place where the lead rule of release 1.1 was set.
This record moves the crowded case through the band, finds the cause of the rise, and compares lead rules. No rule
of the present form meets the limits everywhere, so the design is unchanged and the limits stand as missed targets.

Figures across the band
-----------------------

``python3 model/cw_canceller.py band --processes 6`` (commit e29c329, seeds 1 and 2, cancellers assigned at the
bin centres below their tones) runs the outer-pair case with the lowest tone every 8 bins from 2.5, for two
cancellers and for three with an inner free tone, and three fixed cases. 32 of its 64 cases miss a limit. Some of
its lines:

.. code-block:: text

   tones 38.5, 42.5, 46.5, free 42.5: free tone +0.40, assigned  -61.4, error 44  MISS
   tones 60.5, 64.5, 68.5, 72.5, free 64.5: free tone +0.48, assigned  -52.3, error 56  MISS
   tones 208.5, 212.5, 216.5, 220.5, 224.5, free 208.5, 212.5: free tone +2.57, assigned  -44.5, error 844  MISS
   tones 2.5, 6.5, 10.5, free 6.5: free tone +1.24, assigned  -57.4, error 58  MISS
   tones 58.5, 62.5, 66.5, free 62.5: free tone +0.13, assigned  -59.6, error 32
   tones 210.5, 214.5, 218.5, free 214.5: free tone +0.45, assigned  -54.7, error 248  MISS
   tones 242.5, 246.5, 250.5, free 246.5: free tone +1.56, assigned  -57.5, error 43  MISS
   tones 2.5, 6.5, 10.5, 14.5, free 6.5: free tone +2.93, assigned  -59.3, error 56  MISS
   32 of 64 cases miss a limit (free tone +0.2 dB, assigned tones -50 dB, 200 units)

With two cancellers the free middle tone stays within 0.2 dB at 26 of the 31 places of the sweep. It misses with
the lowest tone at 2.5, 10.5, 34.5, 210.5 and 242.5 bins, by up to +1.56 dB, and in the fixed case at 38.5 bins. With three cancellers and an inner free tone it
misses at 24 of 30 places, by +0.27 to +2.93 dB. The assigned tones stay at -50 dB or below in every case but the
five-tone one, where two free tones beside three cancellers pull one frequency word 844 units off.

``make band`` runs the testbench's new canceller_band test at eight places (tests/band_runs.txt). Five fail, each
on the free tone's limit alone:

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 16 16 16

   * - Run
     - Lowest bin
     - Result
     - Free tone
     - Assigned tones
     - Frequency error
   * - +band_bin=38.5
     - 38.5
     - FAIL
     - +0.38 dB
     - -60.3 dB
     - 22
   * - +band_bin=60.5
     - 60.5
     - PASS
     - +0.13 dB
     - -60.2 dB
     - 28
   * - +seed=1
     - 215.5
     - FAIL
     - +0.37 dB
     - -58.3 dB
     - 38
   * - +seed=2
     - 193.5
     - PASS
     - 0.00 dB
     - -57.8 dB
     - 22
   * - +seed=3
     - 88.5
     - PASS
     - +0.07 dB
     - -64.7 dB
     - 16
   * - +seed=26
     - 10.5
     - FAIL
     - +0.87 dB
     - -67.4 dB
     - 15
   * - three cancellers, +band_inner=1 +band_bin=60.5
     - 60.5
     - FAIL
     - +0.46 dB
     - -56.4 dB
     - 44
   * - three cancellers, +band_inner=1 +seed=1
     - 135.5
     - FAIL
     - +0.39 dB
     - -62.7 dB
     - 19

The run at 60.5 bins is the control. Seeds 1 to 3 drew no place below bin 16, so seed 26, the first that does, was
added. The monitor assigned the intended tones in its first sweep in every run.

Cause
-----

The error e is real, so the correlation gives each canceller's weights a ripple at the difference of the free
tone's and the canceller's frequencies and a second one at their sum. The lead of three updates of d and four of
the smoothed d predicts the slow ripple over the loop's 4.5 pairs, which is what it was set for. The sum-frequency
ripple changes from one pair to the next, and there the lead adds mostly the three updates of d, so it regenerates
that ripple several times larger than the weights carry it, at the free tone's frequency and in a phase that
follows the sum of the two frequencies. That is why the rise depends on where the tones lie and not only on their
spacing. Near either end of the band the sum frequency folds to within a few bins of zero, where the lead's
prediction is too short, and the rise grows to more than 1 dB. Three cancellers add three such terms.

Lead rules compared
-------------------

Copies of the bit-exact model with other lead rules were run at 13 places (seed 1), eight of which are shown. w is the weight after the
update, d the update, and A_k a one-pole average of d with a gain of 2^-k per update. Each cell gives the free
tone's highest window from 60 to 150 us, in dB.

.. list-table::
   :header-rows: 1
   :widths: 22 11 11 11 11 11 11 12 11

   * - Lead weight
     - 2, 38.5
     - 2, 60.5
     - 2, 2.5
     - 2, 6.5
     - 2, 244.5
     - 3, 60.5
     - 3, 227.5
     - 5 tones
   * - design (w + 3 d + 4 A_3, A_3 from before the update)
     - +0.39
     - +0.13
     - +1.24
     - +1.50
     - +1.42
     - +0.48
     - -0.46
     - +2.57
   * - w
     - +1.51
     - +1.49
     - +2.69
     - +2.10
     - +2.55
     - +2.23
     - +1.76
     - +1.80
   * - w + 8 A_3
     - +0.37
     - +0.32
     - +2.04
     - +1.48
     - +2.06
     - +1.04
     - +0.30
     - +2.92
   * - w + 6 A_2
     - +0.08
     - +0.00
     - +1.43
     - +1.43
     - +1.63
     - +0.40
     - -0.47
     - +2.46
   * - w + 12 A_2
     - -1.26
     - -1.14
     - +1.11
     - +0.73
     - +1.53
     - -0.77
     - -1.75
     - +2.94
   * - w + 12 A_1
     - -1.97
     - -1.73
     - -0.00
     - +1.36
     - +0.83
     - -1.88
     - -3.48
     - +1.04

The column headings give the number of cancellers and the lowest tone. In the last two rows A_k is taken from
before the update. A longer smoothed lead removes the rise in the middle of the band, but it lowers the free tones
there by 1 to 3.5 dB and leaves +0.7 to +1.5 dB near the band's ends and over +1 dB in the five-tone case. No rule
of this form meets the limits everywhere. A loop without the rise would correct e for the weight updates that are
still in flight before it correlates, so that the loop acts as one without delay. That needs a second regenerator
in each canceller and a longer loop, and the frozen outline has no room for it (67.9% of the core in release 2.0's
build against the 68% ceiling), so it is not in release 2.0.

Result
------

The design is unchanged. The limits stay as the specification's targets, and the specification, the design review
(CW-1) and the README list the miss with these figures. ``make band`` stays in the tree and fails by the miss. It
runs outside ``make signoff`` and CI, which check the design's other limits.

Not done: the stability limit of the compared rules was not measured, because none was taken, and the testbench
ran eight places, not a sweep.
