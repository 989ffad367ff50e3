#!/usr/bin/env bash
# Bench build for runs outside signoff
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${BENCH_WORK:?BENCH_WORK must name the build folder}
models=${BENCH_MODELS:-$root/build/signoff-ci/ulmac/bench/models.sv}
jobs=${BENCH_JOBS:-2}

# Take the kit's cell models from the signoff bench build
if [[ ! -f $models ]]; then
  echo "bench build: $models is missing; run make bench first"
  exit 1
fi

# List the RTL and bench files of the design
mapfile -t files < <(python3 -c "
import json
design = json.load(open('$root/designs/ulmac.json'))
for path in design['files'] + design['bench']['files']:
    print('$root/' + path)
")

# Build the bench
mkdir -p "$work"
echo "bench build: building the bench in $work"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$work/obj" --cc --main --exe --prefix Vbench \
  --top-module ulmac_tb -o bench --x-initial unique --x-assign unique --output-groups 2 --output-split-cfuncs 1000 \
  -I"$root/tb" -I"$root/rtl" "$models" "${files[@]}" > "$work/build.log" 2>&1 \
  || { echo "bench build: verilator failed, see $work/build.log"; exit 1; }
make -s -C "$work/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$work/compile.log" 2>&1 \
  || { echo "bench build: compile failed, see $work/compile.log"; exit 1; }
