#!/usr/bin/env bash
# Latency run with every case held to the limit
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${LATENCY_WORK:-$root/build/latency_strict}

# Build the bench
BENCH_WORK=$work BENCH_JOBS=${LATENCY_JOBS:-2} bash "$root/scripts/bench_build.sh"

# Run the latency run with +latency_strict
echo "latency-strict: running the latency run with every case held to 14 cycles"
(cd "$root" && "$work/obj/bench" +verilator+seed+1 +test=latency +latency_strict +period_ns=1.01725 > "$work/latency.log" 2>&1) || true
grep -E "^FIGURE (latency|gap)_|^ERROR" "$work/latency.log" || true

# Judge the run's own verdict
verdict=$(grep -E "^BENCH (PASS|FAIL)" "$work/latency.log" | tail -n 1 || true)
if [[ $verdict != "BENCH PASS" ]]; then
  echo "latency-strict: FAIL (${verdict:-no verdict}), see $work/latency.log"
  exit 1
fi
echo "latency-strict: PASS"
