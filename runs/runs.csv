run,date,commit,stage reached,core_clk WNS (ns),TNS (ns),hold WNS (ns),overflow,DRC markers,area,note
first-synthesis,2026-12-24,20d0163,synthesis (yosys generic),,,,,,"67,192 cells","units as first written, CANCELLERS = 2; over the size budget"
synthesis-sized,2026-12-24,9d68808,synthesis (ORFS),,,,,,"32,508 logic cells, 485,775 um2","canceller, power loops and monitor reduced; CANCELLERS = 2"
placement-1,2026-12-24,9d68808,placement and repair,-0.045,-0.118,not timed (no tree),not routed,not routed,"37,427 instances, 57.4% of core","lane clocks +8.55 ns, pclk +9.09 ns"
