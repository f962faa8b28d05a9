#!/usr/bin/env bash
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
rtl_root="$(cd "${RTL_ROOT:-$root}" && pwd)"
work="${BUILD_DIR:-$root/build/unit/stop_race}"
sim="${TOP_SIM:?TOP_SIM is not set: run this through make test-units, which takes the simulator from tools/}"
mkdir -p "$work"
cd "$root"

# SOURCES
{
  printf '%s\n' "$root/tests/unit/io/ICGx1_ASAP7_75t_R.sv" "$root/tests/unit/output/fakeram_256x128.sv" \
    "$root/tests/unit/slice_engine/fakeram_256x64.sv"
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' | sed "s|^|$rtl_root/|"
  echo "$here/tb_stop_race.sv"
} > "$work/files.f"
while read -r file; do
  [ -f "$file" ] || { echo "FAIL build: $file not found"; exit 1; }
done < "$work/files.f"

# RUN
echo "rtl: $rtl_root/rtl"
code=0
timeout 600 $sim -f "$work/files.f" --top tb_stop_race +case="$root/tests/cases/traffic" > "$work/tb_stop_race.log" 2>&1 \
  || code=$?
grep -v 'warning:' "$work/tb_stop_race.log" | grep -v '^trial .* ok$' || true
[ "$code" -eq 0 ] && grep -q "^tb_stop_race: PASS" "$work/tb_stop_race.log" || { echo "FAIL tb_stop_race (exit $code)"; exit 1; }
