#!/usr/bin/env bash
# Sustained workload over seeds
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${THROUGHPUT_WORK:-$root/build/throughput}
models=${THROUGHPUT_MODELS:-$root/build/signoff-ci/ulmac/bench/models.sv}
jobs=${THROUGHPUT_JOBS:-2}
first_seed=${THROUGHPUT_FIRST_SEED:-1}
last_seed=${THROUGHPUT_LAST_SEED:-15}

# Read the goal from the limits
goal=$(python3 -c "
import tomllib
limits = tomllib.load(open('$root/signoff/ulmac.limits.toml', 'rb'))
print(next(g['min'] for g in limits['goal'] if g['figure'] == 'bench_words_per_kcycle'))
")

# Build the bench
BENCH_WORK=$work BENCH_MODELS=$models BENCH_JOBS=$jobs bash "$root/scripts/bench_build.sh"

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
    if not match:
        print(f"throughput: FAIL, unread line: {line}")
        sys.exit(1)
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
