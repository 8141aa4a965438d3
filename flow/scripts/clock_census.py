# demod clock network census on a finished build, with sign-off's power and activity

import argparse
import json
import os
import re
import statistics
import sys

import odb


class CensusError(Exception):
    pass


def fail(message):
    raise CensusError(message)


def need_file(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty input {path}")
    return path


def plain(name):
    return name.replace("\\", "")


# A slash escaped in a database name is part of a flat name, not a level
def hierarchy(name):
    return [plain(part) for part in re.split(r"(?<!\\)/", name)]


def unit_of(name):
    parts = hierarchy(name)
    return parts[0] if len(parts) > 1 else "top"


# Tables are written only once every input has been read and checked, so a
# failed run leaves no partial figures behind.
TABLES = {}


def write_table(folder, name, header, rows):
    lines = ["\t".join(header)] + ["\t".join(format_cell(value) for value in row) for row in rows]
    TABLES[os.path.join(folder, name)] = "\n".join(lines) + "\n"


def save_tables():
    for path, text in TABLES.items():
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as file:
            file.write(text)


def format_cell(value):
    if isinstance(value, float):
        return f"{value:.6g}"
    return str(value)


# Sign-off power per instance

def read_instance_power(path):
    power = {}
    with open(need_file(path)) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not line.endswith("\n"):
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
                fail(f"{path}:{number}: total is not the sum of its parts")
            power[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not power:
        fail(f"{path}: no instance rows")
    return power


# Sign-off activity: transitions per second and static probability of each pin

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(need_file(path)) as file:
        for number, line in enumerate(file, 1):
            if not line.startswith("set "):
                continue
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            key = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                activity[key] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
    if not activity:
        fail(f"{path}: no activity rows")
    return activity


def pin_key(iterm):
    return plain(iterm.getInst().getName()).replace("/", ".") + "." + iterm.getMTerm().getName()


def pin_activity(activity, iterm):
    key = pin_key(iterm)
    if key not in activity:
        fail(f"no activity for pin {key}")
    return activity[key]


def net_activity(activity, net):
    driver = net_driver(net)
    if driver is not None:
        return pin_activity(activity, driver)
    for bterm in net.getBTerms():
        if bterm.getName() in activity:
            return activity[bterm.getName()]
    fail(f"no activity for net {plain(net.getName())}")


# Clock report of make clock-report

def read_clock_report(path):
    rows = {}
    with open(need_file(path)) as file:
        lines = file.read().splitlines()
    for line in lines:
        fields = line.split()
        if len(fields) == 6 and fields[0] in ("clk_core", "clk_cfg") and fields[1].isdigit():
            try:
                rows[fields[0]] = [int(fields[1])] + [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}: cannot parse {line!r}")
    for clock in ("clk_core", "clk_cfg"):
        if clock not in rows:
            fail(f"{path}: no insertion line for {clock}")
    return rows


# Liberty functions and pin capacitance of the standard cells

def read_liberty(path):
    cells = {}
    cell = pin = None
    depth = 0
    cell_depth = pin_depth = None
    with open(need_file(path)) as file:
        for line in file:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
            if match:
                cell = cells.setdefault(match.group(1), {"functions": {}, "capacitance": {}})
                cell_depth = depth
            match = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)', text)
            if match and cell is not None:
                pin = match.group(1)
                pin_depth = depth
            if cell is not None and pin is not None and depth == pin_depth + 1:
                match = re.match(r'function\s*:\s*"([^"]*)"', text)
                if match:
                    cell["functions"][pin] = match.group(1)
                match = re.match(r'capacitance\s*:\s*([\d.eE+-]+)', text)
                if match:
                    cell["capacitance"][pin] = float(match.group(1))
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    if not cells:
        fail(f"{path}: no cells")
    return cells


def pin_capacitance(liberty, iterm):
    cell = iterm.getInst().getMaster().getName()
    pin = iterm.getMTerm().getName()
    if pin not in liberty.get(cell, {}).get("capacitance", {}):
        fail(f"no Liberty capacitance for {cell}/{pin}")
    return liberty[cell]["capacitance"][pin]


def compile_function(text):
    if text in ("0", "1"):
        return None
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[\w\s~&|^()]+", expression):
        fail(f"Liberty function {text!r} cannot be evaluated")
    return compile(expression, text, "eval")


# Cell roles

def is_buffer(master_name):
    return re.match(r"sg13g2_(buf|dlygate)", master_name) is not None


def is_inverter(master_name):
    return master_name.startswith("sg13g2_inv_")


def is_clock_gate(master_name):
    return re.match(r"sg13g2_s?lgcp_", master_name) is not None


def is_register(master):
    return master.isSequential() and not is_clock_gate(master.getName())


def is_other(master_name):
    return re.match(r"sg13g2_(fill|decap|antenna|tiehi|tielo)", master_name) is not None


def net_driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def input_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]


def clock_role(inst):
    name = hierarchy(inst.getName())[-1]
    master_name = inst.getMaster().getName()
    if is_clock_gate(master_name):
        return "clock gate"
    if name.startswith("clkload"):
        return "dummy load"
    if name.startswith("delaybuf"):
        return "delay buffer"
    if name.startswith("clkbuf") or name.startswith("clknet"):
        return "tree buffer"
    if re.match(r"wire\d+$", name):
        return "long-wire buffer"
    if name.startswith("sram_clock_buffer"):
        return "SRAM clock buffer"
    if name.startswith("clock_sink_buffer") or name.startswith("clock_split_buffer"):
        return "far-sink buffer"
    if re.match(r"hold\d+$", name):
        return "hold buffer"
    return "other"


def drives_sink(inst):
    net = output_net(inst)
    if net is None:
        return False
    return any(iterm.isInputSignal() and (is_register(iterm.getInst().getMaster()) or iterm.getInst().getMaster().isBlock())
               for iterm in net.getITerms())


def area_um2(master, units):
    return master.getWidth() * master.getHeight() / units / units


# Clock tree trace from the clock ports

def trace_clocks(block, clocks):
    trees = {}
    for clock in clocks:
        bterm = block.findBTerm(clock)
        if bterm is None or bterm.getNet() is None:
            fail(f"clock port {clock} not found or unconnected")
        cells = {}
        sinks = []
        macros = []
        nets = []
        strays = []
        frontier = [(bterm.getNet(), 0, None)]
        while frontier:
            net, level, gate = frontier.pop()
            nets.append((net, level, gate))
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                master_name = master.getName()
                if master.isBlock():
                    macros.append((iterm, level, gate))
                elif is_clock_gate(master_name) and iterm.getMTerm().getName() == "CLK":
                    cells[inst.getName()] = (inst, level + 1, gate)
                    out = inst.findITerm("GCLK").getNet()
                    if out is not None:
                        frontier.append((out, level + 1, inst))
                elif is_register(master):
                    if iterm.getMTerm().getSigType() != "CLOCK":
                        strays.append(iterm)
                        continue
                    sinks.append((iterm, level, gate))
                elif is_buffer(master_name) or is_inverter(master_name):
                    cells[inst.getName()] = (inst, level + 1, gate)
                    out = output_net(inst)
                    if out is not None:
                        frontier.append((out, level + 1, gate))
                else:
                    strays.append(iterm)
        trees[clock] = {"cells": cells, "sinks": sinks, "macros": macros, "nets": nets, "strays": strays}
    return trees


# Routed wire length by layer

def wire_by_layer(net, units):
    lengths = {}
    wire = net.getWire()
    if wire is None:
        return lengths, 0
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    previous = None
    vias = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if previous is not None:
                lengths[layer] = lengths.get(layer, 0) + abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layer = decoder.getLayer().getName()
            vias += 1
    # The database's own length counts the router's patches and each shape's
    # extensions, so only a net read as empty is an error here.
    if wire.getLength() > 0 and not lengths:
        fail(f"wire of {plain(net.getName())} decoded as empty")
    return {name: value / units for name, value in lengths.items()}, vias


# SPEF wire capacitance of named nets

def read_spef_caps(path, wanted):
    names = {}
    caps = {}
    in_map = False
    with open(need_file(path)) as file:
        for line in file:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and " " in line and line[1].isdigit():
                    index, name = line.split(None, 1)
                    name = plain(name.strip())
                    if name in wanted:
                        names[index] = name
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], plain(fields[1]))
                if name in wanted:
                    caps[name] = float(fields[2])
    missing = wanted - set(caps)
    if missing:
        fail(f"{path}: {len(missing)} clock nets without parasitics, such as {sorted(missing)[0]}")
    return caps


# Load enables behind a feedback multiplexer
# Synthesis keeps the cell type it inferred in a flip-flop's name, so a
# $_DFFE_ or $_SDFFCE_ name marks a register with a load enable. The scan
# multiplexer is inside sg13g2_sdfrbpq, so only the D cone is followed.

YOSYS_TYPE = re.compile(r"\$_([A-Z]+)_[PN01]*_$")
MAX_LEAVES = 14
MIN_GATED = 8


def has_enable_type(name):
    match = YOSYS_TYPE.search(plain(name))
    return match is not None and match.group(1).endswith("E")


def transparent_input(inst):
    master_name = inst.getMaster().getName()
    if is_buffer(master_name) or is_inverter(master_name):
        iterm = input_iterms(inst)[0]
        return iterm.getNet(), is_inverter(master_name)
    return None, False


def enable_cone(flop, liberty, max_depth):
    q_net = flop.findITerm("Q").getNet()
    d_net = flop.findITerm("D").getNet()
    depths = {}
    nets = {}

    def visit(net, depth):
        if net is None:
            return
        key = net.getName()
        if key in depths and depths[key] <= depth:
            return
        depths[key] = depth
        nets[key] = net
        if q_net is not None and key == q_net.getName():
            return
        driver = net_driver(net)
        if driver is None:
            return
        inst = driver.getInst()
        master = inst.getMaster()
        source, _ = transparent_input(inst)
        if source is not None:
            visit(source, depth)
            return
        if master.isSequential() or master.isBlock() or depth >= max_depth:
            return
        if driver.getMTerm().getName() not in liberty.get(master.getName(), {}).get("functions", {}):
            return
        for iterm in input_iterms(inst):
            visit(iterm.getNet(), depth + 1)

    visit(d_net, 0)
    return q_net, d_net, nets


def classify_cone(q_net, nets, liberty):
    kinds = {}
    for name, net in nets.items():
        kind = "leaf"
        driver = net_driver(net)
        if driver is not None and name != q_net.getName():
            inst = driver.getInst()
            source, _ = transparent_input(inst)
            inputs = input_iterms(inst)
            if source is not None:
                kind = "wire" if source.getName() in nets else "leaf"
            elif inputs and not inst.getMaster().isSequential() \
                    and driver.getMTerm().getName() in liberty.get(inst.getMaster().getName(), {}).get("functions", {}) \
                    and all(iterm.getNet() is not None and iterm.getNet().getName() in nets for iterm in inputs):
                kind = "gate"
        kinds[name] = kind
    return kinds


def evaluate_cone(flop, liberty, compiled):
    for max_depth in (4, 3, 2, 1):
        q_net, d_net, nets = enable_cone(flop, liberty, max_depth)
        if q_net is None or d_net is None:
            return None
        kinds = classify_cone(q_net, nets, liberty)
        leaves = [name for name, kind in kinds.items() if kind == "leaf"]
        if len(leaves) <= MAX_LEAVES:
            break
    else:
        return None
    if q_net.getName() not in nets:
        return {"feedback": False}

    # Truth tables as integers, one bit for each assignment of the leaves
    # Q is the lowest leaf, so an assignment and its neighbour differ in Q only.
    width = 1 << len(leaves)
    full = (1 << width) - 1
    values = {}
    for index, name in enumerate(sorted(leaves, key=lambda leaf: leaf != q_net.getName())):
        values[name] = ((full // ((1 << (1 << index)) + 1)) << (1 << index)) & full

    def value(name):
        if name in values:
            return values[name]
        net = nets[name]
        driver = net_driver(net)
        inst = driver.getInst()
        if kinds[name] == "wire":
            source, inverted = transparent_input(inst)
            result = value(source.getName())
            result = (~result & full) if inverted else result
        else:
            master_name = inst.getMaster().getName()
            pin = driver.getMTerm().getName()
            code = compiled.get((master_name, pin))
            if code is None:
                result = full if liberty[master_name]["functions"][pin] == "1" else 0
            else:
                inputs = {iterm.getMTerm().getName(): value(iterm.getNet().getName()) for iterm in input_iterms(inst)}
                result = eval(code, {}, inputs) & full
        values[name] = result
        return result

    for name in nets:
        value(name)
    q = values[q_net.getName()]
    low = ~q & full

    def depends_on_q(mask):
        return ((mask & low) << 1) != (mask & q)

    d = values[d_net.getName()]
    if not depends_on_q(d):
        return {"feedback": False}
    hold = ~(d ^ q) & full
    pairs = hold & (hold >> 1) & low
    hold_both = pairs | (pairs << 1)
    if hold_both == 0:
        return {"feedback": True, "enable": None}

    # Enable candidates
    # A net of the cone is an enable if D follows Q wherever that net sits
    # at one level. The candidate with the widest such region is taken.
    best = None
    for name in nets:
        mask = values[name]
        if name == q_net.getName() or mask in (0, full) or depends_on_q(mask):
            continue
        for level in (0, 1):
            region = mask if level else ~mask & full
            if region & ~hold_both & full:
                continue
            size = bin(region).count("1")
            if best is None or size > best[0]:
                best = (size, name, level)
    if best is None:
        return {"feedback": True, "enable": None}
    size, name, level = best
    return {"feedback": True, "enable": nets[name], "hold_level": level,
            "exact": size == bin(hold_both).count("1")}


def enable_root(net):
    inverted = False
    while True:
        driver = net_driver(net)
        if driver is None:
            return net, inverted
        source, flip = transparent_input(driver.getInst())
        if source is None:
            return net, inverted
        net = source
        inverted ^= flip


# Main

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="build folder with 4_cts.odb, 6_final.odb and 6_final.spef")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the level")
    parser.add_argument("--clock-report", required=True, help="folder with clocks_slow.rpt and clocks_fast.rpt")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = os.path.realpath(arguments.out)
    repository = os.path.realpath(os.path.join(os.path.dirname(__file__), "..", ".."))
    build = os.path.join(repository, "build")
    if os.path.commonpath([out, repository]) == repository and os.path.commonpath([out, build]) != build:
        fail(f"{out} is inside the repository, outside its build folder")

    final_odb = need_file(os.path.join(arguments.build, "6_final.odb"))
    cts_odb = need_file(os.path.join(arguments.build, "4_cts.odb"))
    spef = need_file(os.path.join(arguments.build, "6_final.spef"))
    report_json = need_file(os.path.join(arguments.signoff, "report.json"))
    power = read_instance_power(os.path.join(arguments.signoff, "power", "instances.tsv"))
    activity = read_activity(os.path.join(arguments.signoff, "activity", "activity.tcl"))
    reports = {corner: read_clock_report(os.path.join(arguments.clock_report, f"clocks_{corner}.rpt"))
               for corner in ("slow", "fast")}
    liberty = read_liberty(arguments.liberty)
    compiled = {}
    for cell_name, cell in liberty.items():
        for pin, text in cell["functions"].items():
            if text not in ("IQ", "IQN"):
                compiled[(cell_name, pin)] = compile_function(text)

    with open(report_json) as file:
        figures = json.load(file).get("figures", {})
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if key not in figures:
            fail(f"{report_json}: no figure {key}")

    database = odb.dbDatabase.create()
    odb.read_db(database, final_odb)
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    # Clock frequencies from the ports' transition rates
    clocks = ("clk_core", "clk_cfg")
    frequency = {}
    for clock in clocks:
        if not activity.get(clock, (0.0, 0.0))[0]:
            fail(f"no clock activity on port {clock}")
        frequency[clock] = activity[clock][0] / 2

    # Every instance has a power row and every row an instance
    names = {plain(inst.getName()): inst for inst in block.getInsts()}
    missing = [name for name in names if name not in power]
    if missing:
        fail(f"{len(missing)} instances of the database have no power row, such as {missing[0]}")
    extra = [name for name in power if name not in names]
    if extra:
        fail(f"{len(extra)} power rows name no instance of the database, such as {extra[0]}")

    trees = trace_clocks(block, clocks)
    for clock, tree in trees.items():
        if tree["strays"]:
            iterm = tree["strays"][0]
            fail(f"{clock} reaches {len(tree['strays'])} pins that are neither tree cells nor clock pins, "
                 f"such as {pin_key(iterm)}")
    clock_of_cell = {}
    for clock, tree in trees.items():
        for name in tree["cells"]:
            clock_of_cell[plain(name)] = clock

    # Power by group
    groups = {}
    for name, inst in names.items():
        master = inst.getMaster()
        if master.isBlock():
            group = "SRAMs"
        elif name in clock_of_cell:
            group = "clock network"
        elif is_register(master):
            group = "registers"
        elif is_other(master.getName()):
            group = "other"
        else:
            group = "combinational"
        row = groups.setdefault(group, [0, 0.0, 0.0, 0.0, 0.0])
        row[0] += 1
        for index in range(4):
            row[index + 1] += power[name][index + 1]
    total_mw = sum(row[4] for row in groups.values()) * 1e3
    if abs(total_mw - figures["power_mw"]) > 0.001 * figures["power_mw"]:
        fail(f"instances add up to {total_mw:.3f} mW, sign-off reports {figures['power_mw']:.3f} mW")
    signoff_group = {"clock network": "clock_power_mw", "registers": "sequential_power_mw",
                     "combinational": "combinational_power_mw", "SRAMs": "macro_power_mw"}
    rows = []
    for group in ("clock network", "registers", "combinational", "SRAMs", "other"):
        count, internal, switching, leakage, total = groups.get(group, [0, 0.0, 0.0, 0.0, 0.0])
        reference = figures.get(signoff_group.get(group, ""), "")
        rows.append([group, count, internal * 1e3, switching * 1e3, leakage * 1e3, total * 1e3,
                     100 * total * 1e3 / total_mw, reference])
    rows.append(["total", sum(row[1] for row in rows), sum(row[2] for row in rows), sum(row[3] for row in rows),
                 sum(row[4] for row in rows), total_mw, 100.0, figures["power_mw"]])
    write_table(out, "power_groups.tsv", ["group", "instances", "internal_mw", "switching_mw", "leakage_mw",
                                          "total_mw", "percent", "signoff_group_mw"], rows)

    # Clock power by clock, role and cell
    by_cell = {}
    for clock, tree in trees.items():
        for name, (inst, level, gate) in tree["cells"].items():
            role = clock_role(inst)
            if role == "tree buffer":
                role = "leaf buffer" if drives_sink(inst) else "trunk buffer"
            key = (clock, role, inst.getMaster().getName())
            row = by_cell.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
            row[0] += 1
            row[1] += area_um2(inst.getMaster(), units)
            for index in range(3):
                row[index + 2] += power[plain(name)][index + 1]
    write_table(out, "clock_cells.tsv", ["clock", "role", "cell", "count", "area_um2", "internal_mw",
                                         "switching_mw", "total_mw"],
                [[*key, row[0], row[1], row[2] * 1e3, row[3] * 1e3, (row[2] + row[3] + row[4]) * 1e3]
                 for key, row in sorted(by_cell.items(), key=lambda item: -(item[1][2] + item[1][3]))])

    # Clock power by net and by stage
    net_rows = []
    level_rows = {}
    wire_total = {}
    net_wire = {}
    spef_wanted = set()
    for clock, tree in trees.items():
        for net, level, gate in tree["nets"]:
            spef_wanted.add(plain(net.getName()))
    wire_caps = read_spef_caps(spef, spef_wanted)
    for clock, tree in trees.items():
        sink_nets = {iterm.getNet().getName() for iterm, level, gate in tree["sinks"] + tree["macros"]}
        for net, level, gate in tree["nets"]:
            driver = net_driver(net)
            loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
            lengths, vias = wire_by_layer(net, units)
            net_wire[net.getName()] = sum(lengths.values())
            wire = wire_total.setdefault(clock, {})
            for layer, length in lengths.items():
                wire[layer] = wire.get(layer, 0.0) + length
            wire["vias"] = wire.get("vias", 0) + vias
            if driver is None:
                continue
            inst = driver.getInst()
            _, internal, switching, leakage, total = power[plain(inst.getName())]
            if is_clock_gate(inst.getMaster().getName()):
                kind = "gate output"
            elif net.getName() in sink_nets:
                kind = "leaf"
            else:
                kind = "trunk"
            net_rows.append([clock, plain(net.getName()), plain(inst.getName()), inst.getMaster().getName(), kind,
                             level, len(loads), sum(lengths.values()), wire_caps[plain(net.getName())] * 1e3,
                             internal * 1e3, switching * 1e3, total * 1e3])
            row = level_rows.setdefault((clock, level, kind), [0, 0, 0.0, 0.0, 0.0])
            row[0] += 1
            row[1] += len(loads)
            row[2] += sum(lengths.values())
            row[3] += internal + leakage
            row[4] += switching
    net_rows.sort(key=lambda row: -row[-1])
    write_table(out, "clock_nets.tsv", ["clock", "net", "driver", "cell", "kind", "stage", "loads", "wire_um",
                                        "wire_cap_ff", "driver_internal_mw", "switching_mw", "total_mw"], net_rows)
    write_table(out, "clock_stages.tsv", ["clock", "stage", "kind", "nets", "loads", "wire_um",
                                          "driver_internal_mw", "switching_mw"],
                [[clock, level, kind, *row[:3], row[3] * 1e3, row[4] * 1e3]
                 for (clock, level, kind), row in sorted(level_rows.items())])

    # Dummy loads hang on the tree but drive nothing
    dummy_rows = []
    for clock, tree in trees.items():
        for name, (inst, level, gate) in tree["cells"].items():
            if clock_role(inst) == "dummy load":
                if output_net(inst) is not None:
                    fail(f"dummy load {plain(name)} drives a net")
                dummy_rows.append(name)

    # Tree depth and sinks
    depth_rows = []
    summary = {}
    for clock, tree in trees.items():
        histogram = {}
        split = {}
        for iterm, level, gate in tree["sinks"]:
            histogram[level] = histogram.get(level, 0) + 1
            kind = "flip-flops behind a gate" if gate is not None else "flip-flops behind no gate"
            split[(kind, level)] = split.get((kind, level), 0) + 1
        for kind, level in sorted(split):
            depth_rows.append([clock, kind, level, split[(kind, level)]])
        macro_histogram = {}
        for iterm, level, gate in tree["macros"]:
            macro_histogram[level] = macro_histogram.get(level, 0) + 1
        for level in sorted(macro_histogram):
            depth_rows.append([clock, "SRAMs", level, macro_histogram[level]])
        clock_nets = [plain(net.getName()) for net, level, gate in tree["nets"]]
        summary[clock] = {
            "flip_flops": len(tree["sinks"]),
            "gated_flip_flops": sum(1 for iterm, level, gate in tree["sinks"] if gate is not None),
            "srams": len(tree["macros"]),
            "cells": len(tree["cells"]),
            "nets": len(clock_nets),
            "wire_cap_pf": sum(wire_caps[name] for name in clock_nets),
            "pin_cap_pf": sum(pin_capacitance(liberty, iterm) for net, level, gate in tree["nets"]
                              for iterm in net.getITerms()
                              if iterm.isInputSignal() and not iterm.getInst().getMaster().isBlock()),
            "frequency_mhz": frequency[clock] / 1e6,
            "power_mw": sum(power[plain(name)][4] for name in tree["cells"]) * 1e3,
            "depth_min": min(histogram), "depth_max": max(histogram),
            "depth_mean": sum(level * count for level, count in histogram.items()) / sum(histogram.values()),
        }
    write_table(out, "clock_depth.tsv", ["clock", "sinks", "stages", "count"], depth_rows)

    layers = sorted({layer for wire in wire_total.values() for layer in wire if layer != "vias"},
                    key=lambda layer: [item.getName() for item in database.getTech().getLayers()].index(layer))
    write_table(out, "clock_wire.tsv", ["clock", *[f"{layer}_um" for layer in layers], "total_um", "vias"],
                [[clock, *[wire.get(layer, 0.0) for layer in layers], sum(wire.get(layer, 0.0) for layer in layers),
                  wire["vias"]] for clock, wire in wire_total.items()])

    rows = []
    for corner, report in reports.items():
        for clock in clocks:
            registers, low, mean, high, skew = report[clock]
            if registers != len(trees[clock]["sinks"]):
                fail(f"clocks_{corner}.rpt counts {registers} {clock} registers, the trace {len(trees[clock]['sinks'])}")
            rows.append([clock, corner, registers, low, mean, high, skew])
    write_table(out, "clock_insertion.tsv", ["clock", "corner", "registers", "min_ns", "mean_ns", "max_ns",
                                             "skew_ns"], rows)

    # Hold buffers, by the clock of the registers they feed
    clock_of_register = {iterm.getInst().getName(): clock for clock, tree in trees.items()
                         for iterm, level, gate in tree["sinks"]}
    hold_rows = {}
    for name, inst in names.items():
        if not re.match(r"hold\d+$", hierarchy(inst.getName())[-1]):
            continue
        owner = "on a clock net" if name in clock_of_cell else registers_clock(inst, clock_of_register)
        key = (owner, inst.getMaster().getName())
        row = hold_rows.setdefault(key, [0, 0.0, 0.0])
        row[0] += 1
        row[1] += area_um2(inst.getMaster(), units)
        row[2] += power[name][4]
    delay_cells = sum(1 for name, inst in names.items() if inst.getMaster().getName().startswith("sg13g2_dlygate")
                      and not re.match(r"hold\d+$", hierarchy(inst.getName())[-1]))
    write_table(out, "hold_buffers.tsv", ["clock", "cell", "count", "area_um2", "total_mw"],
                [[*key, row[0], row[1], row[2] * 1e3] for key, row in sorted(hold_rows.items())]
                + [["delay cells not named hold", "sg13g2_dlygate*", delay_cells, "", ""]])

    # Clock tree cells at the clock-tree stage
    cts_database = odb.dbDatabase.create()
    odb.read_db(cts_database, cts_odb)
    cts_trees = trace_clocks(cts_database.getChip().getBlock(), clocks)
    stage_rows = {}
    for label, traced in (("4_cts", cts_trees), ("6_final", trees)):
        for clock, tree in traced.items():
            for name, (inst, level, gate) in tree["cells"].items():
                key = (clock, clock_role(inst), inst.getMaster().getName())
                stage_rows.setdefault(key, {"4_cts": 0, "6_final": 0})[label] += 1
    write_table(out, "clock_cells_by_stage.tsv", ["clock", "role", "cell", "4_cts", "6_final"],
                [[*key, counts["4_cts"], counts["6_final"]] for key, counts in sorted(stage_rows.items())])
    cts_database = None

    # Clock gates
    gate_rows = []
    gate_sinks = {}
    for iterm, level, gate in trees["clk_core"]["sinks"] + trees["clk_cfg"]["sinks"]:
        if gate is not None:
            gate_sinks.setdefault(gate.getName(), []).append(iterm)
    subtree_power = {}
    subtree_wire = {}
    for clock, tree in trees.items():
        for name, (inst, level, gate) in tree["cells"].items():
            owner = inst.getName() if is_clock_gate(inst.getMaster().getName()) else gate.getName() if gate else None
            if owner is None:
                continue
            subtree_power[owner] = subtree_power.get(owner, 0.0) + power[plain(name)][4]
        for net, level, gate in tree["nets"]:
            if gate is not None:
                subtree_wire[gate.getName()] = subtree_wire.get(gate.getName(), 0.0) + net_wire[net.getName()]
    for clock, tree in trees.items():
        for name, (inst, level, gate) in tree["cells"].items():
            if not is_clock_gate(inst.getMaster().getName()):
                continue
            sinks = gate_sinks.get(name, [])
            if not sinks:
                fail(f"clock gate {plain(name)} has no flip-flop behind it")
            points = []
            for iterm in sinks:
                found, x, y = iterm.getAvgXY()
                if not found:
                    fail(f"no place for {pin_key(iterm)}")
                points.append((x / units, y / units))
            found, gx, gy = inst.findITerm("GCLK").getAvgXY()
            gx, gy = gx / units, gy / units
            cx = sum(x for x, y in points) / len(points)
            cy = sum(y for x, y in points) / len(points)
            xs = [x for x, y in points]
            ys = [y for x, y in points]
            spread = sum(abs(x - cx) + abs(y - cy) for x, y in points) / len(points)
            reach = sum(abs(x - gx) + abs(y - gy) for x, y in points) / len(points)
            gate_probability = pin_activity(activity, inst.findITerm("GATE"))[1]
            gclk_rate = pin_activity(activity, inst.findITerm("GCLK"))[0]
            clk_rate = pin_activity(activity, inst.findITerm("CLK"))[0]
            if clk_rate == 0:
                fail(f"clock gate {plain(name)} saw no clock on the workload")
            gate_rows.append([plain(output_net(inst).getName()), plain(name), clock, len(sinks),
                              max(xs) - min(xs), max(ys) - min(ys), spread, abs(gx - cx) + abs(gy - cy), reach,
                              subtree_wire.get(name, 0.0) / len(sinks), gate_probability,
                              gclk_rate / clk_rate,
                              subtree_power.get(name, 0.0) * 1e3])
    gate_rows.sort(key=lambda row: row[0])
    write_table(out, "clock_gates.tsv", ["gated_net", "gate", "clock", "sinks", "box_width_um", "box_height_um",
                                         "mean_sink_to_centroid_um", "gate_to_centroid_um", "mean_gate_to_sink_um",
                                         "routed_wire_per_sink_um", "enable_duty", "gated_clock_duty",
                                         "gate_and_subtree_mw"], gate_rows)

    # Clock pin power of one flip-flop
    # A flip-flop whose D, Q and scan input never toggled on the workload
    # spends its internal power on the clock alone, so the median energy per
    # cycle of such flops stands for the clock pin's internal power. The
    # flop's share of its leaf net's switching power is added.
    # A cell with no still flop on a free-running clock is measured on still
    # flops behind a gate, per cycle of their gated clock.
    still = {}
    still_gated = {}
    for clock, tree in trees.items():
        for iterm, level, gate in tree["sinks"]:
            inst = iterm.getInst()
            d_rate = pin_activity(activity, inst.findITerm("D"))[0]
            q_rate = pin_activity(activity, inst.findITerm("Q"))[0]
            scan_rate = pin_activity(activity, inst.findITerm("SCD"))[0]
            if d_rate != 0 or q_rate != 0 or scan_rate != 0:
                continue
            if gate is None:
                energy = power[plain(inst.getName())][1] / frequency[clock]
                still.setdefault(inst.getMaster().getName(), []).append(energy)
                continue
            clk_rate = pin_activity(activity, gate.findITerm("CLK"))[0]
            gclk_rate = pin_activity(activity, gate.findITerm("GCLK"))[0]
            if clk_rate > 0 and gclk_rate > 0:
                energy = power[plain(inst.getName())][1] / (frequency[clock] * gclk_rate / clk_rate)
                still_gated.setdefault(inst.getMaster().getName(), []).append(energy)
    clock_pin_energy = {cell: statistics.median(values) for cell, values in still_gated.items()}
    clock_pin_energy.update({cell: statistics.median(values) for cell, values in still.items()})
    gate_internal = statistics.median(power[plain(name)][1] for tree in trees.values()
                                      for name, (inst, level, gate) in tree["cells"].items()
                                      if is_clock_gate(inst.getMaster().getName()))

    def clock_pin_power(clock, iterm):
        master_name = iterm.getInst().getMaster().getName()
        if master_name not in clock_pin_energy:
            fail(f"no still {master_name} to measure clock pin power from")
        net = iterm.getNet()
        driver = net_driver(net)
        loads = sum(1 for load in net.getITerms() if load.isInputSignal())
        return clock_pin_energy[master_name] * frequency[clock] + power[plain(driver.getInst().getName())][2] / loads

    # Ungated flip-flops and their load enables
    unit_rows = {}
    enable_groups = {}
    unresolved = []
    for clock, tree in trees.items():
        for iterm, level, gate in tree["sinks"]:
            inst = iterm.getInst()
            name = plain(inst.getName())
            unit = unit_of(inst.getName())
            row = unit_rows.setdefault((clock, unit), {"flip_flops": 0, "gated": 0, "ungated": 0, "enable_type": 0,
                                                       "feedback": 0, "clock_pin_mw": 0.0})
            row["flip_flops"] += 1
            if gate is not None:
                row["gated"] += 1
                continue
            row["ungated"] += 1
            pin_power = clock_pin_power(clock, iterm)
            row["clock_pin_mw"] += pin_power * 1e3
            if not has_enable_type(name):
                continue
            row["enable_type"] += 1
            result = evaluate_cone(inst, liberty, compiled)
            if result is None or not result.get("feedback") or result.get("enable") is None:
                reason = "cone too wide" if result is None else "no feedback from Q in the cone" \
                    if not result["feedback"] else "feedback without a hold net"
                unresolved.append([clock, unit, name, reason])
                continue
            row["feedback"] += 1
            root, inverted = enable_root(result["enable"])
            probability = net_activity(activity, root)[1]
            high_holds = (result["hold_level"] == 1) ^ inverted
            duty = 1 - probability if high_holds else probability
            key = (clock, unit, plain(root.getName()), "low" if high_holds else "high")
            group = enable_groups.setdefault(key, {"flops": [], "duty": duty, "pin_power": 0.0, "exact": 0,
                                                   "example": name})
            group["flops"].append(name)
            group["pin_power"] += pin_power
            group["exact"] += 1 if result["exact"] else 0

    # A new gate is counted only for a group of at least one leaf cluster of
    # the present tree. Smaller groups, mostly counter bits whose hold net is
    # their own carry, are listed but not counted.
    enable_rows = []
    for (clock, unit, net_name, active), group in enable_groups.items():
        saving = (1 - group["duty"]) * group["pin_power"] - gate_internal
        enable_rows.append([clock, unit, net_name, active, len(group["flops"]), group["exact"], group["duty"],
                            group["pin_power"] * 1e3, saving * 1e3, group["example"]])
    enable_rows.sort(key=lambda row: -row[8])
    write_table(out, "ungated_enables.tsv", ["clock", "unit", "enable_net", "active", "flip_flops",
                                             "whole_hold_condition", "enable_duty", "clock_pin_mw",
                                             "saving_if_gated_mw", "example_flip_flop"], enable_rows)

    write_table(out, "enable_unresolved.tsv", ["clock", "unit", "flip_flop", "reason"], unresolved)

    rows = []
    for (clock, unit), row in sorted(unit_rows.items()):
        groups_here = [item for item in enable_rows if item[0] == clock and item[1] == unit]
        worth = [item for item in groups_here if item[4] >= MIN_GATED and item[8] > 0]
        saving = sum(item[8] for item in worth)
        rows.append([clock, unit, row["flip_flops"], row["gated"], row["ungated"], row["clock_pin_mw"],
                     row["enable_type"], row["feedback"], len(groups_here), len(worth), saving])
    write_table(out, "ungated_units.tsv", ["clock", "unit", "flip_flops", "gated", "ungated",
                                           "ungated_clock_pin_mw", "enable_named", "feedback_found", "enables",
                                           "enables_worth_gating", "saving_mw"], rows)

    # Summary
    summary["groups_mw"] = {group: groups[group][4] * 1e3 for group in groups}
    summary["signoff"] = {key: figures[key] for key in ("power_mw", "clock_power_mw", "sequential_power_mw",
                                                       "combinational_power_mw", "macro_power_mw")}
    summary["dummy_loads"] = len(dummy_rows)
    summary["clock_pin_energy_fj"] = {cell: value * 1e15 for cell, value in clock_pin_energy.items()}
    summary["still_flip_flops"] = {cell: len(values) for cell, values in still.items()}
    summary["still_gated_flip_flops"] = {cell: len(values) for cell, values in still_gated.items()
                                         if cell not in still}
    summary["clock_gate_internal_uw"] = gate_internal * 1e6
    summary["enable_flip_flops_unresolved"] = len(unresolved)
    TABLES[os.path.join(out, "summary.json")] = json.dumps(summary, indent=1, sort_keys=True) + "\n"
    save_tables()
    print(TABLES[os.path.join(out, "summary.json")], end="")


def registers_clock(inst, clock_of_register, limit=2000):
    found = set()
    frontier = [inst]
    seen = {inst.getName()}
    while frontier and len(seen) < limit:
        current = frontier.pop()
        net = output_net(current)
        if net is None:
            continue
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            load = iterm.getInst()
            if load.getName() in clock_of_register:
                found.add(clock_of_register[load.getName()])
            elif load.getMaster().isBlock():
                found.add("SRAM")
            elif load.getName() not in seen and not load.getMaster().isSequential():
                seen.add(load.getName())
                frontier.append(load)
    if not found:
        return "no register"
    return " and ".join(sorted(found))


if __name__ == "__main__":
    try:
        main()
    except CensusError as error:
        print(f"clock census: {error}", file=sys.stderr)
        sys.exit(1)
