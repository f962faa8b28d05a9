#!/bin/bash
# Build and run the reassembly test with Verilator.
set -e -o pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/reasm}/reasm
mkdir -p "$out"
verilator --binary --timing -j 2 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style --top-module tb_reasm -Mdir "$out/obj" \
  "$here/tb_reasm.sv" "$here/fakeram_256x128.sv" \
  "$root/rtl/reasm_ctrl.sv" "$root/rtl/reasm_buffer.sv" "$root/rtl/sram_256x128.sv" \
  "$root/rtl/media_clock.sv" "$root/rtl/row_sched.sv" > "$out/build.log"
cd "$here"
timeout 60 stdbuf -oL "$out/obj/Vtb_reasm"
for case in "$root"/tests/cases/protocol/*.txt; do
  timeout 20 stdbuf -oL "$out/obj/Vtb_reasm" +case="$case" | grep -E "ERROR|PASS|FAIL|case"
done
