#!/usr/bin/env python3
# =============================================================================
# cones.py : changed register cones between two synthesized netlists
# =============================================================================

import argparse
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

FLOP   = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
GATE   = re.compile(r"^ICG")
MACRO  = re.compile(r"^fake")
TIE    = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^BUF")
AUTO   = re.compile(r"^_\d+_$")

LIBERTY = ["asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
           "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
           "asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
           "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
           "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
           "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
           "fakeram7_256x256.lib",
           "fakeregfile_128x64.lib"]


def fail(message):
    sys.exit(f"cones: FAIL {message}")


def read_json(netlist, top, work):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    libraries = " ".join(os.path.join(platform, name) for name in LIBERTY)
    out = os.path.join(work, os.path.basename(netlist) + ".json")
    script = f"read_liberty -lib {libraries}; read_verilog {netlist}; hierarchy -check -top {top}; write_json {out}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode:
        fail(f"yosys could not read {netlist}:\n{result.stderr}")
    with open(out) as file:
        return json.load(file)


def bit_names(name, entry):
    bits = entry["bits"]
    if len(bits) == 1:
        return [name]
    offset = entry.get("offset", 0)
    return [f"{name}[{offset + i}]" for i in range(len(bits))]


# =============================================================================
# Flat netlist, named as OpenROAD names a linked hierarchy
# =============================================================================

class Flat:
    def __init__(self, design, top):
        self.modules = design["modules"]
        self.cells = {}            # name -> (type, {pin: net})
        self.directions = {}       # type -> {pin: direction}
        self.names = {}            # net -> top-most name
        self.cuts = set()          # nets on a port of a lower module
        self.ports = {}            # top port bit -> (direction, net)
        self.constant = {}         # net -> value set by a lower level
        self.next_net = 0
        module = self.modules[top]
        mapping = {}
        for name, port in module["ports"].items():
            for bit_name, bit in zip(bit_names(name, port), port["bits"]):
                if isinstance(bit, str):
                    continue
                if bit not in mapping:
                    mapping[bit] = self.new_net()
                self.ports[bit_name] = (port["direction"], mapping[bit])
        self.expand(top, "", mapping)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (kind, pins) in self.cells.items():
            for pin, net in pins.items():
                if isinstance(net, str):
                    continue
                if self.direction(kind, pin) == "output":
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads[net].append((name, pin))
        for name, (direction, net) in self.ports.items():
            if direction == "input":
                self.driver[net] = ("port", name)
            else:
                self.loads[net].append(("port", name))
        self.cut_name = {net: self.names[net] for net in self.cuts if net in self.names}
        self.by_cut_name = {name: net for net, name in self.cut_name.items()}

    def new_net(self):
        self.next_net += 1
        return self.next_net

    def expand(self, module_name, prefix, mapping):
        module = self.modules[module_name]
        local = dict(mapping)

        def net_of(bit):
            if isinstance(bit, str):
                return bit
            if bit not in local:
                local[bit] = self.new_net()
            return local[bit]

        # Names of the upper level win, so a name is set only once
        for name, entry in sorted(module["netnames"].items()):
            if entry.get("hide_name"):
                continue
            for bit_name, bit in zip(bit_names(name, entry), entry["bits"]):
                net = net_of(bit)
                if not isinstance(net, str) and net not in self.names:
                    self.names[net] = prefix + bit_name
        for name, cell in module["cells"].items():
            kind = cell["type"]
            connections = {pin: [net_of(bit) for bit in bits] for pin, bits in cell["connections"].items()}
            if kind in self.modules and not self.modules[kind].get("attributes", {}).get("blackbox"):
                lower = self.modules[kind]
                inner = {}
                for pin, port in lower["ports"].items():
                    for bit, net in zip(port["bits"], connections.get(pin, [])):
                        if isinstance(bit, str):
                            if not isinstance(net, str):
                                self.constant[net] = bit
                            continue
                        inner[bit] = net
                        if not isinstance(net, str):
                            self.cuts.add(net)
                self.expand(kind, prefix + name + "/", inner)
            else:
                self.directions[kind] = cell["port_directions"]
                pins = {}
                for pin, nets in connections.items():
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for index, net in enumerate(nets):
                            pins[f"{pin}[{index}]"] = net
                self.cells[prefix + name] = (kind, pins)

    def kind(self, name):
        return self.cells[name][0]

    def reads_leaf(self, reader, net):
        """A net on a lower port is a leaf to cells outside its driver's module"""
        if reader is None or isinstance(net, str) or net not in self.cut_name:
            return False
        driver = self.driver.get(net)
        home = driver[1].rpartition("/")[0] if driver and driver[0] == "cell" else ""
        return reader.rpartition("/")[0] != home

    def inputs(self, name):
        kind, pins = self.cells[name]
        return sorted((pin, net) for pin, net in pins.items() if self.direction(kind, pin) != "output")

    def direction(self, kind, pin):
        return self.directions[kind][pin.split("[")[0]]

    def flops(self):
        return sorted(name for name, (kind, _) in self.cells.items() if FLOP.match(kind))


# =============================================================================
# Signatures: random simulation, structure for rare functions
# =============================================================================

PATTERNS = 8192
ALL      = (1 << PATTERNS) - 1
# A net that is 1 (or 0) in fewer patterns than this is compared by its
# structure, because simulation cannot tell such functions apart.
RARE     = 64


def leaf_value(key, skewed=False):
    """Random patterns of a leaf. Skewed leaves are mostly 0 or mostly 1,
    so that wide AND and OR terms also switch."""
    if not skewed:
        digest = hashlib.shake_256(key.encode()).digest(PATTERNS // 8)
        return int.from_bytes(digest, "little")
    digest = hashlib.shake_256(("skewed" + key).encode()).digest(3 * PATTERNS // 8 + 1)
    words = [int.from_bytes(digest[i * PATTERNS // 8:(i + 1) * PATTERNS // 8], "little") for i in range(3)]
    bias = digest[-1] % 3
    if bias == 0:
        return words[0] & words[1] & words[2]
    if bias == 1:
        return words[0] | words[1] | words[2]
    return words[0]


def read_functions():
    """Output functions of the library cells, as Python expressions"""
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    functions = {}
    for name in LIBERTY:
        path = os.path.join(platform, name)
        opener = gzip.open if name.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as file:
            for line in file:
                match = re.match(r"\s*cell\s*\((\S+)\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\((\S+)\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[(cell, pin)] = compile_function(match.group(1))
    return functions


def compile_function(text):
    code = []
    for token in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+()]", text):
        if token == "!":
            code.append("ALL ^ ")
        elif token == "*":
            code.append(" & ")
        elif token == "+":
            code.append(" | ")
        elif token in "()":
            code.append(token)
        elif token == "0":
            code.append("0")
        elif token == "1":
            code.append("ALL")
        else:
            code.append(f"v['{token}']")
    # NOT binds to the next literal or bracket only
    expression = re.sub(r"ALL \^ (v\['\w+'\]|ALL|0)", r"(ALL ^ \1)", "".join(code))
    if "ALL ^ (" in expression.replace("(ALL ^ ", ""):
        fail(f"negated bracket in a cell function: {text}")
    return eval("lambda v: " + expression, {"ALL": ALL})


# One number for each distinct structure, shared by both netlists
SHAPES = {}

# One bit for each leaf, shared by both netlists
LEAVES = {}


def leaf_bit(key):
    return 1 << LEAVES.setdefault(key, len(LEAVES))


def shape(*key):
    return SHAPES.setdefault(key, len(SHAPES))


class Signatures:
    """Signature of a net: its simulated value over random patterns of the
    leaves (registers by name, ports, macro outputs and nets on a lower
    module's ports), or its structure where the value is too rare."""

    def __init__(self, flat, register_name, functions, skewed=False):
        self.flat = flat
        self.register_name = register_name
        self.functions = functions
        self.skewed = skewed
        self.values = {}
        self.memo = {}
        self.supports = {}

    def leaf(self, key):
        return leaf_value(key, self.skewed)

    def value(self, net, as_leaf=True):
        """Simulated value; a net on a lower port reads as its own leaf"""
        if isinstance(net, str):
            return ALL if net == "1" else 0
        if as_leaf and net in self.flat.cut_name:
            return self.leaf("N" + self.flat.cut_name[net])
        key = (net, as_leaf)
        if key in self.values:
            return self.values[key]
        driver = self.flat.driver.get(net)
        if driver is None and net in self.flat.constant:
            result = ALL if self.flat.constant[net] == "1" else 0
        elif driver is None:
            result = self.leaf(f"U{id(self.flat)}/{net}")
        elif driver[0] == "port":
            result = self.leaf("P" + driver[1])
        else:
            _, name, pin = driver
            kind = self.flat.kind(name)
            if FLOP.match(kind):
                result = self.leaf("R" + self.register_name(name) + "/" + pin)
            elif MACRO.match(kind):
                result = self.leaf("M" + name + "/" + pin)
            elif GATE.match(kind):
                result = self.leaf(f"G{id(self.flat) if AUTO.match(name.rpartition('/')[2]) else ''}/{name}/{pin}")
            elif (kind, pin) not in self.functions:
                fail(f"no function for {kind} pin {pin}")
            else:
                inputs = {p: self.value(n, as_leaf=self.flat.reads_leaf(name, n)) for p, n in self.flat.inputs(name)}
                result = self.functions[(kind, pin)](inputs)
        self.values[key] = result
        return result

    def support(self, net, as_leaf=True):
        """The leaves that a net depends on, as a bit set. Simulation can
        miss a difference that shows only in a rare pattern, but a changed
        support shows it."""
        if isinstance(net, str):
            return 0
        if as_leaf and net in self.flat.cut_name:
            return leaf_bit("N" + self.flat.cut_name[net])
        key = (net, as_leaf)
        if key in self.supports:
            return self.supports[key]
        driver = self.flat.driver.get(net)
        if driver is None:
            result = 0 if net in self.flat.constant else leaf_bit(f"U{id(self.flat)}/{net}")
        elif driver[0] == "port":
            result = leaf_bit("P" + driver[1])
        else:
            _, name, pin = driver
            kind = self.flat.kind(name)
            if FLOP.match(kind):
                result = leaf_bit("R" + self.register_name(name) + "/" + pin)
            elif MACRO.match(kind):
                result = leaf_bit("M" + name + "/" + pin)
            elif GATE.match(kind):
                result = leaf_bit(f"G{id(self.flat) if AUTO.match(name.rpartition('/')[2]) else ''}/{name}/{pin}")
            elif TIE.match(kind):
                result = 0
            else:
                result = 0
                for _, source in self.flat.inputs(name):
                    result |= self.support(source, as_leaf=self.flat.reads_leaf(name, source))
        self.supports[key] = result
        return result

    def function(self, net, as_leaf=False):
        """Signature of a net's function, for loads (as_leaf) or for its driver"""
        if isinstance(net, str):
            return shape("V", ALL if net == "1" else 0)
        if as_leaf and net in self.flat.cut_name:
            return shape("N", self.flat.cut_name[net])
        key = (net, as_leaf)
        if key in self.memo:
            return self.memo[key]
        value = self.value(net, as_leaf=False)
        ones = bin(value).count("1")
        if min(ones, PATTERNS - ones) >= RARE or value in (0, ALL) and self.constant(net):
            result = shape("V", value)
        else:
            result = self.structure(net)
        self.memo[key] = result
        return result

    def constant(self, net):
        """A net that is truly constant: a tie or a constant through buffers"""
        driver = self.flat.driver.get(net)
        if driver is None:
            return net in self.flat.constant
        if driver[0] == "port":
            return False
        kind = self.flat.kind(driver[1])
        if TIE.match(kind):
            return True
        if BUFFER.match(kind):
            return self.constant(self.flat.inputs(driver[1])[0][1])
        return False

    def structure(self, net):
        driver = self.flat.driver.get(net)
        if driver is None:
            return shape("U", id(self.flat), net)
        if driver[0] == "port":
            return shape("P", driver[1])
        _, name, pin = driver
        kind = self.flat.kind(name)
        if FLOP.match(kind):
            return shape("R", self.register_name(name), pin)
        if MACRO.match(kind):
            return shape("M", name, pin)
        if GATE.match(kind):
            return shape("G", id(self.flat) if AUTO.match(name.rpartition("/")[2]) else 0, name, pin)
        if BUFFER.match(kind):
            source = self.flat.inputs(name)[0][1]
            return self.function(source, as_leaf=self.flat.reads_leaf(name, source))
        return shape("F", kind, pin, tuple((p, self.function(n, as_leaf=self.flat.reads_leaf(name, n)))
                                           for p, n in self.flat.inputs(name)))


def clock_source(flat, net):
    """Port, or clock gate with its enable net, that clocks a pin"""
    seen = 0
    while True:
        seen += 1
        if seen > 100:
            fail("clock path too deep")
        driver = flat.driver.get(net)
        if driver is None:
            return ("U",)
        if driver[0] == "port":
            return ("P", driver[1])
        name = driver[1]
        kind = flat.kind(name)
        if GATE.match(kind):
            pins = flat.cells[name][1]
            return ("G", name, pins["ENA"], clock_source(flat, pins["CLK"]))
        if BUFFER.match(kind) or kind.startswith("INV"):
            net = flat.inputs(name)[0][1]
            continue
        return ("X", name)


# =============================================================================
# Compare
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="changed register cones")
    parser.add_argument("--base", required=True, help="synthesized netlist of the routed design")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--top", default="lzs_decomp")
    parser.add_argument("--edits", required=True, help="Tcl edit list for the layout")
    parser.add_argument("--report", required=True)
    parser.add_argument("--cut", action="store_true",
                        help="edit the base at the narrowest points instead of copying whole cones")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    with tempfile.TemporaryDirectory() as work:
        base = Flat(read_json(args.base, args.top, work), args.top)
        patched = Flat(read_json(args.patched, args.top, work), args.top)

    # Nets between modules are leaves only where both netlists have them
    common = set(base.by_cut_name) & set(patched.by_cut_name)
    for flat in (base, patched):
        flat.cut_name = {net: name for net, name in flat.cut_name.items() if name in common}
        flat.by_cut_name = {name: net for net, name in flat.cut_name.items()}

    # ---------------------------------------------------------------------
    # Registers paired by name, then by the function of their inputs
    # ---------------------------------------------------------------------

    base_flops = set(base.flops())
    patched_flops = patched.flops()
    functions = read_functions()
    base_signatures = Signatures(base, lambda name: name, functions)
    base_next = {name: tuple(base_signatures.function(net) for pin, net in base.inputs(name)
                             if not pin_is_clock(pin)) for name in base_flops}
    pairing = {name: name for name in patched_flops if name in base_flops}

    while True:
        signatures = Signatures(patched, lambda name: pairing.get(name, "new:" + name), functions)
        patched_next = {name: tuple(signatures.function(net) for pin, net in patched.inputs(name)
                                    if not pin_is_clock(pin)) for name in patched_flops}
        held = {name for name in patched_flops
                if name in pairing and patched_next[name] == base_next[pairing[name]]}
        taken = {pairing[name] for name in held}
        free = defaultdict(list)
        for name in base_flops - taken:
            free[base_next[name]].append(name)
        claims = defaultdict(list)
        for name in patched_flops:
            if name in held:
                continue
            candidates = free.get(patched_next[name], [])
            if len(candidates) == 1:
                claims[candidates[0]].append(name)
        changes = 0
        for base_name, names in claims.items():
            if len(names) == 1 and pairing.get(names[0]) != base_name:
                for other in [p for p, b in pairing.items() if b == base_name]:
                    del pairing[other]
                pairing[names[0]] = base_name
                changes += 1
        if changes == 0:
            break

    paired_base = set(pairing.values())
    added_flops = [name for name in patched_flops if name not in pairing]
    removed_flops = sorted(base_flops - paired_base)
    renamed = sorted((p, b) for p, b in pairing.items() if p != b)

    # ---------------------------------------------------------------------
    # Clocks of the paired registers
    # ---------------------------------------------------------------------

    # Clock gates are paired by the registers they clock. A paired register
    # must keep its clock port and the pairs of its gates.
    def gates(flat, rename):
        clocked = defaultdict(set)
        chains = {}
        for name in flat.flops():
            source = clock_source(flat, clock_net(flat, name))
            chains[name] = source
            while source[0] == "G":
                clocked[source[1]].add(rename(name))
                source = source[3]
        return clocked, chains

    base_clocked, base_chains = gates(base, lambda name: name)
    patched_clocked, patched_chains = gates(patched, lambda name: pairing.get(name))
    base_gate_of = {}
    for gate, names in base_clocked.items():
        for name in names:
            base_gate_of.setdefault(name, set()).add(gate)
    gate_pairs = {}
    for gate, names in patched_clocked.items():
        names = names - {None}
        votes = defaultdict(int)
        for name in names:
            for other in base_gate_of.get(name, ()):
                votes[other] += 1
        matches = [other for other, count in votes.items() if base_clocked[other] - set(removed_flops) == names]
        if len(matches) != 1:
            fail(f"clock gate {gate} clocks {len(names)} paired registers and matches {len(matches)} base gates")
        gate_pairs[gate] = matches[0]

    def chain_key(source, rename):
        if source[0] == "G":
            return ("G", rename(source[1]), chain_key(source[3], rename))
        return source

    clock_faults = [name for name, base_name in pairing.items()
                    if chain_key(patched_chains[name], gate_pairs.get) != chain_key(base_chains[base_name], str)]
    if clock_faults:
        fail(f"{len(clock_faults)} registers change clock, first {clock_faults[:5]}")

    # ---------------------------------------------------------------------
    # Patch: base nets redriven where a few gates fix them, copied cones
    # for the register and module inputs that are still wrong
    # ---------------------------------------------------------------------

    base_sims = [base_signatures, Signatures(base, lambda name: name, functions, skewed=True)]
    rename = lambda name: pairing.get(name, "new:" + name)
    patched_sims = [Signatures(patched, rename, functions),
                    Signatures(patched, rename, functions, skewed=True)]

    patch = Patch(base, patched, base_sims, patched_sims, base_signatures, signatures, pairing, gate_pairs)
    if args.cut:
        sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
        import rectify
        changed, points, copied = rectify.cut(patch, added_flops, lambda text: print(text, flush=True))
    else:
        changed = patch.finish()
    for name in added_flops:
        patch.add_flop(name)

    write_edits(args.edits, patch, removed_flops)
    write_report(args.report, pairing, renamed, added_flops, removed_flops, changed, patch)


def pin_is_clock(pin):
    return pin in ("CLK",)


def clock_net(flat, name):
    return flat.cells[name][1]["CLK"]


# =============================================================================
# Edit list
# =============================================================================

def combinational(kind):
    return not (FLOP.match(kind) or GATE.match(kind) or MACRO.match(kind) or TIE.match(kind))


def rare(values):
    return all(min(bin(v).count("1"), PATTERNS - bin(v).count("1")) < RARE for v in values[:-1])


class Patch:
    """Edit of the base netlist: patched cones rebuilt from the base nets of
    equal function, with added cells where no such net exists. Net numbers
    of added cells are negative."""

    def __init__(self, base, patched, base_sims, patched_sims, base_shapes, patched_shapes, pairing, gate_pairs):
        self.base = base
        self.patched = patched
        self.base_sims = base_sims
        self.patched_sims = patched_sims
        self.base_shapes = base_shapes
        self.patched_shapes = patched_shapes
        self.pairing = pairing
        self.flops = []        # {name master sibling pins}
        self.pins = []         # (instance, pin, net)
        self.redrives = []     # (target, net)
        self.current = {}      # added net -> values
        self.added = {}        # added net -> (master, output, [(pin, net)], name)
        self.next_net = 0
        self.resolved = {}

        self.index = defaultdict(set)
        for net in base.driver:
            self.index[self.value(net)].add(net)

        # Inputs that must take the patched function: base net -> (view,
        # patched value, edit), where the edit ends with the patched net and
        # the cell that reads it
        self.points = defaultdict(list)
        for name, base_name in pairing.items():
            for pin, net in patched.inputs(name):
                if pin == "CLK":
                    continue
                self.points[base.cells[base_name][1][pin]].append(
                    ("load", self.patched_value(net, name), ("pin", base_name, pin, net, name)))
        for gate, base_gate in gate_pairs.items():
            net = patched.cells[gate][1]["ENA"]
            self.points[base.cells[base_gate][1]["ENA"]].append(
                ("load", self.patched_value(net, gate), ("pin", base_gate, "ENA", net, gate)))
        for name, (kind, pins) in patched.cells.items():
            if MACRO.match(kind):
                for pin, net in patched.inputs(name):
                    self.points[base.cells[name][1][pin]].append(
                        ("load", self.patched_value(net, name), ("pin", name, pin, net, name)))
        for net, name in patched.cut_name.items():
            self.points[base.by_cut_name[name]].append(("driver", self.patched_value(net), ("net", name, net, None)))
        for name, (direction, net) in patched.ports.items():
            if direction == "output":
                self.points[base.ports[name][1]].append(("driver", self.patched_value(net), ("out", name, net, None)))

    # ---------------------------------------------------------------------
    # Values
    # ---------------------------------------------------------------------

    # A value is the simulated patterns of every run and the support.

    def patched_value(self, net, reader=None):
        leaf = self.patched.reads_leaf(reader, net)
        return tuple(sim.value(net, as_leaf=leaf) for sim in self.patched_sims) + \
            (self.patched_sims[0].support(net, as_leaf=leaf),)

    def value(self, net):
        """Value at a net's driver"""
        if isinstance(net, str):
            return tuple(ALL if net == "1" else 0 for _ in self.base_sims) + (0,)
        if net in self.current:
            return self.current[net]
        return tuple(sim.value(net, as_leaf=False) for sim in self.base_sims) + \
            (self.base_sims[0].support(net, as_leaf=False),)

    def load(self, net, reader=None):
        """Value that a cell reads: a net on a lower port is a leaf outside
        its driver's module"""
        if not isinstance(net, str) and net > 0 and self.base.reads_leaf(reader, net):
            return tuple(sim.value(net, as_leaf=True) for sim in self.base_sims) + \
                (self.base_sims[0].support(net, as_leaf=True),)
        return self.value(net)

    def wrong(self):
        found = []
        for net, points in self.points.items():
            for view, value, edit in points:
                have = self.load(net, edit[-1]) if view == "load" else self.value(net)
                if have != value:
                    found.append(edit)
        return found

    # ---------------------------------------------------------------------
    # Added cells
    # ---------------------------------------------------------------------

    def new_name(self, name):
        """Added cells carry eco_ in their last name"""
        path, _, leaf = name.rpartition("/")
        leaf = "eco_" + leaf.strip("_")
        return f"{path}/{leaf}" if path else leaf

    def add_net(self, master, output, pins, name, value):
        self.next_net -= 1
        net = self.next_net
        self.added[net] = (master, output, pins, name)
        self.current[net] = value
        self.index[value].add(net)
        return net

    def pick(self, value, driver):
        """An existing net with a value, preferably in the same module"""
        candidates = list(self.index.get(value, ()))
        if not candidates:
            return None
        if rare(value):
            # Simulation cannot tell rare functions apart: only an untouched
            # base net of the same structure serves.
            shape = self.patched_shapes.function(driver)
            candidates = [net for net in candidates if net > 0 and net not in self.current and
                          self.base_shapes.function(net) == shape]
            if not candidates:
                return None
        path = ""
        source = self.patched.driver.get(driver)
        if source and source[0] == "cell":
            path = source[1].rpartition("/")[0]

        def rank(net):
            if net < 0:
                return (0, 0)
            source = self.base.driver[net]
            if source[0] != "cell":
                return (1, 0)
            same = source[1].rpartition("/")[0] == path
            return (1 if same else 2, 1 if BUFFER.match(self.base.kind(source[1])) else 0)
        return min(candidates, key=rank)

    def resolve(self, net, reader=None):
        """A net of the edited base with the function of a patched net as a
        cell reads it, made from added cells where none exists"""
        patched = self.patched
        if isinstance(net, str):
            return net
        if patched.reads_leaf(reader, net):
            return self.base.by_cut_name[patched.cut_name[net]]
        if net in self.resolved:
            return self.resolved[net]
        value = self.patched_value(net)
        driver = patched.driver.get(net)
        if driver is None and net in patched.constant:
            found = patched.constant[net]
        elif driver and driver[0] == "cell" and TIE.match(patched.kind(driver[1])):
            found = "1" if patched.kind(driver[1]).startswith("TIEHI") else "0"
        else:
            found = self.pick(value, net)
        if found is None:
            if driver is None or driver[0] == "port":
                fail(f"patched net {patched.names.get(net, net)} has no counterpart")
            else:
                _, name, pin = driver
                kind = patched.kind(name)
                if BUFFER.match(kind):
                    found = self.resolve(patched.inputs(name)[0][1], name)
                elif FLOP.match(kind):
                    found = self.add_net("flop", pin, [], self.new_name(name), value)
                elif not combinational(kind):
                    fail(f"patched net {patched.names.get(net, net)} is driven by {kind} {name}")
                else:
                    pins = [(p, self.resolve(n, name)) for p, n in patched.inputs(name)]
                    found = self.add_net(kind, pin, pins, self.new_name(name), value)
        self.resolved[net] = found
        return found

    # ---------------------------------------------------------------------
    # Edit list
    # ---------------------------------------------------------------------

    def finish(self):
        """Copied cones for the inputs that are still wrong"""
        changed = []
        for edit in self.wrong():
            kind = edit[0]
            if kind == "pin":
                _, instance, pin, net, reader = edit
                self.pins.append((instance, pin, self.resolve(net, reader=reader)))
            elif kind == "net":
                # Cells of other modules take the new function pin by pin.
                # Cells of the driver's own module keep the old net, so
                # that the functions found for the base nets still hold.
                _, name, net, _ = edit
                target = self.base.by_cut_name[name]
                source = self.resolve(net)
                for reader, pin in self.base.loads[target]:
                    if reader != "port" and self.base.reads_leaf(reader, target):
                        self.pins.append((reader, pin, source))
            else:
                _, name, net, _ = edit
                self.redrives.append((("port", name), self.resolve(net)))
            changed.append(edit[:3])
        return changed

    def add_flop(self, name):
        kind, pins = self.patched.cells[name]
        clock = pins["CLK"]
        siblings = [load for load, pin in self.patched.loads[clock] if pin == "CLK" and load in self.pairing]
        if not siblings:
            fail(f"added register {name} shares its clock with no kept register")
        sibling = min(siblings, key=lambda other: (distance(name, other), other))
        self.flops.append({"name": self.new_name(name), "master": kind, "sibling": self.pairing[sibling],
                           "pins": [(pin, self.resolve(value, reader=name)) for pin, value in self.patched.inputs(name)
                                    if pin != "CLK"]})

    def reference(self, net):
        """A net as the layout finds it: an instance pin, a port or a constant"""
        if isinstance(net, str):
            return ("const", net)
        if net < 0:
            master, output, _, name = self.added[net]
            return ("pin", name, output)
        while True:
            driver = self.base.driver.get(net)
            if driver is None and net in self.base.constant:
                return ("const", self.base.constant[net])
            if driver is None:
                fail(f"base net {self.base.names.get(net, net)} has no driver")
            if driver[0] == "port":
                return ("port", driver[1])
            _, name, pin = driver
            kind = self.base.kind(name)
            if TIE.match(kind):
                return ("const", "1" if kind.startswith("TIEHI") else "0")
            if BUFFER.match(kind):
                net = self.base.inputs(name)[0][1]
                continue
            return ("pin", name, pin)

    def cell_records(self):
        for net in sorted(self.added, reverse=True):
            master, output, pins, name = self.added[net]
            if master == "flop":
                continue
            yield {"name": name, "master": master, "output": output,
                   "pins": [(pin, self.reference(source)) for pin, source in pins]}


def distance(name, other):
    """Closeness of two register names: common prefix, then index"""
    common = os.path.commonprefix([name, other])
    numbers = [int(x) for x in re.findall(r"\d+", name[len(common) - 1:])[:1]]
    others = [int(x) for x in re.findall(r"\d+", other[len(common) - 1:])[:1]]
    gap = abs(numbers[0] - others[0]) if numbers and others else 1000
    return (-len(common), gap)


def tcl_word(text):
    return "{" + text + "}"


def db_name(name):
    """Instance names as the database holds them, brackets escaped"""
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_reference(reference):
    kind = reference[0]
    if kind == "pin":
        return "{pin " + tcl_word(db_name(reference[1])) + " " + reference[2] + "}"
    return "{" + kind + " " + tcl_word(reference[1]) + "}"


def write_edits(path, patch, removed_flops):
    def reference(net):
        return tcl_reference(net if isinstance(net, tuple) else patch.reference(net))

    with open(path, "w") as file:
        file.write("# Generated by eco/cones.py from the base and patched synthesized netlists, do not edit\n\n")
        file.write("set eco_cells {\n")
        for cell in patch.cell_records():
            pins = " ".join("{" + pin + " " + tcl_reference(ref) + "}" for pin, ref in cell["pins"])
            file.write(f"  {{{tcl_word(db_name(cell['name']))} {cell['master']} {cell['output']} {{{pins}}}}}\n")
        file.write("}\n\nset eco_flops {\n")
        for flop in patch.flops:
            pins = " ".join("{" + pin + " " + reference(net) + "}" for pin, net in flop["pins"])
            file.write(f"  {{{tcl_word(db_name(flop['name']))} {flop['master']} {tcl_word(db_name(flop['sibling']))} "
                       f"{{{pins}}}}}\n")
        file.write("}\n\nset eco_pins {\n")
        for instance, pin, net in patch.pins:
            file.write(f"  {{{tcl_word(db_name(instance))} {pin} {reference(net)}}}\n")
        file.write("}\n\nset eco_redrives {\n")
        for target, net in patch.redrives:
            file.write(f"  {{{reference(target)} {reference(net)}}}\n")
        file.write("}\n\nset eco_removed_flops {\n")
        for name in removed_flops:
            file.write(f"  {tcl_word(db_name(name))}\n")
        file.write("}\n")


def write_report(path, pairing, renamed, added_flops, removed_flops, changed, edits):
    lines = []
    lines.append(f"{'registers paired':<32} {len(pairing):8d}")
    lines.append(f"{'  of them under another name':<32} {len(renamed):8d}")
    lines.append(f"{'registers added':<32} {len(added_flops):8d}")
    lines.append(f"{'registers removed':<32} {len(removed_flops):8d}")
    lines.append(f"{'endpoints changed':<32} {len(changed):8d}")
    cells = list(edits.cell_records())
    lines.append(f"{'nets redriven':<32} {len(edits.redrives):8d}")
    lines.append(f"{'cells added':<32} {len(cells):8d}")
    lines.append("")
    lines.append("registers added")
    lines.extend(f"  {name}" for name in added_flops)
    lines.append("registers removed")
    lines.extend(f"  {name}" for name in removed_flops)
    lines.append("registers paired under another name (patched, base)")
    lines.extend(f"  {p:<40} {b}" for p, b in renamed)
    lines.append("endpoints changed")
    lines.extend("  " + " ".join(str(part) for part in key) for key in changed)
    lines.append("cells added by master")
    count = defaultdict(int)
    for cell in cells:
        count[cell["master"]] += 1
    lines.extend(f"  {master:<32} {number:8d}" for master, number in sorted(count.items()))
    text = "\n".join(lines) + "\n"
    with open(path, "w") as file:
        file.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
