#!/bin/sh
# Builds and runs the io unit testbenches with Verilator.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/io/unit}
seed=${SEED:-1}
mkdir -p "$out"

verilator --binary --timing -j 2 -O0 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_io --Mdir "$out/obj" -o tb_io \
  "$here/tb_io.sv" "$here/tb_rx.sv" "$here/tb_apb.sv" "$here/tb_core.sv" \
  "$root/rtl/avtp_rx.sv" "$root/rtl/rx_fifo.sv" "$root/rtl/apb_regs.sv" "$root/rtl/core_ctrl.sv" \
  "$root/rtl/status_sync.sv" "$root/rtl/reset_sync.sv" "$root/rtl/sync_cell.sv" \
  >"$out/build.log" 2>&1 || { cat "$out/build.log"; echo "FAIL build"; exit 1; }

"$out/obj/tb_io" +seed="$seed" | tee "$out/tb_io.log"
grep -q "^tb_io: PASS" "$out/tb_io.log" || { echo "FAIL tb_io"; exit 1; }
