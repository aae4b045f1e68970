#!/bin/bash
# tools/xcheck.sh [--period NS] FOLDER FILE...
set -euo pipefail

# core clock period, the testbench's own when none is given
plusargs=()
if [ "${1:-}" = "--period" ]; then
  if [ $# -lt 2 ] || [ -z "$2" ]; then
    echo "reset check: --period needs a value in ns"
    exit 1
  fi
  plusargs=("+period_ns=$2")
  shift 2
fi

work=$1
shift
root=$(dirname "$(dirname "$(realpath "$0")")")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# the rtl instantiates the kit's clock gate and sram cells too
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "reset check: no file $file"
    exit 1
  fi
done

rm -rf "$work"
mkdir -p "$work"

failed=0
for order in core_first fab_first; do
  status=0
  poppy sim --top reset_x_tb -nospecify -DFUNCTIONAL --seed 1 --threads 4 --build-threads 4 \
    --cache "$work/cache" +release=$order "${plusargs[@]}" \
    "$root/tests/core_clock.sv" "$root/tests/reset_x_tb.sv" "$@" "${models[@]}" > "$work/$order.log" 2>&1 || status=$?
  grep -E "^(core period|reset check|[0-9.]+ ns,|ERROR|FATAL)" "$work/$order.log" || true
  if [ $status -ne 0 ] || ! grep -q "^reset check passed" "$work/$order.log"; then
    echo "reset check failed with release $order (simulator exit $status, log $work/$order.log)"
    failed=1
  fi
done
exit $failed
