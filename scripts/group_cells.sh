#!/bin/bash
# Cell count of one module of the RTL
#
# Usage: scripts/group_cells.sh MODULE [LOG]
# Maps MODULE and everything below it to the RVT and LVT cells at the slow
# corner with a plain dfflibmap and abc, and prints its cells and flops.
# The flow's own synthesis adds about 35 to 40% of buffers on top of this.
set -euo pipefail
module=$1
log=${2:-/tmp/group_cells_$module.log}
lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
root=$(cd "$(dirname "$0")/.." && pwd)

# Unpack the libraries, since abc reads no compressed Liberty. abc fails
# with the inverters and buffers named first, so SIMPLE leads.
scratch=$(mktemp -d)
trap "rm -rf $scratch" EXIT
logic=""
for group in SIMPLE_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120; do
  zcat "$lib/asap7sc7p5t_$group.lib.gz" > "$scratch/${group%%_*}.lib"
  logic="$logic -liberty $scratch/${group%%_*}.lib"
done

# Keep the flops out of abc, which fails on the merged library with them.
# The clock gate wrapper names its ICG cell, which the SEQ library defines.
flops="-liberty $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"

files=$(ls "$root"/rtl/*.sv | grep -v "ulmac_pkg.sv" | tr "\n" " ")
echo "group_cells: mapping $module"
script="read_liberty -lib $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; read_slang $root/rtl/ulmac_pkg.sv $files --top $module; synth -top $module -flatten; dfflibmap $flops; abc -D 1000 $logic; opt_clean -purge; tee -o $log.stat stat $logic $flops"
yosys -q -l "$log" -p "$script" > /dev/null

cells=$(awk '/ cells$/ {count=$1} END {print count}' "$log.stat")
count=$(awk '/DFF|SDF/ {sum+=$1} END {print sum+0}' "$log.stat")
if [ -z "$cells" ]; then
  echo "group_cells: FAIL, no cell count in $log.stat"
  exit 1
fi
echo "group_cells: $module $cells cells, $count flops"
