#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${BUILD_DIR:-$root/build/unit/slice_engine}
mkdir -p "$work"

verilator --binary --timing --assert -j 2 --top-module tb_slice_engine \
  -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-BLKSEQ -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  --Mdir "$work/obj" -o tb_slice_engine \
  "$here/tb_slice_engine.sv" "$here/fakeram_256x64.sv" "$here/clock_gate_cell.sv" "$root/rtl/clock_gate.sv" \
  "$root/rtl/slice_engine.sv" "$root/rtl/vlc_decoder.sv" "$root/rtl/rate_control.sv" \
  "$root/rtl/pixel_recon.sv" "$root/rtl/ich_history.sv" "$root/rtl/line_buffer.sv" \
  "$root/rtl/sram_256x64.sv" > "$work/build.log"

# lines from the test's own encoder, then lines from the reference model's encoder
for vectors in vectors.txt vectors_model.txt; do
  echo "$vectors"
  "$work/obj/tb_slice_engine" +verilator+error+limit+100 +vectors="$root/tests/cases/unit_slice_engine/$vectors" "$@"
done
