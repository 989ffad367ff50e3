#!/usr/bin/env bash
# Sustained workload over seeds
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${THROUGHPUT_WORK:-$root/build/throughput}
models=${THROUGHPUT_MODELS:-$root/build/signoff-ci/ulmac/bench/models.sv}
jobs=${THROUGHPUT_JOBS:-2}
first_seed=${THROUGHPUT_FIRST_SEED:-1}
last_seed=${THROUGHPUT_LAST_SEED:-15}

# Take the kit's cell models from the signoff bench build
if [[ ! -f $models ]]; then
  echo "throughput: $models is missing; run make bench first"
  exit 1
fi

# Read the goal from the limits
goal=$(python3 -c "
import tomllib
limits = tomllib.load(open('$root/signoff/ulmac.limits.toml', 'rb'))
print(next(g['min'] for g in limits['goal'] if g['figure'] == 'bench_words_per_kcycle'))
")

# list the RTL and bench files of the design
mapfile -t files < <(python3 -c "
import json
design = json.load(open('$root/designs/ulmac.json'))
for path in design['files'] + design['bench']['files']:
    print('$root/' + path)
")

# Build the bench
mkdir -p "$work"
echo "throughput: building the bench in $work"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$work/obj" --cc --main --exe --prefix Vbench \
  --top-module ulmac_tb -o bench --x-initial unique --x-assign unique --output-groups 2 --output-split-cfuncs 1000 \
  -I"$root/tb" -I"$root/rtl" "$models" "${files[@]}" > "$work/build.log" 2>&1 \
  || { echo "throughput: verilator failed, see $work/build.log"; exit 1; }
make -s -C "$work/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$work/compile.log" 2>&1 \
  || { echo "throughput: compile failed, see $work/compile.log"; exit 1; }

# Run the workload at each seed
run() {
  local seed=$1
  local log=$work/seed_$seed.log
  (cd "$root" && "$work/obj/bench" +verilator+seed+"$seed" +test=workload +period_ns=1.01725 > "$log" 2>&1) || true
  local figure verdict
  figure=$(sed -n 's/^FIGURE words_per_kcycle \([0-9]*\)$/\1/p' "$log" | tail -n 1)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1 || true)
  echo "seed $seed: ${figure:-none} words per 1000 cycles, ${verdict:-no verdict}"
}
export -f run
export work root

echo "throughput: workload at seeds $first_seed to $last_seed on $jobs jobs"
seq "$first_seed" "$last_seed" | xargs -P "$jobs" -I{} bash -c 'run {}' | sort -n -k2 | tee "$work/summary.txt"

# Judge the mean against the goal
python3 - "$work/summary.txt" "$goal" <<'EOF'
import re
import sys

lines = open(sys.argv[1]).read().splitlines()
goal = float(sys.argv[2])
figures = []
failed = []
for line in lines:
    match = re.match(r"seed (\d+): (\S+) words per 1000 cycles, (.*)$", line)
    if match.group(2) == "none" or match.group(3) != "BENCH PASS":
        failed.append(match.group(1))
    else:
        figures.append(int(match.group(2)))
if failed:
    print(f"throughput: FAIL, no passing figure at seeds {', '.join(failed)}")
    sys.exit(1)
mean = sum(figures) / len(figures)
print(f"throughput: mean {mean:.1f}, minimum {min(figures)}, maximum {max(figures)} over {len(figures)} seeds, goal {goal:g}")
if mean < goal:
    print("throughput: FAIL, the mean is under the goal")
    sys.exit(1)
print("throughput: PASS")
EOF
