#!/usr/bin/env bash
# Trial synthesis of demod at the slow corner, cell counts by unit and the worst register paths
set -euo pipefail

cd "$(dirname "$0")/../.."
out=build/rtl_core/synth
mkdir -p "$out"

for tool in yosys openroad; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL synth_core: $tool not found"
    exit 1
  fi
done
if [ -z "${PDK_ROOT:-}" ]; then
  echo "FAIL synth_core: PDK_ROOT not set"
  exit 1
fi

stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
macros=(
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
)
for file in "$stdcell" "${macros[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL synth_core: $file missing"
    exit 1
  fi
done

# The flow's delay script without its buffering, which needs wire loads
speed_script=$FLOW_HOME/scripts/abc_speed.script
if [ ! -f "$speed_script" ]; then
  echo "FAIL synth_core: $speed_script missing"
  exit 1
fi
grep -v -e "^buffer" -e "^upsize" -e "^dnsize" "$speed_script" > "$out/abc.script"

read_macros=""
for file in "${macros[@]}"; do
  read_macros+="read_liberty -lib $file; "
done

# Synthesis, hierarchical so that every unit keeps its own count
yosys -l "$out/yosys.log" -q -p "
  read_liberty -lib $stdcell
  $read_macros
  read_slang --keep-hierarchy --top demod rtl/*.sv rtl/lib/*.sv
  hierarchy -check -top demod
  chformal -remove
  synth -top demod -booth -run :fine
  techmap -map +/techmap.v -map +/choices/kogge-stone.v
  synth -top demod -run fine:
  dfflibmap -liberty $stdcell
  abc -D 7407 -script $out/abc.script -liberty $stdcell
  opt_clean -purge
  autoname
  tee -o $out/cells.txt stat -liberty $stdcell
  flatten
  opt_clean -purge
  write_verilog -noattr $out/demod.v"

# Worst register-to-register paths with 220 ps uncertainty and 5% late derate.
# The netlist is unplaced, so after gain buffering of high-fanout nets the
# figures are logic delay at zero wire load.
lef=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
cat > "$out/paths.tcl" <<EOF
read_lef $lef/sg13g2_tech.lef
read_lef $lef/sg13g2_stdcell.lef
$(for macro in 256x32 256x48 256x64; do echo "read_lef $sram/../lef/RM_IHPSG13_1P_${macro}_c2_bm_bist.lef"; done)
read_liberty $stdcell
$(for file in "${macros[@]}"; do echo "read_liberty $file"; done)
read_verilog $PWD/$out/demod.v
link_design demod
create_clock -name clk_core -period 7.407 [get_ports clk_core]
create_clock -name clk_cfg -period 20.0 [get_ports clk_cfg]
set_clock_groups -asynchronous -group clk_core -group clk_cfg
set_clock_uncertainty 0.22 [all_clocks]
set_timing_derate -late 1.05
repair_design -pre_placement -buffer_gain 4.0
report_checks -path_delay max -path_group clk_core -group_path_count 40 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -fields {fanout}
report_checks -path_delay max -path_group clk_core -group_path_count 100000 -endpoint_path_count 1 \
  -format end > $PWD/$out/endpoints.rpt
EOF
openroad -no_init -threads 3 -exit "$out/paths.tcl" > "$out/paths.rpt" 2>&1

if grep -q "^\[ERROR" "$out/paths.rpt" || ! grep -q "slack" "$out/paths.rpt"; then
  tail -5 "$out/paths.rpt"
  echo "FAIL synth_core: timing report"
  exit 1
fi
# Worst endpoint by unit; names without a unit prefix are flops named after a top-level net
echo "worst slack, endpoints, failing, unit, endpoint"
grep -E "\((VIOLATED|MET)\)" "$out/endpoints.rpt" \
  | awk '{unit = $1; if (unit ~ /^u_/) sub(/\..*/, "", unit); else unit = "(top net)";
          slack = $(NF-1); if (!(unit in worst) || slack + 0 < worst[unit] + 0) { worst[unit] = slack; end[unit] = $1 }
          count[unit]++; if (slack + 0 < 0) failing[unit]++}
         END {for (unit in worst) printf "%8s %6d %6d  %-12s %s\n", worst[unit], count[unit], failing[unit], unit, end[unit]}' \
  | sort -n | sed 's/_sg13g2[a-z0-9_]*//'
echo "cells: $out/cells.txt, paths: $out/paths.rpt"
