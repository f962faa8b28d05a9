#!/bin/sh
# Lints the whole top with Verilator, with simulation models of the kit cells.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
models="$here/ICGx1_ASAP7_75t_R.sv tests/unit/output/fakeram_256x128.sv tests/unit/slice_engine/fakeram_256x64.sv"
verilator --lint-only --top-module avtp_vdec $files $models
echo "lint_top: PASS"
