#!/usr/bin/env bash
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
work="${OUTPUT_TEST_DIR:-$root/build/unit/output}"
threads="${OUTPUT_TEST_THREADS:-2}"
mkdir -p "$work"

flags=(--binary --timing --assert -O1 -j "$threads" -Wno-fatal -Wno-lint -Wno-style
       --x-assign unique --x-initial unique)

build() {
  local top="$1"
  shift
  verilator "${flags[@]}" --top-module "$top" --Mdir "$work/$top" -o "$top" "$@" \
    > "$work/$top.build.log" 2>&1 || { cat "$work/$top.build.log"; exit 1; }
}

status=0

run() {
  local top="$1"
  local name="$2"
  shift 2
  local log="$work/$name.log"
  "$work/$top/$top" +verilator+rand+reset+2 "$@" > "$log" 2>&1 || true
  if grep -q "^PASS $top" "$log"; then
    echo "pass $name: $(grep -v -e '^PASS' -e '^- ' "$log" | tail -n 2 | tr '\n' ' ')"
  else
    echo "FAIL $name (log $log)"
    grep -m 5 -e ERROR -e FAIL -e Assertion "$log" || true
    status=1
  fi
}

build tb_csi2_tx "$here/tb_csi2_tx.sv" "$root/rtl/csi2_tx.sv" "$root/rtl/tx_fifo.sv" \
  "$root/rtl/sync_cell.sv"
build tb_stitch "$here/tb_stitch.sv" "$here/fakeram_256x128.sv" "$root/rtl/line_stitch.sv" \
  "$root/rtl/ycocg_rgb.sv" "$root/rtl/sram_256x128.sv"

run tb_csi2_tx csi2_tx +verilator+seed+1
# With an always-ready sink the colour conversion takes a pixel pair every cycle, so a line leaves at about
# 1.45 pixels a cycle; a conversion that stalls every second pair gives 1.0.
run tb_stitch stitch_960_full +verilator+seed+2 +width=960 +sink=0 +min_rate=1.4
run tb_stitch stitch_960_ppi +verilator+seed+3 +width=960 +sink=1
run tb_stitch stitch_1023_full +verilator+seed+4 +width=1023 +sink=0 +min_rate=1.4
run tb_stitch stitch_1023_ppi +verilator+seed+9 +width=1023 +sink=1
run tb_stitch stitch_1020_stalls +verilator+seed+5 +width=1020 +sink=2 +busy=20
run tb_stitch stitch_963_busy +verilator+seed+6 +width=963 +sink=1 +busy=40
run tb_stitch stitch_9_stalls +verilator+seed+7 +width=9 +sink=2 +busy=50
run tb_stitch stitch_3_ppi +verilator+seed+8 +width=3 +sink=1

exit $status
