"""Antenna areas of the block's signal pins, for the hand-off LEF.

write_abstract_lef gives the block's pins no antenna areas, so a chip's
antenna check sees no gate behind an input pin and no diffusion behind an
output pin, and a long wire of the chip's into the block passes its check
unrepaired. This script sums, for every signal pin of the final database,
the gate area of the cell inputs on the pin's net (ANTENNAGATEAREA, oxide 1)
and the diffusion area of its drivers and antenna diodes (ANTENNADIFFAREA),
from the cells' own LEF values, and writes them into the LEF.

Run with openroad -python. Environment:
  ANTENNA_MODE     write or check
  write: ANTENNA_ODB (final database), ANTENNA_LEF_IN (abstract LEF),
         ANTENNA_LEF_OUT (LEF with antenna areas), ANTENNA_TABLE (JSON of
         the areas, for the check)
  check: ANTENNA_TECH_LEF, ANTENNA_LEF (the hand-off LEF), ANTENNA_TABLE,
         ANTENNA_REPORT
Either mode exits 1 on any fault, and the check's report ends in
"ANTENNA READBACK PASS" only if every signal pin has the areas of the table.
"""

import json
import os
import re
import sys

import odb

MODE = os.environ.get("ANTENNA_MODE", "")
TOLERANCE = 1e-4  # um2, the LEF's printed precision


def fail(message):
    print(f"lef_antenna: {message}")
    sys.exit(1)


def pin_areas(block):
    """Gate and diffusion area (um2) behind every signal pin of the block."""
    table = {}
    faults = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        net = bterm.getNet()
        if net is None:
            faults.append(f"{name}: no net")
            continue
        gate = 0.0
        diff = 0.0
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            master = mterm.getMaster()
            areas = mterm.getDiffArea()
            diff += sum(area for area, _ in areas)
            if iterm.isInputSignal() and not (master.getType() == "CORE_ANTENNACELL"):
                if not mterm.hasDefaultAntennaModel():
                    faults.append(f"{name}: {master.getName()}/{mterm.getName()} has no gate area")
                    continue
                gate += sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
        direction = bterm.getIoType()
        if direction == "INPUT" and gate <= 0:
            faults.append(f"{name}: input with no gate area behind it")
        if direction == "OUTPUT" and diff <= 0:
            faults.append(f"{name}: output with no diffusion area behind it")
        table[name] = {"direction": direction, "gate": round(gate, 4), "diff": round(diff, 4)}
    return table, faults


def lef_name(text):
    return text.replace("\\", "")


def write():
    for key in ("ANTENNA_ODB", "ANTENNA_LEF_IN", "ANTENNA_LEF_OUT", "ANTENNA_TABLE"):
        if not os.environ.get(key):
            fail(f"{key} is not set")
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["ANTENNA_ODB"])
    block = db.getChip().getBlock()
    table, faults = pin_areas(block)
    if faults:
        for fault in faults:
            print(f"lef_antenna: {fault}")
        fail(f"{len(faults)} pins without antenna areas")

    lines = open(os.environ["ANTENNA_LEF_IN"]).read().split("\n")
    out = []
    pin = None
    done = set()
    for line in lines:
        match = re.match(r"^\s*PIN\s+(\S+)\s*$", line)
        if match:
            pin = lef_name(match.group(1))
        elif pin is not None and re.match(r"^\s*ANTENNA", line):
            fail(f"the abstract LEF already has antenna lines at pin {pin}")
        elif pin is not None and re.match(r"^\s*PORT\s*$", line):
            if pin in table and pin not in done:
                indent = re.match(r"^(\s*)", line).group(1)
                areas = table[pin]
                if areas["diff"] > 0:
                    out.append(f"{indent}ANTENNADIFFAREA {areas['diff']:.4f} ;")
                if areas["gate"] > 0:
                    out.append(f"{indent}ANTENNAMODEL OXIDE1 ;")
                    out.append(f"{indent}ANTENNAGATEAREA {areas['gate']:.4f} ;")
                done.add(pin)
            pin = None
        out.append(line)
    missing = sorted(set(table) - done)
    if missing:
        fail(f"{len(missing)} signal pins not found in the abstract LEF ({', '.join(missing[:3])})")
    with open(os.environ["ANTENNA_LEF_OUT"], "w") as stream:
        stream.write("\n".join(out))
    with open(os.environ["ANTENNA_TABLE"], "w") as stream:
        json.dump(table, stream, indent=1, sort_keys=True)
    inputs = [a for a in table.values() if a["direction"] == "INPUT"]
    outputs = [a for a in table.values() if a["direction"] == "OUTPUT"]
    print(f"lef_antenna: {len(done)} pins written; inputs' gate area {min(a['gate'] for a in inputs):.4f} to "
          f"{max(a['gate'] for a in inputs):.4f} um2, outputs' diffusion area {min(a['diff'] for a in outputs):.4f} "
          f"to {max(a['diff'] for a in outputs):.4f} um2")


def check():
    for key in ("ANTENNA_TECH_LEF", "ANTENNA_LEF", "ANTENNA_TABLE", "ANTENNA_REPORT"):
        if not os.environ.get(key):
            fail(f"{key} is not set")
    table = json.load(open(os.environ["ANTENNA_TABLE"]))
    db = odb.dbDatabase.create()
    tech = odb.read_lef(db, os.environ["ANTENNA_TECH_LEF"])
    odb.read_lef(db, os.environ["ANTENNA_LEF"])
    master = db.findMaster("demod")
    lines = []
    faults = 0
    if master is None:
        lines.append("FAIL macro      no macro demod in the LEF")
        faults += 1
        pins = {}
    else:
        pins = {lef_name(m.getName()): m for m in master.getMTerms() if m.getSigType() not in ("POWER", "GROUND")}
    for name in sorted(set(table) | set(pins)):
        if name not in pins:
            lines.append(f"FAIL {name:24} in the table, not in the LEF")
            faults += 1
            continue
        if name not in table:
            lines.append(f"FAIL {name:24} in the LEF, not in the table")
            faults += 1
            continue
        mterm = pins[name]
        gate = 0.0
        if mterm.hasDefaultAntennaModel():
            gate = sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
        diff = sum(area for area, _ in mterm.getDiffArea())
        want = table[name]
        ok = abs(gate - want["gate"]) <= TOLERANCE and abs(diff - want["diff"]) <= TOLERANCE
        if want["direction"] == "INPUT" and gate <= 0:
            ok = False
        if want["direction"] == "OUTPUT" and diff <= 0:
            ok = False
        if not ok:
            lines.append(f"FAIL {name:24} gate {gate:.4f} diff {diff:.4f} um2, the table has gate "
                         f"{want['gate']:.4f} diff {want['diff']:.4f}")
            faults += 1
    checked = len(set(table) & set(pins))
    lines.append(f"info {checked} signal pins read back from {os.environ['ANTENNA_LEF']}")
    lines.append("ANTENNA READBACK PASS" if faults == 0 and checked > 0 else f"ANTENNA READBACK FAIL ({faults} faults)")
    os.makedirs(os.path.dirname(os.environ["ANTENNA_REPORT"]) or ".", exist_ok=True)
    with open(os.environ["ANTENNA_REPORT"], "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[-30:]))
    if faults or not checked:
        sys.exit(1)


if MODE == "write":
    write()
elif MODE == "check":
    check()
else:
    fail(f"ANTENNA_MODE is '{MODE}', not write or check")
