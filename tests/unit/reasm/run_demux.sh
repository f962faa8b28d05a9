#!/bin/bash
# Build and run the demultiplexer test with Verilator.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/reasm}/demux
mkdir -p "$out"
python3 "$here/gen_demux_vectors.py" "$out/demux_vectors.txt"
cmp -s "$out/demux_vectors.txt" "$root/tests/cases/unit_demux/demux_vectors.txt" || { echo "FAIL: demux_vectors.txt differs from its generator"; exit 1; }
verilator --binary --timing -j 2 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style --top-module tb_demux -Mdir "$out/obj" \
  "$here/tb_demux.sv" "$here/fakeram_256x128.sv" \
  "$root/rtl/reasm_buffer.sv" "$root/rtl/sram_256x128.sv" \
  "$root/rtl/substream_demux.sv" "$root/rtl/substream_lane.sv" "$root/rtl/muxword_fifo.sv" > "$out/build.log"
cd "$out"
timeout 60 stdbuf -oL "$out/obj/Vtb_demux"
