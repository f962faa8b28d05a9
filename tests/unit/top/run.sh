#!/usr/bin/env bash
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
rtl_root="$(cd "${RTL_ROOT:-$root}" && pwd)"
work="${BUILD_DIR:-$root/build/unit/top}"
sim="${TOP_SIM:?TOP_SIM is not set: run this through make test-units, which takes the simulator from tools/}"
mkdir -p "$work"
cd "$root"

# SOURCES
# The RTL comes from RTL_ROOT, the bench and the cases always from this tree. The clock gate and the
# memories are the unit tests' models, which read on a write cycle as the kit's do.
{
  printf '%s\n' "$root/tests/unit/io/ICGx1_ASAP7_75t_R.sv" "$root/tests/unit/reasm/fakeram_256x128.sv" \
    "$root/tests/unit/slice_engine/fakeram_256x64.sv"
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' | sed "s|^|$rtl_root/|"
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))' | sed "s|^|$root/|"
} > "$work/files.f"
while read -r file; do
  [ -f "$file" ] || { echo "FAIL build: $file not found"; exit 1; }
done < "$work/files.f"

# RUNS
# A run passes when it exits 0 and its last printed line is BENCH PASS, with no failure before it.
status=0
for name in period_wrap late_row0; do
  log="$work/$name.log"
  code=0
  timeout 600 $sim -f "$work/files.f" --top avtp_vdec_tb +test=$name +period_ns=1.1765 > "$log" 2>&1 || code=$?
  last=$(grep -v -e 'warning:' -e '^[[:space:]]*$' "$log" | tail -n 1 || true)
  if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e 'FATAL' -e 'error:' "$log"; then
    echo "pass $name"
  else
    echo "FAIL $name (exit $code, log $log)"
    grep -m 3 -e 'BENCH FAIL' -e 'FATAL' -e 'error:' "$log" || echo "last line: $last"
    status=1
  fi
done
exit $status
