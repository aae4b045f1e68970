#!/bin/bash
# tools/scan_shift.sh NETLIST FOLDER
set -euo pipefail

netlist=$1
work=$2
tools=$(dirname "$(realpath "$0")")
root=$(dirname "$tools")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

rm -rf "$work"
mkdir -p "$work"

# chain lengths from the connectivity of the netlist
status=0
python3 "$tools/scan_chains.py" "$netlist" --plusargs "$work/chains.f" > "$work/chains.txt" || status=$?
cat "$work/chains.txt"
if [ $status -ne 0 ]; then
  echo "scan chains of $netlist are broken or unbalanced"
  exit 1
fi

# four-state shift from an unknown start, with the cell models' zero delays
status=0
poppy sim --top scan_shift_tb -nospecify -DFUNCTIONAL --seed 1 --threads 4 --build-threads 4 \
  --cache "$work/cache" -f "$work/chains.f" \
  "$root/tests/scan_shift_tb.sv" "$netlist" "${models[@]}" > "$work/sim.log" 2>&1 || status=$?
grep -E "^(chain|  scan_out|scan shift|ERROR|FATAL)" "$work/sim.log" || true

if [ $status -ne 0 ] || ! grep -q "^scan shift passed" "$work/sim.log"; then
  echo "scan shift failed on $netlist (simulator exit $status, log $work/sim.log)"
  exit 1
fi
