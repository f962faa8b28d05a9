#!/bin/bash
set -e -o pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl_root=$(cd "${RTL_ROOT:-$root}" && pwd)
out=${BUILD_DIR:-$root/build/unit/stop_race}
mkdir -p "$out"

rtl=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
rtl_files=()
for file in $rtl; do
  rtl_files+=("$rtl_root/$file")
done
models=("$root/tests/unit/io/ICGx1_ASAP7_75t_R.sv" "$root/tests/unit/output/fakeram_256x128.sv"
        "$root/tests/unit/slice_engine/fakeram_256x64.sv")

verilator --binary --timing -j 3 -O1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module tb_stop_race --Mdir "$out/obj" -o tb_stop_race \
  "${models[@]}" "${rtl_files[@]}" "$here/tb_stop_race.sv" \
  >"$out/build.log" 2>&1 || { cat "$out/build.log"; echo "FAIL build"; exit 1; }

echo "rtl: $rtl_root/rtl"
timeout 600 "$out/obj/tb_stop_race" +case="$root/tests/cases/traffic" | tee "$out/tb_stop_race.log"
grep -q "^tb_stop_race: PASS" "$out/tb_stop_race.log" || { echo "FAIL tb_stop_race"; exit 1; }
