#!/usr/bin/env bash
set -euo pipefail

netlist=${1:?usage: scan_shift.sh NETLIST CHAIN_REPORT [PLUSARGS]}
report=${2:?usage: scan_shift.sh NETLIST CHAIN_REPORT [PLUSARGS]}
shift 2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
out=build/scan_shift
mkdir -p "$out"

# chain lengths from the stitching report
lengths=$(awk '/^chain/ { printf "+length%d=%d ", $2, $3 }' "$report")
if [ "$(echo "$lengths" | wc -w)" -ne 8 ]; then
    echo "FAIL scan_shift: $report does not give eight chains"
    exit 1
fi

# the kit's models carry specify delays, so the clock tree does not race the chain
iverilog -g2012 -gno-assertions -gspecify -DFUNCTIONAL -o "$out/scan_shift.vvp" -s scan_shift_tb "$netlist" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" tests/scan_shift/scan_shift_tb.sv 2> "$out/compile.log" \
    || { grep -v warning "$out/compile.log" | head -20; echo "FAIL scan_shift: netlist does not compile"; exit 1; }

vvp -n "$out/scan_shift.vvp" $lengths "$@" | tee "$out/run.log"
grep -q "^PASS scan_shift" "$out/run.log"
