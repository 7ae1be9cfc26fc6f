Release 2.0: antenna diodes at the SRAM inputs and the release build
=====================================================================

The release build of af990b4 (runs/2026-12-26-release-2.0.rst) passed sign-off but failed the project's strict
antenna check with 20 violations, so ``make signoff`` failed. This record gives the cause, the fix in the flow
and the release build that followed it.

Cause
-----

The violations lay at two gates, each counted on every layer from Metal3 up. With the histogram SRAMs' places
from the floorplan (702.83 x 136.97 um each, the stack centred on the bottom edge), both lie inside histogram
SRAMs: (96.6, 299.4) um is 9.5 um from the left edge of the upper-left SRAM and 11 um above its pin edge,
which is the position of its B_DIN[0] pin, and (439.8, 100.7) um lies 48 um below the pin edge of the lower-left
one. They are the SRAMs' own input gates. Their abstracts give each input a gate area of 0.20 um2 and the pins
lie on Metal2, so the router's check passed, but in the GDS a net that reaches its driver only through Metal4
leaves the pin's Metal2 and Metal3 without a diffusion at those layers, and the small gates inside break the
ratio. Nets into the SRAMs are driven from 20 um or more away, because the halo keeps cells out.

Fix
---

Commit b4b62c1 adds ``insert_sram_diodes`` to the flow. It places one sg13g2_antennanp just outside the halo,
beside each SRAM input pin that logic drives (not ties or clocks), once per net. It runs after the SRAM hold
repair at global route and in each ECO round, because a delay cell that a later hold repair puts on a pin starts
a net of its own. The build placed 270 diodes this way (242 at global route, then 21, 2 and 5 in the first three
ECO rounds), and the router's own antenna repair added 42 at global route.

Release build
-------------

Commit b4b62c1 was cloned into an empty folder, with the locked limits beside the clone, and ``make gds`` built
every flow stage once at the flow's pinned 6 threads, from 04:14 to the GDS at 06:16. The clone was then moved to
commit ee9daff, which adds the canceller_band test, the model's band command and documents but changes no input
of a flow stage, and ``make signoff SIGNOFF_FLAGS=--record`` found every stage up to date by its inputs' hashes.
It ran the sign-off run once, from 06:18 to 07:09, and then the project checks, the seed runs and the random-start
runs.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Finished
     - Result
   * - synthesis to placement
     - 04:22:45
     -
   * - clock tree, shift and capture hold
     - 04:31:46
     -
   * - global route
     - 04:35:11
     - -0.738 ns setup (estimate), 242 SRAM diodes and 42 of the router's
   * - detailed route
     - 05:03:40
     - -0.264 ns setup, 0 router violations, 4 antenna nets by the router's check
   * - ECO rounds 1 to 3
     - 05:56:20
     - 80, 0 and 19 setup misses before each round
   * - closing round
     - 06:05:35
     - -0.043 ns before it, on sign-off's extraction
   * - last round
     - 06:15:59
     - 1 setup miss before it
   * - final database and GDS
     - 06:16
     - SHA-256 4f6918c1133113ed3539b5f110358ac52584a8ed5cd98482b65d7850fc09d308

.. code-block:: text

   SIGNOFF PASS polonaise_agc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS clock_report
   PASS lane_input_hold
   PASS capture_hold
   PASS gray_bus_report: spread within 1.0 ns and delay within 5.0 ns on all eight buses at both corners
   PASS check_topmetal2: no shape on TopMetal2 in polonaise_agc
   PASS check_antenna_strict: no antenna violation in polonaise_agc with diodes counted per layer, 31 rules
   PASS utilization            68.0% of the core (outline set at 56%, ceiling 68% after repair)
   PASS scan_chains            8 chains, 5120 flops, 8 lockup latches
   PASS check_placed
   PASS reset_x: every control output is known after reset
   PASS scan_shift: every chain shifts its stream through unchanged
   PASS pins: 216 pins and the die equal release 1.2's
   PASS  bench        17 of 17 items passed   (make seeds, canceller_close)
   PASS  bench        17 of 17 items passed   (make seeds, canceller_crowded)
   PASS random_start: 96 runs passed from a random register start (seeds 10 11 12 13 14 15 16 17)

``make signoff`` ended at 07:46 with status 0. A first check of the GDS with the stricter antenna deck, run
beside the sign-off run, had passed at 06:38. ``signoff run signoff/polonaise_agc.toml --release --out
build/signoff/release``, started once the --record run had written the figures, gave ``SIGNOFF PASS
polonaise_agc: 30 passed; not applicable: frozen, rebuilt, levels, faults``. ``make -j4 views VIEW_SOURCE="release
build of release 2.0"`` wrote and read back every view: func, shift and capture at each corner equal the project's
constraints, with 185 timed ports within 1 ps, and the Liberty views' largest clock-to-output falls from 3.822 ns
(slow) to 2.377 ns (typical) and 1.581 ns (fast). The tables in doc/views are this build's.

The twelve bench runs took 46 s in the sign-off run and 61 s in the --release run, against the 40 s that sign-off
asks for; both ran beside other jobs (the machine's load reached 34 on 15 cores while the --release run, the
strict antenna check and a rebuild of release 1.2 overlapped).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Build of af990b4
     - Build of b4b62c1, signed off at ee9daff
   * - strict antenna check
     - 20 violations (FAIL)
     - none (PASS)
   * - setup WNS, slow corner
     - +0.014 ns
     - +0.015 ns
   * - hold WNS, fast corner
     - +0.051 ns
     - +0.051 ns
   * - cell area, utilization of the core
     - 788,291 um2, 67.9%
     - 789,478 um2, 68.0% (67.98%)
   * - wire
     - 2,306,927 um
     - 2,307,671 um
   * - power, sustained workload
     - 47.31 mW
     - 47.31 mW

The diodes cost 1,187 um2 of cell area and took the routed core to 67.98% of the core, within the 68% ceiling by
0.02 points. Any further cell area in a later layout needs that margin.

Records
-------

``make records`` and ``make register-groups`` wrote release 2.0's Gray-bus report, resync latency, worst paths
and register groups into runs/release_2_0 from this build, and scripts/clock_slack.tcl the clock slack table.

Not checked
-----------

The build is one flow run and one sign-off run, but not one ``make signoff`` invocation from a clean clone: the
flow was built at b4b62c1 and signed off at ee9daff, whose flow inputs are the same.
