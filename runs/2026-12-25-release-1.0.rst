Release 1.0 build
=================

The release build repeats the closing pass in a second clean checkout with its own empty build folder, then
writes and reads back the hand-off views and runs the release bars of the sign-off command:

.. code-block:: sh

   make gds
   make signoff
   signoff run signoff/polonaise_agc.toml --release --out build/signoff/release
   make -j4 views VIEW_SOURCE="release build"

It started at commit 8ecaeaa, alongside the closing pass. It was stopped in the third ECO round when the
closing pass failed sign-off, pulled commit 1849678 with the closing round, and resumed with ``make gds``,
which reran the third ECO round, the closing round, finish and the GDS, because the inputs of every earlier
stage were unchanged. The sign-off runs and the views were made at commit 1849678. ``make signoff`` and the release run ran side by side on the same layout.

Stages
------

Wall times at the flow's default of 6 threads, on a machine shared with the closing pass.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Stage
     - Wall time
   * - synthesis
     - 1 min 3 s
   * - floorplan, scan replacement, grid
     - 13 s
   * - global placement
     - 2 min 35 s
   * - placement and scan stitching
     - 1 min 44 s
   * - clock trees
     - 4 min 47 s
   * - test modes (shift, capture)
     - 2 min 11 s
   * - global route
     - 3 min 9 s
   * - detailed route
     - 22 min 20 s
   * - sign-off extraction and ECO, func
     - 16 min 7 s
   * - sign-off extraction and ECO, test
     - 13 min 54 s
   * - sign-off extraction and ECO, func again (the run that stands)
     - 12 min 46 s
   * - sign-off extraction and closing round
     - 15 min 44 s
   * - finish and GDS
     - 23 s
   * - ``make signoff`` (sign-off run and project scripts) and the release run, side by side
     - 63 min 7 s (the release run alone 19 min 39 s)
   * - ``make -j4 views``
     - 4 min 10 s

The third ECO round first ran on 8ecaeaa and was stopped after 13 minutes. Its second run, on 1849678, is the
one in the table and in the database.

Results against the closing pass
--------------------------------

The release run:

::

    SIGNOFF PASS polonaise_agc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its record check compared 20 figures with runs/signoff.csv as committed before the closing pass recorded
(commit 407bfc2, the first closing build) and passed. ``make signoff`` in the same build gave the same verdict
with the record check, and every project script passed (clock report, lane input hold, capture hold, Gray-bus
report, worst paths, TopMetal2, the stricter antenna deck, check_placed, reset_x and scan_shift).

The database is the closing pass's to the byte (6_final.odb SHA-256 c444314a56dcc77e in both builds). The
GDS files differ only in the creation date of their header. Every sign-off figure of the release run equals
the closing pass's, apart from the bench's simulation time (32.7 s against 26.6 s on a busier machine):
setup +0.005 / +2.037 / +2.460 ns, func hold +0.093 / +0.100 / +0.041 ns, shift hold +0.058 / +0.057 / +0.041
ns, 44.83 mW, IR drop 0.140%, DRC 0, LVS 11 of 11, coverage 97.1% and 93.8%, mutants 29 of 30 and 17 of 20.

``make -j4 views VIEW_SOURCE="release build"`` passed. The extraction check tied the sign-off parasitics to
6_final.odb and 6_final.gds by hash, every Liberty view read back with its clock-to-output falling from slow
to fast (3.814, 2.388 and 1.578 ns), the scan description matched the stitching report (8 chains, 4,966
flops, 8 lockup latches), and every plain SDC read back without a warning:

::

    PASS func_slow_1p08V_125C         worst setup    0.0045 hold  0.0926 ns as the project's constraints, 185 timed ports within 1 ps
    PASS func_fast_1p32V_m40C         worst setup    2.4601 hold  0.0405 ns as the project's constraints, 185 timed ports within 1 ps
    PASS shift_fast_1p32V_m40C        worst setup   18.8360 hold  0.0405 ns as the project's constraints, 185 timed ports within 1 ps
    PASS capture_fast_1p32V_m40C      worst setup   18.8360 hold  0.0405 ns as the project's constraints, 185 timed ports within 1 ps

The tables under doc/views were written by this run.

Failed or not checked
---------------------

- The build was not one uninterrupted run: it was stopped in the third ECO round and resumed with a later
  commit, as described above.
- The Liberty views are not timed against a chip, the STIL file was read by no test generation tool, and the
  other items of the integration manual's list stand unchecked.
