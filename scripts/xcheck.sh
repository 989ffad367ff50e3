#!/usr/bin/env bash
# Four-state reset check in Icarus
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/xcheck
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$work"

# list the RTL, package first
sources=("$root/rtl/ulmac_pkg.sv")
for file in "$root"/rtl/*.sv; do
  [[ $file == */ulmac_pkg.sv ]] || sources+=("$file")
done

# copy the kit's models of the SRAMs and the clock gate without their specify blocks, which Icarus cannot parse
models=()
for model in "$platform/verilog/fakeram_256x128.v" "$platform/verilog/fakeram7_256x32.v" "$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"; do
  sed '/^\s*specify/,/^\s*endspecify/d' "$model" > "$work/$(basename "$model")"
  models+=("$work/$(basename "$model")")
done

# Write whole words in the SRAM copies. The kit's models OR the data into the old word, and since
# memory starts unknown, every zero bit written would stay unknown and corrupt each read.
for model in "$work/fakeram_256x128.v" "$work/fakeram7_256x32.v"; do
  sed -i 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$model"
  if ! grep -q 'mem\[addr_in\] <= wd_in;' "$model"; then
    echo "xcheck: write statement not found in $model"
    exit 1
  fi
done

# Drive each cell's delayed_* nets from its pins. The timing checks in the specify blocks were their
# only drivers, and an undriven delayed_CLK leaves every clock gate output, and every flop behind it, unknown.
cells=$work/asap7sc7p5t_SEQ_RVT_TT_220101.v
perl -i -pe 'next if /__bar/;
  if (/^\s*wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;/) {
    $_ .= join "", map { (my $pin = $_) =~ s/^delayed_//; "\tassign $_ = $pin;\n" } split /\s*,\s*/, $1;
  }' "$cells"

# check that the clock gate reads its pins
gate=$(sed -n '/^module ICGx1_ASAP7_75t_R /,/^endmodule/p' "$cells")
for pin in ENA SE CLK; do
  if ! grep -q "assign delayed_$pin = $pin;" <<<"$gate"; then
    echo "xcheck: delayed_$pin of ICGx1_ASAP7_75t_R has no driver in $cells"
    exit 1
  fi
done
echo "xcheck: driving the delayed pins of $(grep -c 'assign delayed_' "$cells") cell inputs"

# declare the kit cells as black boxes for elaboration
cat > "$work/blackboxes.v" <<'CELLS'
(* blackbox *) module fakeram_256x128(output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module fakeram7_256x32(output [31:0] rd_out, input [7:0] addr_in, input we_in, input [31:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module ICGx1_ASAP7_75t_R(output GCLK, input ENA, input SE, input CLK); endmodule
CELLS

# elaborate the RTL into plain Verilog, since Icarus reads only part of SystemVerilog
echo "xcheck: elaborating ${#sources[@]} RTL files with Yosys"
yosys -q -l "$work/elaborate.log" -p "read_verilog $work/blackboxes.v; read_slang ${sources[*]} --top ulmac; \
  hierarchy -top ulmac; proc; bwmuxmap; opt_clean; write_verilog -noattr $work/ulmac_elaborated.v"

echo "xcheck: compiling with Icarus"
iverilog -g2012 -o "$work/xcheck.vvp" -s ulmac_xcheck_tb "${models[@]}" "$work/ulmac_elaborated.v" "$root/tb/ulmac_xcheck_tb.sv" 2>&1 | tee "$work/compile.log"

echo "xcheck: simulating"
vvp -n "$work/xcheck.vvp" | tee "$work/run.log"
grep -q "^XCHECK PASS" "$work/run.log"
