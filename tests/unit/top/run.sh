#!/usr/bin/env bash
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
rtl_root="$(cd "${RTL_ROOT:-$root}" && pwd)"
work="${BUILD_DIR:-$root/build/unit/top}"
threads="${TOP_TEST_THREADS:-2}"
mkdir -p "$work"
cd "$root"

# SOURCES
# The RTL comes from RTL_ROOT, the bench and the cases always from this tree.
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' \
  | sed "s|^|$rtl_root/|")
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))' \
  | sed "s|^|$root/|")
[ "${#rtl[@]}" -gt 0 ] && [ "${#bench[@]}" -gt 0 ] || { echo "FAIL build: no files read from design.json"; exit 1; }
for file in "${rtl[@]}" "${bench[@]}"; do
  [ -f "$file" ] || { echo "FAIL build: $file not found"; exit 1; }
done

# The sign-off takes the kit's models of the clock gate and the memories. These are the unit tests'
# write-over models, which also read on a write cycle as the kit's do.
models=("$root/tests/unit/io/ICGx1_ASAP7_75t_R.sv" "$root/tests/unit/reasm/fakeram_256x128.sv"
        "$root/tests/unit/slice_engine/fakeram_256x64.sv")

# BUILD
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -j "$threads" -CFLAGS -O1 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
  --top-module avtp_vdec_tb --Mdir "$work/obj" -o avtp_vdec_tb \
  "${models[@]}" "${rtl[@]}" "${bench[@]}" > "$work/build.log" 2>&1 \
  || { tail -n 20 "$work/build.log"; echo "FAIL build (log $work/build.log)"; exit 1; }
echo "built avtp_vdec_tb from $rtl_root/rtl in $(( $(date +%s) - start )) s"

# RUNS
# A run passes when its last printed line is BENCH PASS and nothing failed before it. Verilator's own
# closing lines start with "- ".
status=0

run() {
  local name="$1"
  shift
  local log="$work/$name.log"
  local code=0
  timeout 600 "$work/obj/avtp_vdec_tb" +verilator+seed+1 "$@" +period_ns=1.1765 > "$log" 2>&1 || code=$?
  local last
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^SIGNOFF ' -e '^[[:space:]]*$' "$log" | tail -n 1 || true)
  if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] \
      && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' -e 'Assertion failed' "$log"; then
    echo "pass $name: $(grep -o 'cpu [0-9.]* s' "$log" | tail -n 1)"
  else
    echo "FAIL $name (exit $code, log $log)"
    grep -m 5 -e 'BENCH FAIL' -e '%Error' -e '%Fatal' -e 'Assertion failed' "$log" || echo "last line: $last"
    status=1
  fi
}

run period_wrap +test=period_wrap
run late_row0 +test=late_row0

exit $status
