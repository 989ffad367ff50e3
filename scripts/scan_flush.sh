#!/usr/bin/env bash
# Scan flush of a bank netlist
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
swap=0
if [[ ${1:-} == --swap ]]; then
  swap=1
  shift
fi
if [[ $# -lt 1 || ! -f $1 ]]; then
  echo "scan_flush: no netlist ${1:-given}; usage: scripts/scan_flush.sh [--swap] NETLIST [ORDER]"
  echo "SCAN FLUSH FAIL"
  exit 2
fi
netlist=$(realpath "$1")
order=${2:-}
jobs=${SCAN_FLUSH_JOBS:-3}
seed=${SCAN_FLUSH_SEED:-1}
lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
name=$(basename "$netlist" .v)
[[ $swap == 1 ]] && name=${name}_swapped
work=$root/build/scan_flush/$name
rm -rf "$work"
mkdir -p "$work"

# Read the cells' functions from the slow corner's Liberty of each threshold
libraries=()
for suffix in $(grep -o '_ASAP7_75t_[A-Z]*' "$netlist" | sort -u | sed 's/_ASAP7_75t_//'); do
  case $suffix in
    R) threshold=RVT ;;
    L) threshold=LVT ;;
    SL) threshold=SLVT ;;
    SRAM) threshold=SRAM ;;
    *) echo "scan_flush: unknown threshold suffix $suffix"; echo "SCAN FLUSH FAIL"; exit 2 ;;
  esac
  for group in AO INVBUF OA SEQ SIMPLE; do
    libraries+=($(ls "$lib"/asap7sc7p5t_${group}_${threshold}_SS_nldm_2*.lib* | head -1))
  done
done
echo "scan_flush: cell models from ${#libraries[@]} Liberty files"
commands=""
for file in "${libraries[@]}"; do
  commands+="read_liberty -ignore_miss_func $file; "
done
yosys -q -l "$work/models.log" -p "${commands} write_verilog -noattr $work/cells.v" > /dev/null

# Trace the chains, and exchange two links for the self-test
models=("$work/cells.v" "$root/tb/scan/scan_icg.sv" "$root/tb/scan/scan_macros.sv")
order_args=()
if [[ -n $order ]]; then
  order_args=(--order "$order")
else
  echo "scan_flush: no order file, so the chains are judged against themselves"
fi
if [[ $swap == 1 ]]; then
  python3 "$root/scripts/scan_chains.py" "$netlist" --models "${models[@]}" --swap "$work/netlist.v"
  netlist=$work/netlist.v
fi
structure=0
python3 "$root/scripts/scan_chains.py" "$netlist" --models "${models[@]}" "${order_args[@]}" \
  --stubs "$work/stubs.v" --plusargs "$work/plusargs.txt" || structure=$?
if [[ ! -s $work/plusargs.txt ]]; then
  echo "SCAN FLUSH FAIL"
  exit 1
fi

# Build the netlist with the cell models
echo "scan_flush: building $name with Verilator"
start=$SECONDS
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module scan_flush_tb \
  -j "$jobs" --Mdir "$work/obj" -o scan_flush \
  "$work/cells.v" "$work/stubs.v" "$root/tb/scan/scan_icg.sv" "$root/tb/scan/scan_macros.sv" \
  "$netlist" "$root/tb/scan/scan_flush_tb.sv" > "$work/build.log" 2>&1 || {
  tail -20 "$work/build.log"
  echo "SCAN FLUSH FAIL"
  exit 1
}
echo "scan_flush: built in $((SECONDS - start)) s"

# Shift from a random start
simulation=0
"$work/obj/scan_flush" $(cat "$work/plusargs.txt") +verilator+rand+reset+2 +verilator+seed+$seed | tee "$work/run.log" || simulation=$?
if [[ $structure == 0 && $simulation == 0 ]] && grep -q "^SHIFT PASS" "$work/run.log" && ! grep -q "ERROR" "$work/run.log"; then
  echo "SCAN FLUSH PASS"
  exit 0
fi
[[ $structure != 0 ]] && echo "scan_flush: the chains differ from the stitch order"
echo "SCAN FLUSH FAIL"
exit 1
