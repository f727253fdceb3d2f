#!/usr/bin/env bash
# Equivalence of one RTL module against its text at another commit, at one LANES
# usage: module_equiv.sh COMMIT MODULE LANES WORK_DIR
set -euo pipefail
commit=$1 module=$2 lanes=$3 work=$4
file=rtl/$module.sv

rm -rf "$work"
mkdir -p "$work"
git show "$commit:$file" | sed "s/^module $module\b/module gold_$module/" > "$work/gold.sv"
sed "s/^module $module\b/module gate_$module/" "$file" > "$work/gate.sv"
grep -q "^module gold_$module" "$work/gold.sv" || { echo "module-equiv: no module $module at $commit"; exit 1; }

# The kit's clock gate as a plain AND, the same on both sides
cat > "$work/clock_gate.sv" <<'CELL'
module ICGx1_ASAP7_75t_R(input CLK, input ENA, input SE, output GCLK);
  assign GCLK = CLK & (ENA | SE);
endmodule
CELL

others=$(ls rtl/*.sv | grep -v "/$module.sv$" | tr "\n" " ")
cat > "$work/equiv.ys" <<SCRIPT
read_slang $work/clock_gate.sv $others $work/gold.sv $work/gate.sv --top gold_$module --top gate_$module -G LANES=$lanes
setattr -mod -unset top *
proc
flatten -wb
memory
opt_clean
async2sync
equiv_make gold_$module gate_$module equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct
equiv_status -assert
SCRIPT

if yosys -q -l "$work/equiv.log" "$work/equiv.ys" > /dev/null 2>&1 \
   && grep -q "Equivalence successfully proven" "$work/equiv.log"; then
  echo "module-equiv: $module at LANES = $lanes equals $commit's: $(grep -o '[0-9]* are proven and [0-9]* are unproven' "$work/equiv.log")"
else
  echo "module-equiv: $module at LANES = $lanes differs from $commit's or was not proved: $(grep -m1 -E 'ERROR|unproven' "$work/equiv.log" || echo 'no verdict in the log')"
  exit 1
fi
