#!/bin/bash
# tools/chip_time.sh FOLDER FILE...
set -euo pipefail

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
    echo "chip time check: no file $file"
    exit 1
  fi
done

rm -rf "$work"
mkdir -p "$work"

status=0
poppy sim --top chip_time_tb -nospecify -DFUNCTIONAL --seed 1 --threads 4 --build-threads 4 \
  --cache "$work/cache" "$root/tests/chip_time_tb.sv" "$@" "${models[@]}" > "$work/run.log" 2>&1 || status=$?
grep -E "^(chip time check|[0-9.]+ ns:|ERROR|FATAL)" "$work/run.log" || true
if [ $status -ne 0 ] || ! grep -q "^chip time check passed" "$work/run.log"; then
  echo "chip time check failed (simulator exit $status, log $work/run.log)"
  exit 1
fi
