Release 1.2: functional ECO of the monitor's assignment spacing
================================================================

Release 1.2 changes the spectrum monitor's peak search so that two peaks exactly three bins apart are both kept
when their interpolations point away from each other and their start words lie at least 3.75 bins apart, as the
specification's monitor section describes under Assignment spacing of release 1.2. It is made as a second
functional ECO, on release 1.1's routed database, which ``make signoff`` still rebuilds to the byte, as it does
release 1.0's.

Reason
------

Review finding CW-9: tones four bins apart and half a bin off centre (the bench's 60.5, 64.5 and 68.5 bins) put
equal power codes into the two bins beside each tone, so the noise picks each peak, and where the peaks fall
three bins apart the released three-bin exclusion skips the second tone. The ECO's bench patch runs
canceller_close and canceller_crowded at seeds 1 to 8, one run each, with the tones where they were.
``make eco2-reason`` runs those 16 runs on release 1.1's RTL with release 1.2's bench (commit 46215a4), and they
miss in exactly four:

.. code-block:: text

   MISS test=canceller_close,seed=3
       CANCEL canceller 0 assigned at 659629 ns, frequency word 1982720, tone 0 (1982464)
       CANCEL canceller 1 assigned at 660079 ns, frequency word 1840128, tone 0 (1982464)
       MISS 760279.3 ns canceller_close: canceller 1 frequency word 1840128, -142336 units from tone 0, limit 200
   MISS test=canceller_close,seed=4
       CANCEL canceller 1 assigned at 1314829 ns, frequency word 1703936, tone 0 (1982464)
       MISS 1415029.3 ns canceller_close: canceller 1 frequency word 1703936, -278528 units from tone 0, limit 200
   MISS test=canceller_close,seed=6
       MISS 1500379.3 ns canceller_close: 1 of 2 cancellers assigned by 1500000 ns
   MISS test=canceller_crowded,seed=4
       MISS 1561779.3 ns canceller_crowded: levels reversed: canceller 1 took tone 0, which must stay free
   FAIL  bench        21 of 25 items passed, 109 s
   PASS eco2-reason: release 1.1 misses in test=canceller_close,seed=3 test=canceller_close,seed=4 test=canceller_close,seed=6 test=canceller_crowded,seed=4

In canceller_close a second canceller lands 4.3 or 8.5 bins below the lower tone, on a noise peak, or none is
assigned; in canceller_crowded with the levels reversed a canceller takes the tone that must stay free. On
release 1.2's RTL all 16 pass (``make eco2-seeds``): each canceller at -61.6 dB or deeper in canceller_close
(limit -40 dB), -54.4 dB or deeper in canceller_crowded (limit -50 dB), and no free tone more than 0.14 dB over
its level. Every run's lines are in runs/release_1_2/seed_runs.txt.

Rule
----

The rule was chosen in the monitor model (model/spectrum_monitor.py, rule="interpolated"), which keeps the
released rule as its default. ``make monitor-spacing`` (model/monitor_spacing.py, output in
runs/release_1_2/monitor_spacing.txt) runs two and three tones four bins apart at offsets of 0 to 7/8 bin in
eighths, seeds 1 to 8, with two and three cancellers: under the new rule every tone is assigned within one bin,
no canceller sits on a noise peak or beside a tone, and none is shared; the released rule misses at +4/8. Pairs
whose peaks fall three bins apart have start words 3.961 to 3.992 bins apart, 0.211 bins above the edge. The
monitor case of the verification section (a strong tone midway between bins 100 and 101 with a weak one at bin
200, and a kept tone without a strobe) gives the same assignment under both rules at seeds 1 to 8. The
closest spacing that the rule can give is 3.02 bins, as in release 1.1; there the canceller model's stability
limit for three cancellers with a seven-cycle loop is 0.0550 at its worst (bins 11, 12, 238 and 239 of a sweep
of every bin from 1 to 247), a margin of 1.76 for the step of 1/32 (runs/release_1_2/stability_3_02.txt). At 29
places in the band the limits with the six-stage loop that is built and with seven cycles are 0.1782 and 0.1602
for one canceller, 0.0917 and 0.0811 for two and 0.0621 and 0.0550 for three (margins for 1/32 of 5.70 and 5.12,
2.93 and 2.60, 1.99 and 1.76).

Patch
-----

eco/release_1_2/rtl.patch adds apart() to monitor_peak_search.sv: a found peak exactly three bins from an
assigned peak, or a walked candidate three bins from a picked one, is outside the zone when the two
interpolations point away from each other and the nearer start word is far enough out, which a generated
partner table (monitor_partner_table.sv, from model/make_monitor_tables.py --partner) gives from the other
peak's code gap. Each canceller's peak gets two new registers, its interpolation direction (peak_up) and its
partner entry (peak_partner, 6 bits): 14 new flops with two cancellers. The patch also keeps the assertions of
polonaise_agc.sv and output_combiner.sv off until the first falling edge of their reset, since a reset
synchronizer that starts at 1 let them see registers that no reset had set; synthesis gives the same netlist
for that part. eco/release_1_2/bench.patch makes the bench's reference follow the new rule and adds the seed
runs. make copies rtl/ and tb/ to build/eco2, applies release 1.1's patches and then release 1.2's, and
resynthesizes the copy with release 1.0's settings.

The ECO stage is release 1.1's, with the level's start database, start netlist, patches and names as inputs
(eco/eco.mk, level 2). Three settings differ from level 1. The resynthesis takes a run-time copy of the slow
Liberty whose wire-load selection gives release 1.0's model ("50k") at every area, so ABC buffers as it did for
release 1.0 (11,096 buffers, against 10,612 in release 1.0 and 44,074 in release 1.1's resynthesis). The
cones are read against the netlist written from release 1.1's routed database, since the peak search's cells
there come from release 1.0's synthesis as the repair rounds left them. The changed registers are the peak
search's candidate list, kept, picked, state, walk index and target registers, and registers whose cone
support differs and reaches into the peak search. No clock or reset gating is copied.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Patch (reports/cone_patch.rpt, 7_1_patch.rpt)
     - Count
   * - registers with new data cones / added
     - 152 / 14
   * - gates copied from the new netlist
     - 1,286
   * - released cells removed (dead cones and their antenna diodes)
     - 1,007
   * - new registers on released leaf nets / on new leaf buffers
     - 11 / 3 (3 buffers)
   * - cells added by the patch stage (with ties, leaf buffers and drive repair)
     - 1,398
   * - nets routed by the patch stage
     - 1,597
   * - new cells that nothing reads
     - 0
   * - endpoints outside the list whose cone support differs between the netlists
     - 3 (u_channel_gain.p2_high0[16], p2_high1[16] and p2_low1[16]: restructured by mapping, proved equal by
       sign-off's equiv)
   * - worst setup slack of the patch with placement estimates
     - -0.000 ns

The 14 new flops go into scan chain 4 ahead of u_spectrum_monitor.u_monitor_peak_search.assign_strobe[0],
which takes that chain from 620 to 634 flops; the longest chain stays at 669. The STIL file is written again
from the routed netlist by ``make views-eco2``. The resynthesized netlist has 41,629 logic cells (release 1.0:
39,923).

.. image:: release_1_2_eco_cells.png
   :width: 480

The new cells (red, from ``make picture``'s scripts on the ECO's final database, with the highlighted prefixes
``eco2_`` and the two new register names) sit among the peak search's flops (yellow, the spectrum monitor) at the
top left of the core, beside the lane front ends (orange).

[frozen]
--------

The [frozen] table of signoff/polonaise_agc_eco2.toml starts from release 1.1's final database and keeps ports,
pins, pin_order, outline, placement and clock_tree. Its except list (signoff/polonaise_agc_eco2_frozen.toml) is
generated by eco/frozen_except.py from the patch's cells, the cells that the stage removed and the released
cells that moved, and make fails if it differs from the committed copy. The bounds were set from the patch's
size before the level's first sign-off run, each with its reason in the configuration.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - [frozen] figure
     - Bound
     - Measured
   * - cells_added
     - 2,000
     - 1,398
   * - cells_removed
     - 1,550
     - 1,007
   * - cells_resized
     - 270
     - 4
   * - cells_moved
     - 270
     - 0
   * - nets_rerouted
     - 4,600
     - 2,872

The except list lets 1,007 cells change in placement (the removed ones) and 17 in the clock tree (the 14 new
flops and the 3 new leaf buffers). No released cell moved; the first repair round resized four in place.
Ports, pins, pin order, outline and the existing clock buffers are as release 1.1 has them.

Runs on the way
---------------

The ECO stages were first run on a copy of a release 1.1 build, on a machine that has since been replaced, so
their databases are gone. The first run copied the clock mux and reset gating of the new registers from the
resynthesized netlist, as release 1.1's patch does (three gates more); its sign-off passed every check but
the record, but the project's clock report read core_clk's latest slow-corner insertion at 2.714 ns against
2.7 ns. The second run, which copies no clock or reset gating, gave the patch figures above, and the release
build repeated them.

Timing
------

Sign-off of release 1.1 (the level polonaise_agc_eco1 in the same build) against release 1.2, from each run's
report and from runs/release_1_1/worst_paths.txt against runs/release_1_2/worst_paths.txt (``make
records-eco2``). Release 1.1's database in this build has its released SHA-256, so its figures are those of its
own release build.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup WNS, func, slow / typ / fast (ns)
     - +0.005 / +2.044 / +2.465
     - +0.005 / +2.045 / +2.466
   * - Hold WNS, func, slow / typ / fast (ns)
     - +0.098 / +0.112 / +0.052
     - +0.098 / +0.112 / +0.052
   * - Setup WNS, shift, slow / fast (ns)
     - +17.852 / +18.837
     - +17.861 / +18.841
   * - Hold WNS, shift, slow / typ / fast (ns)
     - +0.067 / +0.062 / +0.052
     - +0.064 / +0.061 / +0.052
   * - core_clk setup, slow / fast (ns)
     - +0.005 / +2.465
     - +0.005 / +2.466
   * - core_clk hold, slow / fast (ns)
     - +0.098 / +0.052
     - +0.098 / +0.052
   * - lane_clk0 to lane_clk3 setup, slow (ns)
     - +8.521, +8.129, +8.033, +8.172
     - unchanged
   * - lane clocks hold, slow / fast (ns)
     - +0.254 / +0.082 at the least
     - unchanged
   * - pclk setup, slow / fast (ns)
     - +3.058 / +3.888
     - +3.011 / +3.874
   * - pclk hold, slow / fast (ns)
     - +0.350 / +0.119
     - unchanged
   * - Gray-bus max delay (path delay), slow / fast (ns)
     - +0.176 / +3.142
     - +0.176 / +3.133
   * - asynchronous (reset recovery and removal), func, setup slow / hold fast (ns)
     - +1.887 / +0.206
     - +1.864 / +0.206
   * - scan_clk, shift, setup slow / hold fast (ns)
     - +17.852 / +0.052
     - +17.861 / +0.052
   * - core_clk insertion (latest) and skew, slow (ns)
     - 2.514, 0.557
     - 2.514, 0.557
   * - Capture hold, fast (ns)
     - +0.052
     - +0.052
   * - Histogram increment to write data, slow (ns)
     - +0.082
     - +0.148
   * - Power, typical (mW) / IR drop
     - 45.00 / 0.140%
     - 45.19 / 0.140%

The worst core_clk setup path of release 1.2 runs through the new logic: walk_index[2] to walk_index[3] of the
peak search, 39 cells, +0.005 ns at the slow corner (its largest stages the register's output and the new cells
eco2_cell_207 and eco2_cell_103). Release 1.1's worst path, in the smoothing adder, keeps its +0.005 ns. The
peak search's register groups at the slow corner (eco/c3_slack.tcl with SLACK_PINS, runs/release_1_2/
peak_search_slack.txt):

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - Registers
     - Release 1.1 (ns)
     - Release 1.2 (ns)
   * - candidate_power / candidate_bin / candidate_gap
     - +0.846 / +0.945 / +0.854
     - +0.227 / +0.183 / +0.316
   * - picked / state / walk_index / target
     - +0.882 / +0.774 / +0.705 / +0.542
     - +0.433 / +0.364 / +0.005 / +0.367
   * - peak_up / peak_partner (new)
     - none
     - +5.296 / +4.629
   * - found (found_bin, found_gap, found_power, found_up)
     - +0.164
     - +0.186

Builds
------

Release 1.2 was built once, from a clean checkout of commit 46215a4 into an empty build folder, with no earlier
results, and ran without a stop:

.. code-block:: sh

   make -j3 signoff SIGNOFF_FLAGS=--record
   signoff run signoff/polonaise_agc_eco2.toml --release --out build/signoff/eco2-release
   make -j4 views-eco2
   make records-eco2

``make signoff`` built release 1.0 from its RTL and printed ``PASS release 1.0 database c444314a56dcc77e``
(10:13, 1 h 54 min after the start at 08:19), ran release 1.1's ECO on it and printed ``PASS release 1.1
database 762ae8e2ec97...`` (11:17), and ran release 1.2's ECO on that (11:17 to 11:46). Each level's sign-off
run and project checks ran beside the next level's stages:

::

    SIGNOFF PASS polonaise_agc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS polonaise_agc_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS polonaise_agc_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The lock check was not applicable in the first two runs: the checkout had no locked limits beside it when they
started. They were placed there at 11:22, ``signoff lock`` in the checkout then gave ``LOCK PASS`` (0 of 3
locked files missing or changed), and the runs of the third level, which started later, passed the lock check.

Every project script passed on each final layout (clock report, lane input hold, capture hold, Gray-bus report,
worst paths, TopMetal2, strict antennas, check_placed, reset_x, scan_shift), and at the third level also ``make
eco2-seeds`` (16 of 16 runs passed) and ``make random-start-eco2`` (``PASS random_start: 96 runs passed from a
random register start``). ``make signoff`` ended with status 0 after 4 h 39 min 11 s. ``signoff run
signoff/polonaise_agc_eco2.toml --release``, started once the third level's sign-off run had ended and run
beside its project checks, gave ``SIGNOFF PASS polonaise_agc_eco2: 31 passed; not applicable: rebuilt, levels,
faults``, the lock and record checks included, with nothing pending, in 15 min 45 s.

Release 1.2's final database has SHA-256 2965548e3612d246 and its GDS 4883ae07913a0ddb. ``make views-eco2``
wrote and read back every view in 5 min 8 s: func, shift and capture at each corner equal the project's
constraints, 185 timed ports within 1 ps, and the STIL file gives 8 chains, 5,076 flops and 8 lockup latches, as
the stitching report does. The recorded figures of releases 1.0 and 1.1 equalled runs/signoff.csv as committed,
and the third level's rows were added to it. make printed no FAIL line.

The project's new checks were each seen to fail on a bad input: ``make signoff-eco1`` with a wrong
RELEASE_1_1_ODB_SHA256 printed ``FAIL release 1.1 database differs`` and stopped, ``make eco2-reason`` with
canceller_crowded seed 4 left out of ECO2_MISSES failed on the unexpected miss, scripts/random_start.sh fails on
release 1.1's RTL (48 of 96 runs), and model/monitor_spacing.py's self-check fails on a corrupted partner table.

Stages
------

Wall times at the flow's pinned 6 threads, from the files' times in the release build, on a machine shared with
the sign-off runs of releases 1.0 and 1.1.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Stage
     - Wall time
   * - resynthesis of the patched copy (beside the two other syntheses at the start of the build)
     - 3 min 14 s
   * - netlist of release 1.1's routed database, cone copy (eco/cone_patch.py)
     - 3 s and 8 s
   * - patch stage: edits, placement, drive repair, routing, antennas
     - 14 min 20 s
   * - extraction and first round (func)
     - 1 min 48 s and 7 min 46 s
   * - extraction and test round (nothing to repair)
     - 1 min 36 s and 45 s
   * - extraction and last round (func, nothing to repair)
     - 1 min 36 s and 1 min 4 s
   * - finish and GDS
     - 16 s
   * - ECO stages from release 1.1's final database to release 1.2's GDS
     - 29 min 22 s

Not checked or open
-------------------

- The slow-corner setup margin of the new walk logic is +0.005 ns, equal to release 1.1's worst path, which it
  joins.
- signoff's bench holds twelve runs at most, so the 16 seed runs are judged by ``make eco2-seeds`` on a design
  file for each test, not as runs of the level's bench; the level's bench runs canceller_close at seed 4.
- Coverage of release 1.2's copy is 95.6% of lines and 90.4% of branches (release 1.1: 97.3% and 93.7%); most
  entries of the five partner tables are never addressed by the bench. Mutants: 28 of 30 and 17 of 20; 19 (a
  partner table's address bit) and 90 (a candidate's direction into the walk's entry) are new survivors, and
  28, 98 and 103 are release 1.0's 28, 97 and 102, whose proofs were not repeated on this RTL.
- Review findings CW-10 and CW-11 (doc/design_review.rst) are not changed in the RTL.
- The resynthesized netlist's buffers (11,096) come from the pinned wire-load model; the patch takes none of
  them, as in release 1.1.
- Release 1.1's canceller_close at seed 6 ends in a Verilator timing error after its MISS line.
- eco/functional_eco.tcl still repeats the rerouting steps of flow/eco.tcl, and eco/eco.mk the GDS recipe of
  flow/flow.mk, because flow/ stays as released.
