#!/usr/bin/env bash
# Flat sessions, one corner and mode each

# Usage: flat_sessions.sh SCRIPT "CORNERS" "MODES", with the FLAT_* inputs in
# the environment (the Makefile's flat-timing, hier-skew and clock-slew).
set -u
script=$1
corners=$2
modes=$3
name=$(basename "$script" .tcl | tr _ -)
out=${FLAT_OUT:?}
jobs=${FLAT_JOBS:-2}
mkdir -p "$out"

# Take each corner's libraries from the bank's flow, which names no bank view
# The bank maps to LVT and RVT only, but its threshold stage and the top use
# SLVT cells as well, so the list names all three.
lib_list() {
  make --no-print-directory -C "${FLOW_HOME:-/opt/orfs/flow}" DESIGN_CONFIG="$FLAT_LIB_CONFIG" \
    ASAP7_USE_VT="LVT RVT SLVT" WORK_HOME="$out/orfs" "print-$1" | sed "s/^$1: //"
}
slow_libs=$(lib_list SLOW_LIB_FILES)
fast_libs=$(lib_list FAST_LIB_FILES)

# Start each session, at most $jobs at a time, single-threaded
run_session() {
  local corner=$1 mode=$2 libs sdc_var
  if [ "$corner" = slow ]; then libs=$slow_libs; else libs=$fast_libs; fi
  sdc_var=FLAT_SDC_$mode
  echo "$name: starting $corner $mode"
  FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_LIBS=$libs FLAT_SDC=${!sdc_var} \
    /usr/bin/time -f "$name: $corner $mode took %e s, peak %M kB" \
    sta -no_init -no_splash -threads 1 -exit "$script" > "$out/${corner}_$mode.log" 2>&1
  echo $? > "$out/${corner}_$mode.status"
  grep -E "^$name: (pass|FAIL|PASS)|took" "$out/${corner}_$mode.log"
}

for corner in $corners; do
  for mode in $modes; do
    rm -f "$out/${corner}_$mode.status"
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    run_session "$corner" "$mode" &
  done
done
wait

# A session that ended without a verdict fails too
failed=0
for corner in $corners; do
  for mode in $modes; do
    log=$out/${corner}_$mode.log
    status=$(cat "$out/${corner}_$mode.status" 2>/dev/null || echo none)
    if [ "$status" != 0 ]; then
      verdict=$(grep -E "^$name: FAIL $corner $mode, " "$log" | tail -1)
      echo "$name: FAIL $corner $mode (exit $status) ${verdict:-no verdict, see $log}"
      failed=1
    elif ! grep -q "^$name: PASS $corner $mode" "$log"; then
      echo "$name: FAIL $corner $mode ended without a verdict, see $log"
      failed=1
    fi
  done
done
if [ $failed -ne 0 ]; then
  echo "$name: FAIL"
  exit 1
fi
echo "$name: PASS in every corner and mode ($corners; $modes)"
