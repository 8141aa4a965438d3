#!/usr/bin/env bash
# Lint and unit benches of align, llr_out, cfg_port and cfg_regs
set -euo pipefail

cd "$(dirname "$0")/../.."
out=build/rtl_io
mkdir -p "$out"

for tool in verilator iverilog vvp yosys make patch; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL run_io: $tool not found"
    exit 1
  fi
done
if [ -z "${PDK_ROOT:-}" ]; then
  echo "FAIL run_io: PDK_ROOT not set"
  exit 1
fi

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
models=(
  "$sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  tests/models/sg13g2_slgcp_1.sv
)
library=(rtl/lib/clock_gate.sv rtl/lib/reset_sync.sv rtl/lib/sync_2ff.sv rtl/lib/sram_256x32.sv rtl/lib/sram_256x64.sv)
for file in "${models[@]}" "${library[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL run_io: $file missing"
    exit 1
  fi
done

# Lint
for module in align llr_out cfg_port cfg_regs; do
  verilator --lint-only --quiet -Wall -DFUNCTIONAL --top-module "$module" tests/unit/run_io.vlt \
    "rtl/$module.sv" "${library[@]}" "${models[@]}"
  yosys -q -l "$out/read_$module.log" -p "
    read_liberty -lib $stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty -lib $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
    read_liberty -lib $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
    read_slang --top $module rtl/$module.sv ${library[*]}
    hierarchy -check -top $module
    proc
    check -assert -noinit
    select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr"
  echo "lint $module: clean"
done

# Benches, two-state in Verilator and four-state in Icarus
run_bench() {
  local bench=$1
  shift
  local build=$out/$bench
  local log
  rm -rf "$build" "$build.vvp"
  verilator --binary --timing --timescale 1ns/1ps -j 2 -DFUNCTIONAL --top-module "$bench" -Mdir "$build" \
    -Wno-fatal tests/unit/run_io.vlt "$@" "${library[@]}" "${models[@]}" "tests/unit/$bench.sv" \
    > "$build.build.log" 2>&1 || { tail -20 "$build.build.log"; echo "FAIL $bench: Verilator build"; return 1; }
  iverilog -g2012 -DFUNCTIONAL -s "$bench" -o "$build.vvp" "tests/unit/$bench.sv" "$@" "${library[@]}" "${models[@]}" \
    > "$build.iverilog.log" 2>&1 || { tail -20 "$build.iverilog.log"; echo "FAIL $bench: Icarus build"; return 1; }
  for simulator in verilator icarus; do
    log=$build.$simulator.log
    if [ "$simulator" = verilator ]; then
      "$build/V$bench" > "$log" 2>&1 || { tail -20 "$log"; echo "FAIL $bench ($simulator)"; return 1; }
    else
      vvp -n "$build.vvp" > "$log" 2>&1 || { tail -20 "$log"; echo "FAIL $bench ($simulator)"; return 1; }
    fi
    if grep -q "^FAIL" "$log" || ! grep -q "^PASS $bench" "$log"; then
      tail -20 "$log"
      echo "FAIL $bench ($simulator): no pass verdict"
      return 1
    fi
    echo "$(grep "^PASS $bench" "$log") ($simulator)"
  done
}

status=0
run_bench cfg_port_tb rtl/cfg_port.sv rtl/cfg_regs.sv || status=1
run_bench cfg_reset_tb rtl/cfg_port.sv rtl/cfg_regs.sv || status=1
run_bench align_tb rtl/align.sv || status=1
run_bench llr_out_tb rtl/llr_out.sv || status=1

# cfg_reset_tb must fail on the register port from before commit 659a2e0
bad=$out/cfg_reset_bad
rm -rf "$bad"
mkdir -p "$bad/rtl"
cp rtl/cfg_port.sv rtl/cfg_regs.sv "$bad/rtl/"
if ! patch -s -d "$bad" -p1 < tests/cases/cfg_reset_bad/before_659a2e0.patch > "$bad/patch.log" 2>&1; then
  cat "$bad/patch.log"
  echo "FAIL cfg_reset_bad: the patch does not apply"
  status=1
elif ! iverilog -g2012 -DFUNCTIONAL -s cfg_reset_tb -o "$bad/bench.vvp" tests/unit/cfg_reset_tb.sv \
    "$bad/rtl/cfg_port.sv" "$bad/rtl/cfg_regs.sv" "${library[@]}" "${models[@]}" > "$bad/iverilog.log" 2>&1; then
  tail -20 "$bad/iverilog.log"
  echo "FAIL cfg_reset_bad: Icarus build"
  status=1
else
  vvp -n "$bad/bench.vvp" > "$bad/icarus.log" 2>&1 || true
  verdict=$(grep -m1 -o "FAIL cfg_reset_tb, [0-9]* of [0-9]* cases failed.*" "$bad/icarus.log" || true)
  if [ -z "$verdict" ] || grep -q "^PASS cfg_reset_tb" "$bad/icarus.log"; then
    tail -20 "$bad/icarus.log"
    echo "FAIL cfg_reset_bad: the bench did not fail on the old register port"
    status=1
  else
    echo "cfg_reset_bad fails as it must: ${verdict#FAIL }"
  fi
fi
exit $status
