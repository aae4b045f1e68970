#!/bin/bash
# tools/eqcheck.sh NETLIST STAGES FOLDER [scan]
set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")
work=$(realpath -m "$3")
scan=${4:-}
tools=$(dirname "$(realpath "$0")")
kit=$(realpath "$PDK_ROOT")/ihp-sg13g2/libs.ref

libraries=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
)
library_flags=()
for library in "${libraries[@]}"; do
  library_flags+=(--lib "$library")
done

# the checker refuses inputs in its own folder or behind a link
rm -rf "$work"
mkdir -p "$work/inputs"
cp -r "$stages" "$work/inputs/stages"

# reference from the rtl
remove=()
if [ -n "$scan" ]; then
  remove=(--remove-port scan_out)
fi
gatesyn ref --top revelstoke_each "${library_flags[@]}" "${remove[@]}" \
  --findings "$work/inputs/findings.txt" -o "$work/inputs/reference.v" $RTL_FILES \
  > "$work/reference.log" 2>&1 || { tail -n 20 "$work/reference.log"; exit 1; }

# scan outputs carry the chains, which the rtl ties to 0
if [ -n "$scan" ]; then
  python3 - "$netlist" "$work/inputs/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
rest = re.sub(r"\boutput\s+(\[7:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", rest, count=1)
open(sys.argv[2], "w").write(head + ");" + rest)
PY
else
  cp "$netlist" "$work/inputs/netlist.v"
fi

# job
cp "$tools/eqcheck.yaml" "$work/job.yaml"
echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]" >> "$work/job.yaml"
if [ -n "$scan" ]; then
  echo "constants: {scan_en: 0, scan_mode: 0}" >> "$work/job.yaml"
fi

cd "$work"
eqcheck --config job.yaml
