Release 2.0: release 1.2's function built from RTL
====================================================

Release 2.0 is a fresh implementation of the block for the chip's next mask set. Releases 1.1 and 1.2 were
functional ECOs on release 1.0's routed layout; their RTL and testbench changes are now in rtl/ and tb/, and the
block is built from RTL by the released flow at the main level polonaise_agc, in the released outline, with the
SRAMs and every pin where release 1.2 has them. The lock is unchanged.

Fold
----

Commit 6c3e53e copies make eco2-copy's copy (the RTL and bench of release 1.0 with eco/*.patch and
eco/release_1_2/*.patch applied) over rtl/ and tb/ and changes nothing else:

.. code-block:: text

   $ diff -r rtl build/eco2/rtl; echo $?
   0
   $ diff -r tb build/eco2/tb; echo $?
   0

design.json then takes the partner table and release 1.2's bench runs. The specification, the integration
manual and the model state release 1.2's rules as the block's, with a line each on releases 1.0 and 1.1, and the
model's defaults are release 1.2's rules (the generated cases and ``make monitor-spacing`` are unchanged). The
seed runs and the random-start runs are checks of the main level (``make seeds``, ``make random-start``), in
``make signoff`` and in CI. The ECO levels, their patches and sign-off configurations left the head tree, and
``make release-1.2`` rebuilds them from commit 46215a4.

RTL changes
-----------

Before the first synthesis, ``make register-groups`` wrote the register groups within 0.3 ns of the limit at
the slow corner from release 1.2's release build (runs/release_1_2/register_groups.rst, 37 groups, 198
endpoints), with the latency target that binds each. Where none binds, the depth was removed without moving a
cycle at any port or architectural register, and each registered term has an RTL assertion that holds it to its
definition.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Groups in release 1.2 (slack, cells)
     - Change
     - Checks
   * - peak search walk_index +0.005 ns (38), target +0.146 (35), candidate_bin +0.183 (26), found_gap
       +0.186 (29), candidate_power +0.227 (27)
     - the walk reads one registered exclusion flag per candidate, set in APPLY for the new pick's zone; zone
       flags and both clamped code gaps registered beside found_bin (6b37f46)
     - assertions excluded_matches and g_zone_check; old and new module in lockstep over 12,000 searches at
       two and three cancellers
   * - power loops error_fresh +0.127 (34), channel_power +0.165 (33), gain_pending +0.177 (35), log_value
       +0.204 (34), work +0.246 (40), hold +0.274 (29)
     - squares registered after P6; the sequencer's step decode registered from the next step (c8a8b76)
     - assertion control_follows_step
   * - canceller correction +0.105 (40), early_i +0.196 (30)
     - the frequency loop's band adder and saturation over the last three cycles of the gain state; each
       window sum selects its first update behind its adder (ff442f8)
     - 1.5 million random values of cross, F and band against the old formula; the bench's cycle-exact
       canceller model matched in every run
   * - histogram last_data +0.138 (36), SRAM inputs +0.148 (38)
     - the forwarding select behind the saturating increment (06dbae0, review finding DR-17)
     - assertion forward_new_is_zero; both forms in lockstep over 1,000,000 cycles

The canceller loop (P6 and C1 to C5, six stages against at most seven) keeps its groups (smooth, weight, c1, c2,
c4), and the histogram update loop keeps its increment, with the forwarding select moved behind it (DR-17). The channel gain groups are held by the group latency, which the requirements treat as fixed (DR-16), and
the aligner groups by the constraints' 5 ns lane-to-core bound, 18 to 21 cells deep (DR-15). The register
file's read mux (18 cells) is load and wire. An independent review of the changes (doc/design_review.rst,
Register groups of release 2.0) found no fault in them and raised DR-15 to DR-17; DR-17 was fixed.

The flow's synthesis of the folded RTL needed two settings. ABC chose a larger wire-load model for the larger
area, and the netlist needed 61.7% of the frozen core, over the ceiling of 61%; synthesis now pins release 1.0's
model (50k) as release 1.2's resynthesis did (ed811ca), and the ceiling is 62% (94a5f26), with the outline
unchanged. Yosys's FSM extraction took the power loops' registered select fields for state machines and stopped
on an internal assertion (fsm_extract.cc:209); they carry fsm_encoding none (e9ae5e7).

Tests
-----

The monitor run adds a third sweep after a resync: a comb of 97 peaks two bins apart with code gaps of 4 to 62,
which addresses the partner tables' entries, and a pair of peaks three bins apart whose start words lie under
3.75 bins apart, which must not both be assigned (d46fa4a). A partner table's address bit stuck at 0 misses in
that sweep (``MISS ... bin 243 in the zone of bin 240: canceller 1 expected bin 232 ... seen assigned 1 bin
243``), and candidate 1's direction inverted misses in the first sweep's start-word check (``canceller 1
expected bin 201 start frequency 6579712, seen ... 6593024``). Release 1.2's partner survivor (19) was in a
candidate's table, which in release 2.0 feeds only the assertion excluded_matches, so no bench output can show
it. ``make formal`` reran its proofs on release 2.0's RTL (f1dba82): 97 and 102 equivalent, the start proof
and regenerator_fits proved, and mutant 11 not equivalent, as it must be. The regenerator proof's helper bounds
were rewritten for the smoothed lead, and it was seen to fail again in step 1 on a copy whose lead and
exponent reset to -2^24 and 4.

First build
-----------

The first build from a clean checkout of d46fa4a (``make signoff SIGNOFF_FLAGS=--record``, started at 15:09) finished its GDS at
16:57, 1 h 48 min in, and sign-off found a miss of 8 ps:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 177 s

   SIGNOFF FAIL polonaise_agc (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

Every other group passed, DRC and LVS included. The build was stopped at 18:08, during its project checks,
to free the machine for the second build.

The closing round had estimated +0.152 ns with its new nets timed without parasitics, and sign-off's
extraction gave -0.008 ns on two endpoints of the histograms' write data (TNS -0.013 ns; last_data, from h2_forward_old through the 32-bit
saturating increment, 33 cells).  The flow now runs one more round of
flow/eco.tcl (5_7_eco_last, func mode) against sign-off's extraction of the closing round, and finish reads it
(af990b4). On a copy of the first build's closing round it found 2 setup misses, resized, rerouted 26 nets,
and sign-off's extraction of the finished copy gave +0.014 ns setup at the slow corner and +0.051 ns hold at
the fast corner, at 67.9% of the core.

Release build
-------------

The second build started from a clean checkout of af990b4 into an empty build folder, with the locked limits
beside the checkout, at 17:03:53, with ``make signoff SIGNOFF_FLAGS=--record``. Its stages up to the closing
round gave the first build's figures to the digit (global route -0.700 ns, routed -0.245 ns, TNS -0.712 ns),
and the round 5_7_eco_last gave the database of the trial on the first build's copy byte for byte (SHA-256
3dd40aab00abad598cf9f7a0d62c8988259a11fa36920b91249acbd197d25b26; 50,542 cells, 67.9% of the core). The GDS was
written at 19:16. Its sign-off run had passed lock, design, size, structure, placement, antenna, equiv,
crossings, grid, bench, parasitics, macros, electrical, slack, corners and coverage when every process of the
session was stopped at 19:54, so this build is not an uninterrupted one. ``make signoff SIGNOFF_FLAGS=--record``
ran again in the same folder from 19:55, where every flow stage was up to date by its inputs' hashes, so only
the sign-off run and the project checks ran:

.. code-block:: text

   SIGNOFF PASS polonaise_agc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project checks on the final layout:

.. code-block:: text

   PASS clock_report
   PASS lane_input_hold (fast corner: +0.228 ns or more)
   PASS capture_hold (slow +0.093 ns, fast +0.051 ns, 0 endpoints below zero)
   PASS gray_bus_report: spread within 1.0 ns and delay within 5.0 ns on all eight buses at both corners
   PASS check_topmetal2: no shape on TopMetal2 in polonaise_agc
   FAIL check_antenna_strict: 20 violations in polonaise_agc (Ant.b_Metal3 4, Ant.b_Metal4 4, Ant.b_Metal5 4, Ant.b_TopMetal1 4, Ant.b_TopMetal2 4)
   PASS utilization            67.9% of the core (outline set at 56%, ceiling 68% after repair)
   PASS scan_chains            8 chains, 5120 flops, 8 lockup latches
   PASS check_placed
   PASS reset_x: every control output is known after reset
   PASS scan_shift: every chain shifts its stream through unchanged
   PASS pins: 216 pins and the die equal release 1.2's
   PASS  bench        17 of 17 items passed (make seeds, canceller_close at seeds 1 to 8)
   PASS  bench        17 of 17 items passed (make seeds, canceller_crowded at seeds 1 to 8)

The stricter antenna deck (the kit's deck with diodes counted per layer) finds 20 violations, where release
1.0's layout had none, so ``make signoff`` fails on this build and release 2.0 is not signed off by the
project's own checks. Sign-off's own antenna group passed. They lie at two gates, near (96.6, 299.4) um and
(439.8, 100.7) um, each counted on every layer from Metal3 up (the rule sums the ratios of the layers below).
The nets were not traced in this job; the next step is to read build/flow/antenna_strict/antenna_strict.lyrdb and let the last round
repair those nets. ``make random-start`` gave ``PASS random_start: 96 runs passed from a random register start``, and ``make
signoff`` ended at 21:25:12 with status 2 on the strict antenna check alone.

``signoff run signoff/polonaise_agc.toml --release`` on that build first gave ``SIGNOFF FAIL`` on its record
check alone, because it ran before the --record run had written the build's figures to runs/signoff.csv, and
run again afterwards it gave:

.. code-block:: text

   SIGNOFF PASS polonaise_agc: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make -j4 views VIEW_SOURCE="release build of release 2.0"`` on that build wrote and read back every view: func, shift
and capture at each corner equal the project's constraints with 185 timed ports, and the tables in doc/views are
release 2.0's (release 1.0's moved to doc/views_1_0).

Figures
-------

Release 2.0's figures beside release 1.2's (both from their builds' complete sign-off runs at the slow, typical
and fast corners with sign-off's extraction; per clock from scripts/clock_slack.tcl, runs/release_2_0/clock_slack.txt).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2
     - Release 2.0
   * - Setup WNS, func, slow / typical / fast
     - +0.005 / +2.045 / +2.466 ns
     - +0.014 / +2.084 / +2.618 ns
   * - Hold WNS, func, slow / typical / fast
     - +0.098 / +0.112 / +0.052 ns
     - +0.135 / +0.090 / +0.051 ns
   * - Hold WNS, shift, slow / typical / fast
     - +0.064 / +0.061 / +0.052 ns
     - +0.093 / +0.077 / +0.051 ns
   * - core_clk, func: setup slow, hold slow / fast
     - setup +0.005, hold +0.098 / +0.052 ns
     - setup +0.014, hold +0.135 / +0.051 ns
   * - lane_clk0, func: setup slow, hold slow / fast
     - setup +9.094, hold +0.394 / +0.126 ns
     - setup +9.011, hold +0.219 / +0.070 ns
   * - lane_clk1, func: setup slow, hold slow / fast
     - setup +8.129, hold +0.385 / +0.125 ns
     - setup +8.396, hold +0.343 / +0.114 ns
   * - lane_clk2, func: setup slow, hold slow / fast
     - setup +8.033, hold +0.350 / +0.117 ns
     - setup +8.332, hold +0.368 / +0.125 ns
   * - lane_clk3, func: setup slow, hold slow / fast
     - setup +8.172, hold +0.254 / +0.082 ns
     - setup +8.339, hold +0.337 / +0.112 ns
   * - pclk, func: setup slow, hold slow / fast
     - setup +3.011, hold +0.350 / +0.119 ns
     - setup +2.734, hold +0.357 / +0.118 ns
   * - Register groups within 0.3 ns of the limit at the slow corner
     - 37 groups, 198 endpoints (runs/release_1_2/register_groups.rst)
     - 22 groups, 197 endpoints, worst +0.014 ns (runs/release_2_0/register_groups.rst)
   * - core_clk insertion (latest sink) and skew, slow corner
     - 2.514 and 0.557 ns
     - 2.638 and 0.597 ns
   * - Port skew, clock slew (sign-off)
     - 0.436 ns, 84 ps
     - 0.329 ns, 70 ps
   * - Logic cells after synthesis, flops
     - 41,625, 5,076
     - 41,798, 5,120
   * - Placed cells, cell area, utilization
     - 50,602, 783,819 um2, 67.7%
     - 50,542, 788,291 um2, 67.9%
   * - Wire, vias
     - 2,307,674 um, 365,531
     - 2,306,927 um, 355,285
   * - Power on the sustained workload, typical corner (clock)
     - 45.19 mW (17.26 mW)
     - 47.31 mW (19.11 mW)
   * - Static IR drop
     - 0.140%
     - 0.357%
   * - Coverage, lines / branches
     - 95.6% / 90.4%
     - 97.2% / 93.6%
   * - Mutants caught, all / control
     - 28 of 30 / 17 of 20
     - 29 of 30 / 19 of 20
   * - canceller_close and canceller_crowded, seeds 1 to 8
     - 16 of 16 pass
     - 16 of 16 pass in CI on af990b4 (make seeds)

The clock tree was built again, so the core_clk skew at the slow corner rose to 0.597 ns against the 0.6 ns
limit, and the clock power and the IR drop rose with it; the power grid is release 1.2's.

Stages
------

Wall times of the release build from its files' times, at the pinned 6 threads, on a machine shared with
``make release-1.2`` and, until 18:08, the first build.

.. list-table::
   :header-rows: 1
   :widths: 50 20 20

   * - Stage
     - Ended
     - Wall time
   * - synthesis
     - 17:06:11
     - 2 min 18 s
   * - floorplan
     - 17:06:20
     - 0 min 8 s
   * - scan replacement
     - 17:06:21
     - 0 min 1 s
   * - power grid
     - 17:06:50
     - 0 min 28 s
   * - global placement
     - 17:15:32
     - 8 min 42 s
   * - placement, repair, scan stitching
     - 17:20:54
     - 5 min 21 s
   * - clock tree and repair
     - 17:29:37
     - 8 min 43 s
   * - shift-mode hold
     - 17:32:17
     - 2 min 39 s
   * - capture-mode hold
     - 17:33:14
     - 0 min 57 s
   * - global route
     - 17:36:20
     - 3 min 5 s
   * - detailed route and extraction
     - 18:13:10
     - 36 min 49 s
   * - sign-off extraction
     - 18:15:42
     - 2 min 32 s
   * - ECO round 1 (func)
     - 18:34:01
     - 18 min 18 s
   * - sign-off extraction
     - 18:36:04
     - 2 min 2 s
   * - ECO round 2 (test)
     - 18:47:10
     - 11 min 5 s
   * - sign-off extraction
     - 18:48:53
     - 1 min 42 s
   * - ECO round 3 (func)
     - 18:55:14
     - 6 min 20 s
   * - sign-off extraction
     - 18:57:03
     - 1 min 49 s
   * - closing round
     - 19:05:37
     - 8 min 34 s
   * - sign-off extraction
     - 19:08:06
     - 2 min 29 s
   * - last round (new)
     - 19:15:55
     - 7 min 48 s
   * - fill and final database
     - 19:16:18
     - 0 min 22 s
   * - GDS
     - 19:16:39
     - 0 min 21 s

From the start to the GDS took 2 h 12 min 46 s. The restarted sign-off run took from 19:55 to 20:53.

Not checked or open
-------------------

- The strict antenna check fails with 20 violations (above), so ``make signoff`` fails and release 2.0 is not
  signed off by the project's checks.
- The release build is not one uninterrupted run: its sign-off run was started again in the same folder after
  every process of the session was stopped.
- ``make release-1.2`` has not run to completion in one invocation (README, Release 1.2).
- The twelve bench runs took 60.1 s in the release build's sign-off run on a loaded machine, against the 40 s
  that sign-off asks for; about 40 s back to back on a lightly loaded one.
- core_clk skew is 0.597 ns at the slow corner against 0.6 ns.
- DR-15 and DR-16 are not changed (doc/design_review.rst); CW-1, CW-10 and CW-11 stay open.
- The start proof's bad copy was not run again on release 2.0's RTL.
