#!/usr/bin/env bash
set -euo pipefail

netlist=${1:?usage: reset_x.sh NETLIST [PLUSARGS]}
shift
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
out=build/reset_x
mkdir -p "$out"

iverilog -g2012 -gno-assertions -DFUNCTIONAL -o "$out/reset_x.vvp" -s reset_x_tb "$netlist" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" tests/reset_x/reset_x_tb.sv 2> "$out/compile.log" \
    || { grep -v warning "$out/compile.log" | head -20; echo "FAIL reset_x: netlist does not compile"; exit 1; }

vvp -n "$out/reset_x.vvp" "$@" | tee "$out/run.log"

# a run without a verdict line fails too
grep -q "^PASS reset_x" "$out/run.log"
