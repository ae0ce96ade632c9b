#!/bin/bash
# ============================================================================
# netlist_cells.sh
# Kit cell models prepared for Verilator netlist simulation
# ============================================================================

# Usage: netlist_cells.sh <folder>. Writes the models to the folder and their
# file list to <folder>/files.txt, after checking the sequential cells.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cells=${1:?usage: netlist_cells.sh <folder>}
cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
primitives=$root/tests/bist_netlist/cell_primitives.v

fail() {
  echo "netlist-cells: FAIL, $1"
  exit 1
}

mkdir -p "$cells"
rm -f "$cells/files.txt"

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

kit_files=""
for group in AO INVBUF OA SEQ SIMPLE; do
  file=$(ls "$cell_dir"/asap7sc7p5t_${group}_RVT_*.v 2> /dev/null | head -1)
  [ -n "$file" ] || fail "no $group cell models in $cell_dir"
  kit_files="$kit_files $file"
done
[ -f "$cell_dir/empty.v" ] || fail "no physical-only cell models in $cell_dir"
[ -f "$primitives" ] || fail "no clocked primitives $primitives"

# The kit's table primitives race in Verilator, so they are removed and their
# unnamed instances are named, to be bound to the clocked modules of
# cell_primitives.v. The kit ships RVT models only. The LVT and SLVT cells
# have the same function and get renamed copies. The empty modules of the
# taps, fillers and decaps let a placed netlist be read as well.
#
# Tracing stops after the port declarations of each cell, so that a trace
# holds the cell pins and none of the model's own wires.
for file in $kit_files; do
  sed '/^primitive /,/^endprimitive/d' "$file" |
    awk '/^[ \t]*altos_[a-z0-9_]+[ \t]*\(/ { count++; sub(/altos_[a-z0-9_]+/, "& u_primitive_" count) }
         /^module / { ports = 1; print; next }
         ports && /^[ \t]*$/ { print; next }
         ports && !/^[ \t]*(input|output|inout)[ \t]/ { print "/*verilator tracing_off*/"; ports = 0 }
         /^endmodule/ { print "/*verilator tracing_on*/" }
         { print }'
done > "$cells/asap7_R.v"
cat "$cell_dir/empty.v" >> "$cells/asap7_R.v"
for flavour in L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$cells/asap7_R.v" > "$cells/asap7_$flavour.v"
done
cell_files="$cells/asap7_R.v $cells/asap7_L.v $cells/asap7_SL.v $primitives"

# ----------------------------------------------------------------------------
# Sequential cell check
# ----------------------------------------------------------------------------

# Every sequential cell of the kit, driven alike through both sets of
# models: the kit's own in Icarus and the replaced ones in Verilator. Inputs
# change in the middle of each clock phase, where neither simulator has a
# race, and the outputs are compared before and after each change once the
# first cycles have set every cell.
seq_file=$(ls "$cell_dir"/asap7sc7p5t_SEQ_RVT_*.v | head -1)
check=$cells/check
mkdir -p "$check"
names=$(grep -o '^module [A-Za-z0-9]*_ASAP7_75t_R (' "$seq_file" | cut -d' ' -f2)
{
  echo '`timescale 1ns / 1ps'
  echo 'module cell_check;'
  echo '  reg        clk = 1'"'"'b0;'
  echo '  reg [15:0] random = 16'"'"'hACE1;'
  echo '  always #1 clk = ~clk;'
  grep -o '^module [A-Za-z0-9]*_ASAP7_75t_R ([^)]*)' "$seq_file" | tr -d '(),' |
    while read -r keyword cell output inputs; do
      connections=".$output(${cell}_out)"
      for pin in $inputs; do
        case $pin in
          CLK)    connections="$connections, .CLK(clk)" ;;
          D)      connections="$connections, .D(random[0])" ;;
          SE)     connections="$connections, .SE(random[1])" ;;
          SI)     connections="$connections, .SI(random[2])" ;;
          ENA)    connections="$connections, .ENA(random[3])" ;;
          RESETN) connections="$connections, .RESETN(random[4] | random[5])" ;;
          SETN)   connections="$connections, .SETN(random[6] | random[7])" ;;
          *)      echo "  unknown_pin_$pin;" ;;
        esac
      done
      echo "  wire ${cell}_out;"
      echo "  $cell u_$cell ($connections);"
    done
  echo "  wire [$(echo $names | wc -w)-1:0] outputs = {$(echo $names | sed 's/ /_out, /g; s/$/_out/')};"
  echo '  always @(posedge clk or negedge clk) begin'
  echo '    #0.25;'
  echo '    if ($time > 40) $display("%b", outputs);'
  echo '    #0.25;'
  echo '    random <= {random[14:0], random[15] ^ random[13] ^ random[12] ^ random[10]};'
  echo '    #0.25;'
  echo '    if ($time > 40) $display("%b", outputs);'
  echo '  end'
  echo '  initial #600 $finish;'
  echo 'endmodule'
} > "$check/cell_check.v"
command -v iverilog > /dev/null || fail "no iverilog on the path, for the cell model check"
command -v verilator > /dev/null || fail "no verilator on the path, for the cell model check"
iverilog -g2012 -o "$check/kit.vvp" -s cell_check "$check/cell_check.v" $kit_files > "$check/kit.log" 2>&1 ||
  fail "cell model check, Icarus build, see $check/kit.log"
vvp -n "$check/kit.vvp" 2>&1 | grep -E '^[01xz]+$' > "$check/kit.txt"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module cell_check -Mdir "$check/obj" -o check \
  "$check/cell_check.v" $cell_files > "$check/replaced.log" 2>&1 ||
  fail "cell model check, Verilator build, see $check/replaced.log"
"$check/obj/check" 2>&1 | grep -E '^[01xz]+$' > "$check/replaced.txt"
count=$(grep -c '^module [A-Za-z0-9]*_ASAP7_75t_R (' "$seq_file")
samples=$(wc -l < "$check/kit.txt")
[ "$samples" -ge 1000 ] || fail "cell model check gave only $samples samples"
echo $names | tr ' ' '\n' > "$check/order.txt"
if ! diff -q "$check/kit.txt" "$check/replaced.txt" > /dev/null; then
  diff "$check/kit.txt" "$check/replaced.txt" | head -5
  fail "the replaced sequential cell models differ from the kit's, see $check"
fi

echo $cell_files | tr ' ' '\n' > "$cells/files.txt"
echo "netlist-cells: $count sequential cell models agree with the kit's over $samples samples"
