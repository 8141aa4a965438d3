#!/usr/bin/env bash
# Simulation checks in Icarus: tracker loop, symbol latency, four-state reset
set -euo pipefail

cd "$(dirname "$0")/../.."
check=${1:-}

fail() {
  echo "CHECK FAIL $check: $*"
  exit 1
}

case $check in
  loop|latency|reset4) ;;
  *) check="${check:-none}"; fail "usage: $0 loop|latency|reset4" ;;
esac

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"

# Sources
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  tests/models/sg13g2_slgcp_1.sv
)
design_list=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the file list of design.json"
mapfile -t design <<< "$design_list"
[ "${#design[@]}" -gt 1 ] || fail "design.json lists no sources"

# CHECK_RTL_FROM names a folder whose files replace the design files of the
# same name, which is how a check is shown to fail on a broken copy.
if [ -n "${CHECK_RTL_FROM:-}" ]; then
  [ -d "$CHECK_RTL_FROM" ] || fail "$CHECK_RTL_FROM is not a folder"
  for i in "${!design[@]}"; do
    replacement=$CHECK_RTL_FROM/$(basename "${design[$i]}")
    if [ -f "$replacement" ]; then
      echo "using $replacement"
      design[$i]=$replacement
    fi
  done
fi

for file in "${models[@]}" "${design[@]}" tests/checks/checks_tb.sv; do
  [ -f "$file" ] || fail "$file missing"
done

# Build
out=build/checks/$check
rm -rf "$out"
mkdir -p "$out"
if ! iverilog -g2012 -DFUNCTIONAL -s checks_tb -o "$out/checks_tb.vvp" tests/checks/checks_tb.sv \
     "${design[@]}" "${models[@]}" > "$out/iverilog.log" 2>&1; then
  grep -v "sorry: constant selects" "$out/iverilog.log" | tail -20
  fail "Icarus could not compile the design (log in $out/iverilog.log)"
fi

# Runs: case, source, symbols (0 for the whole case), seed. The loop runs
# close two blocks, and the latency runs pass the first bank switch. The
# 16APSK runs take longest and go first.
cases=(apsk16_workload psk8_blocks qpsk_blocks)
runs=()
case $check in
  loop)
    for name in "${cases[@]}"; do
      runs+=("$name full 512 1")
    done
    ;;
  latency)
    for name in "${cases[@]}"; do
      runs+=("$name full 288 1" "$name bursts 288 3" "$name gaps 288 5")
    done
    ;;
  reset4)
    runs+=("restart full 0 1")
    ;;
esac

run_one() {
  local name=$1 source=$2 symbols=$3 seed=$4
  local log=$out/${name}_$source.log
  local code=0
  timeout 300 vvp -n "$out/checks_tb.vvp" "+check=$check" "+case=$name" "+source=$source" "+symbols=$symbols" \
    "+seed=$seed" > "$log" 2>&1 || code=$?
  echo "$code" > "$log.exit"
}

# Two runs at a time
parallel=2
for run in "${runs[@]}"; do
  while [ "$(jobs -pr | wc -l)" -ge "$parallel" ]; do
    wait -n || true
  done
  run_one $run &
done
wait

# Verdict
status=0
for run in "${runs[@]}"; do
  read -r name source _ _ <<< "$run"
  log=$out/${name}_$source.log
  if [ "$(cat "$log.exit" 2> /dev/null)" = 0 ] && grep -q "^CHECK PASS $check $name $source\$" "$log" \
     && ! grep -q "^CHECK FAIL" "$log"; then
    grep -h "^FIGURE\|^four-state run" "$log" || true
  else
    if [ -f "$log" ]; then
      grep -h "^error\|^CHECK FAIL\|^FATAL\|more errors" "$log" | head -8
    fi
    echo "run $name $source failed (exit $(cat "$log.exit" 2> /dev/null || echo none)), log in $log"
    status=1
  fi
done

[ "$status" -eq 0 ] || fail "see the runs above"
echo "CHECK PASS $check"
