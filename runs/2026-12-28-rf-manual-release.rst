The RF code register in manual mode: the run rf_manual_release
================================================================

This record gives a one-line fault in the power loops that no test caught, the run that now catches it, and
the runs that show both. The RTL, the constraints, the flow and the layout are those of release 2.2; only the
testbench, the seed list and the documents changed.

The fault
---------

While CONTROL.rf_manual is 1, the RF loop's code register ``code_pending`` in rtl/power_loops.sv takes
``rf_gain_code`` (the manual code) at every update, so that clearing rf_manual starts the loop from the manual
code (specification, Power loops, Manual modes). The faulty copy removes that one assignment from the rf_manual
branch, so the register keeps the code computed before rf_manual was set:

.. code-block:: text

   rtl/power_loops.sv, line 752
       old: code_pending <= rf_gain_code;
       new: ;

Its effect reaches the port ``rf_gain_code`` only when rf_manual is cleared with the AGC on, between the code
step of an update sequence that ran with rf_manual set and the P1 block end at which that update applies: the
update then applies the stale loop code instead of the manual code. No run compared rf_gain_code with a
wanted code after rf_manual was cleared with the AGC on: the reference vectors keep rf_manual set throughout,
the APB write-latency calibrations set and clear it with the AGC off, and the apb run clears it by a write that
also sets agc_enable and checks the register's read-back and RF_STATUS against the port, not the code's value.
So the faulty copy passed every test.

The run
-------

Commit fa4c157 adds the run rf_manual_release to the testbench, written from Manual modes, at seeds 1 to 4 in
``make seeds`` (specification, Verification, Seed runs). It starts as the AGC-switch runs do (64-group blocks,
the level and ratio loops modelled bit-exactly from the output stream), with the RF loop set to move (RF
hysteresis 0, RF target at the input power, tuner model off). Four times a run:

- RF_CONFIG[7:0] is written with a manual code 8 to 16 steps above or below the present code, and a CONTROL
  write sets rf_manual;
- one to three blocks later a CONTROL write clears rf_manual, started at the pclk edge whose measured
  write-to-core latency puts the change between 80 cycles after the start of an update sequence that ran
  entirely with rf_manual set and 10 cycles before the P1 block end at which that update applies;
- rf_gain_code must equal the manual code at every core edge from the cycle after the set to nine cycles after
  that block end, and the bench's loop model must have applied an update there.

Every output pair is checked against the loop model as in the other AGC-switch runs, and rf_gain_code may move
only at rf_manual's set or at a P1 block end where the model applies an update, at least 12 times in the run.
The run does not model the RF loop's codes, so it does not check the other sentence of Manual modes, that a loop
code computed before rf_manual was set and still pending when it is cleared is applied at its block end.

The same commit moves the pclk-edge search and the planned CONTROL write of the AGC-switch runs into shared
tasks. Built with Verilator 5.046 (``--binary --timing``, without --assert), agc_off_block_end,
agc_off_request and agc_off_on_update at seeds 1 to 4 print the same lines before and after the change.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Run (signoff 1.6d, ``--only design,bench``)
     - RTL of fa4c157
     - copy of fa4c157 with the faulty line
   * - ``make bench``, the twelve sign-off runs
     - PASS, 21 of 21 items (CI)
     - PASS, 21 of 21 items
   * - ``make seeds``: canceller_close, canceller_crowded (seeds 1 to 8), agc_off_block_end, agc_off_request,
       agc_off_on_update (seeds 1 to 4)
     - PASS (CI)
     - PASS
   * - ``make seeds``: rf_manual_release, seeds 1 to 4
     - PASS, 4 of 4 (CI)
     - FAIL, 0 of 4, 4 misses each

The column for fa4c157 is CI's run (.ci/run on a fresh clone of fa4c157 with an empty HOME), which passed in
843 s and also gave coverage 97.1% of lines and 93.5% of branches, mutants 29 of 30 and 19 of 20, 96 of 96
random-start runs and a passing early run on the placed database, the figures of release 2.2. The faulty copy
was a clone of fa4c157 with the one line changed, run with ``make bench`` and ``make seeds`` in a build folder of
its own on 28 December 2026.

On the faulty copy each miss is the stale code at the block end after the clear (seed 1):

.. code-block:: text

   RF_MANUAL code 192, manual code 206 set at 47870.8 ns; cleared at 50518.3 ns, 146 cycles after the update
     sequence of block 32 starts and 15 cycles before block 33 ends at P1 at 50630.8 ns
   MISS 50638.3 ns rf_manual_release (rf_manual cleared in block 33): rf_gain_code is 192 at the core edge at
     50638.3 ns, the manual code 206 is expected from the write until the update applied after the clear
   MISS 62158.3 ns rf_manual_release (rf_manual cleared in block 42): rf_gain_code is 194 ...
   MISS 68563.3 ns rf_manual_release (rf_manual cleared in block 47): rf_gain_code is 195 ...
   MISS 78800.8 ns rf_manual_release (rf_manual cleared in block 55): rf_gain_code is 193 ...
   BENCH FAIL rf_manual_release: 4 misses

On the RTL of fa4c157 the clears fell 83 to 146 cycles after the start of the update sequence and 15 to 79
cycles before the block end, rf_gain_code held the manual code at 360 to 734 core edges an episode, and it moved
19 or 20 times a run.
