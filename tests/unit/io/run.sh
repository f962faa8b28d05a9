#!/bin/sh
# Builds and runs the io unit testbenches with Verilator.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/io/unit}
seed=${SEED:-1}
mkdir -p "$out"

run() {
  name=$1
  shift
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$name" --Mdir "$out/$name" -o "$name" "$@" >"$out/$name.build.log" 2>&1 \
    || { cat "$out/$name.build.log"; echo "FAIL $name (build)"; exit 1; }
  "$out/$name/$name" +seed="$seed" | tee "$out/$name.log"
  grep -q "^$name: PASS" "$out/$name.log" || { echo "FAIL $name"; exit 1; }
}

run tb_rx "$here/tb_rx.sv" "$root/rtl/avtp_rx.sv" "$root/rtl/rx_fifo.sv" "$root/rtl/sync_cell.sv"
