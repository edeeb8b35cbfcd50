#!/usr/bin/env python3
# ============================================================================
# views_check.py : completeness of the hand-off views
# ============================================================================

import argparse
import filecmp
import re
import sys

faults = []


def fail(kind, text):
    faults.append(f"FAIL {kind}: {text}")


def read(kind, path):
    try:
        with open(path, errors="replace") as file:
            text = file.read()
    except OSError as error:
        fail(kind, f"cannot read {path} ({error.strerror})")
        return ""
    if not text.strip():
        fail(kind, f"{path} is empty")
    return text


def expand(width, names):
    bits = []
    for name in names:
        if width is None:
            bits.append(name)
        else:
            high, low = width
            step = 1 if high >= low else -1
            bits += [f"{name}[{index}]" for index in range(low, high + step, step)]
    return bits


# ----------------------------------------------------------------------------
# Ports of a Verilog module
# ----------------------------------------------------------------------------

def verilog_ports(text, design):
    """{bit: direction} of the module's ports, or None without the module"""
    match = re.search(rf"^module\s+{design}\s*\((.*?)^endmodule", text, re.S | re.M)
    if not match:
        return None
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    for direction, high, low, names in declaration.findall(match.group(1)):
        width = (int(high), int(low)) if high else None
        for bit in expand(width, [name.strip().lstrip("\\") for name in names.split(",")]):
            ports[bit] = direction
    return ports


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

def check_gds(args, ports):
    for path in args.files:
        try:
            data = open(path, "rb").read()
        except OSError as error:
            fail("gds", f"cannot read {path} ({error.strerror})")
            continue
        if not data:
            fail("gds", f"{path} is empty")
            continue
        # STRNAME record: type 0x06, ASCII data 0x06
        if b"\x06\x06" + args.design.encode() not in data:
            fail("gds", f"{path} has no structure {args.design}")
        if args.source and not filecmp.cmp(args.source[0], path, shallow=False):
            fail("gds", f"{path} differs from {args.source[0]}")
        print(f"gds: {path}, {len(data)} bytes")


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def check_lef(args, ports):
    for path in args.files:
        text = read("lef", path)
        match = re.search(rf"^MACRO\s+{args.design}\s*$(.*?)^END\s+{args.design}\s*$", text, re.S | re.M)
        if not match:
            fail("lef", f"{path} has no macro {args.design}")
            continue
        body = match.group(1)
        if not re.search(r"^END\s+LIBRARY\s*$", text, re.M):
            fail("lef", f"{path} has no END LIBRARY")
        if not re.search(r"^\s*CLASS\s+BLOCK\s*;", body, re.M):
            fail("lef", "macro is not of class BLOCK")
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
        if not size or float(size.group(1)) <= 0 or float(size.group(2)) <= 0:
            fail("lef", "macro has no size")
        pins = {}
        for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
            direction = re.search(r"DIRECTION\s+(\w+)", pin)
            use = re.search(r"USE\s+(\w+)", pin)
            layers = set()
            for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin, re.S | re.M):
                layer = None
                for line in port.splitlines():
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] in (["RECT"], ["POLYGON"]) and layer:
                        layers.add(layer)
            pins[name.replace("\\", "")] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", layers)
        for bit, direction in ports.items():
            if bit not in pins:
                fail("lef", f"no pin {bit}")
                continue
            pin_direction, use, layers = pins[bit]
            if pin_direction.lower() != direction:
                fail("lef", f"pin {bit} is {pin_direction}, the netlist's port is {direction}")
            if not layers:
                fail("lef", f"pin {bit} has no shape")
            elif not all(1 <= (layer_number(layer) or 0) <= args.top_signal_layer for layer in layers):
                fail("lef", f"pin {bit} on {sorted(layers)}, above M{args.top_signal_layer}")
        for supply, kind in args.supply:
            if supply not in pins:
                fail("lef", f"no supply pin {supply}")
                continue
            use, layers = pins[supply][1:]
            if use != kind:
                fail("lef", f"supply pin {supply} has USE {use}")
            if not layers or not all((layer_number(layer) or 0) > args.top_signal_layer for layer in layers):
                fail("lef", f"supply pin {supply} on {sorted(layers)}")
        extra = sorted(set(pins) - set(ports) - {name for name, _ in args.supply})
        if extra:
            fail("lef", f"pins that the netlist does not have: {' '.join(extra[:10])}")
        obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
        obstructed = set(re.findall(r"LAYER\s+(\S+)", obstructions.group(1))) if obstructions else set()
        if not obstructed:
            fail("lef", "macro has no obstruction")
        print(f"lef: {path}, {len(pins)} pins, size {size.group(1) if size else '?'} x {size.group(2) if size else '?'} um, "
              f"obstructions on {' '.join(sorted(obstructed, key=lambda name: (len(name), name)))}")


# ----------------------------------------------------------------------------
# Liberty, one file a corner
# ----------------------------------------------------------------------------

def liberty_groups(text, keyword):
    """(name, body) of each group 'keyword (name) { ... }' at any depth"""
    groups = []
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{", text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            character = text[position]
            depth += character == "{"
            depth -= character == "}"
            position += 1
        groups.append((match.group(1), text[match.end():position - 1]))
    return groups


def liberty_pins(cell, bus_types):
    """{bit: body} of the cell's pins, bus members included"""
    pins = {}
    for name, body in liberty_groups(cell, "bus"):
        kind = re.search(r"bus_type\s*:\s*\"?(\w+)", body)
        width = bus_types.get(kind.group(1)) if kind else None
        members = {member.replace("\\", ""): member_body for member, member_body in liberty_groups(body, "pin")}
        for bit in expand(width, [name.replace("\\", "")]):
            pins[bit] = members.get(bit, body)
    outer = cell
    for name, body in liberty_groups(cell, "bus"):
        outer = outer.replace(body, "")
    for name, body in liberty_groups(outer, "pin"):
        pins[name.replace("\\", "")] = body
    return pins


def check_lib(args, ports):
    delays = {}
    for path in args.files:
        text = read("lib", path)
        bus_types = {}
        for name, body in liberty_groups(text, "type"):
            start = re.search(r"bit_from\s*:\s*(\d+)", body)
            end = re.search(r"bit_to\s*:\s*(\d+)", body)
            if start and end:
                bus_types[name] = (int(start.group(1)), int(end.group(1)))
        cells = [body for name, body in liberty_groups(text, "cell") if name == args.design]
        if not cells:
            fail("lib", f"{path} has no cell {args.design}")
            continue
        pins = liberty_pins(cells[0], bus_types)
        arcs = 0
        for bit, direction in ports.items():
            if bit not in pins:
                fail("lib", f"{path} has no pin {bit}")
                continue
            found = re.search(r"direction\s*:\s*(\w+)", pins[bit])
            if not found or found.group(1) != direction:
                fail("lib", f"{path} pin {bit} is {found.group(1) if found else 'without direction'}, the netlist's port is {direction}")
            timing = liberty_groups(pins[bit], "timing")
            arcs += len(timing)
            if direction == "output" and not timing:
                fail("lib", f"{path} output {bit} has no timing arc")
        for clock in args.clock:
            if clock in pins and not re.search(r"\bclock\s*:\s*true", pins[clock]):
                fail("lib", f"{path} pin {clock} is no clock")
        values = []
        for name, body in liberty_groups(cells[0], "cell_rise") + liberty_groups(cells[0], "cell_fall"):
            for row in re.findall(r"values\s*\((.*?)\)\s*;", body, re.S):
                values += [float(number) for number in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", row)]
        if not values:
            fail("lib", f"{path} has no delay table")
            continue
        delays[path] = sum(values) / len(values)
        print(f"lib: {path}, {len(pins)} pins, {arcs} arcs, mean delay {delays[path]:.1f}")
    # Each later file is a faster corner.
    ordered = [delays[path] for path in args.files if path in delays]
    if len(ordered) == len(args.files) and any(slower <= faster for slower, faster in zip(ordered, ordered[1:])):
        fail("lib", f"mean delays {' '.join(f'{delay:.1f}' for delay in ordered)} do not fall from corner to corner")


# ----------------------------------------------------------------------------
# SPEF, one file a corner
# ----------------------------------------------------------------------------

def check_spef(args, ports):
    texts = {}
    for path in args.files:
        text = read("spef", path)
        if not re.search(rf'^\*DESIGN\s+"?{args.design}"?\s*$', text, re.M):
            fail("spef", f"{path} is not of design {args.design}")
        names = dict(re.findall(r"^(\*\d+)\s+(\S+)\s*$", text.split("*PORTS")[0], re.M))
        section = re.search(r"^\*PORTS\s*$(.*?)^\*(?:D_NET|END)", text, re.S | re.M)
        listed = set()
        if section:
            for line in section.group(1).splitlines():
                words = line.split()
                if words:
                    listed.add(names.get(words[0], words[0]).replace("\\", ""))
        missing = [bit for bit in ports if bit not in listed]
        if missing:
            fail("spef", f"{path} lacks ports {' '.join(missing[:10])}")
        nets = len(re.findall(r"^\*D_NET\s", text, re.M))
        if not nets:
            fail("spef", f"{path} has no net")
        elif len(re.findall(r"^\*END\s*$", text, re.M)) != nets:
            fail("spef", f"{path} ends inside a net")
        texts[path] = re.sub(r"^\*DATE.*$", "", text, flags=re.M)
        print(f"spef: {path}, {nets} nets")
    if len(texts) > 1:
        equal = len(set(texts.values())) == 1
        print(f"spef: the corners' files are {'equal' if equal else 'different'}")


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

def check_netlist(args, ports):
    for path in args.files:
        text = read("netlist", path)
        found = verilog_ports(text, args.design)
        if found is None:
            fail("netlist", f"{path} has no module {args.design}")
            continue
        supplies = {name for name, _ in args.supply}
        for bit, direction in ports.items():
            if found.get(bit) != direction:
                fail("netlist", f"{path} port {bit} is {found.get(bit, 'missing')}, the synthesized one {direction}")
        extra = sorted(set(found) - set(ports) - supplies)
        if extra:
            fail("netlist", f"{path} has ports that the synthesized netlist does not: {' '.join(extra[:10])}")
        with_supplies = supplies <= set(found)
        if with_supplies != path.endswith("_pg.v"):
            fail("netlist", f"{path} {'has' if with_supplies else 'lacks'} supply ports")
        body = text[text.index(f"module {args.design}"):]
        cells = len(re.findall(r"^\s*\w+\s+\\?\S+\s*\(\s*$|^\s*\w+\s+\\?\S+\s*\(\s*\.", body, re.M))
        if not cells:
            fail("netlist", f"{path} has no cell")
        print(f"netlist: {path}, {len(found)} ports{' with supplies' if with_supplies else ''}, {cells} cells")


# ----------------------------------------------------------------------------
# Constraints, one file a mode
# ----------------------------------------------------------------------------

def sdc_commands(text):
    return [line for line in text.replace("\\\n", " ").splitlines() if line.strip() and not line.lstrip().startswith("#")]


def check_sdc(args, ports):
    pairs = list(zip(args.source, args.files))
    if len(pairs) != len(args.files):
        fail("sdc", "every written SDC needs its --source")
    for source, path in pairs:
        source_text = read("sdc", source)
        text = read("sdc", path)
        commands = sdc_commands(text)
        written = {}
        for command in commands:
            name = re.search(r"-name\s+\{?(\w+)\}?", command)
            period = re.search(r"-period\s+([\d.]+)", command)
            if command.startswith("create_clock") and name and period:
                written[name.group(1)] = float(period.group(1))
        for name, period in re.findall(r"create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)", source_text):
            if written.get(name) != float(period):
                fail("sdc", f"{path} has no clock {name} of {period}")
        for value, name in re.findall(r"set_case_analysis\s+(\d)\s+\[get_ports\s+(\w+)\]", source_text):
            if not any(command.startswith("set_case_analysis") and re.search(rf"\b{value}\b", command) and name in command
                       for command in commands):
                fail("sdc", f"{path} has no case analysis {value} on {name}")
        clocks = set(re.findall(r"create_clock\s.*\[get_ports\s+\{?(\w+)\}?\]", source_text))
        constrained = set()
        for command in commands:
            if command.startswith(("set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay",
                                   "set_false_path", "set_multicycle_path", "set_case_analysis")):
                for group in re.findall(r"get_ports\s+\{([^}]*)\}|get_ports\s+(\S+?)\]", command):
                    constrained.update(name.replace("\\", "") for name in " ".join(group).split())
        missing = [bit for bit in ports if bit not in constrained and bit not in clocks]
        if missing:
            fail("sdc", f"{path} constrains no path at {' '.join(missing[:10])}")
        print(f"sdc: {path}, {len(commands)} commands, {len(constrained)} ports constrained")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("kind", choices=["gds", "lef", "lib", "spef", "netlist", "sdc"])
parser.add_argument("files", nargs="+")
parser.add_argument("--design", required=True)
parser.add_argument("--ports", required=True, help="synthesized netlist, the reference for the ports")
parser.add_argument("--source", action="append", default=[])
parser.add_argument("--clock", nargs="+", default=["clk", "pclk"])
parser.add_argument("--top-signal-layer", type=int, default=7)
args = parser.parse_intermixed_args()
args.supply = [("VDD", "POWER"), ("VSS", "GROUND")]

checks = {"gds": check_gds, "lef": check_lef, "lib": check_lib, "spef": check_spef, "netlist": check_netlist,
          "sdc": check_sdc}
reference = verilog_ports(read("ports", args.ports), args.design)
if reference:
    checks[args.kind](args, reference)
else:
    fail("ports", f"{args.ports} has no module {args.design} with ports")

for fault in faults:
    print(fault)
print(f"{args.kind}: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
sys.exit(1 if faults else 0)
