#!/usr/bin/env bash
# Scan shift simulation of a placed demod database in Verilator
#
# Usage: tests/checks/scan_shift.sh DATABASE [NETLIST]
set -euo pipefail

cd "$(dirname "$0")/../.."

fail() {
  echo "CHECK FAIL scan shift: $*"
  exit 1
}

[ $# -ge 1 ] && [ $# -le 2 ] || fail "usage: $0 DATABASE [NETLIST]"
odb=$1
netlist=${2:-}

for tool in openroad yosys verilator make timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"

# Inputs
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  tests/models/sg13g2_slgcp_1.sv
)
for file in "$odb" "$(dirname "$odb")/views.tcl" "$liberty" "${models[@]}" \
            tests/checks/scan_shift.tcl tests/checks/scan_shift_tb.sv ${netlist:+"$netlist"}; do
  [ -f "$file" ] || fail "$file missing"
done

out=build/scan/check
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

# Chain lengths and netlist from the database
if ! SCAN_ODB=$odb SCAN_OUT=$out timeout 600 openroad -threads 2 -no_init -exit tests/checks/scan_shift.tcl \
     > "$out/trace.log" 2>&1; then
  grep -h "^CHECK FAIL\|ERROR" "$out/trace.log" | head -10 || true
  fail "chain trace failed (log in $out/trace.log)"
fi
grep "^scan chain" "$out/trace.log"
[ "$(wc -l < "$out/chains.txt")" -eq 8 ] || fail "chain table holds $(wc -l < "$out/chains.txt") chains, not 8"
if [ -n "$netlist" ]; then
  echo "simulating $netlist in place of the database's netlist"
else
  netlist=$out/demod.v
fi

# Cell models from the Liberty functions
# read_liberty skips the clock gate, whose function is a state table, so its
# behavioural model comes from tests/models.
if ! yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" \
     > /dev/null 2>&1; then
  fail "yosys could not model the cells (log in $out/cells.log)"
fi

# Build
arguments=()
while read -r chain length inverting; do
  arguments+=("+length$chain=$length" "+inverting$chain=$inverting")
done < "$out/chains.txt"

if ! timeout 900 verilator --binary --timing -j 2 --threads 1 -O1 -CFLAGS -O1 \
     -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -DFUNCTIONAL \
     --top-module scan_shift_tb --Mdir "$out/obj" -o scan_shift_tb \
     tests/checks/scan_shift_tb.sv "$netlist" "$out/cells.v" "${models[@]}" > "$out/verilator.log" 2>&1; then
  grep "%Error" "$out/verilator.log" | head -10 || true
  fail "Verilator could not build the bench (log in $out/verilator.log)"
fi
echo "built in $((SECONDS - start)) s"

# Run
code=0
timeout 600 "$out/obj/scan_shift_tb" "${arguments[@]}" > "$out/shift.log" 2>&1 || code=$?
grep "^chain \|^CHECK" "$out/shift.log" | head -40
if [ "$code" -ne 0 ] || ! grep -q "^CHECK PASS scan shift: 8 chains$" "$out/shift.log" || grep -q "^CHECK FAIL" "$out/shift.log"; then
  fail "shift run failed (exit $code, log in $out/shift.log)"
fi
echo "finished in $((SECONDS - start)) s"
