#!/usr/bin/env python3
"""Check that every asynchronous reset of the elaborated RTL comes from its own clock domain."""

import argparse
import json
import os
import subprocess
import sys
from collections import defaultdict, deque

CHECK = "reset_domains"
PATH_STEPS = 5

# Kit clock gates: clock input and gated output
CLOCK_GATES = {
    "sg13g2_slgcp_1": ("CLK", "GCLK"),
    "sg13g2_lgcp_1": ("CLK", "GCLK"),
}

# Storage cells: clock pin and asynchronous pins
FLOPS = {
    "$dff": ("CLK", ()),
    "$dffe": ("CLK", ()),
    "$sdff": ("CLK", ()),
    "$sdffe": ("CLK", ()),
    "$sdffce": ("CLK", ()),
    "$adff": ("CLK", ("ARST",)),
    "$adffe": ("CLK", ("ARST",)),
    "$aldff": ("CLK", ("ALOAD", "AD")),
    "$aldffe": ("CLK", ("ALOAD", "AD")),
    "$dffsr": ("CLK", ("SET", "CLR")),
    "$dffsre": ("CLK", ("SET", "CLR")),
    "$dlatch": ("EN", ()),
    "$adlatch": ("EN", ("ARST",)),
    "$dlatchsr": ("EN", ("SET", "CLR")),
}

BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$mux", "$bwmux"}
CLOCK_BUFFERS = {"$not", "$pos", "$buf"}

KIT_LIBRARY = "libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
KIT_MACROS = "libs.ref/sg13g2_sram/lib/{}_typ_1p20V_25C.lib"


def fail(message):
    print(f"CHECK FAIL {CHECK}: {message}")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", help="design.json, whose file list and top are checked")
    parser.add_argument("--top", help="top module when sources are given")
    parser.add_argument("--rtl-from", help="folder whose files replace the design files of the same name")
    parser.add_argument("--clock", action="append", default=[], metavar="CLOCK=RESET",
                        help="a clock port and the reset port of its domain")
    parser.add_argument("--static", action="append", default=[], metavar="PORT",
                        help="a static input allowed in every reset cone")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("sources", nargs="*")
    return parser.parse_args()


def design_sources(arguments):
    include = []
    macros = []
    if arguments.design:
        try:
            with open(arguments.design) as handle:
                design = json.load(handle)
            root = os.path.dirname(os.path.abspath(arguments.design))
            top = design["top"]
            files = [os.path.join(root, name) for name in design["files"]]
            include = [os.path.join(root, name) for name in design.get("inc", [])]
            macros = design.get("macros", [])
        except (OSError, ValueError, KeyError) as error:
            fail(f"cannot read {arguments.design}: {error}")
    else:
        top = arguments.top
        files = [os.path.abspath(name) for name in arguments.sources]
    if not top or not files:
        fail("no top module or no sources")

    if arguments.rtl_from:
        if not os.path.isdir(arguments.rtl_from):
            fail(f"{arguments.rtl_from} is not a folder")
        for index, name in enumerate(files):
            replacement = os.path.join(arguments.rtl_from, os.path.basename(name))
            if os.path.isfile(replacement):
                print(f"using {replacement}")
                files[index] = os.path.abspath(replacement)

    for name in files:
        if not os.path.isfile(name):
            fail(f"{name} missing")
    return top, files, include, macros


def kit_interfaces(macros):
    # The kit's cells and macros are read as black boxes, so only their pins matter.
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        fail("PDK_ROOT not set")
    libraries = [os.path.join(kit, "ihp-sg13g2", KIT_LIBRARY)]
    libraries += [os.path.join(kit, "ihp-sg13g2", KIT_MACROS.format(macro)) for macro in macros]
    for name in libraries:
        if not os.path.isfile(name):
            fail(f"{name} missing")
    return libraries


def elaborate(top, files, include, libraries, out):
    netlist = os.path.join(out, "netlist.json")
    log = os.path.join(out, "yosys.log")
    if os.path.exists(netlist):
        os.remove(netlist)

    commands = [f"read_liberty -lib {name}" for name in libraries]
    include_options = " ".join(f"-I {name}" for name in include)
    commands += [
        f"read_slang -j 1 {include_options} --top {top} {' '.join(files)}",
        f"hierarchy -check -top {top} -purge_lib",
        "proc",
        "flatten",
        "opt_clean",
        f"write_json {netlist}",
    ]
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-p", "; ".join(commands)],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        fail(f"cannot run yosys: {error}")
    if result.returncode != 0:
        try:
            with open(log, errors="replace") as handle:
                lines = handle.read().splitlines()
        except OSError:
            lines = result.stdout.splitlines()
        errors = [line for line in lines if "error" in line.lower()]
        for line in (errors or lines)[-12:]:
            print(line)
        fail(f"yosys could not elaborate {top} (exit {result.returncode}, log in {log})")

    try:
        with open(netlist) as handle:
            modules = json.load(handle)["modules"]
        module = modules[top]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the netlist {netlist}: {error}")
    black_boxes = {name for name, body in modules.items()
                   if str(body.get("attributes", {}).get("blackbox", "0")).strip("0") != ""}
    return module, black_boxes


class Netlist:
    def __init__(self, module, black_boxes):
        self.ports = module.get("ports", {})
        self.cells = module.get("cells", {})
        for name, cell in self.cells.items():
            cell["name"] = name
        self.black_boxes = black_boxes
        self.drivers = {}
        self.names = {}

        # Bit names, public first
        for name, net in sorted(module.get("netnames", {}).items(),
                                key=lambda item: (item[1].get("hide_name", 0), len(item[0]), item[0])):
            bits = net["bits"]
            offset = net.get("offset", 0)
            for index, bit in enumerate(bits):
                if isinstance(bit, int) and bit not in self.names:
                    if net.get("upto", 0):
                        position = offset + len(bits) - 1 - index
                    else:
                        position = offset + index
                    public = not net.get("hide_name", 0)
                    self.names[bit] = (f"{name}[{position}]" if len(bits) > 1 else name) if public else None

        # Drivers
        for name, port in self.ports.items():
            if port["direction"] in ("input", "inout"):
                for index, bit in enumerate(port["bits"]):
                    if isinstance(bit, int):
                        self.drivers[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.drivers[bit] = ("cell", name, pin, index)

        # Memories: the clocks of their write ports
        self.memory_clocks = defaultdict(set)
        for name, cell in self.cells.items():
            if cell["type"] == "$memwr_v2":
                self.memory_clocks[cell["parameters"]["MEMID"]].add(cell["connections"]["CLK"][0])

    def name(self, bit):
        return self.names.get(bit) or None

    def cell_inputs(self, name, pin, index):
        cell = self.cells[name]
        kind = cell["type"]
        connections = cell["connections"]
        directions = cell.get("port_directions", {})
        if kind in BITWISE:
            inputs = []
            for operand in ("A", "B"):
                if operand in connections:
                    bits = connections[operand]
                    signed = int(cell["parameters"].get(f"{operand}_SIGNED", "0"), 2) if kind not in ("$mux", "$bwmux") else 0
                    if index < len(bits):
                        inputs.append(bits[index])
                    elif signed and bits:
                        inputs.append(bits[-1])
            if "S" in connections:
                select = connections["S"]
                inputs += [select[index]] if kind == "$bwmux" else select
            return inputs
        return [bit for port, bits in connections.items() if directions.get(port) == "input" for bit in bits]


def is_constant(bit):
    return not isinstance(bit, int)


def main():
    arguments = parse_arguments()
    clocks = {}
    for entry in arguments.clock:
        clock, _, reset = entry.partition("=")
        if not clock or not reset:
            fail(f"--clock wants CLOCK=RESET, not {entry}")
        clocks[clock] = reset
    if not clocks:
        fail("no clock given")
    resets = {reset: clock for clock, reset in clocks.items()}
    statics = set(arguments.static)

    os.makedirs(arguments.out, exist_ok=True)
    top, files, include, macros = design_sources(arguments)
    libraries = kit_interfaces(macros)
    module, black_boxes = elaborate(top, files, include, libraries, arguments.out)
    netlist = Netlist(module, black_boxes)

    for port in list(clocks) + list(resets) + list(statics):
        if port not in netlist.ports or netlist.ports[port]["direction"] != "input":
            fail(f"{top} has no input port {port}")

    # Cells that the check knows
    flops = {}
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        if kind in FLOPS:
            flops[name] = cell
        elif kind.startswith("$"):
            if kind.startswith("$_") or kind in ("$sr", "$ff", "$mem", "$mem_v2"):
                fail(f"cell {name} of type {kind} is not handled")
        elif kind not in black_boxes:
            fail(f"cell {name} of type {kind} is neither flattened nor a kit black box")
    if not flops:
        fail(f"{top} holds no flip-flop")

    # Clock of every flip-flop and memory write port
    clock_memo = {}

    def trace_clock(bit):
        seen = []
        while True:
            if bit in clock_memo:
                result = clock_memo[bit]
                break
            seen.append(bit)
            driver = netlist.drivers.get(bit) if isinstance(bit, int) else None
            if driver is None:
                result = (None, f"constant or undriven net {netlist.name(bit) or bit}")
                break
            if driver[0] == "port":
                result = (driver[1], None) if driver[1] in clocks else (None, f"input port {driver[1]}")
                break
            cell = netlist.cells[driver[1]]
            kind = cell["type"]
            if kind in CLOCK_BUFFERS:
                bit = cell["connections"]["A"][driver[3]] if driver[3] < len(cell["connections"]["A"]) else "0"
            elif kind in CLOCK_GATES and driver[2] == CLOCK_GATES[kind][1]:
                bit = cell["connections"][CLOCK_GATES[kind][0]][0]
            else:
                result = (None, f"{kind} {driver[1]} ({netlist.name(bit) or 'unnamed net'})")
                break
        for step in seen:
            clock_memo[step] = result
        return result

    untraced = []
    flop_clock = {}
    for name, cell in flops.items():
        clock, reason = trace_clock(cell["connections"][FLOPS[cell["type"]][0]][0])
        flop_clock[name] = clock
        if clock is None:
            untraced.append(f"  {display_register(netlist, cell)}: clock from {reason}")
    memory_clock = {}
    for memory, bits in netlist.memory_clocks.items():
        traced = {trace_clock(bit) for bit in bits}
        memory_clock[memory] = next(iter(traced))[0] if len(traced) == 1 else None
        if memory_clock[memory] is None:
            untraced.append(f"  memory {memory}: write clocks {sorted(str(reason) for _, reason in traced)}")
    if untraced:
        print("\n".join(untraced))
        fail(f"{plural(len(untraced), 'register')} with a clock that cannot be traced to {' or '.join(clocks)}")

    # Flip-flop bits and their asynchronous pins
    def bit_pins(cell, index):
        pins = []
        for pin in FLOPS[cell["type"]][1]:
            bits = cell["connections"][pin]
            bit = bits[index] if len(bits) > 1 else bits[0]
            if pin == "AD" and all(is_constant(load) for load in cell["connections"]["ALOAD"]):
                continue
            pins.append((pin, bit))
        return pins

    flop_of_bit = {}
    for name, cell in flops.items():
        for index, bit in enumerate(cell["connections"]["Q"]):
            if isinstance(bit, int):
                flop_of_bit[bit] = (name, index)

    def asynchronous(cell, index):
        return [(pin, bit) for pin, bit in bit_pins(cell, index) if not is_constant(bit) and pin != "AD"]

    # Reset synchronizer stages: D tied to 1, or D from another stage on the same clock
    synchronizer = set()
    changed = True
    while changed:
        changed = False
        for name, cell in flops.items():
            data = cell["connections"].get("D", [])
            for index, bit in enumerate(data):
                if (name, index) in synchronizer:
                    continue
                source = flop_of_bit.get(bit) if isinstance(bit, int) else None
                if bit == "1" or (source in synchronizer and flop_clock[source[0]] == flop_clock[name]):
                    synchronizer.add((name, index))
                    changed = True

    # Reset cones: sources reached from one net, each with the first flip-flop passed and a path
    cone_memo = {}

    def describe(bit):
        driver = netlist.drivers.get(bit)
        label = netlist.name(bit)
        if driver is None:
            what = "undriven"
        elif driver[0] == "port":
            what = "input"
        else:
            cell = netlist.cells[driver[1]]
            if cell["type"] in FLOPS:
                what = f"{cell['type']} on {flop_clock[driver[1]]}"
            else:
                what = cell["type"]
        return f"{label} ({what})" if label else f"({what})"

    def cone(start):
        if start in cone_memo:
            return cone_memo[start]
        sources = {}
        parent = {(start, None): None}
        queue = deque([(start, None)])
        while queue:
            state = queue.popleft()
            bit, via = state
            driver = netlist.drivers.get(bit)
            found = None
            following = []
            if driver is None:
                found = ("undriven", netlist.name(bit) or str(bit))
            elif driver[0] == "port":
                found = ("port", driver[1])
            else:
                name = driver[1]
                cell = netlist.cells[name]
                kind = cell["type"]
                if kind in FLOPS:
                    index = driver[3]
                    found = ("flop", name, index)
                    passed = via or display_register(netlist, cell)
                    following = [(pin_bit, passed) for _, pin_bit in bit_pins(cell, index)]
                elif kind == "$memrd_v2":
                    clocked = int(cell["parameters"]["CLK_ENABLE"], 2)
                    if clocked:
                        found = ("black box", f"clocked memory read {name}")
                    else:
                        found = ("memory", cell["parameters"]["MEMID"])
                        following = [(pin_bit, via) for pin in ("ADDR", "EN")
                                     for pin_bit in cell["connections"][pin]]
                elif kind in black_boxes:
                    found = ("black box", f"{kind} {name} pin {driver[2]}")
                else:
                    following = [(pin_bit, via) for pin_bit in netlist.cell_inputs(name, driver[2], driver[3])]
            if found is not None:
                key = (found, via)
                if key not in sources:
                    sources[key] = state
            for next_bit, next_via in following:
                if is_constant(next_bit):
                    continue
                next_state = (next_bit, next_via)
                if next_state not in parent:
                    parent[next_state] = state
                    queue.append(next_state)

        result = {}
        for key, state in sources.items():
            steps = []
            while state is not None:
                steps.append(describe(state[0]))
                state = parent[state]
            result[key] = steps[::-1]
        cone_memo[start] = result
        return result

    # Judge every flip-flop bit with an asynchronous pin
    offences = defaultdict(dict)
    offending_bits = defaultdict(set)
    checked = defaultdict(set)
    exempted = defaultdict(set)
    for name, cell in flops.items():
        domain = flop_clock[name]
        for index in range(len(cell["connections"]["Q"])):
            pins = asynchronous(cell, index)
            if not pins:
                continue
            checked[domain].add((name, index))
            exempt = (name, index) in synchronizer
            for pin, start in bit_pins(cell, index):
                if is_constant(start):
                    continue
                for (source, via), steps in cone(start).items():
                    reason = judge(source, domain, exempt, clocks, resets, statics, flop_clock, memory_clock, netlist)
                    if reason is None:
                        if exempt and source[0] == "port" and source[1] in resets and resets[source[1]] != domain:
                            exempted[display_register(netlist, cell)].add(source[1])
                        continue
                    register = display_register(netlist, cell)
                    offending_bits[register].add(index)
                    entry = f"{reason}" + (f", through {via}" if via else "")
                    if entry not in offences[register]:
                        offences[register][entry] = (domain, pin, steps)

    # Report
    lines = []
    total = sum(len(bits) for bits in checked.values())
    if total == 0:
        fail(f"{top} holds no flip-flop with an asynchronous reset or set")
    for clock in clocks:
        registers = {name for name, _ in checked.get(clock, set())}
        lines.append(f"{clock}: {plural(len(registers), 'register')}, {plural(len(checked.get(clock, set())), 'bit')} "
                     f"with an asynchronous reset or set")
    for register, pins in sorted(exempted.items()):
        lines.append(f"reset synchronizer stage {register} on {flop_clock_of(register, flops, flop_clock, netlist)}, "
                     f"reset by {', '.join(sorted(pins))}")
    for register in sorted(offences):
        bits = len(offending_bits[register])
        first = next(iter(offences[register].values()))
        lines.append(f"OFFENCE {register} ({first[0]}, {plural(bits, 'bit')})")
        for entry, (_, pin, steps) in offences[register].items():
            shown = steps[:PATH_STEPS] + (["..."] if len(steps) > PATH_STEPS else [])
            lines.append(f"    {entry}")
            lines.append(f"      {pin} <- " + " <- ".join(shown))

    count = len(offences)
    bits = sum(len(indices) for indices in offending_bits.values())
    if count:
        lines.append(f"CHECK FAIL {CHECK}: {plural(count, 'register')} ({plural(bits, 'bit')}) "
                     f"with a reset from outside their clock domain")
    else:
        lines.append(f"CHECK PASS {CHECK}")
    report = "\n".join(lines)
    print(report)
    with open(os.path.join(arguments.out, "report.txt"), "w") as handle:
        handle.write(report + "\n")
    sys.exit(1 if count else 0)


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def judge(source, domain, exempt, clocks, resets, statics, flop_clock, memory_clock, netlist):
    kind = source[0]
    if kind == "port":
        port = source[1]
        if port in statics or clocks.get(domain) == port:
            return None
        if port in resets:
            return None if exempt else f"reset {port} of {resets[port]}"
        if port in clocks:
            return f"clock port {port}"
        return f"input port {port}, not a reset"
    if kind == "flop":
        other = flop_clock[source[1]]
        if other == domain:
            return None
        cell = netlist.cells[source[1]]
        return f"register {display_register(netlist, cell)} on {other}"
    if kind == "memory":
        other = memory_clock.get(source[1])
        return None if other == domain else f"memory {source[1]} on {other}"
    return f"untraceable source: {kind} {source[1]}"


def display_register(netlist, cell):
    # Registers keep the name of the signal they drive, which a flattened net
    # may have lost to a shorter name in an upper module.
    driver = cell.get("name", "")
    if driver.startswith("$driver$"):
        return driver[len("$driver$"):]
    names = [netlist.name(bit) for bit in cell["connections"]["Q"] if isinstance(bit, int)]
    names = [name.split("[")[0] for name in names if name]
    if names:
        return names[0]
    return "unnamed register"


def flop_clock_of(register, flops, flop_clock, netlist):
    for name, cell in flops.items():
        if display_register(netlist, cell) == register:
            return flop_clock[name]
    return "unknown clock"


if __name__ == "__main__":
    main()
