Release 1.1 build
=================

Release 1.1 was built once from a clean checkout of commit 50bf888 into an empty build folder, with no
earlier results, and ran without a stop:

.. code-block:: sh

   make -j2 signoff SIGNOFF_FLAGS=--record
   signoff run signoff/polonaise_agc_eco1.toml --release --out build/signoff/eco1-release
   make -j4 views-eco1
   make records-eco1

``make signoff`` builds release 1.0 from its RTL, checks its database against the released SHA-256, signs it
off, runs the ECO stages of release 1.1 on that database and signs the result off at the ECO level, each level
followed by the project's own checks on its final layout. Every tool ran at the flow's pinned 6 threads. The
release run of the ECO level was started once the ECO level's sign-off run had reached its DRC check, and the
two ran side by side on the same layout.

Stages
------

Wall times on a machine shared with the two levels' sign-off runs and short testbench runs.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Stage
     - Wall time
   * - synthesis of both RTL copies, cone copy
     - 2 min 25 s
   * - floorplan, scan replacement, grid
     - 13 s
   * - global placement
     - 2 min 32 s
   * - placement and scan stitching
     - 1 min 59 s
   * - clock trees
     - 4 min 4 s
   * - test modes (shift, capture)
     - 1 min 53 s
   * - global route
     - 3 min 3 s
   * - detailed route
     - 21 min 37 s
   * - release 1.0's ECO rounds (func, test, func, closing), each with its extraction
     - 17 min 19 s, 12 min 29 s, 13 min 19 s and 13 min 10 s
   * - finish and GDS of release 1.0 (make printed ``PASS release 1.0 database c444314a56dcc77e``)
     - 21 s (1 h 34 min from the start)
   * - release 1.0 sign-off run, beside the ECO stages
     - 40 min 10 s
   * - ECO patch stage
     - 23 min 38 s
   * - ECO rounds (func, test, func), each with its extraction
     - 9 min 17 s, 15 min 38 s and 9 min 49 s
   * - ECO finish and GDS
     - 22 s
   * - ECO level sign-off run (DRC 43 min 37 s of it)
     - 43 min 40 s
   * - the ECO level's project checks, to the end of ``make signoff``
     - 22 min
   * - whole ``make signoff``
     - 3 h 38 min 44 s
   * - release run of the ECO level
     - 15 min 8 s
   * - ``make -j4 views-eco1``
     - 3 min 37 s

Results
-------

``make signoff`` ended with status 0 and printed no FAIL line. Both sign-off runs passed with the lock
check included:

::

    SIGNOFF PASS polonaise_agc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS polonaise_agc_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Each recorded its figures to runs/signoff.csv, which came out equal to the committed file. The project
checks passed at both levels (clock report, lane input hold, capture hold, Gray-bus report, worst paths,
TopMetal2, the stricter antenna deck, utilization, scan chains, check_placed, reset_x and scan_shift). The
release run compared 20 figures with runs/signoff.csv:

::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS polonaise_agc_eco1: 31 passed; not applicable: rebuilt, levels, faults

Both databases equal those of the earlier builds to the byte: release 1.0's 6_final.odb has SHA-256
c444314a56dcc77e as released, and release 1.1's has 762ae8e2ec97, as in the ECO build on a copy of release
1.0's folder. Both GDS files equal the earlier ones record by record apart from the creation and access
dates in their headers (6,054,311 records for release 1.1). Every layout and timing figure of the ECO level
therefore equals the ECO build's:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, polonaise_agc_eco1
     - ECO build (6d8688c)
     - release build (50bf888)
   * - setup WNS, func, slow / typical / fast
     - +0.005 / +2.044 / +2.465 ns
     - the same
   * - hold WNS, func, slow / typical / fast
     - +0.098 / +0.112 / +0.052 ns
     - the same
   * - hold WNS, shift, slow / typical / fast
     - +0.067 / +0.062 / +0.052 ns
     - the same
   * - power, IR drop, DRC, LVS
     - 45.00 mW, 0.140%, 0, 11 of 11
     - the same
   * - cells added, removed, resized, moved, nets rerouted
     - 2,813, 1,046, 21, 5, 4,959
     - the same
   * - coverage, lines and branches
     - 97.1% and 93.5%
     - 97.3% and 93.7%
   * - mutants, all and control
     - 29 of 30 and 17 of 20
     - 29 of 30 and 18 of 20

Coverage and the control mutants differ because the ECO build was judged with the testbench before the
returning-tone case of canceller_close, which catches control mutant 101. The bench's outer pair order gave
-55.0 and -66.3 dB and a free middle tone of +0.12 dB, as before. Release 1.0's level gave the figures of its
release (setup +0.005 ns, func hold +0.041 ns at the fast corner, 44.83 mW, IR drop 0.140%), with mutants 29 of
30 and 18 of 20 and coverage 97.3% and 94.0%.

``make -j4 views-eco1`` passed: the extraction check tied the sign-off parasitics to the database and GDS
by hash, the Liberty views read back with clock-to-output falling from slow to fast (3.820, 2.389 and 1.577
ns), the scan description matched the stitching report (8 chains, 5,062 flops, 8 lockup latches), and every
plain SDC read back without a warning:

::

    PASS func_slow_1p08V_125C         worst setup    0.0048 hold  0.0977 ns as the project's constraints, 185 timed ports within 1 ps
    PASS func_fast_1p32V_m40C         worst setup    2.4652 hold  0.0520 ns as the project's constraints, 185 timed ports within 1 ps
    PASS shift_fast_1p32V_m40C        worst setup   18.8374 hold  0.0520 ns as the project's constraints, 185 timed ports within 1 ps

The tables under doc/views_1_1 came out unchanged. ``make records-eco1`` rewrote runs/release_1_1 with the
same lines under this build's commit.

Not checked
-----------

- The testbench runs of sign-off use the default seed. canceller_close and canceller_crowded miss with some
  other seeds on both releases (review finding CW-9), and assertions fire before the first reset with a
  random register start. Both are listed in the README.
- The release run of release 1.0's level was not repeated in this build. Its make signoff run passed.
- The views are not timed against a chip, and the STIL file was read by no test generation tool.
