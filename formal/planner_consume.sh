#!/usr/bin/env bash
# Word planner head and consumed items
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$root/rtl
work=$root/build/formal/planner
mkdir -p "$work"
failed=0

# Check the tools that the proofs call
for tool in yosys sby yices-smt2 python3; do
  command -v "$tool" > /dev/null || { echo "planner: $tool is missing"; exit 1; }
done

# Declare the clock gate cell as a black box, for prepare.py to turn into register enables
cat > "$work/blackboxes.v" <<'CELLS'
(* blackbox *) module ICGx1_ASAP7_75t_R(output GCLK, input ENA, input SE, input CLK); endmodule
CELLS

# Copy the planner into a folder of its own with one line changed, and check that the line was found
mutate() {
  local name=$1 from=$2 to=$3
  mkdir -p "$work/$name"
  local copy=$work/$name/ulmac_word_planner.sv
  sed -e "s/$from/$to/" "$rtl/ulmac_word_planner.sv" > "$copy"
  if [[ $(diff "$rtl/ulmac_word_planner.sv" "$copy" | grep -c '^>') != 1 ]]; then
    echo "planner: the mutated line of $name was not found"
    exit 1
  fi
}

# Keep the consume-two decision of a pair whose banks clash
mutate mutant_clash ' \& (s_following.is_end | (s_following.data_in_start \& !s_clash));' \
  ' \& (s_following.is_end | s_following.data_in_start);'

# Move head copy 0 by two items on a step that consumes one
mutate mutant_head '        if (step_consumed\[1\]) begin' \
  '        if (step_consumed[1] | ((c == 0) \& step_consumed[0])) begin'

# Elaborate a harness, give the gated registers enables, and run one SBY task on it
# Pass when SBY ends with the expected status. An UNKNOWN, TIMEOUT or ERROR status never matches.
check() {
  local name=$1 task=$2 top=$3 parameters=$4 design=$5 expect=$6
  local folder=$work/$name
  local start=$SECONDS
  mkdir -p "$folder"
  rm -rf "$folder/sby" "$folder/sby.log"
  echo "planner: $name ($task, $parameters, expect $expect)"

  # Elaborate with width warnings on
  if ! yosys -q -l "$folder/read.log" -p "read_verilog $work/blackboxes.v; \
      read_slang -Wwidth-trunc -Wwidth-expand $rtl/ulmac_pkg.sv $rtl/ulmac_clock_gate.sv $design \
      $root/formal/$top.sv --top $top $parameters; proc; flatten; opt_clean; write_json $folder/harness.json" \
      > /dev/null 2>&1; then
    echo "  elaboration failed, see $folder/read.log"
    failed=1
    return
  fi

  # Stop on a width warning in the harness, since its copy of the head then no longer fits the planner's
  if grep -q "$top.sv:[0-9:]* warning" "$folder/read.log"; then
    grep -A2 "$top.sv:[0-9:]* warning" "$folder/read.log" | sed 's/^/  /'
    failed=1
    return
  fi

  # Turn the clock gates into register enables
  if ! (cd "$folder" && python3 "$root/formal/prepare.py" harness.json ungated.json | sed 's/^/  /'); then
    failed=1
    return
  fi

  # Run the task and show its result lines
  cp "$root/formal/planner_consume.sby" "$folder/"
  (cd "$folder" && timeout --kill-after=30 900 sby -f -d sby planner_consume.sby "$task" > sby.log 2>&1) || true
  grep -E 'summary: (successful proof|engine_0|  failed assertion)|DONE \(' "$folder/sby.log" \
    | sed -e 's/^SBY [0-9:]* \[sby\] /  /' || true
  echo "  $((SECONDS - start)) s"
  if ! grep -q "DONE ($expect," "$folder/sby.log"; then
    echo "  expected: DONE ($expect"
    failed=1
  fi
}

harness=planner_consume
design=$rtl/ulmac_word_planner.sv

# Prove the head invariant from reset by 1-induction for the NR and LTE planners
part_start=$SECONDS
check head_nr head $harness "-G SUBHEADERS=1 -G HEAD=1" "$design" PASS
check head_lte head $harness "-G SUBHEADERS=0 -G HEAD=1" "$design" PASS
part_head=$((SECONDS - part_start))

# Prove the consumed items equal to those before 481c819 wherever the invariant holds
# The check is a single BMC step, in which SBY leaves every register free, so it covers every state that meets the
# assumed invariant, reachable or not.
part_start=$SECONDS
check consume_nr consume $harness "-G SUBHEADERS=1" "$design" PASS
check consume_lte consume $harness "-G SUBHEADERS=0" "$design" PASS
part_consume=$((SECONDS - part_start))

# Show that each check fails without the invariant or on a mutant
# Run the head mutant as a four-step trace from reset, since a failed induction step alone ends UNKNOWN, not FAIL.
part_start=$SECONDS
check consume_free_nr consume $harness "-G SUBHEADERS=1 -G ASSUME=0" "$design" FAIL
check consume_free_lte consume $harness "-G SUBHEADERS=0 -G ASSUME=0" "$design" FAIL
check consume_clash_nr consume $harness "-G SUBHEADERS=1" "$work/mutant_clash/ulmac_word_planner.sv" FAIL
check consume_clash_lte consume $harness "-G SUBHEADERS=0" "$work/mutant_clash/ulmac_word_planner.sv" FAIL
check head_mutant_nr trace $harness "-G SUBHEADERS=1 -G HEAD=1" "$work/mutant_head/ulmac_word_planner.sv" FAIL
check head_mutant_lte trace $harness "-G SUBHEADERS=0 -G HEAD=1" "$work/mutant_head/ulmac_word_planner.sv" FAIL
part_fail=$((SECONDS - part_start))

echo "planner: head invariant $part_head s, consumed items $part_consume s, failing checks $part_fail s"
if [[ $failed != 0 ]]; then
  echo "planner: FAIL"
  exit 1
fi
echo "planner: PASS"
