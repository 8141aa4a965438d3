"""Ties the hand-off views to the sign-off run that judged them, and lists what the readback leaves out."""

import argparse
import hashlib
import json
import pathlib
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def same_file(first, second):
    return first.stat().st_size == second.stat().st_size and digest(first) == digest(second)


def last_line(path):
    if not path.exists():
        return "not run"
    lines = [line for line in path.read_text().splitlines() if line.strip()]
    return lines[-1] if lines else "empty"


parser = argparse.ArgumentParser()
parser.add_argument("--build", type=pathlib.Path, required=True)
parser.add_argument("--signoff", type=pathlib.Path, required=True)
args = parser.parse_args()

views = args.build / "views"
readback = views / "readback"
readback.mkdir(parents=True, exist_ok=True)
lines = []
failures = 0


def result(ok, item, text):
    global failures
    lines.append(f"{'ok' if ok else 'FAIL':4} {item:12} {text}")
    if not ok:
        failures += 1


# Sign-off run of this database
report_path = args.signoff / "report.json"
if not report_path.exists():
    result(False, "signoff", f"no sign-off record at {report_path}")
    report = {"inputs": {}, "checks": {}}
else:
    report = json.loads(report_path.read_text())
inputs = report["inputs"]


def judged(name, path):
    """The sign-off input whose name ends in name, if its digest is the file's."""
    keys = [key for key in inputs if key.endswith("/" + name)]
    return bool(keys) and all(inputs[key] == digest(path) for key in keys), keys


ok, keys = judged("6_final.odb", args.build / "6_final.odb")
result(ok, "signoff", f"{args.signoff} judged {', '.join(keys) or 'no final database'}"
       f" (verdict {report.get('verdict', 'none')}), the same file as {args.build}/6_final.odb")

# Netlist
# Sign-off's gate-level bench simulates the netlist that it writes from the
# database, so the view must be that file.
gatesim = report["checks"].get("gatesim", {})
netlist = args.signoff / "layout" / "final.v"
result(netlist.exists() and same_file(views / "demod.v", netlist), "netlist",
       f"{views}/demod.v is the netlist of sign-off's gate-level bench ({netlist})")
runs = [item for item in gatesim.get("items", []) if item["name"].startswith("final/")]
passed = [item for item in runs if item["status"] == "pass"]
result(bool(runs) and len(passed) == len(runs) and gatesim.get("status") == "pass", "netlist",
       f"gatesim: {len(passed)} of {len(runs)} bench runs on it pass ({runs[0]['text'] if runs else 'none'})")

# GDS
ok, keys = judged("6_final.gds", args.build / "6_final.gds")
same = same_file(views / "demod.gds", args.build / "6_final.gds")
checks = report["checks"]
result(ok and same, "gds", f"{views}/demod.gds is the GDS that sign-off judged"
       f" (drc {checks.get('drc', {}).get('status', 'not run')}, lvs {checks.get('lvs', {}).get('status', 'not run')})")

# Other views
result(last_line(readback / "lef.rpt") == "LEF READBACK PASS", "lef", last_line(readback / "lef.rpt"))
result(last_line(readback / "antenna.rpt") == "ANTENNA READBACK PASS", "antenna", last_line(readback / "antenna.rpt"))
for corner in ("slow", "fast"):
    text = last_line(readback / f"lib_{corner}.rpt")
    result(text.startswith("LIBERTY READBACK PASS"), "liberty", f"{corner}: {text}")

# Not read back
lines.append("")
lines.append("Not read back:")
lines.append("The SPEF views are not read at the top. The Liberty readback times the views against")
lines.append("sign-off's own parasitics instead.")
lines.append("The SDC views are not applied at the top, which reads the project's constraints.")
lines.append("The Liberty is written in func mode only, so shift mode has no view. Scan ports and reset")
lines.append("pins have no port budget, only set_max_delay bounds, and are left out of the comparison.")
lines.append("The GDS is not opened here. It is the file whose drc and lvs sign-off judged.")

verdict = "FAIL" if failures else "PASS"
lines.append("")
lines.append(f"HANDOFF READBACK {verdict}: {failures} items failed")
(readback / "views.rpt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
