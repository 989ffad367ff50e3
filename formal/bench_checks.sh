#!/usr/bin/env bash
# Bench runs with the assumption checks bound into the design
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${CHECK_RTL:-$root/rtl}
work=${CHECK_WORK:-$root/build/formal/bench_checks}
models=$root/build/signoff-ci/ulmac/bench/models.sv
jobs=${CHECK_JOBS:-2}

# Take the kit's cell models from the signoff bench build
if [[ ! -f $models ]]; then
  echo "bench_checks: $models is missing; run make bench first"
  exit 1
fi
mkdir -p "$work"

# list the RTL and bench files of the design, the RTL taken from $rtl
mapfile -t files < <(python3 -c "
import json
design = json.load(open('$root/designs/ulmac.json'))
for path in design['files'] + design['bench']['files']:
    print(path.replace('rtl/', '$rtl/', 1) if path.startswith('rtl/') else '$root/' + path)
")
mapfile -t runs < <(python3 -c "
import json
print('\n'.join(json.load(open('$root/designs/ulmac.json'))['bench']['plusargs']))
")

# Build the bench with assertions on and the checks bound in
echo "bench_checks: building the bench with the checks in $work"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --assert --Mdir "$work/obj" --cc --main --exe --prefix Vbench \
  --top-module ulmac_tb -o bench --x-initial unique --x-assign unique --output-groups 2 --output-split-cfuncs 1000 \
  -I"$root/tb" -I"$rtl" "$models" "${files[@]}" "$root/formal/ulmac_assumption_checks.sv" > "$work/build.log" 2>&1
make -s -C "$work/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$work/compile.log" 2>&1

# Run each bench run and report its checks
run() {
  local plusargs=$1
  local log=$work/${plusargs//[+= ]/_}.log
  (cd "$root" && "$work/obj/bench" +verilator+seed+1 $plusargs +period_ns=1.01725 > "$log" 2>&1) || true
  local verdict
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1 || true)
  echo "$plusargs: ${verdict:-no verdict}"
  grep -m 1 -E "CHECK |Assertion failed" "$log" | sed 's/^/  /' || true
  grep -m 1 "^CHECKS" "$log" | sed 's/^/  /' || true
}
export -f run
export work root

printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -I{} bash -c 'run "{}"' | tee "$work/summary.txt"

if grep -q -E "CHECK |Assertion failed" "$work/summary.txt" || grep -v "^ " "$work/summary.txt" | grep -qv "BENCH PASS"; then
  echo "bench_checks: FAIL"
  exit 1
fi
echo "bench_checks: PASS"
