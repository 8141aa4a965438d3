#!/usr/bin/env python3
"""Write runs/signoff.csv from a sign-off run's report.json."""
import argparse
import json
import sys

FIGURES = [
    "bench_cycles_per_symbol", "cell_area_um2", "core_area_um2", "die_area_um2",
    "excepted_endpoints", "exceptions", "hold_slack_ns", "max_delays_ns", "period_ns",
    "power_mw", "clock_power_mw", "setup_slack_ns", "synth_cells", "timed_endpoints",
    "utilisation_pct", "clock_slew_ps", "wire_length_um",
]

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.report) as file:
    report = json.load(file)
if report.get("verdict") != "PASS":
    sys.exit(f"signoff_csv: {args.report} has verdict {report.get('verdict')!r}, not pass")
missing = [name for name in FIGURES if name not in report["figures"]]
if missing:
    sys.exit(f"signoff_csv: {args.report} lacks {', '.join(missing)}")

with open(args.out, "w") as file:
    file.write("name,figure,value\n")
    for name in FIGURES:
        file.write(f"{report['name']},{name},{report['figures'][name]:g}\n")
