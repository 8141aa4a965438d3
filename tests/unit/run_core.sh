#!/usr/bin/env bash
# Lint and unit benches of the datapath core: slot_seq, hyp_gen, point_multiplier, hyp_rf, metric_lane, maxlog, tracker
set -euo pipefail

cd "$(dirname "$0")/../.."
out=build/rtl_core
mkdir -p "$out"

for tool in verilator yosys python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL run_core: $tool not found"
    exit 1
  fi
done
if [ -z "${PDK_ROOT:-}" ]; then
  echo "FAIL run_core: PDK_ROOT not set"
  exit 1
fi

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
models=(
  "$sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  tests/models/sg13g2_slgcp_1.sv
)
library=(rtl/lib/clock_gate.sv rtl/lib/reset_sync.sv rtl/lib/sync_2ff.sv rtl/lib/sram_256x32.sv
         rtl/lib/sram_256x48.sv rtl/lib/sram_256x64.sv rtl/const_rom.sv rtl/sine_rom.sv)
core=(rtl/slot_seq.sv rtl/hyp_gen.sv rtl/point_multiplier.sv rtl/hyp_rf.sv rtl/metric_lane.sv rtl/maxlog.sv
      rtl/tracker.sv)
cases=(apsk16_workload qpsk_blocks psk8_blocks frame_odd reg_traffic offset_max offset_zero restart frozen)
for file in "${models[@]}" "${library[@]}" "${core[@]}" rtl/demod.sv; do
  if [ ! -f "$file" ]; then
    echo "FAIL run_core: $file missing"
    exit 1
  fi
done
for name in "${cases[@]}"; do
  if [ ! -f "tests/cases/$name/counts.hex" ]; then
    echo "FAIL run_core: tests/cases/$name missing"
    exit 1
  fi
done

# Lint, units and the top
for module in slot_seq hyp_gen hyp_rf metric_lane maxlog tracker demod; do
  verilator --lint-only --quiet -Wall -DFUNCTIONAL --top-module "$module" tests/unit/run_core.vlt tests/unit/run_io.vlt \
    rtl/*.sv rtl/lib/*.sv "${models[@]}"
  yosys -q -l "$out/read_$module.log" -p "
    read_liberty -lib $stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty -lib $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
    read_liberty -lib $sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
    read_liberty -lib $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
    read_slang --top $module rtl/*.sv rtl/lib/*.sv
    hierarchy -check -top $module
    proc
    check -assert -noinit
    select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr"
  echo "lint $module: clean"
done

build_bench() {
  local bench=$1
  shift
  local build=$out/$bench
  rm -rf "$build"
  verilator --binary --timing --timescale 1ns/1ps -j 3 -DFUNCTIONAL --top-module "$bench" -Mdir "$build" \
    -Wno-fatal tests/unit/run_core.vlt "$@" "${library[@]}" "${models[@]}" "tests/unit/$bench.sv" \
    > "$build.build.log" 2>&1 || { tail -20 "$build.build.log"; echo "FAIL $bench: build"; return 1; }
}

status=0

# Register file, then the collision that its assertion must catch
build_bench hyp_rf_tb rtl/hyp_rf.sv
if ! "$out/hyp_rf_tb/Vhyp_rf_tb" > "$out/hyp_rf_tb.log" 2>&1 || ! grep -q "^PASS hyp_rf_tb" "$out/hyp_rf_tb.log"; then
  tail -20 "$out/hyp_rf_tb.log"
  echo "FAIL hyp_rf_tb"
  status=1
else
  grep "^PASS hyp_rf_tb" "$out/hyp_rf_tb.log"
fi
"$out/hyp_rf_tb/Vhyp_rf_tb" +collide > "$out/hyp_rf_collide.log" 2>&1 || true
if grep -q "hyp_rf: both write ports address entry" "$out/hyp_rf_collide.log"; then
  echo "PASS hyp_rf_tb +collide: the assertion caught the collision"
else
  tail -20 "$out/hyp_rf_collide.log"
  echo "FAIL hyp_rf_tb +collide: the collision went unreported"
  status=1
fi

# Point multiplier over its whole input range, then the mutant that sign-off's
# mutants check draws and the top-level bench cannot catch (bit 5 of the
# negative saturation value inverted), which must fail
build_bench point_multiplier_tb rtl/point_multiplier.sv
if ! "$out/point_multiplier_tb/Vpoint_multiplier_tb" > "$out/point_multiplier_tb.log" 2>&1 \
    || ! grep -q "^PASS point_multiplier_tb" "$out/point_multiplier_tb.log"; then
  tail -20 "$out/point_multiplier_tb.log"
  echo "FAIL point_multiplier_tb"
  status=1
else
  grep "^PASS point_multiplier_tb" "$out/point_multiplier_tb.log"
fi
mutant=$out/point_multiplier_mutant.sv
sed "s/return 12'h800;/return 12'h820;/" rtl/point_multiplier.sv > "$mutant"
if cmp -s rtl/point_multiplier.sv "$mutant"; then
  echo "FAIL point_multiplier_tb mutant: the negative saturation value was not found"
  status=1
else
  rm -rf "$out/point_multiplier_mutant"
  verilator --binary --timing --timescale 1ns/1ps -j 3 --top-module point_multiplier_tb -Mdir "$out/point_multiplier_mutant" \
    -Wno-fatal "$mutant" tests/unit/point_multiplier_tb.sv > "$out/point_multiplier_mutant.build.log" 2>&1 \
    || { tail -20 "$out/point_multiplier_mutant.build.log"; echo "FAIL point_multiplier_tb mutant: build"; status=1; }
  "$out/point_multiplier_mutant/Vpoint_multiplier_tb" > "$out/point_multiplier_mutant.log" 2>&1 || true
  if grep -q "^FAIL point_multiplier_tb: [1-9][0-9]* of" "$out/point_multiplier_mutant.log"; then
    echo "PASS point_multiplier_tb mutant: $(grep '^FAIL point_multiplier_tb' "$out/point_multiplier_mutant.log" | sed 's/^FAIL point_multiplier_tb: //')"
  else
    tail -20 "$out/point_multiplier_mutant.log"
    echo "FAIL point_multiplier_tb mutant: the negative saturation mutant went unseen"
    status=1
  fi
fi

# Core against the model: full rate, random gaps and stalls, lagging own symbols
build_bench core_tb "${core[@]}"
for name in "${cases[@]}"; do
  vectors=$out/vectors/$name
  python3 tests/unit/core_vectors.py "tests/cases/$name" "$vectors"
  for mode in 0 1 2; do
    log=$out/core_${name}_$mode.log
    if ! "$out/core_tb/Vcore_tb" "+case=$vectors" "+mode=$mode" > "$log" 2>&1 || ! grep -q "^PASS core_tb" "$log"; then
      tail -12 "$log"
      echo "FAIL core_tb $name mode $mode"
      status=1
    else
      grep "^PASS core_tb" "$log"
    fi
  done
done

exit $status
