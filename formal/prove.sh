#!/usr/bin/env bash
# Mutant miters and the proofs of their assumptions
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$root/rtl
work=$root/build/formal
mkdir -p "$work"
failed=0

# declare the clock gate cell as a black box, which prepare.py turns into register enables
cat > "$work/blackboxes.v" <<'CELLS'
(* blackbox *) module ICGx1_ASAP7_75t_R(output GCLK, input ENA, input SE, input CLK); endmodule
CELLS

# Copy a module under the name MODULE_mutant with one line changed, and check that the line was found
mutate() {
  local module=$1 from=$2 to=$3
  local copy=$work/${module}_mutant.sv
  sed -e "s/^module $module\$/module ${module}_mutant/" -e "s/$from/$to/" "$rtl/$module.sv" > "$copy"
  if [[ $(diff "$rtl/$module.sv" "$copy" | grep -c '^>') != 2 ]]; then
    echo "formal: the mutated line of $module was not found"
    exit 1
  fi
}

mutate ulmac_lte_header "assign byte_enable = (store_write \& offset_enable)" \
  "assign byte_enable = (((s == 64) ? 1'b1 : store_write) \\& offset_enable)"
mutate ulmac_bank_capture "      read <= '0;" "      read <= 2'b01;"
mutate ulmac_prefetch_buffer "assign read_third = (read_second == LastEntry) ? " "assign read_third = 1'b1 ? "

# Elaborate a harness, model it with one clock, and run signal correspondence and PDR in ABC
prove() {
  local name=$1 top=$2 parameters=$3 expect=$4
  shift 4
  local folder=$work/$name
  mkdir -p "$folder"
  echo "formal: $name"
  yosys -q -l "$folder/read.log" -p "read_verilog $work/blackboxes.v; read_slang $* --top $top $parameters; \
    proc; flatten; opt_clean; write_json $folder/miter.json" > /dev/null
  (cd "$folder" && python3 "$root/formal/prepare.py" miter.json ungated.json)
  (cd "$folder" && yosys -q -l model.log "$root/formal/model.ys" > /dev/null 2>&1)
  (cd "$folder" && yosys-abc -c "read_aiger model.aig; fold; strash; print_stats; &get -n; &scorr; &put; print_stats; \
    pdr -T 600; write_cex -a cex.aiw" > abc.log 2>&1) || true
  grep -E '^(Property proved|Output [0-9]+ of miter|Property UNDECIDED)' "$folder/abc.log" | sed 's/^/  /' || true
  if ! grep -q "$expect" "$folder/abc.log"; then
    echo "  expected: $expect"
    failed=1
  fi
}

header_files="$rtl/ulmac_pkg.sv $rtl/ulmac_clock_gate.sv $rtl/ulmac_lte_header.sv $work/ulmac_lte_header_mutant.sv \
  $rtl/ulmac_lte_aligner.sv $root/formal/lte_header_side.sv $root/formal/lte_header_miter.sv"
capture_files="$rtl/ulmac_pkg.sv $rtl/ulmac_clock_gate.sv $rtl/ulmac_bank_capture.sv $work/ulmac_bank_capture_mutant.sv \
  $rtl/ulmac_byte_rotate.sv $rtl/ulmac_read_rotator.sv $root/formal/bank_capture_miter.sv"
buffer_files="$rtl/ulmac_pkg.sv $rtl/ulmac_clock_gate.sv $rtl/ulmac_prefetch_buffer.sv $work/ulmac_prefetch_buffer_mutant.sv \
  $root/formal/prefetch_buffer_miter.sv"
engine_files="$rtl/ulmac_pkg.sv $rtl/ulmac_clock_gate.sv $rtl/ulmac_store_location.sv $rtl/ulmac_prefetch_engine.sv \
  $root/formal/prefetch_engine_pops.sv"

# Prove each miter and engine property, and show that each fails without its assumption
proved="Property proved"
broken="Output [0-9]* of miter"
prove lte_header lte_header_miter "" "$proved" $header_files
prove lte_header_free lte_header_miter "-G ASSUME=0" "$broken" $header_files
prove bank_capture bank_capture_miter "" "$proved" $capture_files
prove bank_capture_free bank_capture_miter "-G ASSUME=0" "$broken" $capture_files
prove prefetch_buffer prefetch_buffer_miter "" "$proved" $buffer_files
prove prefetch_buffer_free prefetch_buffer_miter "-G ASSUME=0" "$broken" $buffer_files
prove engine_nr prefetch_engine_pops "-G YIELD=0" "$proved" $engine_files
prove engine_lte prefetch_engine_pops "-G YIELD=1" "$proved" $engine_files
prove engine_lte_free prefetch_engine_pops "-G YIELD=1 -G ASSUME=0" "$broken" $engine_files

if [[ $failed != 0 ]]; then
  echo "formal: FAIL"
  exit 1
fi
echo "formal: PASS"
