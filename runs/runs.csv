run,date,commit,stage reached,core_clk WNS (ns),TNS (ns),hold WNS (ns),overflow,DRC markers,area,note
first-synthesis,2026-12-24,20d0163,synthesis (yosys generic),,,,,,"67,192 cells","units as first written, CANCELLERS = 2; over the size budget"
synthesis-sized,2026-12-24,9d68808,synthesis (ORFS),,,,,,"32,508 logic cells, 485,775 um2","canceller, power loops and monitor reduced; CANCELLERS = 2"
placement-1,2026-12-24,9d68808,placement and repair,-0.045,-0.118,not timed (no tree),not routed,not routed,"37,427 instances, 57.4% of core","lane clocks +8.55 ns, pclk +9.09 ns"
placement-2,2026-12-24,913d49e,placement and repair,+0.010,-0.007,not timed (no tree),not routed,not routed,"37,628 instances, 57.5% of core","32,684 logic cells, 4,647 flops after the canceller's three-level reference"
first-route,2026-12-24,913d49e,"routed, ECO, fill, GDS",-0.724 (scan_in); -0.246 core,-11.76,"func +0.043 fast; shift -2.092 slow",0 (global route),"0 router markers; KLayout DRC see record","40,612 cells, 61.5% of core","sign-off: 10 checks pass; slack, clocks, electrical fail; lvs, power, ir, size, structure, crossings pass"
second-route,2026-12-24,c70f5a0,"routed, three ECO rounds, fill, GDS, full sign-off",+0.057 (slow),0.000,"func +0.050 fast; shift +0.021 fast",0 (global route),"0 router, DRC 0, LVS clean","40,900 cells, 61.7% of core","freeze netlist with commit a302661; sign-off passes every group but the crowded canceller run and the three checks that need it"
third-route-a,2026-12-25,6717878,global route (detailed route stopped),-0.972 (global route),-124.588,"func +0.050 (global route)",0 (global route),not routed,"38,655 logic cells, 59.5% of core at floorplan","multiplying correlator with its sum in C1; the C1 path set the slack"
third-route-b,2026-12-25,884e478,"routed, ECO stopped in round 3",+0.010 (flow extraction); -0.36 (sign-off extraction after round 2),,"func -0.085 fast before ECO",0 (global route),0 router,"38,471 logic cells, 59.8% of core at floorplan","delay cells on the histogram increment and a C1 product path; RSZ-0074 in round 3"
third-route,2026-12-25,38d92c0,"routed, three ECO rounds, fill, GDS, full sign-off",+0.044 (slow),0.000,"func +0.050 fast; shift +0.035 fast",0 (global route),"0 router, DRC 0, LVS clean","48,042 cells, 65.9% of core","C1 in carry-save form, SRAM input hold at the pins; SIGNOFF PASS"
closing-1,2026-12-25,d5a8b86,"routed, three ECO rounds, GDS, full sign-off",+0.003 (slow),0.000,"func +0.051 fast; shift +0.028 slow",0 (global route),"0 router, DRC 0, LVS clean","48,418 cells, 66.2% of core","SIGNOFF FAIL on crossings: a lockup latch after a synchronizer's first stage"
closing-2,2026-12-25,8ecaeaa,"routed, three ECO rounds, GDS, sign-off stopped in DRC",-0.077 (slow),-0.371,"func +0.049",0 (global route),0 router,"756,340 um2 of cells, 66.2% of core","failed slack (power loops behind a clock gate) and electrical (scan enable tree slew 1.71 ns)"
closing,2026-12-25,1849678,"routed, four ECO rounds, fill, GDS, full sign-off",+0.005 (slow),0.000,"func +0.041 fast; shift +0.041 fast",0 (global route),"0 router, DRC 0, LVS clean","48,441 cells, 66.2% of core","closing ECO round with useful skew at three clock gates; SIGNOFF PASS"
release-1.0,2026-12-25,1849678,"second build from empty, make signoff, make views, release run",+0.005 (slow),0.000,"func +0.041 fast; shift +0.041 fast",0 (global route),"0 router, DRC 0, LVS clean","48,441 cells, 66.2% of core","same database as the closing pass; SIGNOFF PASS with --release, nothing pending"
eco1-development,2026-12-25,6d8688c,"release 1.0 database, ECO patch stage, three ECO rounds, fill, GDS, full sign-off of the ECO level",+0.005 (slow),0.000,"func +0.052 fast; shift +0.052 fast",0 (global route),"0 router, DRC 0, LVS clean","50,211 cells, 67.5% of core","functional ECO of the lead weights on a copy of the release 1.0 build; 2,813 cells added, 1,046 removed"
release-1.1,2026-12-26,50bf888,"clean build of both levels in one make signoff, release run of the ECO level, make views-eco1",+0.005 (slow),0.000,"func +0.052 fast; shift +0.052 fast",0 (global route),"0 router, DRC 0, LVS clean","50,211 cells, 67.5% of core","release 1.0 rebuilt to its SHA-256, ECO database equal to the ECO build's; SIGNOFF PASS at both levels and with --release at the ECO level, nothing pending"
release-1.2,2026-12-26,46215a4,"clean build of three levels in one make signoff, release run of the third level, make views-eco2",+0.005 (slow),0.000,"func +0.052 fast; shift +0.052 fast",0 (global route),"0 router, DRC 0, LVS clean","50,602 cells, 67.7% of core","releases 1.0 and 1.1 rebuilt to their SHA-256; functional ECO of the monitor's assignment spacing on release 1.1, 1,398 cells added, 1,007 removed; SIGNOFF PASS at all three levels"
release-2.0-first,2026-12-26,d46fa4a,"clean build, make signoff: routed, ECO rounds, fill, GDS, full sign-off; stopped in the project checks",-0.008 (slow),-0.013,func +0.026 fast; shift +0.026 fast,0 (global route),"0 router, DRC 0, LVS clean","50,529 cells, 67.9% of core","SIGNOFF FAIL on slack alone: the closing round's estimate +0.152 ns, sign-off -0.008 ns on the histograms' write data; fixed by the round 5_7_eco_last (af990b4)"
release-2.0,2026-12-26,af990b4,"clean build, make signoff (sign-off run restarted in the same folder after a stop), --release",+0.014 (slow),0.000,func +0.051 fast; shift +0.051 fast,0 (global route),"0 router, DRC 0, LVS clean","50,542 cells, 67.9% of core","release 1.2's function from RTL in release 1.2's outline and pins; SIGNOFF PASS polonaise_agc, 29 passed; extra repair round 5_7_eco_last"
release-2.0-build,2026-12-27,ee9daff (layout b4b62c1),"clean build: make gds at b4b62c1, make signoff SIGNOFF_FLAGS=--record at ee9daff (flow up to date), --release, make views",+0.015 (slow),0.000,func +0.051 fast; shift +0.051 fast,0 (global route),"0 router, DRC 0, LVS clean","50,796 cells, 68.0% of core (67.98%)","antenna diode beside each driven SRAM input pin (270); SIGNOFF PASS polonaise_agc 29 passed, --release 30 passed; every project script passed, strict antenna check included; seeds 16 of 16, random start 96 of 96"
release-2.1-first,2026-12-27,5b51d77 (flow inputs of 7755b2a),"make gds in the working tree, make signoff until stopped",-0.062 (slow),-0.252,not read,0 (global route),"0 router, LVS clean, DRC not reached","50,946 cells, 68.0% of core","release 2.1's power loops; SIGNOFF would fail on slack alone: six write-data registers of histogram 0, launched 0.41 ns after their capture; the last ECO round could only swap pins"
release-2.1-skew-1,2026-12-27,aa289fd (stages to 5_7 with the inputs of 7755b2a),"make signoff: routed, ECO rounds, skew stage (two buffers on six registers), GDS, sign-off",-0.001 (slow),-0.001,func +0.008 fast,0 (global route),"0 router, LVS clean, DRC not reached","50,958 cells, 68.0% of core","release 2.1's power loops; before the skew stage -0.062 ns on histogram 0's write data; stopped on B_DIN[0] of histogram 0"
release-2.1-skew-2,2026-12-27,d925fe5,"make signoff: skew stage also swaps 16 SRAM input hold cells, GDS, sign-off, project checks until stopped",+0.010 (slow),0.000,func +0.008 fast,0 (global route),"0 router, DRC 0, LVS clean","50,958 cells, 68.0% of core","SIGNOFF PASS 29 passed; clock report FAIL: core_clk skew 0.640 ns (slow) against 0.6"
release-2.1-build,2026-12-27,66dcea6,"make signoff SIGNOFF_FLAGS=--record (flow up to date), --release, make views",+0.005 (slow),0.000,func +0.050 fast; shift +0.050 fast,0 (global route),"0 router, DRC 0, LVS clean","50,954 cells, 68.0% of core (67.95%)","release 2.1: AGC switch-off mend; skew stage one buffer on six registers (skew kept), 16 hold cells swapped; SIGNOFF PASS polonaise_agc 29 passed, --release 30 passed; every project script passed, strict antenna check included; seeds 24 of 24, random start 96 of 96"
release-2.2-build,2026-12-27,07c15af (flow inputs of 40d10b2),"make gds in the working tree (every stage), make signoff SIGNOFF_FLAGS=--record (flow up to date), --release, make views",+0.059 (slow),0.000,func +0.051 fast; shift +0.048 fast,0 (global route),"0 router, DRC 0, LVS clean","50,911 cells, 68.0% of core (67.95%)","release 2.2: off_seen in the power loops sequencer; closing round one buffer at each of three power-loop clock gates, last round nothing to repair, skew stage no buffer and 3 hold cells swapped; SIGNOFF PASS polonaise_agc 29 passed, --release 30 passed; every project script passed, strict antenna check included; seeds 28 of 28, random start 96 of 96"
